# ==============================================================================
#  grt.tcl    global route, antenna repair and routed estimates
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
set ::routed_estimate 1
load_checkpoint $::build/5_cts.odb {slow fast}

# ------------------------------------------------------------------------------
#  Layers
# ------------------------------------------------------------------------------

set_routing_layers -signal Metal1-Metal5

# Metal1 holds the rails and most cell pins, and a crowded Metal2 slows
# detailed routing most, so the lower layers keep the larger reserves.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

pin_access

# Overflow stops the stage. The congested database is kept for the viewer.
if {[catch {
    global_route \
        -congestion_iterations 100 \
        -congestion_report_file [report_file 6_grt.congestion.rpt] \
        -verbose
} message]} {
    write_db $::build/6_grt.failed.odb
    error "global route left overflow: $message"
}

# ------------------------------------------------------------------------------
#  Repair on routed estimates
# ------------------------------------------------------------------------------

# Setup reads about 0.6 ns worse on routed estimates than on placement ones,
# and hold can miss by tens of picoseconds at the fast corner. The changed
# cells are placed and routed incrementally.
estimate_parasitics -global_routing
set setup_before [sta::worst_slack_scene [sta::find_scene slow] max]
set hold_before [count_masters $::hold_cells]
global_route -start_incremental
# Margins of 25% on slew and 15% on capacitance, because pins that these
# estimates held under the SDC's 1.0 ns read up to 1.13 ns once extracted at
# nominal RC (run 05's flow), and sign-off's slow corner takes the maximum RC.
repair_design -slew_margin 25 -cap_margin 15
# Buffer removal under incremental routing drove an edge's usage below zero
# (GRT-0229, usage 65535), so only sizing and new buffers are tried here.
#
# The RC table is fitted to extracted endpoint slack with a mean error of 1 ps
# and a deviation of 77 ps (run 10), so repair aims at twice that deviation
# above the stage margin's floor of zero.
set grt_target [expr {max(0.15, [repair_margin 6_grt])}]
repair_timing -setup -setup_margin $grt_target -max_utilization 70 -skip_buffer_removal
if {[remove_buffer_chains]} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $grt_target -max_utilization 70 -skip_buffer_removal -skip_buffering
}
# Hold takes the tree stage's margin of 0.05 ns.
unset_dont_use [get_lib_cells $::hold_cells]
repair_timing -hold -hold_margin 0.05 -max_utilization 70
set_dont_use [get_lib_cells $::hold_cells]
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 6_grt.congestion_repair.rpt]
set hold_added [expr {[count_masters $::hold_cells] - $hold_before}]

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------

set diodes_before [count_masters $::antenna_cell]
repair_antennas $::antenna_cell -iterations 5 -ratio_margin 20
set diodes [expr {[count_masters $::antenna_cell] - $diodes_before}]
check_placement -verbose
check_antennas -report_file [report_file 6_grt.antenna.txt]
set antenna_nets [ant::antenna_violation_count]

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

report_paths 6_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 6_grt.drv.txt]
report_stage 6_grt [list \
    "setup wns before repair ns" [format %.3f [expr {$setup_before * 1e9}]] \
    "hold cells added"           $hold_added \
    "hold cells total"           [count_masters $::hold_cells] \
    "antenna diodes"             $diodes \
    "antenna violations"         $antenna_nets]

write_db $::build/6_grt.odb
