# ==============================================================================
#  spares.tcl    spare gates and flip-flops for metal-only changes
# ==============================================================================

# Every spare, and every tie cell and tie net of the spares, is named from
# spare_ so that each stage can leave them alone by name.
set ::spare_prefix      spare_
set ::spare_halo        40.0
set ::spare_strip       20.0
set ::spare_gate_reach  130.0
set ::spare_flop_reach  385.0
set ::spare_flop_groups 12
set ::spare_flop_size   8

proc is_spare {inst} {
    return [string match ${::spare_prefix}* [$inst getName]]
}

# ------------------------------------------------------------------------------
#  Places
# ------------------------------------------------------------------------------

# The part of each floorplan region in which cells can stand, off the SRAM
# halos, and the part that a spare may take, also off the pin strip along the
# core edge: {cover legal} of each region.
proc spare_boxes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set regions [floorplan_regions]
    lassign [dict get $regions core] core_x1 core_y1 core_x2 core_y2
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            set box [$inst getBBox]
            lappend srams [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        }
    }

    set boxes [dict create]
    dict for {name region} $regions {
        if {$name eq "core"} {
            continue
        }
        lassign $region x1 y1 x2 y2
        set sides [dict create west $x1 south $y1 east $x2 north $y2]
        set cover [dict create]
        set legal [dict create]
        foreach side {west south east north} {
            set edge [dict get $sides $side]
            set on_core [expr {($side eq "west" && $edge <= $core_x1) || ($side eq "east" && $edge >= $core_x2)
                || ($side eq "south" && $edge <= $core_y1) || ($side eq "north" && $edge >= $core_y2)}]
            set on_sram 0
            foreach sram $srams {
                lassign $sram sx1 sy1 sx2 sy2
                switch -- $side {
                    west  { set touch [expr {abs($sx2 - $edge) < 0.01 && $sy1 < $y2 && $sy2 > $y1}] }
                    east  { set touch [expr {abs($sx1 - $edge) < 0.01 && $sy1 < $y2 && $sy2 > $y1}] }
                    south { set touch [expr {abs($sy2 - $edge) < 0.01 && $sx1 < $x2 && $sx2 > $x1}] }
                    north { set touch [expr {abs($sy1 - $edge) < 0.01 && $sx1 < $x2 && $sx2 > $x1}] }
                }
                set on_sram [expr {$on_sram || $touch}]
            }
            set cover_inset [expr {$on_sram ? $::spare_halo : 0.0}]
            set legal_inset [expr {$cover_inset + ($on_core ? $::spare_strip : 0.0)}]
            dict set cover $side [expr {$side in {west south} ? $edge + $cover_inset : $edge - $cover_inset}]
            dict set legal $side [expr {$side in {west south} ? $edge + $legal_inset : $edge - $legal_inset}]
        }
        dict set boxes $name [list [lmap side {west south east north} {dict get $cover $side}] \
            [lmap side {west south east north} {dict get $legal $side}]]
    }
    return $boxes
}

# Evenly spaced values from low to high, count of them, or the middle for one.
proc spread {low high count} {
    if {$count == 1} {
        return [list [expr {($low + $high) / 2.0}]]
    }
    return [lmap index [lsearch -all [lrepeat $count 0] 0] {expr {$low + $index * ($high - $low) / ($count - 1)}}]
}

# Points that leave no place in the box further than reach (Manhattan) from
# one of them, as the smaller of two patterns. A group as wide as twice the
# bonus reaches that much further east and west. A plain grid puts its points at
# the centres of equal cells. A staggered grid sets its end rows reach - s/2
# in from the edges, at most 2 reach - s/2 apart, with points s apart along a
# row and the odd rows shifted by s/2, both ends of each row on the edges.
proc spare_lattice {box reach {bonus 0.0}} {
    lassign $box x1 y1 x2 y2
    set width  [expr {max(0.0, $x2 - $x1)}]
    set height [expr {max(0.0, $y2 - $y1)}]

    set best {}
    for {set columns 1} {$columns <= 64} {incr columns} {
        set left [expr {$reach - max(0.0, $width / (2.0 * $columns) - $bonus)}]
        if {$left <= 0} {
            continue
        }
        set rows [expr {max(1, int(ceil($height / (2.0 * $left) - 1e-9)))}]
        if {$best eq {} || $columns * $rows < [llength $best]} {
            set best {}
            set cell_width [expr {$width / $columns}]
            set cell_height [expr {$height / $rows}]
            for {set row 0} {$row < $rows} {incr row} {
                for {set column 0} {$column < $columns} {incr column} {
                    lappend best [list [expr {$x1 + ($column + 0.5) * $cell_width}] [expr {$y1 + ($row + 0.5) * $cell_height}]]
                }
            }
        }
    }

    for {set step [expr {2.0 * $reach - 10.0}]} {$step >= $reach / 2.0} {set step [expr {$step - 10.0}]} {
        set intervals [expr {max(1, int(ceil($width / $step - 1e-9)))}]
        set pitch [expr {$width / $intervals}]
        set edge [expr {$reach - max(0.0, $pitch / 2.0 - $bonus)}]
        set rise [expr {2.0 * $reach - max(0.0, $pitch / 2.0 - $bonus)}]
        if {$height <= 2.0 * $edge} {
            set ys [spread $y1 $y2 1]
        } else {
            set ys [spread [expr {$y1 + $edge}] [expr {$y2 - $edge}] [expr {int(ceil(($height - 2.0 * $edge) / $rise - 1e-9)) + 1}]]
        }
        set points {}
        set row 0
        foreach y $ys {
            if {$row % 2 == 0} {
                foreach x [spread $x1 $x2 [expr {$intervals + 1}]] {
                    lappend points [list $x $y]
                }
            } else {
                lappend points [list $x1 $y]
                for {set index 0} {$index < $intervals} {incr index} {
                    lappend points [list [expr {$x1 + ($index + 0.5) * $pitch}] $y]
                }
                lappend points [list $x2 $y]
            }
            incr row
        }
        if {[llength $points] < [llength $best]} {
            set best $points
        }
    }
    return $best
}

# A lattice over the region's cells, its points moved into the legal part
proc spare_region_points {boxes name reach {bonus 0.0}} {
    lassign [dict get $boxes $name] cover legal
    lassign $legal x1 y1 x2 y2
    set points {}
    foreach point [spare_lattice $cover $reach $bonus] {
        lassign $point x y
        lappend points [list [expr {min(max($x, $x1), $x2)}] [expr {min(max($y, $y1), $y2)}] $name]
    }
    return $points
}

# Gate groups on the lattice of every region, west to east and south to north
proc spare_gate_places {} {
    set boxes [spare_boxes]
    set places {}
    foreach name [dict keys $boxes] {
        lappend places {*}[spare_region_points $boxes $name $::spare_gate_reach]
    }
    return [lsort -real -index 0 [lsort -real -index 1 $places]]
}

# Flop groups stand in one row of eight in the channels and in two rows of
# four elsewhere, and a cell's distance to a group is taken to its nearest
# flop. They go on the lattice of the two channels, where the logic stands, and
# then at gate groups' places for cells still out of reach, each taken where it
# reaches the most such cells. The cells are counted in bins of 10 um.
proc flop_bonus {columns} {
    return [expr {($columns - 1) / 2.0 * [[[ord::get_db] findMaster [lindex $::scan_swap 1]] getWidth] \
        / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc flop_distance {place x y} {
    lassign $place px py region columns
    return [expr {max(0.0, abs($px - $x) - [flop_bonus $columns]) + abs($py - $y)}]
}

proc spare_flop_places {gate_places} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [spare_boxes]
    set chosen {}
    foreach name {channel_b channel_a} {
        foreach point [spare_region_points $boxes $name $::spare_flop_reach [flop_bonus $::spare_flop_size]] {
            lappend chosen [concat $point $::spare_flop_size]
        }
    }

    set bin 10.0
    set bins [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [is_spare $inst]} {
            continue
        }
        set box [$inst getBBox]
        set key [list [expr {(int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin) + 0.5) * $bin}] \
            [expr {(int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin) + 0.5) * $bin}]]
        dict incr bins $key
    }
    # A cell that global placement left in a halo or over an SRAM counts at
    # the nearest place where legalization can put it.
    set open [dict create]
    dict for {point weight} $bins {
        lassign $point px py
        set nearest 1e9
        dict for {name pair} $boxes {
            lassign [lindex $pair 0] x1 y1 x2 y2
            set cx [expr {min(max($px, $x1), $x2)}]
            set cy [expr {min(max($py, $y1), $y2)}]
            set distance [expr {abs($cx - $px) + abs($cy - $py)}]
            if {$distance < $nearest} {
                set nearest $distance
                set moved [list $cx $cy]
            }
        }
        lassign $moved px py
        set reached 0
        foreach place $chosen {
            if {[flop_distance $place $px $py] <= $::spare_flop_reach} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            dict incr open [list $px $py] $weight
        }
    }

    set half [expr {$::spare_flop_size / 2}]
    while {[dict size $open]} {
        set best ""
        set best_count 0
        foreach place $gate_places {
            set place [concat $place $half]
            set count 0
            dict for {point weight} $open {
                if {[flop_distance $place {*}$point] <= $::spare_flop_reach} {
                    incr count $weight
                }
            }
            if {$count > $best_count} {
                set best $place
                set best_count $count
            }
        }
        if {$best eq ""} {
            error "spares: [dict size $open] bins of cells lie beyond $::spare_flop_reach um of every gate group"
        }
        lappend chosen $best
        dict for {point weight} $open {
            if {[flop_distance $best {*}$point] <= $::spare_flop_reach} {
                dict unset open $point
            }
        }
    }
    if {[llength $chosen] < $::spare_flop_groups} {
        error "spares: [llength $chosen] flop groups, fewer than $::spare_flop_groups"
    }
    return [lsort -real -index 0 [lsort -real -index 1 $chosen]]
}

# ------------------------------------------------------------------------------
#  Cells
# ------------------------------------------------------------------------------

proc spare_inst {master name} {
    set block [ord::get_db_block]
    set library [[ord::get_db] findMaster $master]
    if {$library eq "NULL"} {
        error "spares: no master $master"
    }
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        error "spares: the name $name is taken"
    }
    return [odb::dbInst_create $block $library $name]
}

# Tie cells of the group's own, eight inputs to each
proc spare_ties {group pins tie} {
    lassign $tie master port
    set cells {}
    set kind [expr {$master eq [lindex $::tie_high 0] ? "tiehi" : "tielo"}]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
        set cell [spare_inst $master ${group}_${kind}[expr {$first / 8}]]
        set net [odb::dbNet_create [ord::get_db_block] [$cell getName]_net]
        [$cell findITerm $port] connect $net
        foreach iterm [lrange $pins $first [expr {$first + 7}]] {
            $iterm connect $net
        }
        lappend cells $cell
    }
    return $cells
}

# Cells side by side in rows no wider than width, as lists of cells
proc spare_layout {cells width} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set rows {}
    set current {}
    set used 0
    foreach cell $cells {
        set cell_width [[$cell getMaster] getWidth]
        if {$used > 0 && $used + $cell_width > $width * $dbu} {
            lappend rows $current
            set current {}
            set used 0
        }
        lappend current $cell
        incr used $cell_width
    }
    lappend rows $current
    return $rows
}

proc row_width {row} {
    return [tcl::mathop::+ {*}[lmap cell $row {[$cell getMaster] getWidth}]]
}

# The rows' block goes on sites and rows, centred near x y inside the legal
# box and clear of the spares placed so far, moved a row at a time up or down
# where they overlap. The cells are fixed at once, so that the logic is
# legalized around them and every spare stands exactly where it is planned.
proc spare_place {rows x y legal} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    if {![info exists ::spare_row_orient]} {
        set ::spare_row_orient [dict create]
        foreach row [$block getRows] {
            dict set ::spare_row_orient [lindex [$row getOrigin] 1] [$row getOrient]
        }
        set ::spare_occupied {}
    }

    set width [tcl::mathfunc::max {*}[lmap row $rows {row_width $row}]]
    set height [expr {[llength $rows] * $row_height}]
    lassign [lmap value $legal {expr {int(round($value * $dbu))}}] x1 y1 x2 y2
    set left [expr {int($x * $dbu) - $width / 2}]
    set left [expr {min(max($left, $x1), $x2 - $width)}]
    set left [expr {[$core xMin] + int(ceil(($left - [$core xMin]) / double($site_width))) * $site_width}]
    if {$left + $width > $x2} {
        set left [expr {$left - $site_width}]
    }
    set base [expr {int($y * $dbu) - $height / 2}]
    set base [expr {min(max($base, $y1), $y2 - $height)}]
    set base [expr {[$core yMin] + int(ceil(($base - [$core yMin]) / double($row_height))) * $row_height}]
    if {$base + $height > $y2} {
        set base [expr {$base - $row_height}]
    }

    set found 0
    for {set step 0} {$step < 40 && !$found} {incr step} {
        set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $row_height}]
        set bottom [expr {$base + $shift}]
        if {$bottom < $y1 || $bottom + $height > $y2} {
            continue
        }
        set found 1
        foreach box $::spare_occupied {
            lassign $box bx1 by1 bx2 by2
            if {$left < $bx2 && $left + $width > $bx1 && $bottom < $by2 && $bottom + $height > $by1} {
                set found 0
                break
            }
        }
    }
    if {!$found} {
        error "spares: no free place for a group of [llength $rows] rows near $x $y"
    }
    lappend ::spare_occupied [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]

    set row_bottom $bottom
    foreach row $rows {
        if {![dict exists $::spare_row_orient $row_bottom]} {
            error "spares: no row at y [expr {$row_bottom / double($dbu)}]"
        }
        set cursor [expr {$left + ($width - [row_width $row]) / 2 / $site_width * $site_width}]
        foreach cell $row {
            $cell setOrient [dict get $::spare_row_orient $row_bottom]
            $cell setLocation $cursor $row_bottom
            $cell setPlacementStatus FIRM
            incr cursor [[$cell getMaster] getWidth]
        }
        incr row_bottom $row_height
    }
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
            continue
        }
        lappend pins $iterm
    }
    return $pins
}

# ------------------------------------------------------------------------------
#  Insertion
# ------------------------------------------------------------------------------

# Gate groups of every kind in ::spare_gates, then flop groups of eight
# sg13g2_sdfrbpq_1 with data, scan data and scan enable low and the reset
# inactive, clocked from core_clk until the tree stage gives each group a leaf
# of its own. Returns the new cells, placed and fixed; the caller connects
# supplies and keeps the gates and ties from repair.
proc insert_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock [$block findNet core_clk]
    if {$clock eq "NULL"} {
        error "spares: no core_clk net"
    }
    set gate_places [spare_gate_places]
    set flop_places [spare_flop_places $gate_places]
    set boxes [spare_boxes]
    set cells {}

    set index 0
    foreach place $gate_places {
        lassign $place x y region
        set group [format "%sg%03d" $::spare_prefix $index]
        set members {}
        set pins {}
        foreach entry $::spare_gates {
            lassign $entry kind master count
            for {set copy 0} {$copy < $count} {incr copy} {
                set name ${group}_$kind[expr {$count > 1 ? $copy : ""}]
                set cell [spare_inst $master $name]
                lappend members $cell
                lappend pins {*}[input_pins $cell]
            }
        }
        lappend members {*}[spare_ties $group $pins $::tie_low]
        spare_place [spare_layout $members 16.0] $x $y [lindex [dict get $boxes $region] 1]
        lappend cells {*}$members
        incr index
    }

    set flop_master [lindex $::scan_swap 1]
    set index 0
    foreach place $flop_places {
        set group [format "%sf%02d" $::spare_prefix $index]
        set members {}
        set low {}
        set high {}
        for {set copy 0} {$copy < $::spare_flop_size} {incr copy} {
            set flop [spare_inst $flop_master ${group}_flop$copy]
            [$flop findITerm CLK] connect $clock
            lappend low [$flop findITerm D] [$flop findITerm SCD] [$flop findITerm SCE]
            lappend high [$flop findITerm RESET_B]
            lappend members $flop
        }
        lappend members {*}[spare_ties $group $low $::tie_low] {*}[spare_ties $group $high $::tie_high]
        lassign $place x y region columns
        set width [expr {$columns * [[$flop getMaster] getWidth] / double($dbu) + 8.0}]
        spare_place [spare_layout $members $width] $x $y [lindex [dict get $boxes $region] 1]
        lappend cells {*}$members
        incr index
    }
    puts "spares: [llength $gate_places] gate groups, [llength $flop_places] flop groups, [llength $cells] cells with their ties"
    return $cells
}

# Spare flops on core_clk, taken off before the tree is built
proc spare_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst] && [[$inst getMaster] isSequential]} {
            lappend flops $inst
        }
    }
    return $flops
}
