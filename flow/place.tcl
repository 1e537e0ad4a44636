# ==============================================================================
#  place.tcl    placement, scan stitching and repair at the slow corner
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/spares.tcl
load_checkpoint $::build/3_pdn.odb {slow}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------

# Timing-driven, at a density above the core's own utilization, so that each
# pipeline step packs around its registers. At 0.55 without timing the worst
# core_clk slack before repair was -2.44 ns, at 0.65 with timing -0.43 ns.
global_placement -density 0.65 -pad_left 1 -pad_right 1 -timing_driven

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------

scan_stitch [report_file 4_place.scan.txt]

# ------------------------------------------------------------------------------
#  Tie cells
# ------------------------------------------------------------------------------

# Instances and nets share one namespace in the netlist that is written out,
# so a new name must be free among both.
proc free_name {block base} {
    set name $base
    set suffix 0
    while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        set name ${base}_[incr suffix]
    }
    return $name
}

# Synthesis gives every constant pin its own tie cell, which is one for each
# flop without a reset. Neighbouring pins now share a tie cell, up to the
# fanout limit, placed at their centre. SRAM pins get tie cells of their own
# beside the macro, taken eight at a time along its pin edge, because a shared
# tie net that reaches a macro from the logic missed the fast-corner slew limit.
proc tie_cell {master port group x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set library [[ord::get_db] findMaster $master]
    set tie [odb::dbInst_create $block $library [free_name $block tie_${master}_$::tie_count]]
    set net [odb::dbNet_create $block [free_name $block [$tie getName]_net]]
    [$tie findITerm $port] connect $net
    foreach iterm $group {
        $iterm connect $net
    }
    $tie setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $tie setPlacementStatus PLACED
    incr ::tie_count
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A point in the first free row beyond the macro's halo, facing the pin.
proc beside_macro {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    lassign [pin_center $iterm] x y
    if {$y - [$box yMin] / double($dbu) < [$box yMax] / double($dbu) - $y} {
        return [list $x [expr {[$box yMin] / double($dbu) - $::halo_clearance}]]
    }
    return [list $x [expr {[$box yMax] / double($dbu) + $::halo_clearance}]]
}

proc share_ties {master port limit} {
    set block [ord::get_db_block]
    set loads {}
    set macro_loads {}
    set old {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || [is_spare $inst]} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macro_loads [list $iterm [[$iterm getInst] getName]]
            } else {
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

    set first_count $::tie_count
    set ordered [scan_serpentine $loads 1]
    for {set first 0} {$first < [llength $ordered]} {incr first $limit} {
        set group [lrange $ordered $first [expr {$first + $limit - 1}]]
        set x 0.0
        set y 0.0
        foreach iterm $group {
            lassign [scan_location [$iterm getInst]] load_x load_y
            set x [expr {$x + $load_x / [llength $group]}]
            set y [expr {$y + $load_y / [llength $group]}]
        }
        tie_cell $master $port $group $x $y
    }
    set logic_count [expr {$::tie_count - $first_count}]

    foreach macro [lsort -unique [lmap load $macro_loads {lindex $load 1}]] {
        set pins [lmap load [lsearch -all -inline -index 1 $macro_loads $macro] {lindex $load 0}]
        set pins [lmap entry [lsort -real -index 0 [lmap iterm $pins {list [lindex [pin_center $iterm] 0] $iterm}]] {
            lindex $entry 1
        }]
        for {set first 0} {$first < [llength $pins]} {incr first $limit} {
            set group [lrange $pins $first [expr {$first + $limit - 1}]]
            lassign [beside_macro [lindex $group [expr {[llength $group] / 2}]]] x y
            tie_cell $master $port $group $x $y
        }
    }
    puts "ties: [expr {[llength $old] / 2}] $master cells merged into $logic_count for the logic and\
        [expr {$::tie_count - $first_count - $logic_count}] beside the macros"
}

set ::tie_count       0
# The floorplan's halo of 40 um and half a row
set ::halo_clearance  42.0
share_ties sg13g2_tiehi L_HI 8
share_ties sg13g2_tielo L_LO 8
global_connect

# ------------------------------------------------------------------------------
#  SRAM read data
# ------------------------------------------------------------------------------

# Each read-data pin drives one buffer in the first row beside the macro, so
# that routed length to the logic never loads the pin, whose limit is 64 fF.
# The buffers are kept from repair, which could remove them again.
set read_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [beside_macro $iterm] \
            -buffer_name read_buffer -net_name read_data
        lappend read_buffers [[[$net getFirstOutput] getInst] getName]
    }
}
# Supplies first, since global_connect passes over cells kept from repair
global_connect
set_dont_touch [get_cells $read_buffers]
puts "SRAM read data: [llength $read_buffers] buffers"

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------

# The spares come after share_ties, which rebuilds every tie cell that it
# finds. They are placed on sites and fixed at once, and their supplies are
# connected before they are kept from repair.
# The flops stay free, because a kept flop on the clock net stops the tree
# builder, and each stage that could touch them passes over them by name.
set spares [insert_spares]
global_connect
set kept {}
foreach cell $spares {
    if {![[$cell getMaster] isSequential]} {
        lappend kept [$cell getName]
    }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets ${::spare_prefix}*]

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
repair_timing -setup -setup_margin [repair_margin 4_place] -max_utilization 70
if {[remove_buffer_chains]} {
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin [repair_margin 4_place] -max_utilization 70 -skip_buffering
}

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

write_report 4_place.paths.txt {
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3
}
write_report 4_place.core_clk.txt {
    report_checks -path_delay max -path_group core_clk -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout} -digits 3
}
write_report 4_place.drv.txt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_groups 4_place
report_regions 4_place

set core_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy]) / ($dbu * $dbu)}]
set used_area 0.0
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

# ------------------------------------------------------------------------------
#  Checkpoint
# ------------------------------------------------------------------------------

global_connect
check_supply_pins
check_name_clashes
write_db $::build/4_place.odb
