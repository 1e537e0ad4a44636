# ==============================================================================
#  cts.tcl    clock trees, SRAM clock taps and repair
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
load_checkpoint $::build/4_place.odb {slow fast}

set block [ord::get_db_block]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc sta_pin {inst pin} {
    return [sta::find_pin [$inst getName]/$pin]
}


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

# ------------------------------------------------------------------------------
#  Short trees
# ------------------------------------------------------------------------------

# Where a gated net's sinks lie closer together than the buffer distance, the
# tree builder drops the inner levels of its H-tree and one root buffer drives
# every leaf buffer (32 on ring_node.snapshot_clk). Such loads are split by
# place into groups of eight, each behind a new buffer at its centre.
proc split_by_place {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set groups [expr {int(ceil([llength $items] / double($limit)))}]
    set half [expr {int(ceil($groups / 2.0)) * [llength $items] / $groups}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_place [lrange $sorted $half end] $limit]]
}

proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [concat [list $iterm] [pin_center $iterm]]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        foreach group [split_by_place $loads $limit] {
            set pins [lmap item $group {sta_pin [[lindex $item 0] getInst] [[[lindex $item 0] getMTerm] getName]}]
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
            insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_16 -location [list $x $y] \
                -buffer_name clkfan -net_name clkfan_net
            incr added
        }
        incr split
    }
    puts "short trees: $split clock nets over a fanout of $limit split behind $added buffers"
}

split_clock_fanout 8

# Leaf buffers stand where the H-tree's branch points fall, and legalization
# near the SRAM halos moves some further still: on run 06, 209 of 1,095 leaf
# buffers stood over 60 um from their registers and up to 500 um, which gave
# 280 ps of clock slew at typical. Each leaf buffer moves to its registers'
# centre, and the longer wire goes to the branch above, which drives few loads.
proc pull_leaf_buffers {distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[lsearch -exact $::clock_cells [[$inst getMaster] getName]] < 0} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![$master isSequential]} {
                set places {}
                break
            }
            lappend places [pin_center $iterm]
        }
        if {![llength $places]} {
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
        lassign [pin_center $driver] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $distance} {
            $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    puts "leaf buffers: $moved moved to their registers' centre"
}

pull_leaf_buffers 30
repair_clock_nets
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
proc tree_nets {{start core_clk}} {
    set nets {}
    set pending [list [[ord::get_db_block] findNet $start]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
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
    return $nets
}

# Each tap is the output of a tree buffer, with its slow-corner arrival, its
# place and its spare fanout.
proc clock_taps {} {
    set taps {}
    foreach net [tree_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set pin [sta_pin [$driver getInst] X]
        lappend taps [list $net [get_property $pin arrival_max_rise] [pin_center $driver] [expr {8 - [load_count $net]}]]
    }
    return $taps
}

# The tap nearest in place among those within the window of the target
# arrival, and failing that the tap nearest in arrival.
proc best_tap {taps target window x y} {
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
    return $best
}

proc mean_arrival {pins property} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin $property]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

# ------------------------------------------------------------------------------
#  Gated branches
# ------------------------------------------------------------------------------

# The tree builder balances a clock gate as one sink and then builds its branch,
# so a branch that spreads wide arrives late and a compact one early: run 05
# read 0.74 ns of register skew at slow, set by a handful of gates. A gate
# whose registers stand more than the window off the mean moves to a tap that
# brings them back to it.
proc gated_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[lsearch -exact $::clock_cells [[$inst getMaster] getName]] >= 0} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend pins {*}[gated_registers $output]
            }
        } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [sta_pin $inst CLK]
        }
    }
    return $pins
}

# The tree builder gives the clock gates a tree of their own and delays the
# register tree to match it. Paths between the two share no clock buffer, so
# the derates act on their whole insertion delay (0.21 ns on the worst path of
# run 10), and a gate keeps to taps of its own tree. Taps of the other tree
# are marked as full.
proc register_tree_nets {} {
    foreach iterm [[[ord::get_db_block] findNet core_clk] getITerms] {
        set output [[$iterm getInst] findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set nets [tree_nets [[$output getNet] getName]]
        if {[lsearch -exact [lmap net $nets {$net getName}] core_clk_regs] >= 0} {
            return $nets
        }
    }
    return {}
}

proc own_tree_taps {taps net} {
    set tree [expr {[lsearch -exact $::register_tree $net] >= 0}]
    return [lmap tap $taps {
        if {([lsearch -exact $::register_tree [lindex $tap 0]] >= 0) == $tree} {set tap} else {lreplace $tap 3 3 0}
    }]
}

set ::register_tree [register_tree_nets]
puts "gated branches: [llength $::register_tree] nets in the register tree"

set register_pins {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock"] {
    if {![string match */A_CLK [get_full_name $pin]]} {
        lappend register_pins $pin
    }
}
set register_mean [mean_arrival $register_pins arrival_max_rise]
set gate_window   0.1
set gate_cell     sg13g2_slgcp_1
set taps          [clock_taps]
set tree          [tree_nets]
set moved         {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_cell} {
        continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {[lsearch -exact $tree [$clock_iterm getNet]] < 0} {
        continue
    }
    set pins [gated_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $pins]} {
        continue
    }
    set offset [expr {[mean_arrival $pins arrival_max_rise] - $register_mean}]
    if {abs($offset) <= $gate_window} {
        continue
    }
    set target [expr {[get_property [sta_pin $inst CLK] arrival_max_rise] - $offset}]
    lassign [pin_center $clock_iterm] x y
    set best [best_tap [own_tree_taps $taps [$clock_iterm getNet]] $target [expr {$gate_window / 2}] $x $y]
    if {$best eq ""} {
        continue
    }
    lassign [lindex $taps $best] net arrival place spare
    if {$net eq [$clock_iterm getNet]} {
        continue
    }
    set old [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect $net
    lset taps $best 3 [expr {$spare - 1}]
    set index [lsearch -exact -index 0 $taps $old]
    if {$index >= 0} {
        lset taps $index 3 [expr {[lindex $taps $index 3] + 1}]
    }
    lappend moved [format "%-60s %7.3f %7.3f" [$inst getName] $offset [expr {$arrival - $target}]]
}
puts "gated branches: [llength $moved] gates moved to another tap (gate, offset ns, tap error ns)"
puts [join $moved \n]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  SRAM taps
# ------------------------------------------------------------------------------

set taps [clock_taps]

# Registers on the pins of an SRAM, found before hold repair puts delay cells
# between them.
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Registers that launch into or capture from an SRAM, looked for through the
# buffers on its nets, since each read-data pin has its own buffer.
proc sram_registers {inst} {
    set registers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "A_CLK"} {
            continue
        }
        set pending [list $net]
        for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
            set next {}
            foreach net $pending {
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    set master [$other_inst getMaster]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    if {[$master isSequential] && [$master findMTerm CLK] ne "NULL"} {
                        lappend registers $other_inst
                    } elseif {[is_buffer $other_inst]} {
                        set far [expr {[$other isOutputSignal] ? "A" : "X"}]
                        set far_net [[$other_inst findITerm $far] getNet]
                        if {$far_net ne "NULL"} {
                            lappend next $far_net
                        }
                    }
                }
            }
            set pending $next
        }
    }
    return [lsort -unique $registers]
}

# Each SRAM is clocked ahead of the mean of its own registers. The nearest tap
# within the window wins, and failing that the tap nearest in arrival. The
# target is the top of the specification's 0.4 +- 0.1 ns, because run 06 lost
# 0.03 to 0.24 ns of advance from these placement estimates to sign-off's
# extracted timing, the most on taps that also drive leaf buffers.
set sram_advance 0.5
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
    set best [best_tap $taps $target $window $x $y]
    if {$best eq ""} {
        error "no clock tap left for [$inst getName]"
    }
    lassign [lindex $taps $best] net arrival place spare
    $iterm connect $net
    lset taps $best 3 [expr {$spare - 1}]
}

# The macro's clock pin and its wire slow the tap that takes it, so each
# advance is measured again, and a tap that missed by more than the window is
# exchanged for one that makes up the difference, for up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set taps [clock_taps]
    set moved_srams 0
    foreach iterm $sram_pins {
        set inst [$iterm getInst]
        set advance [expr {[mean_arrival $sram_neighbours($inst) arrival_max_rise] \
            - [get_property [sta_pin $inst A_CLK] arrival_max_rise]}]
        set miss [expr {$advance - $sram_advance}]
        if {abs($miss) <= $window} {
            continue
        }
        set current [lsearch -exact -index 0 $taps [$iterm getNet]]
        lassign [pin_center $iterm] x y
        set best [best_tap $taps [expr {[lindex $taps $current 1] + $miss}] $window $x $y]
        if {$best eq "" || $best == $current} {
            continue
        }
        $iterm disconnect
        $iterm connect [lindex $taps $best 0]
        lset taps $best 3 [expr {[lindex $taps $best 3] - 1}]
        lset taps $current 3 [expr {[lindex $taps $current 3] + 1}]
        incr moved_srams
    }
    puts "SRAM taps, round $round: $moved_srams moved"
    if {!$moved_srams} {
        break
    }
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

set idle_buffers [remove_idle_buffers 20]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin [repair_margin 5_cts] -max_utilization 70
if {[remove_buffer_chains]} {
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin [repair_margin 5_cts] -max_utilization 70 -skip_buffering
}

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
    "idle buffers removed"       $idle_buffers \
    "hold cells added"           $hold_added \
    "hold cells total"           [count_masters $::hold_cells]]

write_db $::build/5_cts.odb
