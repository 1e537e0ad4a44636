# ==============================================================================
#  common.tcl    shared set-up of the OpenROAD stages
# ==============================================================================

set ::build    $::env(FLOW_BUILD)
set ::reports  $::build/reports
file mkdir $::reports
source $::build/tech/tech.tcl
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
#  Views and checkpoints
# ------------------------------------------------------------------------------

proc read_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $::cell_lib($corner)
        read_liberty -corner $corner $::sram_lib($corner)
    }
}

proc load_checkpoint {odb corners} {
    read_libraries $corners
    read_db $odb
    read_constraints
}

# The tree flag is global because the SDC reads it to propagate clocks.
proc read_constraints {} {
    if {![info exists ::clock_tree_built]} {
        set ::clock_tree_built 0
    }
    read_sdc $::env(SDC_FILE)
    source $::build/tech/layer_rc.tcl

    # Unit RC fitted to extraction on this block replaces the first table
    set fitted [file join $::env(FLOW_DIR) layer_rc_fitted.tcl]
    if {[file exists $fitted]} {
        source $fitted
    }

    # From global route on, the table fitted to extracted slack on the global
    # route's lengths. Its Metal1 and Metal2 resistance stands in for the global
    # route's layer errors, so placement, whose repair takes its wire limits
    # from the table, keeps the first fit (run 12).
    if {[info exists ::routed_estimate]} {
        source [file join $::env(FLOW_DIR) layer_rc_routed.tcl]
    }
    set_dont_use [get_lib_cells -quiet $::dont_use]
}

# Instances and nets share one namespace in a Verilog netlist, so a net that
# bears an instance's name makes the written netlist unreadable.
proc check_name_clashes {} {
    set block [ord::get_db_block]
    set clashes {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            lappend clashes [$net getName]
        }
    }
    if {$clashes ne {}} {
        error "[llength $clashes] nets share an instance's name, such as [lrange $clashes 0 4]"
    }
}

proc check_supply_pins {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$loose ne {}} {
        error "[llength $loose] supply pins are not connected, such as [lrange $loose 0 4]"
    }
}

proc write_checkpoint {name} {
    write_db $::build/$name.odb
    write_verilog $::build/$name.v
}

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

proc report_file {name} {
    return $::reports/$name
}

# Runs a report into its file. A failed report leaves its error in the file
# and the log, and always closes the redirection, which would otherwise swallow
# the rest of the stage's output.
proc write_report {name script} {
    set path [report_file $name]
    sta::redirect_file_begin $path
    set failed [catch {uplevel 1 $script} message]
    sta::redirect_file_end
    if {$failed} {
        set handle [open $path a]
        puts $handle "report failed: $message"
        close $handle
        puts "WARNING: report $name failed: $message"
    }
    return [expr {!$failed}]
}

# Worst slack, total negative slack and violating endpoints of each path group.
proc report_groups {stage} {
    set path [report_file $stage.groups.txt]
    set handle [open $path w]
    puts $handle [format "%-14s %10s %12s %10s %10s" group "wns ns" "tns ns" violators endpoints]
    foreach group [lsort [sta::path_group_names]] {
        set worst ""
        set total 0.0
        set violators 0
        set ends [find_timing_paths -path_delay max -path_group [list $group] \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr violators
            }
        }
        if {$worst eq ""} {
            set worst "-"
        } else {
            set worst [format %.3f $worst]
        }
        puts $handle [format "%-14s %10s %12.3f %10d %10d" [string map {" " _} $group] $worst $total \
            $violators [llength $ends]]
    }
    close $handle
    puts [exec cat $path]
}

proc report_summary {stage} {
    set path [report_file $stage.summary.txt]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        if {[$master isFiller]} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set handle [open $path w]
    puts $handle [format "%-26s %s" "stage" $stage]
    puts $handle [format "%-26s %d" "standard cells" $cells]
    puts $handle [format "%-26s %.1f" "cell area um2" $area]
    puts $handle [format "%-26s %d" "macros" $macros]
    close $handle
    report_worst_slack -max -digits 3 >> $path
    report_tns -max -digits 3 >> $path
    puts [exec cat $path]
}

# ------------------------------------------------------------------------------
#  Floorplan regions
# ------------------------------------------------------------------------------

# Regions between the SRAM rows and columns, found from the placed SRAMs. Each
# value is {x1 y1 x2 y2} in microns.
proc floorplan_regions {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set left   [expr {[$core xMin] / double($dbu)}]
    set bottom [expr {[$core yMin] / double($dbu)}]
    set right  [expr {[$core xMax] / double($dbu)}]
    set top    [expr {[$core yMax] / double($dbu)}]

    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            set box [$inst getBBox]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        }
    }
    if {[llength $boxes] != 9} {
        error "expected nine placed SRAMs, found [llength $boxes]"
    }

    # Rows from top to bottom, columns from west to east.
    set rows [lsort -real -decreasing -unique [lmap box $boxes {lindex $box 1}]]
    set columns [lsort -real -unique [lmap box $boxes {lindex $box 0}]]
    if {[llength $rows] != 3 || [llength $columns] != 3} {
        error "the SRAMs do not stand in three rows of three"
    }
    set height [expr {[lindex $boxes 0 3] - [lindex $boxes 0 1]}]
    set width  [expr {[lindex $boxes 0 2] - [lindex $boxes 0 0]}]
    lassign $rows north middle south
    lassign $columns west centre east

    set regions [dict create]
    dict set regions core      [list $left $bottom $right $top]
    dict set regions channel_a [list $left [expr {$middle + $height}] $right $north]
    dict set regions channel_b [list $left [expr {$south + $height}] $right $middle]
    foreach {row y} [list north $north middle $middle south $south] {
        dict set regions ${row}_gap_wc [list [expr {$west + $width}] $y $centre [expr {$y + $height}]]
        dict set regions ${row}_gap_ce [list [expr {$centre + $width}] $y $east [expr {$y + $height}]]
    }
    return $regions
}

# ------------------------------------------------------------------------------
#  Region reports
# ------------------------------------------------------------------------------

proc box_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set width  [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {($width > 0 && $height > 0) ? $width * $height : 0.0}]
}

proc point_region {regions x y} {
    dict for {name region} $regions {
        if {$name eq "core"} {
            continue
        }
        lassign $region x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return $name
        }
    }
    return ""
}

# Density of each region (cell area over the row area inside it), the worst
# paths through the cells in the middle row's gaps, and the nets that join
# channel A to channel B.
proc report_regions {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set regions [floorplan_regions]

    set row_boxes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend row_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }

    set cell_area [dict create]
    set members [dict create]
    dict for {name box} $regions {
        dict set cell_area $name 0.0
        dict set members $name {}
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        foreach name [list core [point_region $regions $x $y]] {
            if {$name ne ""} {
                dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
                dict lappend members $name $inst
            }
        }
    }

    set path [report_file $stage.regions.txt]
    set handle [open $path w]
    puts $handle [format "%-16s %12s %12s %8s %7s" region "cells um2" "rows um2" density cells]
    dict for {name region} $regions {
        set rows 0.0
        foreach row $row_boxes {
            set rows [expr {$rows + [box_overlap $region $row]}]
        }
        set used [dict get $cell_area $name]
        set density [expr {$rows > 0 ? 100.0 * $used / $rows : 0.0}]
        puts $handle [format "%-16s %12.0f %12.0f %7.1f%% %7d" $name $used $rows $density \
            [llength [dict get $members $name]]]
    }
    close $handle
    puts [exec cat $path]

    # gap paths
    foreach gap {middle_gap_wc middle_gap_ce} {
        set pins {}
        foreach inst [dict get $members $gap] {
            foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
                lappend pins $pin
            }
        }
        if {$pins eq {}} {
            set handle [open [report_file $stage.$gap.txt] w]
            puts $handle "no cells in $gap"
            close $handle
            continue
        }
        write_report $stage.$gap.txt {
            report_checks -path_delay max -through $pins -group_path_count 5 -sort_by_slack \
                -fields {fanout capacitance} -digits 3
        }
    }

    # Data nets between the channels, by the gap that their box spans. A net
    # whose box spans no gap passes over an SRAM.
    set path [report_file $stage.channel_nets.txt]
    set handle [open $path w]
    puts $handle [format "%-40s %-16s %10s %10s" net gap "hpwl um" "worst ns"]
    set counts [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set sides {}
        set xs {}
        set ys {}
        set clock 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock 1
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend xs [expr {$x / double($dbu)}]
            lappend ys [expr {$y / double($dbu)}]
            set region [point_region $regions [lindex $xs end] [lindex $ys end]]
            if {$region in {channel_a channel_b}} {
                dict set sides $region 1
            }
        }
        if {$clock || [dict size $sides] < 2} {
            continue
        }
        set x1 [tcl::mathfunc::min {*}$xs]
        set x2 [tcl::mathfunc::max {*}$xs]
        set y1 [tcl::mathfunc::min {*}$ys]
        set y2 [tcl::mathfunc::max {*}$ys]
        set gap over_sram
        foreach name {middle_gap_wc middle_gap_ce} {
            lassign [dict get $regions $name] gx1 gy1 gx2 gy2
            if {$x1 < $gx2 && $x2 > $gx1} {
                set gap $name
            }
        }
        dict incr counts $gap
        set sta_net [get_nets -quiet [$net getName]]
        set worst "-"
        if {$sta_net ne ""} {
            set slacks {}
            foreach pin [get_pins -quiet -of_objects $sta_net] {
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack] && abs($slack) < 1e20} {
                    lappend slacks $slack
                }
            }
            if {$slacks ne {}} {
                set worst [format %.3f [tcl::mathfunc::min {*}$slacks]]
            }
        }
        puts $handle [format "%-40s %-16s %10.1f %10s" [$net getName] $gap [expr {$x2 - $x1 + $y2 - $y1}] $worst]
    }
    close $handle
    set handle [open $path a]
    puts $handle ""
    dict for {gap count} $counts {
        puts $handle [format "%-16s %6d nets" $gap $count]
    }
    close $handle
}

# ------------------------------------------------------------------------------
#  Buffer chains
# ------------------------------------------------------------------------------

# repair_timing can string dozens of single-fanout buffers along one path
# within a few microns and then fail on it (27 in a row, 3 ns of delay, on the
# worst placement path of run 05's flow). Chains of three or more are removed
# after each setup repair, and the next repair may size or buffer the net afresh.
proc chain_link {inst direction} {
    if {$direction eq "back"} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set next [$driver getInst]
    } else {
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            return ""
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set next [$iterm getInst]
            }
        }
    }
    if {$next ne "" && [string match rebuffer* [$next getName]]} {
        return $next
    }
    return ""
}

proc remove_buffer_chains {{shortest 3}} {
    set chains 0
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]] || [chain_link $inst back] ne ""} {
            continue
        }
        set chain [list $inst]
        while {[set next [chain_link [lindex $chain end] forward]] ne ""} {
            lappend chain $next
        }
        if {[llength $chain] >= $shortest} {
            incr chains
            lappend names {*}[lmap member $chain {$member getName}]
        }
    }
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "buffer chains: $chains chains of $shortest or more, [llength $names] buffers removed"
    return [llength $names]
}

# Placement repair buffers a net while its cells stand apart, and legalization
# can bring them together again. A buffer that then drives one load within
# reach of its own driver only adds its delay (0.12 to 0.19 ns each on the
# worst path of run 10), so it is removed, and the next repair buffers the net
# afresh where it needs it.
proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc remove_idle_buffers {reach_um} {
    set block [ord::get_db_block]
    set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
    set names {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] || [$inst isDoNotTouch]
            || ![regexp {^(place|rebuffer|split)\d+$} [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] || [llength [$input getBTerms]]
            || [llength [$output getITerms]] != 2} {
            continue
        }
        set driver [$input getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set load ""
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                set load $iterm
            }
        }
        lassign [iterm_xy $driver] x1 y1
        lassign [iterm_xy $load] x2 y2
        if {abs($x1 - $x2) + abs($y1 - $y2) <= $reach} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "idle buffers: [llength $names] single-load buffers within $reach_um um of their driver removed"
    return [llength $names]
}

# ------------------------------------------------------------------------------
#  Stage margins
# ------------------------------------------------------------------------------

# A checkpoint repairs to its margin in flow/stage_margins.txt where that is
# positive and to zero otherwise. A negative margin means that the stage's
# estimate is more pessimistic than sign-off, and repair still aims at zero, so
# that a change in that bias between runs is not left unrepaired. Make passes
# the figure, so that a new negative margin reruns no stage.
proc repair_margin {stage} {
    if {![info exists ::env(REPAIR_MARGIN)] || ![string is double -strict $::env(REPAIR_MARGIN)]} {
        error "no repair margin for $stage (REPAIR_MARGIN)"
    }
    return $::env(REPAIR_MARGIN)
}
