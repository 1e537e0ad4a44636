# ==============================================================================
#  place.tcl    placement, scan stitching and repair at the slow corner
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
load_checkpoint $::build/3_pdn.odb {slow}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------

# Timing-driven placement stays off because it fails on this kit once scan
# flops are in the netlist.
global_placement -density 0.55 -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------

scan_stitch [report_file 4_place.scan.txt]

# ------------------------------------------------------------------------------
#  Tie cells
# ------------------------------------------------------------------------------

# Synthesis gives every constant pin its own tie cell, which is one for each
# flop without a reset. Neighbouring pins now share a tie cell, up to the
# fanout limit, placed at their centre.
proc share_ties {master port limit} {
    set block [ord::get_db_block]
    set library [[ord::get_db] findMaster $master]
    set loads {}
    set old {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads [list $iterm [scan_location [$iterm getInst]]]
            }
        }
        lappend old $inst $net
    }
    foreach {inst net} $old {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    set ordered [scan_serpentine $loads 1]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    for {set first 0} {$first < [llength $ordered]} {incr first $limit} {
        set group [lrange $ordered $first [expr {$first + $limit - 1}]]
        set name "tie_${master}_$count"
        set tie [odb::dbInst_create $block $library $name]
        set net [odb::dbNet_create $block $name]
        [$tie findITerm $port] connect $net
        set x 0.0
        set y 0.0
        foreach iterm $group {
            $iterm connect $net
            lassign [scan_location [$iterm getInst]] load_x load_y
            set x [expr {$x + $load_x / [llength $group]}]
            set y [expr {$y + $load_y / [llength $group]}]
        }
        $tie setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $tie setPlacementStatus PLACED
        incr count
    }
    puts "ties: [expr {[llength $old] / 2}] $master cells merged into $count"
}

share_ties sg13g2_tiehi L_HI 8
share_ties sg13g2_tielo L_LO 8
global_connect

# ------------------------------------------------------------------------------
#  Electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
optimize_mirroring

# ------------------------------------------------------------------------------
#  Timing repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_utilization 70

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
    > [report_file 4_place.paths.txt]
report_checks -path_delay max -path_group core_clk -group_path_count 10 -digits 3 \
    > [report_file 4_place.core_clk.txt]
# Worst slack and violating endpoints of each path group.
set handle [open [report_file 4_place.groups.txt] w]
puts $handle [format "%-14s %10s %10s %10s" group "wns ns" "tns ns" violators]
foreach group {core_clk ring_clk {path delay} asynchronous} {
    set scratch [report_file 4_place.group.tmp]
    report_checks -path_delay max -path_group $group -group_path_count 100000 -endpoint_path_count 1 \
        -format end -digits 3 > $scratch
    set worst ""
    set total 0.0
    set violators 0
    foreach line [split [exec cat $scratch] "\n"] {
        if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr violators
            }
        }
    }
    file delete $scratch
    puts $handle [format "%-14s %10s %10.1f %10d" [string map {" " _} $group] $worst $total $violators]
}
close $handle
puts [exec cat [report_file 4_place.groups.txt]]

report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 4_place.drv.txt]

# Density of each region: cell area over the row area inside it.
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set width  [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {($width > 0 && $height > 0) ? $width * $height : 0.0}]
}

set regions [floorplan_regions]
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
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
    dict for {name region} $regions {
        lassign $region x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
            dict lappend members $name $inst
        }
    }
}

set handle [open [report_file 4_place.regions.txt] w]
puts $handle [format "%-16s %12s %12s %8s %7s" region "cells um2" "rows um2" density cells]
dict for {name region} $regions {
    set rows 0.0
    foreach row $row_boxes {
        set rows [expr {$rows + [overlap $region $row]}]
    }
    set used [dict get $cell_area $name]
    set density [expr {$rows > 0 ? 100.0 * $used / $rows : 0.0}]
    puts $handle [format "%-16s %12.0f %12.0f %7.1f%% %7d" $name $used $rows $density \
        [llength [dict get $members $name]]]
}
close $handle
puts [exec cat [report_file 4_place.regions.txt]]

# Worst paths through the cells in the gaps of the middle row.
foreach gap {middle_gap_wc middle_gap_ce} {
    set pins {}
    foreach inst [dict get $members $gap] {
        set cell [sta::find_instance [$inst getName]]
        set iterator [$cell pin_iterator]
        while {[$iterator has_next]} {
            lappend pins [$iterator next]
        }
        $iterator finish
    }
    set path [report_file 4_place.$gap.txt]
    if {$pins eq {}} {
        set handle [open $path w]
        puts $handle "no cells in $gap"
        close $handle
        continue
    }
    report_checks -path_delay max -path_group core_clk -through $pins -group_path_count 5 -sort_by_slack \
        -fields {fanout} -digits 3 > $path
}

set core_area  [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy]) / ($dbu * $dbu)}]
set used_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
        set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set handle [open [report_file 4_place.utilization.txt] w]
puts $handle [format "%-26s %.0f" "core area um2" $core_area]
puts $handle [format "%-26s %.0f" "cells and macros um2" $used_area]
puts $handle [format "%-26s %.1f%%" "utilization" [expr {100.0 * $used_area / $core_area}]]
close $handle
puts [exec cat [report_file 4_place.utilization.txt]]

report_summary 4_place
write_db $::build/4_place.odb
