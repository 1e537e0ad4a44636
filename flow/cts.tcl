# ==============================================================================
#  cts.tcl    clock trees, SRAM clock taps and repair
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/spares.tcl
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

# Spare flops likewise, so that each group gets a leaf of its own
set spare_groups [dict create]
foreach flop [spare_flops] {
    set iterm [$flop findITerm CLK]
    if {[[$iterm getNet] getName] ne "core_clk"} {
        error "[$flop getName]/CLK is on [[$iterm getNet] getName], not core_clk"
    }
    $iterm disconnect
    dict lappend spare_groups [lindex [split [$flop getName] _] 1] $iterm
}

# ------------------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------------------

# Clusters of eight keep the kit's fanout limit of 8 on the clock nets too.
# Buffers 200 um apart on the trunks gave 0.5 ns less insertion delay than
# 100 um, at the same spread, and so less of the 5% derate.
#
# Dummy loads are left out, and the sink buffers are the weakest that the
# capacitance limit allows, because the tree's own cells took 19.3 of run 14's
# 40.0 mW.
#
# The tree builder makes its root buffers and the delay buffers that balance
# its branches (delaybuf_*) of the root buffer. With sg13g2_buf_16 there, run
# 20's 84 delay buffers, most in chains where each drives one more, took
# 2.4 mW of the workload's 11.25 mW of clock power (make clock-power): a buf_16
# takes 17.6 uW of internal power at 120 MHz and loads its driver with 17 fF,
# a buf_8 8.9 uW and 8.6 fF. A delay buffer is there for its delay, not its
# drive, so the root buffer is an sg13g2_buf_8. On run 20's placement the
# tree's clock power estimate fell from 11.35 to 10.23 mW (trial p2), where
# sizing the delay buffers down after the tree builder had balanced them with
# buf_16 delays (trial p1) saved 0.84 mW but left 134 more hold cells.
clock_tree_synthesis \
    -buf_list $::clock_cells \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -distance_between_buffers 200 \
    -dont_use_dummy_load \
    -sink_buffer_max_cap_derate 1.0

# ------------------------------------------------------------------------------
#  Short trees
# ------------------------------------------------------------------------------

# Where a gated net's sinks lie closer together than the buffer distance, the
# tree builder drops the inner levels of its H-tree and one root buffer drives
# every leaf buffer (32 on ring_node.snapshot_clk). Such loads are split by
# place into groups of eight, each behind a new buffer at its centre.
proc split_by_place {items limit {span 1e9}} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= 1 || ([llength $items] <= $limit && max($width, $height) <= $span)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set groups [expr {max(2, int(ceil([llength $items] / double($limit))))}]
    set half [expr {int(ceil($groups / 2.0)) * [llength $items] / $groups}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_by_place [lrange $sorted $half end] $limit $span]]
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

# ------------------------------------------------------------------------------
#  Gated banks
# ------------------------------------------------------------------------------

# The tree builder gives a gated bank an H-tree of its own, whose leaves hold
# four registers where a bank is spread (1,431 buffers for 4,803 registers on
# run 14). Each bank is rebuilt by place: groups of up to eight registers
# within 150 um behind a leaf buffer at their centre, groups of up to eight
# such buffers behind the next level, up to one root buffer beside the gate,
# so that the weak gate drives no long wire. Without the span a leaf group
# could straddle an SRAM, and its wires, routed round the macro, put a bank
# 0.3 ns late at global route (run 15).
proc clock_cells_below {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [lsearch -exact $::clock_cells [[$inst getMaster] getName]] >= 0} {
            lappend cells $inst {*}[clock_cells_below [[$inst findITerm X] getNet]]
        }
    }
    return $cells
}

proc rebuild_bank {gate} {
    set root_net [[$gate findITerm GCLK] getNet]
    set cells [clock_cells_below $root_net]
    set sinks {}
    foreach net [concat [list $root_net] [lmap cell $cells {[$cell findITerm X] getNet}]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [lsearch -exact $cells [$iterm getInst]] < 0} {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $root_net
    }
    foreach cell $cells {
        set net [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
    set loads [lmap iterm $sinks {concat [list $iterm] [pin_center $iterm]}]
    set level 0
    while {$level == 0 || [llength $loads] > 1} {
        set cell [expr {$level == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
        set groups [split_by_place $loads 8 [expr {$level == 0 ? 150 : 1e9}]]
        foreach group $groups {
            set pins [lmap item $group {sta_pin [[lindex $item 0] getInst] [[[lindex $item 0] getMTerm] getName]}]
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
            if {$level > 0 && [llength $groups] == 1} {
                lassign [pin_center [$gate findITerm GCLK]] x y
            }
            insert_buffer -net [$root_net getName] -load_pins $pins -buffer_cell $cell \
                -location [list $x $y] -buffer_name clkbank -net_name clkbank_net
        }
        set loads {}
        foreach iterm [$root_net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [concat [list $iterm] [pin_center $iterm]]
            }
        }
        incr level
    }
    return [list [llength $cells] $level]
}

set removed 0
set rebuilt 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL" || [llength [$gclk getITerms]] < 2} {
        continue
    }
    lassign [rebuild_bank $inst] cells levels
    incr removed $cells
    incr rebuilt
}
puts "gated banks: $rebuilt rebuilt, $removed tree buffers replaced"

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
proc best_tap {taps target window x y {reach 1e9}} {
    set best ""
    set best_cost 1e30
    for {set index 0} {$index < [llength $taps]} {incr index} {
        lassign [lindex $taps $index] net arrival place spare
        if {$spare < 1} {
            continue
        }
        lassign $place tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $reach} {
            continue
        }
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
#  Balance
# ------------------------------------------------------------------------------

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

# Each clock gate and each leaf buffer of the ungated tree, with the input pin
# that is moved and the register clock pins that it serves.
proc leaf_drivers {tree} {
    set drivers {}
    foreach net $tree {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $::gate_cell} {
                set pins [gated_registers [[$inst findITerm GCLK] getNet]]
            } elseif {[lsearch -exact $::clock_cells $master] >= 0} {
                set output [[$inst findITerm X] getNet]
                set pins {}
                foreach load [$output getITerms] {
                    if {[$load isOutputSignal]} {
                        continue
                    }
                    set load_master [[$load getInst] getMaster]
                    if {[$load_master isBlock] || ![$load_master isSequential] || [$load_master getName] eq $::gate_cell} {
                        set pins {}
                        break
                    }
                    lappend pins [sta_pin [$load getInst] [[$load getMTerm] getName]]
                }
            } else {
                continue
            }
            if {[llength $pins]} {
                lappend drivers [list $iterm $pins]
            }
        }
    }
    return $drivers
}

# The tree builder gives the clock gates a tree of their own and delays the
# register tree to match it. A gate keeps to taps of its own tree and a leaf
# buffer of the register tree to taps of that tree, so that paths between
# gated banks keep their common clock path.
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
    error "no register tree found below core_clk"
}

# Taps for the balance drive only tree cells and gates, so that no leaf
# buffer can end up below another.
proc internal_taps {taps} {
    return [lmap tap $taps {
        set internal 1
        foreach iterm [[lindex $tap 0] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isOutputSignal] && [lsearch -exact $::clock_cells [$master getName]] < 0 \
                    && [$master getName] ne $::gate_cell} {
                set internal 0
                break
            }
        }
        if {$internal} {set tap} else {lreplace $tap 3 3 0}
    }]
}

# Tree buffers left without loads are taken out, with any chain above them.
# Spare buffers have no load by design and are passed over by name.
proc remove_idle_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {[lsearch -exact $::clock_cells [[$inst getMaster] getName]] < 0 || [is_spare $inst]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [load_count $output] > 0} {
                continue
            }
            if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
                [$inst findITerm X] disconnect
                odb::dbNet_destroy $output
            }
            odb::dbInst_destroy $inst
            incr removed
            set found 1
        }
    }
    return $removed
}

# The tree builder balances a gate as one sink before its bank is rebuilt, and
# leaf clusters differ in load and wire, so banks and leaves of the register
# tree spread over 0.5 ns at the slow corner. Each gate, and each leaf buffer
# of the register tree whose registers stand off their common mean, is
# moved to the tap that brings its registers to the target: the nearest tap
# within the window, looked for within 150 um first and then further, so that
# new wire on the trunks stays short, and failing that the one nearest in
# arrival. Every tap keeps the fanout limit of 8.
set ::gate_cell    sg13g2_slgcp_1
# A tap's arrival is read before the move, and a weak driver slows most under
# the new load. On run 16 the balance moved 14 small banks and a gate onto a
# leaf net of the gates' tree driven by an sg13g2_buf_4, one of them 480 um
# away, and left those banks 0.44 ns late at the tree. With such taps barred
# to gates, trial t16 on run 14's placement read 0.491 ns of skew and 929 hold
# cells at the tree, against run 16's 0.742 ns and 1,059. Leaf buffers of the
# register tree may still take them.
set ::gate_barred_drivers {sg13g2_buf_4}
proc tap_master {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [[[$driver getInst] getMaster] getName]
}
set ::balance_window 0.04
set ::balance_reach  {150 300 600}
proc balance_leaves {rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set tree [tree_nets]
        set ungated {}
        foreach driver [leaf_drivers $tree] {
            if {[[[[lindex $driver 0] getInst] getMaster] getName] ne $::gate_cell} {
                lappend ungated {*}[lindex $driver 1]
            }
        }
        set target [mean_arrival $ungated arrival_max_rise]
        set taps [lmap tap [internal_taps [clock_taps]] {lreplace $tap 3 3 [expr {min([lindex $tap 3], 3)}]}]
        set register_tree [register_tree_nets]
        set moved 0
        foreach driver [leaf_drivers $tree] {
            lassign $driver iterm pins
            set inst [$iterm getInst]
            set offset [expr {[mean_arrival $pins arrival_max_rise] - $target}]
            if {abs($offset) <= $::balance_window} {
                continue
            }
            set input_arrival [get_property [sta_pin $inst [[$iterm getMTerm] getName]] arrival_max_rise]
            lassign [pin_center $iterm] x y
            set wanted [expr {$input_arrival - $offset}]
            set gate [expr {[[$inst getMaster] getName] eq $::gate_cell}]
            set output [[$inst findITerm [expr {$gate ? "GCLK" : "X"}]] getNet]
            set own_taps [lmap tap $taps {
                if {[lindex $tap 0] ne $output && ([lsearch -exact $register_tree [lindex $tap 0]] < 0) == $gate
                        && !($gate && [tap_master [lindex $tap 0]] in $::gate_barred_drivers)} {
                    set tap
                } else {
                    lreplace $tap 3 3 0
                }
            }]
            foreach reach $::balance_reach {
                set best [best_tap $own_taps $wanted [expr {$::balance_window / 2}] $x $y $reach]
                if {$best ne "" && abs([lindex $taps $best 1] - $wanted) <= $::balance_window / 2} {
                    break
                }
            }
            if {$best eq "" || [lindex $taps $best 0] eq [$iterm getNet]} {
                continue
            }
            set expected [expr {$offset + [lindex $taps $best 1] - $input_arrival}]
            if {abs($expected) > abs($offset) - $::balance_window / 2} {
                continue
            }
            set old [lsearch -exact -index 0 $taps [$iterm getNet]]
            $iterm disconnect
            $iterm connect [lindex $taps $best 0]
            lset taps $best 3 [expr {[lindex $taps $best 3] - 1}]
            if {$old >= 0} {
                lset taps $old 3 [expr {[lindex $taps $old 3] + 1}]
            }
            incr moved
        }
        set idle [remove_idle_clock_buffers]
        puts [format "balance, round %d: target %.3f ns, %d leaf drivers moved, %d idle buffers removed" \
            $round $target $moved $idle]
        if {!$moved} {
            break
        }
    }
}

# ------------------------------------------------------------------------------
#  Spare flop leaves
# ------------------------------------------------------------------------------

# Each spare flop group hangs on a leaf buffer of its own, placed at the group
# and tapped from the register tree where the other leaf buffers take their
# input, so that the balance below treats it as any other leaf.
set tree [tree_nets]
set register_tree [register_tree_nets]
set inputs {}
foreach driver [leaf_drivers $tree] {
    lassign $driver iterm pins
    if {[[[$iterm getInst] getMaster] getName] ne $::gate_cell} {
        lappend inputs [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
    }
}
set leaf_input [mean_arrival $inputs arrival_max_rise]
set taps [lmap tap [internal_taps [clock_taps]] {
    if {[lsearch -exact $register_tree [lindex $tap 0]] < 0} {lreplace $tap 3 3 0} else {set tap}
}]
set dbu [$block getDbUnitsPerMicron]
foreach group [lsort [dict keys $spare_groups]] {
    set pins [dict get $spare_groups $group]
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $pins {lindex [pin_center $iterm] 0}]] / [llength $pins]}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $pins {lindex [pin_center $iterm] 1}]] / [llength $pins]}]
    set best [best_tap $taps $leaf_input $::balance_window $x $y]
    if {$best eq ""} {
        error "no register tree tap left for spare flop group $group"
    }
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkspare_$group]
    set leaf_net [odb::dbNet_create $block clkspare_net_$group]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect [lindex $taps $best 0]
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $pins {
        $iterm connect $leaf_net
    }
    lset taps $best 3 [expr {[lindex $taps $best 3] - 1}]
    $leaf setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $leaf setPlacementStatus PLACED
}
puts "spare flops: [dict size $spare_groups] groups on leaves of their own"
detailed_placement
estimate_parasitics -placement

balance_leaves 8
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
proc retap_srams {} {
    global sram_pins sram_neighbours sram_advance window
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
}

retap_srams

# The SRAM clock pins and their wires slow the taps that took them, so the
# leaves are balanced again around them.
balance_leaves 4
estimate_parasitics -placement

# What the taps leave is trimmed by size: the leaf buffer, or a gate's root
# buffer, of a group still outside the window steps down a size when early and
# up when late.
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set round 1} {$round <= 3} {incr round} {
    set tree [tree_nets]
    set ungated {}
    foreach driver [leaf_drivers $tree] {
        if {[[[[lindex $driver 0] getInst] getMaster] getName] ne $::gate_cell} {
            lappend ungated {*}[lindex $driver 1]
        }
    }
    set target [mean_arrival $ungated arrival_max_rise]
    set resized 0
    foreach driver [leaf_drivers $tree] {
        lassign $driver iterm pins
        set inst [$iterm getInst]
        set offset [expr {[mean_arrival $pins arrival_max_rise] - $target}]
        if {abs($offset) <= $::balance_window} {
            continue
        }
        if {[[$inst getMaster] getName] eq $::gate_cell} {
            set loads [[[$inst findITerm GCLK] getNet] getITerms]
            set inst ""
            foreach load $loads {
                if {![$load isOutputSignal]} {
                    set inst [$load getInst]
                }
            }
        }
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        set step [expr {$offset < 0 ? $index - 1 : $index + 1}]
        if {$index < 0 || $step < 0 || $step >= [llength $sizes]} {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $step]]
        incr resized
    }
    estimate_parasitics -placement
    puts [format "balance by size, round %d: target %.3f ns, %d buffers resized" $round $target $resized]
    if {!$resized} {
        break
    }
}
detailed_placement

# The second balance moves registers on the SRAMs' pins too.
retap_srams
estimate_parasitics -placement

# An SRAM still early after the last retap gets a clock buffer of its own
# beside its clock pin, which delays it by the buffer's stage. The retaps stop
# after three rounds, and on run 17 view_h0 was left at an advance of 0.588 ns
# on these estimates and 0.583 ns at sign-off, above the specification's
# 0.55 ns. An SRAM early by less than a buffer's delay keeps its tap, since the
# buffer would take it further off the target than it is.
set sram_buffer_cell sg13g2_buf_4
set sram_buffers 0
foreach iterm $sram_pins {
    set inst [$iterm getInst]
    set advance [expr {[mean_arrival $sram_neighbours($inst) arrival_max_rise] \
        - [get_property [sta_pin $inst A_CLK] arrival_max_rise]}]
    if {$advance <= $sram_advance + $window} {
        continue
    }
    set tap_net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer_cell] clksram_$sram_buffers]
    set buffer_net [odb::dbNet_create $block clksram_net_$sram_buffers]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm X] connect $buffer_net
    $iterm disconnect
    $iterm connect $buffer_net
    lassign [pin_center $iterm] x y
    $buffer setLocation [expr {int($x * [$block getDbUnitsPerMicron])}] [expr {int($y * [$block getDbUnitsPerMicron])}]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock buffer: %s at an advance of %.3f ns gets %s on %s" \
        [$inst getName] $advance [$buffer getName] [$tap_net getName]]
    incr sram_buffers
}
if {$sram_buffers} {
    detailed_placement
    estimate_parasitics -placement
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
#
# Hold is repaired to 0.05 ns. On run 14, repaired to 0.1 ns here and at
# global route, the fast-corner hold WNS read 0.071 ns at global route,
# 0.055 ns on the ECO stage's extraction and 0.094 ns at sign-off, so about
# 0.05 ns of the margin was never needed, and the ECO stage repairs hold again
# on extracted parasitics.
set hold_before [count_masters $::hold_cells]
unset_dont_use [get_lib_cells $::hold_cells]
repair_timing -hold -hold_margin 0.05 -max_utilization 70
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

# The spare flops are kept from every later repair once they are clocked
set_dont_touch [get_cells [lmap flop [spare_flops] {$flop getName}]]
write_db $::build/5_cts.odb
