# ==============================================================================
#  corners.tcl    slack tables of the stages after placement
# ==============================================================================

# Setup and hold slack at each loaded corner, in ns.
proc corner_slack {} {
    set table {}
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        foreach side {max min} {
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
            dict set table $name $side [list $worst $total]
        }
    }
    return $table
}

# Instances whose master is in the list, spares aside
proc count_masters {masters} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0 && ![string match spare_* [$inst getName]]} {
            incr count
        }
    }
    return $count
}

# Stage table: slack at both corners, cells, utilization and the stage's own rows.
proc report_stage {stage {extra {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } elseif {![$master isFiller]} {
            incr cells
            set area [expr {$area + $size}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

    set path [report_file $stage.stage.txt]
    set handle [open $path w]
    puts $handle [format "%-28s %s" stage $stage]
    puts $handle [format "%-28s %d" "standard cells" $cells]
    puts $handle [format "%-28s %.0f" "cell area um2" $area]
    puts $handle [format "%-28s %.1f" "utilization %" [expr {100.0 * ($area + $macro_area) / $core_area}]]
    dict for {scene sides} [corner_slack] {
        lassign [dict get $sides max] worst total
        puts $handle [format "%-28s %.3f" "setup wns $scene ns" $worst]
        puts $handle [format "%-28s %.1f" "setup tns $scene ns" $total]
        lassign [dict get $sides min] worst total
        puts $handle [format "%-28s %.3f" "hold wns $scene ns" $worst]
        puts $handle [format "%-28s %.1f" "hold tns $scene ns" $total]
    }
    foreach {name value} $extra {
        puts $handle [format "%-28s %s" $name $value]
    }
    close $handle
    puts [exec cat $path]
}

# Worst paths of each corner, setup and hold.
proc report_paths {stage} {
    foreach name [sta::scenes] {
        report_checks -path_delay max -scenes $name -group_path_count 5 -fields {slew capacitance fanout} \
            -digits 3 > [report_file $stage.setup_$name.txt]
        report_checks -path_delay min -scenes $name -group_path_count 5 -fields {slew capacitance fanout} \
            -digits 3 > [report_file $stage.hold_$name.txt]
    }
}
