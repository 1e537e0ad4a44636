# ==============================================================================
#  cts.tcl    clock trees, SRAM clock taps and repair
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
load_checkpoint $::build/4_place.odb {slow fast}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  SRAM clock pins
# ------------------------------------------------------------------------------

# The SRAM clock pins are taken off the net while the tree is built, because
# the tree builder would balance them with the registers. They are hung on an
# earlier point of the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
        set iterm [$inst findITerm A_CLK]
        if {[[$iterm getNet] getName] ne "core_clk"} {
            error "[$inst getName]/A_CLK is on [[$iterm getNet] getName], not core_clk"
        }
        $iterm disconnect
        lappend sram_pins $iterm
    }
}

# ------------------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------------------

# Clusters of eight keep the kit's fanout limit of 8 on the clock nets too.
# Buffers 200 um apart on the trunks gave 0.5 ns less insertion delay than
# 100 um, at the same spread, and so less of the 5% derate.
clock_tree_synthesis \
    -buf_list $::clock_cells \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200

repair_clock_nets
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  SRAM taps
# ------------------------------------------------------------------------------

proc pin_center {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc sta_pin {inst pin} {
    return [sta::find_pin [$inst getName]/$pin]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# Nets of the ungated core_clk tree, found from the port through the tree's
# buffers only, so that no SRAM lands behind a clock gate.
set tree_nets {}
set pending [list [$block findNet core_clk]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [lsearch -exact $::clock_cells [[$inst getMaster] getName]] < 0} {
            continue
        }
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
        }
    }
}

# Each tap is the output of a tree buffer, with its slow-corner arrival, its
# place and its spare fanout.
set taps {}
foreach net $tree_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set pin [sta_pin [$driver getInst] X]
    lappend taps [list $net [get_property $pin arrival_max_rise] [pin_center $driver] [expr {8 - [load_count $net]}]]
}

# Registers on the pins of an SRAM, found before hold repair puts delay cells
# between them.
proc sram_registers {inst} {
    set registers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "A_CLK"} {
            continue
        }
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {[$other getInst] ne $inst && [$master isSequential] && [$master findMTerm CLK] ne "NULL"} {
                lappend registers [$other getInst]
            }
        }
    }
    return [lsort -unique $registers]
}

proc mean_arrival {pins property} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin $property]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

# Each SRAM is clocked ahead of the mean of its own registers. The nearest tap
# within the window wins, and failing that the tap nearest in arrival.
set sram_advance 0.4
set window       0.05
foreach iterm $sram_pins {
    set inst [$iterm getInst]
    set register_pins [lmap register [sram_registers $inst] {sta_pin $register CLK}]
    if {![llength $register_pins]} {
        error "no register found on the pins of [$inst getName]"
    }
    set sram_neighbours($inst) $register_pins
    set target [expr {[mean_arrival $register_pins arrival_max_rise] - $sram_advance}]
    lassign [pin_center $iterm] x y
    set best ""
    set best_cost 1e30
    for {set index 0} {$index < [llength $taps]} {incr index} {
        lassign [lindex $taps $index] net arrival place spare
        if {$spare < 1} {
            continue
        }
        lassign $place tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        set cost [expr {1e4 * max(0.0, abs($arrival - $target) - $window) + $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $index
        }
    }
    if {$best eq ""} {
        error "no clock tap left for [$inst getName]"
    }
    lassign [lindex $taps $best] net arrival place spare
    $iterm connect $net
    lset taps $best 3 [expr {$spare - 1}]
}

# ------------------------------------------------------------------------------
#  Constraints after the tree
# ------------------------------------------------------------------------------

# The SDC is read again so that the port delays take the tree's mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set setup_before [sta::worst_slack_scene [sta::find_scene slow] max]

# ------------------------------------------------------------------------------
#  Timing repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 0.0 -max_utilization 70

# The delay cells are kept from every other repair, so they are freed only
# here.
set hold_before [count_masters $::hold_cells]
unset_dont_use [get_lib_cells $::hold_cells]
repair_timing -hold -hold_margin 0.1 -max_utilization 70
set_dont_use [get_lib_cells $::hold_cells]
set hold_added [expr {[count_masters $::hold_cells] - $hold_before}]

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# Skew and insertion delay of the registers, SRAMs aside, late at the slow
# corner and early at the fast one.
set handle [open [report_file 5_cts.clocks.txt] w]
puts $handle [format "%-10s %-6s %8s %10s %10s %10s %10s" clock corner registers "mean ns" "min ns" "max ns" "skew ns"]
foreach clock {core_clk ring_clk} {
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        set values {}
        foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
            if {[string match */A_CLK [get_full_name $pin]]} {
                continue
            }
            set value [get_property $pin $property]
            if {[string is double -strict $value] && abs($value) < 1e3} {
                lappend values $value
            }
        }
        set values [lsort -real $values]
        puts $handle [format "%-10s %-6s %8d %10.3f %10.3f %10.3f %10.3f" $clock $corner [llength $values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end] \
            [expr {[lindex $values end] - [lindex $values 0]}]]
    }
}
close $handle
foreach corner {slow fast} {
    report_clock_skew -scenes $corner -digits 3 >> [report_file 5_cts.clocks.txt]
}
puts [exec cat [report_file 5_cts.clocks.txt]]

# Each SRAM's clock against the registers on its pins. Max arrivals are the
# slow corner's and min arrivals the fast corner's.
set handle [open [report_file 5_cts.sram_clocks.txt] w]
puts $handle [format "%-28s %-26s %9s %9s %9s %9s %9s %9s %5s" \
    SRAM tap "sram max" "regs max" "advance" "sram min" "regs min" "advance" regs]
foreach iterm $sram_pins {
    set inst [$iterm getInst]
    set clock_pin [sta_pin $inst A_CLK]
    set late  [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    set register_late  [mean_arrival $sram_neighbours($inst) arrival_max_rise]
    set register_early [mean_arrival $sram_neighbours($inst) arrival_min_rise]
    puts $handle [format "%-28s %-26s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %5d" \
        [string map {.macro ""} [$inst getName]] [[$iterm getNet] getName] \
        $late $register_late [expr {$register_late - $late}] \
        $early $register_early [expr {$register_early - $early}] [llength $sram_neighbours($inst)]]
}
close $handle
puts [exec cat [report_file 5_cts.sram_clocks.txt]]

report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 5_cts.drv.txt]
report_paths 5_cts

set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clk* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
        incr clock_buffers
    }
}
report_stage 5_cts [list \
    "setup wns before repair ns" [format %.3f [expr {$setup_before * 1e9}]] \
    "clock tree cells"           $clock_buffers \
    "hold cells added"           $hold_added \
    "hold cells total"           [count_masters $::hold_cells]]

write_db $::build/5_cts.odb
