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
    set_dont_use [get_lib_cells -quiet $::dont_use]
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
