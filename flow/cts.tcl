# ==============================================================================
#  cts.tcl    clock trees and repair at both corners
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
load_checkpoint $::build/4_place.odb {slow fast}

set block [ord::get_db_block]
set sram_advance 0.4

# ------------------------------------------------------------------------------
#  SRAM clock pins
# ------------------------------------------------------------------------------

# The SRAM clock pins come off the tree while it is built and are hung on an
# earlier tap afterwards, so that each SRAM is clocked ahead of its registers.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
        set iterm [$inst findITerm A_CLK]
        lappend sram_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------------------

# Leaves of eight keep the kit's fanout limit on the clock nets too.
clock_tree_synthesis \
    -buf_list $::clock_cells \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  SRAM taps
# ------------------------------------------------------------------------------

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Mean arrival at the register clock pins of core_clk.
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "direction == input && is_clock"] {
    set total [expr {$total + [arrival $pin]}]
    incr count
}
set register_arrival [expr {$total / $count}]

# Candidate taps are the outputs of the tree's own buffers.
set taps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::clock_cells $master] < 0 || ![string match clkbuf* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    if {[$output getNet] eq "NULL" || ![string match *core_clk* [[$output getNet] getName]]} {
        continue
    }
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    lappend taps [list [$output getNet] [arrival $pin] [location $output]]
}

# Each SRAM takes the nearest tap whose arrival lies within 0.1 ns of the target.
set target [expr {$register_arrival - $sram_advance}]
set handle [open [report_file 5_cts.sram_taps.txt] w]
puts $handle [format "register mean arrival %.3f ns, SRAM target %.3f ns" $register_arrival $target]
foreach {iterm original} $sram_clocks {
    lassign [location $iterm] x y
    set best ""
    set best_cost 1e30
    foreach tap $taps {
        lassign $tap net tap_arrival tap_location
        lassign $tap_location tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        set cost [expr {1000.0 * max(0.0, abs($tap_arrival - $target) - 0.1) + $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    if {$best eq ""} {
        error "no clock tap found for [[$iterm getInst] getName]"
    }
    $iterm connect [lindex $best 0]
    puts $handle [format "%-36s %-30s %.3f ns" [[$iterm getInst] getName] [[lindex $best 0] getName] [lindex $best 1]]
}
close $handle
puts [exec cat [report_file 5_cts.sram_taps.txt]]

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_clock_nets
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_utilization 70

# Delay cells are freed only for hold repair.
unset_dont_use [get_lib_cells $::hold_cells]
repair_timing -hold -hold_margin 0.1 -max_utilization 70
set_dont_use [get_lib_cells $::hold_cells]

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
#  Reports and checkpoint
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > [report_file 5_cts.skew.txt]
report_checks -path_delay max -group_path_count 10 -digits 3 > [report_file 5_cts.setup.txt]
report_checks -path_delay min -group_path_count 10 -digits 3 > [report_file 5_cts.hold.txt]
report_worst_slack -min -digits 3 >> [report_file 5_cts.hold.txt]

report_summary 5_cts
write_db $::build/5_cts.odb
