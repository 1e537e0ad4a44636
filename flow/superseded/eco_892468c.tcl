# ==============================================================================
#  eco_892468c.tcl    ECO stage of release 1.5 (trial 24k), kept for reference
# ==============================================================================
#
# This is flow/eco.tcl as at commit 892468c, with this header added. It ran on
# run 24's routed database as trial 24k (runs/24_release.rst), the release run
# of 1.5. Its gate move, which moved clock gates later only, was replaced at
# commit 68419ad (runs/25_release.rst). Neither the build nor CI reads it; to
# run it, check out commit 892468c.
#
# ==============================================================================
#  eco.tcl    clock split and setup repair after routing
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/extraction.tcl
set ::clock_tree_built 1
set ::routed_estimate 1
load_checkpoint $::build/7_route.odb {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ------------------------------------------------------------------------------
#  Extracted timing
# ------------------------------------------------------------------------------

# Each corner is timed on its own extracted RC, as in sign-off, from the
# route stage's extraction.
foreach corner {slow fast} {
    read_corner_spef $::build/7_route.nom.spef $corner $::build/7_route.$corner.spef
}
set setup_start [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
set hold_start  [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]

# ------------------------------------------------------------------------------
#  Setup repair
# ------------------------------------------------------------------------------

# Sizes only, so that no cell of the routed block is removed, and a resized
# cell that no longer fits where it stands takes its old size back, so that
# none moves either. Pin swaps are left out, because the extracted parasitics
# of a swapped pin's net no longer fit it (on run 10 a repair of eleven swaps
# read +0.152 ns and extracted at -0.017 ns), and new buffers, because the
# buffer move stops on routed nets with RSZ-0074. The repair comes ahead of the
# clock split, while every net still has its extraction.
set eco_margin 0.15
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

set masters [dict create]
set places  [dict create]
set pins    [dict create]
foreach inst [$block getInsts] {
    dict set masters $inst [$inst getMaster]
    dict set places $inst [list {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins $net [net_pins $net]
    }
}
remove_fillers
global_route -start_incremental

proc eco_load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}
proc eco_tree_nets {} {
    set nets {}
    set pending [list [[ord::get_db_block] findNet core_clk]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [lsearch -exact $::clock_cells [[$inst getMaster] getName]] < 0
                || [string match clkspare_* [$inst getName]]} {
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
proc eco_arrival {name} {
    return [get_property [sta::find_pin $name] arrival_max_rise]
}

# ------------------------------------------------------------------------------
#  Early gated banks on failing setup paths
# ------------------------------------------------------------------------------

# A register that has less than 0.20 ns of setup slack on the extraction and
# whose clock comes through a clock gate takes the delay that it lacks from the
# clock, ahead of the sizing below: the gate's
# clock pin moves to the earliest tap of the ungated tree, with spare fanout,
# within 400 um, that gives it enough. The gated banks are the early extremes of the tree (section 5.8 of
# the specification): on run 24 newton.n2_sum_bank's gate hung on a delay chain
# that reached it at 1.620 ns, against a mean register arrival of about 2.47 ns
# at slow, and its registers missed setup by 0.255 ns on paths from
# newton.n2.product, whose bank arrived 0.35 ns later. The move is made only
# where every register of the bank keeps 0.25 ns of setup slack on the paths
# that it launches after the shift (the target and the guard below, so that a
# move makes no new endpoint for the step: on trial 24g, with 0.15 ns, three
# seed.s2 banks moved 0.08 to 0.10 ns later and their paths into
# newton.in_water ended at -0.020 ns), and the estimate of the shift (tap driver
# arrival and 0.19 ns a millimetre of wire, the slope of run 24's clknet_3_7_1
# to clksram_0) is at least the lack plus 0.05 ns. Hold paths into the bank
# lose the shift and go to the hold repair below. No cell is added or removed.
# The target of 0.20 ns allows for what the paths lose from here to the final
# extraction: on trial 24d newton.n1.product, at +0.101 ns here, ended at
# -0.006 ns. The step comes ahead of the sizing, whose changes can be taken
# back below when a resized cell no longer fits: on trial 24e a bank that read
# under 0.20 ns on the extraction was not moved after the sizing, and ended at
# -0.041 ns.
set retap_target 0.20
set retap_keep   0.25
set retap_guard  0.05
set retap_reach  400.0
set retap_wire   0.19
set gate_masters {sg13g2_lgcp_1 sg13g2_slgcp_1}

proc eco_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {$master in $::gate_masters} {
            return $cell
        }
        if {$master ni $::clock_cells} {
            return ""
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}
proc eco_bank_registers {gate} {
    set registers {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend registers $inst
            } elseif {[[$inst getMaster] getName] in $::clock_cells} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $registers
}

# The step runs here on the route stage's extraction and again in the second
# round below on this stage's own, from the same script.
set retap_script {
set retap_gates [dict create]
set retap_other 0
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $retap_target] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ ""} $inst_name]]]
    }
    if {$inst eq "NULL"} {
        puts "eco: endpoint $name has no instance in the database"
    }
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        incr retap_other
        continue
    }
    set gate [eco_clock_gate $inst]
    if {$gate eq ""} {
        incr retap_other
        continue
    }
    if {![dict exists $retap_gates $gate] || $slack < [dict get $retap_gates $gate]} {
        dict set retap_gates $gate $slack
    }
}
set tree_nets [eco_tree_nets]
set retap_loads [dict create]
set retapped {}
dict for {gate worst} $retap_gates {
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    set now [eco_arrival [$gate getName]/CLK]
    set need [expr {$retap_target - $worst + $retap_guard}]
    set launch 1e30
    foreach register [eco_bank_registers $gate] {
        foreach iterm [$register getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                set launch [expr {min($launch, [get_property [sta::find_pin [$register getName]/[[$iterm getMTerm] getName]] slack_max])}]
            }
        }
    }
    set room [expr {$launch - $retap_keep}]
    lassign [center $clock_pin] px py
    set best ""
    foreach net $tree_nets {
        if {$net eq $old_net} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![dict exists $retap_loads $net]} {
            dict set retap_loads $net [eco_load_count $net]
        }
        if {[dict get $retap_loads $net] >= 8} continue
        lassign [center $driver] x y
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance > $retap_reach} continue
        set shift [expr {[eco_arrival [[$driver getInst] getName]/X] + $retap_wire * $distance / 1000.0 - $now}]
        if {$shift < $need || $shift > $room} continue
        if {$best eq "" || $shift < $best_shift} {
            set best $net
            set best_shift $shift
        }
    }
    if {$best eq ""} {
        puts [format "eco: no tap within %.0f um shifts %s by %.3f to %.3f ns (worst setup %.3f ns)" $retap_reach \
            [$gate getName] $need $room $worst]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr retap_loads $best
    lappend retapped [$gate getName]
    puts [format "eco: %s moved from %s to %s, clock %.3f ns later by estimate (worst setup %.3f ns, launch slack %.3f ns)" \
        [$gate getName] [$old_net getName] [$best getName] $best_shift $worst $launch]
}
puts "eco: [llength $retapped] clock gates moved to later taps for setup, $retap_other failing endpoints not behind a gate"
}
set retapped_all {}
eval $retap_script
lappend retapped_all {*}$retapped

# The sizing of the setup repair (section above)
repair_timing -setup -setup_margin $eco_margin -sequence sizeup -skip_pin_swap -skip_buffer_removal \
    -max_utilization 70

# Hold cells that the tree and global-route stages added on estimated
# parasitics and that the extraction shows not needed are removed ahead of the
# hold repair: a hold cell whose path, with the cell's own delay taken off,
# keeps at least 0.10 ns of hold slack at fast and at slow (the repair's margin
# of 0.05 ns and as much again for the changed wire) and 0.5 ns of setup slack.
# Two cells on one path would each count the other's delay, so a cell is taken
# only where no cell already taken lies in its fanout cone up to the registers,
# nor it in theirs. On run 22's routed database 181 of 1,186 hold cells met the
# slack rule alone, while the hold repair here added 126.
proc eco_fanout_cone {inst limit} {
    set cone [dict create]
    set pending [list $inst]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set next [$load getInst]
                if {[dict exists $cone $next]} continue
                dict set cone $next 1
                if {[dict size $cone] > $limit} {
                    return ""
                }
                set master [$next getMaster]
                if {![$master isSequential] && ![$master isBlock]} {
                    lappend pending $next
                }
            }
        }
    }
    return $cone
}
proc eco_hold_through {pin scene} {
    set path [lindex [find_timing_paths -through $pin -path_delay min -scene $scene -group_path_count 1] 0]
    if {$path eq ""} {
        return 1e30
    }
    return [get_property $path slack]
}
# The cell's loads join its input net, so a cell whose joined net would span
# more than 200 um (half-perimeter, about 0.09 pF) stays, since its driver may
# be weak. The rule was added for trial 24c's slew of 1.295 ns at
# calib3.write_data[15]'s scan input, whose net, it turned out, was as long
# from global route on and held no hold cell (the scan-input buffer of the
# second round below mends it); the rule stays as a guard, and on trial 24d it
# kept 40 cells that the slack rule alone would have removed.
set hold_join_span 200.0
proc eco_joined_span {input_net output_net cell} {
    set xs {}
    set ys {}
    foreach net [list $input_net $output_net] {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $cell} continue
            lassign [center $iterm] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set hold_candidates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::hold_cells || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set input_net  [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]]
        || [llength [$input_net getBTerms]]} continue
    if {[eco_joined_span $input_net $output_net $inst] > $hold_join_span} continue
    set input  [sta::find_pin [$inst getName]/A]
    set output [sta::find_pin [$inst getName]/X]
    if {[get_property $output slack_max] < 0.5} continue
    set fast_delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set fast_slack [expr {[eco_hold_through $output fast] - $fast_delay}]
    if {$fast_slack < 0.10} continue
    lappend hold_candidates [list $inst $input $output $fast_slack]
}
set hold_removed {}
set hold_cones {}
foreach candidate [lsort -real -decreasing -index 3 $hold_candidates] {
    lassign $candidate inst input output
    set slow_slack [expr {[eco_hold_through $output slow] - ([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise])}]
    if {$slow_slack < 0.10} continue
    set cone [eco_fanout_cone $inst 2000]
    if {$cone eq ""} continue
    set clash 0
    foreach entry $hold_cones {
        lassign $entry other other_cone
        if {[dict exists $cone $other] || [dict exists $other_cone $inst]} {
            set clash 1
            break
        }
    }
    if {$clash} continue
    lappend hold_cones [list $inst $cone]
    lappend hold_removed [$inst getName]
}
# Each cell taken is removed and its loads join its input net, which the
# routing below then routes again. Its handles leave the snapshots, since the
# database can give a later cell the same handle.
set hold_nets {}
foreach name $hold_removed {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    dict unset masters $inst
    dict unset places $inst
    dict unset pins $output_net
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
    lappend hold_nets $input_net
}
puts "eco: [llength $hold_removed] of [llength $hold_candidates] hold cells with 0.10 ns of hold slack at fast without them removed"

unset_dont_use [get_lib_cells $::hold_cells]
repair_timing -hold -hold_margin 0.05 -max_utilization 70
set_dont_use [get_lib_cells $::hold_cells]
set setup_repaired [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
set hold_repaired  [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]

# ------------------------------------------------------------------------------
#  SRAM clock advance
# ------------------------------------------------------------------------------

# The tree stage taps each SRAM's clock 0.5 ns ahead of the mean of its
# registers on placement estimates, which can miss what a long clock wire costs
# once routed: on run 20 calib3 and calib4 hung on clknet_3_7_1_core_clk_regs,
# an sg13g2_buf_16 461 and 641 um from their clock pins, whose wire took
# 0.163 ns on extraction, and sign-off read advances of 0.192 and 0.179 ns
# against the specification's 0.25 to 0.55 ns. Here, on the route stage's
# extraction at slow, an SRAM outside 0.30 to 0.52 ns moves to the tap of the
# ungated core_clk tree, within 400 um of its clock pin and with spare fanout,
# whose driver arrival plus a wire allowance of 0.1 ns a millimetre comes
# nearest to an advance of 0.40 ns. The move is made only where that estimate
# lies within 0.30 to 0.54 ns, and SRAMs that share a tap move together. The
# allowance is above what run 20's SRAM wires of 280 to 310 um took (6 to
# 11 ps), so that the advance comes out at or below the estimate. Where no tap
# serves a group (on run 20 the trunk's taps near calib3 and calib4 gave 0.555
# ns and more, the next ones less than 0.25 ns), each SRAM of it gets an
# sg13g2_buf_4 of its own beside its clock pin, as the tree stage gives an
# SRAM that stays early.
# Registers on an SRAM's signal pins, through buffers and delay cells, as the
# implementation report finds them.
proc eco_sram_registers {sram} {
    set registers {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm isClocked]} {
            continue
        }
        set pending [list $net]
        for {set depth 0} {$depth < 12 && [llength $pending]} {incr depth} {
            set next {}
            foreach net $pending {
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {$inst eq $sram} {
                        continue
                    }
                    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                        lappend registers [$inst getName]
                    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                        set far_net [[$inst findITerm [expr {[$other isOutputSignal] ? "A" : "X"}]] getNet]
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
set sram_low     0.30
set sram_high    0.52
set sram_accept  0.54
set sram_target  0.40
set sram_reach   400.0
set sram_wire    0.0001
# sg13g2_buf_4 from its input to an SRAM clock pin beside it, at slow
# (clksram_0 of run 20's tree: 0.163 ns)
set sram_buffer_delay 0.17
set sram_buffers {}
set sram_taps [dict create]
set sram_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    set registers [eco_sram_registers $inst]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $registers eq {}} {
        error "eco: [$inst getName] has no clock net or no register on its pins"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap r $registers {eco_arrival $r/CLK}]] / [llength $registers]}]
    set own [eco_arrival [$inst getName]/A_CLK]
    lappend sram_rows [list $inst $iterm $mean $own [expr {$mean - $own}]]
    puts [format "eco: %s advance %.3f ns at slow on extraction, tap %s" [$inst getName] [expr {$mean - $own}] [[$iterm getNet] getName]]
}
set sram_moves {}
set tap_list {}
foreach net [eco_tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lappend tap_list [list $net [eco_arrival [[$driver getInst] getName]/X] [center $driver]]
}
# An SRAM behind a clock buffer of its own (clksram_*, which the tree stage
# places beside its clock pin) moves that buffer's input first, to the tap
# within 500 um of the buffer, with spare fanout, whose driver arrival plus
# 0.19 ns a millimetre of wire comes nearest to an advance of 0.40 ns, taken
# only within 0.30 to 0.54 ns. The buffer and its wire to the SRAM keep their
# delay in the estimate, which is late by what a shorter input wire gives back
# in input slew. On run 24 calib3 and calib4 hung on clksram_0 and clksram_1,
# fed by clknet_3_7_1_core_clk_regs from 490 and 580 um, whose wire took
# 0.093 ns and left 0.21 ns of slew at the buffers, and the SRAMs' advance was
# 0.12 and 0.06 ns on extraction; the tap search below, for the SRAM pin itself
# or a new buffer beside it within 400 um, found no tap in range. The reach is
# 500 um, the length of that calibration. No cell is added.
set own_reach 500.0
set own_loads [dict create]
foreach row $sram_rows {
    lassign $row inst iterm mean own advance
    if {$advance >= $sram_low && $advance <= $sram_high} continue
    set own_net [$iterm getNet]
    set driver [$own_net getFirstOutput]
    if {$driver eq "NULL" || [eco_load_count $own_net] != 1} continue
    set buffer [$driver getInst]
    if {![string match clksram_* [$buffer getName]] || [[$buffer getMaster] getName] ni $::clock_cells} continue
    set input [$buffer findITerm A]
    set input_net [$input getNet]
    set now [eco_arrival [$buffer getName]/A]
    lassign [center $input] px py
    set best ""
    foreach tap $tap_list {
        lassign $tap net arrival place
        if {$net eq $input_net || $net eq $own_net} continue
        if {![dict exists $own_loads $net]} {
            dict set own_loads $net [eco_load_count $net]
        }
        if {[dict get $own_loads $net] >= 8} continue
        lassign $place x y
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance > $own_reach} continue
        set estimate [expr {$advance - ($arrival + $retap_wire * $distance / 1000.0 - $now)}]
        if {$best eq "" || abs($estimate - $sram_target) < abs($best_estimate - $sram_target)} {
            set best $net
            set best_estimate $estimate
        }
    }
    if {$best eq "" || $best_estimate < $sram_low || $best_estimate > $sram_accept} {
        puts [format "eco: no tap within %.0f um brings %s through %s to %.2f to %.2f ns" $own_reach [$inst getName] \
            [$buffer getName] $sram_low $sram_accept]
        continue
    }
    $input disconnect
    $input connect $best
    dict incr own_loads $best
    lappend sram_moves [$inst getName]
    puts [format "eco: %s input moved from %s to %s for %s (advance %.3f ns, estimate %.3f ns)" [$buffer getName] \
        [$input_net getName] [$best getName] [$inst getName] $advance $best_estimate]
}

set moved_from {}
foreach row $sram_rows {
    lassign $row inst iterm mean own advance
    if {$advance >= $sram_low && $advance <= $sram_high} continue
    if {[lsearch -exact $sram_moves [$inst getName]] >= 0} continue
    set old_net [$iterm getNet]
    if {[lsearch -exact $moved_from $old_net] >= 0} continue
    # SRAMs on the same tap that also miss move with this one
    set group {}
    foreach other $sram_rows {
        lassign $other other_inst other_iterm other_mean other_own other_advance
        if {[$other_iterm getNet] eq $old_net && ($other_advance < $sram_low || $other_advance > $sram_high)} {
            lappend group $other
        }
    }
    set best ""
    set best_cost 1e30
    set best_estimates {}
    foreach tap $tap_list {
        lassign $tap net arrival place
        if {$net eq $old_net || [eco_load_count $net] + [llength $group] > 8} continue
        lassign $place x y
        set worst 0.0
        set estimates {}
        foreach other $group {
            lassign $other other_inst other_iterm other_mean
            lassign [center $other_iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            set estimate [expr {$other_mean - ($arrival + $sram_wire * $distance)}]
            lappend estimates [format %.3f $estimate]
            set worst [expr {max($worst, abs($estimate - $sram_target))}]
            if {$distance > $sram_reach} {
                set worst 1e30
            }
        }
        if {$worst < $best_cost} {
            set best_cost $worst
            set best $net
            set best_estimates $estimates
        }
    }
    lappend moved_from $old_net
    set fits [expr {$best ne ""}]
    foreach estimate $best_estimates {
        if {$estimate < $sram_low || $estimate > $sram_accept} {
            set fits 0
        }
    }
    if {!$fits} {
        puts "eco: no tap within $sram_reach um brings [llength $group] SRAM(s) on [$old_net getName] to $sram_low to $sram_accept ns\
            (nearest: [expr {$best eq {} ? {none} : [$best getName]}] at $best_estimates ns)"
        # Each SRAM of the group then gets a buffer of its own beside its clock
        # pin, on the tap whose arrival plus the buffer's delay comes nearest
        # to the target.
        foreach other $group {
            lassign $other other_inst other_iterm other_mean
            lassign [center $other_iterm] px py
            set best ""
            set best_cost 1e30
            foreach tap $tap_list {
                lassign $tap net arrival place
                if {$net eq $old_net} continue
                if {[dict exists $sram_taps $net]} {
                    if {[eco_load_count [dict get $sram_taps $net]] >= 8} continue
                } elseif {[eco_load_count $net] >= 8} {
                    set input_net [[[$net getFirstOutput] getInst] findITerm A]
                    if {$input_net eq "NULL"} continue
                    set input_net [$input_net getNet]
                    if {$input_net eq "NULL" || [eco_load_count $input_net] >= 8} continue
                }
                lassign $place x y
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$distance > $sram_reach} continue
                set estimate [expr {$other_mean - ($arrival + $sram_wire * $distance + $sram_buffer_delay)}]
                if {abs($estimate - $sram_target) < $best_cost} {
                    set best_cost [expr {abs($estimate - $sram_target)}]
                    set best $net
                    set best_estimate $estimate
                }
            }
            if {$best eq "" || $best_estimate < $sram_low || $best_estimate > $sram_accept} {
                puts "eco: no buffered tap brings [$other_inst getName] to $sram_low to $sram_accept ns"
                continue
            }
            # A tap without spare fanout serves through a copy of its driver on
            # the same input net, beside the driver, which drives the SRAM
            # buffers alone and so arrives no later than the tap.
            set tap_name [$best getName]
            if {[dict exists $sram_taps $best]} {
                set best [dict get $sram_taps $best]
            } elseif {[eco_load_count $best] >= 8} {
                set driver [[$best getFirstOutput] getInst]
                set number [dict size $sram_taps]
                set copy [odb::dbInst_create $block [$driver getMaster] clksram_tap_$number]
                set copy_net [odb::dbNet_create $block clksram_tap_net_$number]
                $copy_net setSigType CLOCK
                [$copy findITerm A] connect [[$driver findITerm A] getNet]
                [$copy findITerm X] connect $copy_net
                $copy setLocation {*}[$driver getLocation]
                $copy setPlacementStatus PLACED
                dict set sram_taps $best $copy_net
                puts "eco: $tap_name has no spare fanout; [$copy getName] copies its driver [$driver getName] on [[[$driver findITerm A] getNet] getName]"
                set best $copy_net
            }
            set number [llength $sram_buffers]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clksram_eco_$number]
            set buffer_net [odb::dbNet_create $block clksram_eco_net_$number]
            $buffer_net setSigType CLOCK
            [$buffer findITerm A] connect $best
            $other_iterm disconnect
            [$buffer findITerm X] connect $buffer_net
            $other_iterm connect $buffer_net
            $buffer setLocation [expr {int($px * $dbu)}] [expr {int($py * $dbu)}]
            $buffer setPlacementStatus PLACED
            lappend sram_buffers $buffer
            lappend sram_moves [$other_inst getName]
            puts [format "eco: %s moved from %s to %s through %s (estimate %.3f ns)" [$other_inst getName] \
                [$old_net getName] [$best getName] [$buffer getName] $best_estimate]
        }
        continue
    }
    foreach other $group {
        lassign $other other_inst other_iterm
        $other_iterm disconnect
        $other_iterm connect $best
        lappend sram_moves [$other_inst getName]
        puts "eco: [$other_inst getName] moved from [$old_net getName] to [$best getName]"
    }
}

# ------------------------------------------------------------------------------
#  Wide leaf nets
# ------------------------------------------------------------------------------

# A leaf net whose registers span more than 150 um gets a second buffer of the
# same size on the same input, which takes the far half of the registers.
# Leaves of spare flops are left as they are. The
# tree builder's clusters beside calib3 spanned 330 um and gave 163 ps of clock
# slew at typical.
set span 150
set wide {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[lsearch -exact $::clock_cells [[$inst getMaster] getName]] < 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq $::antenna_cell} continue
        if {[$master isBlock] || ![$master isSequential] || [string match spare_* [[$iterm getInst] getName]]} {
            set loads {}
            break
        }
        lappend loads [concat [list $iterm] [center $iterm]]
    }
    if {[llength $loads] < 2} continue
    set xs [lmap l $loads {lindex $l 1}]
    set ys [lmap l $loads {lindex $l 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) < $span} continue
    lappend wide [list $net $inst $loads [expr {$width >= $height ? 1 : 2}] [expr {max($width, $height)}]]
}

# Each sibling is a new load on its leaf's input net, which keeps the fanout
# limit of 8. Two leaves of one input net can both be wide: on run 16 two such
# pairs were split and their input nets drove 9 loads at sign-off. The loads
# planned on each input net are counted as the splits are chosen, widest
# leaves first.
proc net_load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}
set upstream_loads [dict create]
set split {}
set skipped 0
foreach entry [lsort -real -decreasing -index 4 $wide] {
    lassign $entry net inst loads axis extent
    set upstream [[$inst findITerm A] getNet]
    if {![dict exists $upstream_loads $upstream]} {
        dict set upstream_loads $upstream [net_load_count $upstream]
    }
    if {[dict get $upstream_loads $upstream] >= 8} {
        puts "eco: [$net getName] spans [format %.0f $extent] um but its input net [$upstream getName] has no spare fanout"
        incr skipped
        continue
    }
    dict incr upstream_loads $upstream
    lappend split [lrange $entry 0 3]
}
puts "eco: [expr {[llength $split] + $skipped}] leaf nets span over $span um, [llength $split] split, $skipped without spare fanout"

# ------------------------------------------------------------------------------
#  Edit
# ------------------------------------------------------------------------------

set touched {}
set new_cells {}
set count 0
foreach entry $split {
    lassign $entry net inst loads axis
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set group [lrange $sorted $half end]
    set input_net [[$inst findITerm A] getNet]
    set sibling [odb::dbInst_create $block [$inst getMaster] clkclone_$count]
    set sibling_net [odb::dbNet_create $block clkclone_net_$count]
    $sibling_net setSigType CLOCK
    [$sibling findITerm A] connect $input_net
    [$sibling findITerm X] connect $sibling_net
    set x 0.0
    set y 0.0
    foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $sibling_net
        set x [expr {$x + [lindex $load 1] / [llength $group]}]
        set y [expr {$y + [lindex $load 2] / [llength $group]}]
    }
    $sibling setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $sibling setPlacementStatus PLACED
    lappend new_cells $sibling
    lappend touched $net $sibling_net $input_net
    puts "eco: [$net getName] split, [llength $group] of [llength $loads] sinks to [$sibling getName]"
    incr count
}
# A scan input left over the antenna ratio by the route stage gets a buffer of
# its own beside the net's driver. On run 13, resampler.product[17] reached
# resampler.late_a[1]/SCD by a 258 um Metal2 run joined to its driver only
# through Metal3, so the diodes that the router added, joined through Metal4,
# never counted for that Metal2 piece (ratio 228.7 against 200), and neither
# jumpers nor a fresh route changed the run. With a driver of its own, the wire
# to the pin starts at the buffer's output diffusion. Only scan inputs, whose
# paths are timed in shift mode alone, are taken.
check_antennas -report_file [report_file 7_1_eco.antenna_start.txt]
set handle [open [report_file 7_1_eco.antenna_start.txt]]
set antenna_pins {}
set pin ""
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $antenna_pins $pin] < 0} {
        lappend antenna_pins $pin
    }
}
close $handle
set antenna_buffers 0
foreach pin $antenna_pins {
    set name $pin
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} [string range $name 0 [expr {$cut - 1}]]]]
    }
    if {$inst eq "NULL"} {
        error "eco: antenna pin $pin not found"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {[$iterm getMTerm] ni [list [[$inst getMaster] findMTerm SCD] [[$inst getMaster] findMTerm SDI]]
        || $driver eq "NULL"} {
        puts "eco: antenna pin $name is not a scan input with a driver, left to the diodes"
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] antenna_buf_$antenna_buffers]
    set buffer_net [odb::dbNet_create $block antenna_net_$antenna_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $iterm disconnect
    $iterm connect $buffer_net
    lassign [center $driver] x y
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    lappend touched $net $buffer_net
    puts "eco: $name buffered by [$buffer getName] beside [[$driver getInst] getName] for its antenna ratio"
    incr antenna_buffers
}

global_connect

set resized {}
foreach inst [$block getInsts] {
    if {![dict exists $masters $inst]} {
        if {[lsearch -exact $new_cells $inst] < 0} {
            lappend new_cells $inst
        }
    } elseif {[$inst getMaster] ne [dict get $masters $inst]} {
        lappend resized $inst
    }
}

# ------------------------------------------------------------------------------
#  Placement and routing of the changed nets
# ------------------------------------------------------------------------------

# Only the new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [lsearch -exact $resized $inst] < 0
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
# A resized cell that the legalizer moved or turned takes its old size, place
# and orientation back: on trial 22a one resized cell kept its place
# but was turned from R0 to MX, and sign-off's frozen check failed on it.
set restored 0
foreach inst $resized {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $places $inst]} {
        lassign [dict get $places $inst] x y orient
        $inst swapMaster [dict get $masters $inst]
        $inst setOrient $orient
        $inst setLocation $x $y
        incr restored
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, by a new cell or a pin swap, and every net of a
# resized cell, whose pins lie elsewhere in the new master
set swapped 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins $net] || [dict get $pins $net] ne [net_pins $net]} {
        lappend touched $net
        incr swapped
    }
}
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
puts "eco: [llength $resized] cells resized, $restored of them restored, [llength $new_cells] cells added, $swapped nets with new pins"

# Wires are freed in net id order, because the router reuses freed wire records
# last first, and lsort on object handles follows heap addresses that change
# from run to run, so the database's bytes changed with them.
lappend touched {*}$hold_nets
set rerouted [dict create]
foreach net $touched {
    dict set rerouted [$net getId] $net
}
foreach id [lsort -integer [dict keys $rerouted]] {
    set wire [[dict get $rerouted $id] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set_routing_layers -signal Metal1-Metal5
set route_options [list -output_drc [report_file 7_1_eco.drc.rpt] -verbose 1]
detailed_route {*}$route_options

# The rerouted clock nets can break the antenna rule again, so diodes are
# added and the router run again, as in the route stage.
check_antennas -report_file [report_file 7_1_eco.antenna.txt]
set antenna_nets [ant::antenna_violation_count]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    repair_antennas $::antenna_cell -ratio_margin 20
    detailed_route {*}$route_options
    check_antennas -report_file [report_file 7_1_eco.antenna.txt]
    set antenna_nets [ant::antenna_violation_count]
}
# A net that diodes do not mend (a long Metal2 run to a scan input on run 13)
# gets jumpers, and failing that its wires are routed afresh.
if {$antenna_nets > 0} {
    if {[catch {repair_antennas $::antenna_cell -jumper_only} message]} {
        puts "eco: jumper repair failed: $message"
    }
    detailed_route {*}$route_options
    check_antennas -report_file [report_file 7_1_eco.antenna.txt]
    set antenna_nets [ant::antenna_violation_count]
}
if {$antenna_nets > 0} {
    set handle [open [report_file 7_1_eco.antenna.txt]]
    set text [read $handle]
    close $handle
    foreach {line name} [regexp -all -inline -line {^Net: (\S+)} $text] {
        set net [$block findNet [string map {\\ ""} $name]]
        if {$net eq "NULL"} {
            set net [$block findNet $name]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "eco: [$net getName] routed afresh for its antenna ratio"
        }
    }
    detailed_route {*}$route_options
    check_antennas -report_file [report_file 7_1_eco.antenna.txt]
    set antenna_nets [ant::antenna_violation_count]
}
puts "eco: $antenna_nets antenna nets left"

# ------------------------------------------------------------------------------
#  Second round on this stage's own extraction
# ------------------------------------------------------------------------------

# The repairs above read the route stage's extraction, which does not hold the
# nets that this stage changed: a clock gate's or buffer's pin on a new tap, the
# split leaves and the hold cells. On trial 24f, after twelve clock gates had
# moved, the final extraction read hold -0.015 ns at calib1's address and
# -0.011 ns into newton.determinant_inverse, and setup -0.005 ns, where this
# stage had repaired to +0.050 ns of hold. So the block is extracted again as
# the final stage extracts it, and the clock gates' move, sizing and hold
# repair run once more, with
# only their new and resized cells placed and their nets routed again. The
# extraction runs in a session of its own on a copy of the database, since it
# drops the router's patches in the session that extracts.
write_db $::build/7_1_eco.first.odb
set ::env(EXTRACT_DB)   $::build/7_1_eco.first.odb
set ::env(EXTRACT_SPEF) $::build/7_1_eco.nom.spef
exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) -log $::build/logs/7_1_eco.extract.log \
    $::env(FLOW_DIR)/extract_db.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
    read_corner_spef $::build/7_1_eco.nom.spef $corner $::build/7_1_eco.$corner.spef
}
set setup_second [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
set hold_second  [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]
puts [format "eco: second round reads setup %.3f ns at slow and hold %.3f ns at fast" $setup_second $hold_second]

set masters_second [dict create]
set places_second  [dict create]
set pins_second    [dict create]
foreach inst [$block getInsts] {
    dict set masters_second $inst [$inst getMaster]
    dict set places_second $inst [list {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_second $net [net_pins $net]
    }
}
global_route -start_incremental

# A scan input whose slew on this extraction exceeds 0.8 ns at slow (sign-off's
# limit there is 1 ns) moves, with the loads within 20 um of it, to the output
# of a non-inverting buffer that already repeats its net, so that no cell is
# added. On run 24 scan stitching joined calib3_word[29], south of calib3, to
# calib3.write_data[15]'s scan input north of it, 437 um (half-perimeter) on
# one sg13g2_sdfrbpq_1, from global route on, and sign-off read 1.295 ns there
# (trials 24c and 24h). A new buffer beside the driver stopped the router with
# DRT-0073, no access point for its pins, on trials 24i (sg13g2_buf_4) and 24j
# (sg13g2_buf_2). Only scan inputs, whose paths are timed in shift mode alone,
# are taken; one without such a buffer on its net is reported and left.
set slew_limit 0.8
set slew_moves 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    foreach pin_name {SCD SDI} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$inst getName]/$pin_name]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $slew_limit} continue
        set net [$iterm getNet]
        set repeater ""
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {![$other isOutputSignal] && [string match sg13g2_buf_* [[$cell getMaster] getName]]
                && [$other getMTerm] eq [[$cell getMaster] findMTerm A] && ![string match spare_* [$cell getName]]} {
                set output [[$cell findITerm X] getNet]
                if {$output ne "NULL" && [llength [$output getBTerms]] == 0 && [$output getSigType] eq "SIGNAL"} {
                    set repeater $cell
                    break
                }
            }
        }
        if {$repeater eq ""} {
            puts [format "eco: %s/%s at %.3f ns of slew has no buffer on its net, left as it is" [$inst getName] $pin_name $slew]
            continue
        }
        set target [[$repeater findITerm X] getNet]
        lassign [center $iterm] px py
        set moved 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} continue
            lassign [center $other] x y
            if {abs($x - $px) + abs($y - $py) <= 20.0} {
                $other disconnect
                $other connect $target
                incr moved
            }
        }
        puts [format "eco: %s/%s at %.3f ns of slew moved with %d loads to %s, the output of %s on its net" \
            [$inst getName] $pin_name $slew $moved [$target getName] [$repeater getName]]
        incr slew_moves
    }
}

eval $retap_script
lappend retapped_all {*}$retapped
repair_timing -setup -setup_margin $eco_margin -sequence sizeup -skip_pin_swap -skip_buffer_removal \
    -max_utilization 70
unset_dont_use [get_lib_cells $::hold_cells]
repair_timing -hold -hold_margin 0.05 -max_utilization 70
set_dont_use [get_lib_cells $::hold_cells]
set setup_second_repaired [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
set hold_second_repaired  [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]

set second_new {}
set second_resized {}
foreach inst [$block getInsts] {
    if {![dict exists $masters_second $inst]} {
        lappend second_new $inst
    } elseif {[$inst getMaster] ne [dict get $masters_second $inst]} {
        lappend second_resized $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $second_new $inst] < 0 && [lsearch -exact $second_resized $inst] < 0
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
set second_restored 0
foreach inst $second_resized {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $places_second $inst]} {
        lassign [dict get $places_second $inst] x y orient
        $inst swapMaster [dict get $masters_second $inst]
        $inst setOrient $orient
        $inst setLocation $x $y
        incr second_restored
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set second_touched [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins_second $net] || [dict get $pins_second $net] ne [net_pins $net]} {
        dict set second_touched [$net getId] $net
    }
}
foreach inst $second_resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set second_touched [$net getId] $net
        }
    }
}
foreach id [lsort -integer [dict keys $second_touched]] {
    set wire [[dict get $second_touched $id] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route {*}$route_options
check_antennas -report_file [report_file 7_1_eco.antenna.txt]
set antenna_nets [ant::antenna_violation_count]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    repair_antennas $::antenna_cell -ratio_margin 20
    detailed_route {*}$route_options
    check_antennas -report_file [report_file 7_1_eco.antenna.txt]
    set antenna_nets [ant::antenna_violation_count]
}
puts "eco: second round: [llength $second_new] cells added, [expr {[llength $second_resized] - $second_restored}] resized\
    ($second_restored restored), [dict size $second_touched] nets rerouted, $antenna_nets antenna nets left"

# ------------------------------------------------------------------------------
#  Checkpoint
# ------------------------------------------------------------------------------

set handle [open [report_file 7_1_eco.stage.txt] w]
puts $handle [format "%-32s %.3f" "setup wns slow extracted ns" $setup_start]
puts $handle [format "%-32s %.3f" "hold wns fast extracted ns" $hold_start]
puts $handle [format "%-32s %.3f" "setup wns slow repaired ns" $setup_repaired]
puts $handle [format "%-32s %.3f" "hold wns fast repaired ns" $hold_repaired]
puts $handle [format "%-32s %d" "clock nets split" $count]
puts $handle [format "%-32s %d" "SRAM clock pins moved" [llength $sram_moves]]
puts $handle [format "%-32s %d" "cells resized" [expr {[llength $resized] - $restored}]]
puts $handle [format "%-32s %d" "resized cells restored" $restored]
puts $handle [format "%-32s %d" "cells added" [llength $new_cells]]
puts $handle [format "%-32s %d" "nets rerouted" [llength [lsort -unique $touched]]]
puts $handle [format "%-32s %d" "antenna buffers" $antenna_buffers]
puts $handle [format "%-32s %d" "antenna violations" $antenna_nets]
puts $handle [format "%-32s %.3f" "second round setup read ns" $setup_second]
puts $handle [format "%-32s %.3f" "second round hold read ns" $hold_second]
puts $handle [format "%-32s %.3f" "second round setup repaired ns" $setup_second_repaired]
puts $handle [format "%-32s %.3f" "second round hold repaired ns" $hold_second_repaired]
puts $handle [format "%-32s %d" "clock gates moved" [llength $retapped_all]]
puts $handle [format "%-32s %d" "scan inputs moved for slew" $slew_moves]
puts $handle [format "%-32s %d" "second round cells added" [llength $second_new]]
puts $handle [format "%-32s %d" "second round cells resized" [expr {[llength $second_resized] - $second_restored}]]
puts $handle [format "%-32s %d" "second round nets rerouted" [dict size $second_touched]]
close $handle
puts [exec cat [report_file 7_1_eco.stage.txt]]

write_db $::build/7_1_eco.odb
