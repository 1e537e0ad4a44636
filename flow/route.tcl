# ==============================================================================
#  route.tcl    detailed route and antenna check
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/extraction.tcl
set ::clock_tree_built 1
set ::routed_estimate 1
load_checkpoint $::build/6_grt.odb {slow fast}

if {![grt::have_routes]} {
    error "6_grt.odb holds no global routes"
}

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------

set_routing_layers -signal Metal1-Metal5

set route_options [list \
    -output_drc           [report_file 7_route.drc.rpt] \
    -drc_report_iter_step 5 \
    -verbose              1]

set started [clock seconds]
detailed_route {*}$route_options

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------

# Diodes for what the routed nets still break, each round followed by an
# incremental detailed route.
check_antennas -report_file [report_file 7_route.antenna.txt]
set antenna_nets [ant::antenna_violation_count]
set diodes_before [count_masters $::antenna_cell]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    repair_antennas $::antenna_cell -ratio_margin 20
    detailed_route {*}$route_options
    check_antennas -report_file [report_file 7_route.antenna.txt]
    set antenna_nets [ant::antenna_violation_count]
}
set diodes [expr {[count_masters $::antenna_cell] - $diodes_before}]
set route_minutes [expr {([clock seconds] - $started) / 60.0}]
set violations [drt::detailed_route_num_drvs]

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

# Global-route estimates, since extraction comes in the final stage.
estimate_parasitics -global_routing
report_stage 7_route [list \
    "router violations"      $violations \
    "antenna violations"     $antenna_nets \
    "antenna diodes added"   $diodes \
    "detailed route minutes" [format %.1f $route_minutes]]

write_db $::build/7_route.odb

# Extraction for the eco stage's timing. It comes after the checkpoint because
# it drops the router's patches from the database.
extract_nominal $::build/7_route.nom.spef
