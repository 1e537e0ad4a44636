# ==============================================================================
#  spare_report.tcl    spare cells: inventory, tie-off, reach and placement
# ==============================================================================

source [file join [file dirname [info script]] rc common.tcl]
start spare_report

foreach variable {spare_gates sram_master scan_swap tie_low tie_high} {
    if {![info exists ::$variable]} {
        stop setup "$::flow_build/tech/tech.tcl sets no ::$variable"
    }
}

set database  [setting DATABASE $::flow_build/8_final.odb]
set reference [setting REFERENCE $::flow_build/4_place.odb]
set name      [file rootname [file tail $database]]
set report    $::rc_build/spare_report_$name.txt

set prefix      spare_
set flop_master [lindex $::scan_swap 1]
set flop_size   8
set tie_fanout  8
set gate_limit  150.0
set flop_limit  400.0
set sram_halo   40.0
set core_strip  20.0

# ------------------------------------------------------------------------------
#  Floorplan regions
# ------------------------------------------------------------------------------

# The region procs are taken out of the flow's common.tcl one by one, because
# sourcing the whole file sets the thread count and report folder of a stage.
proc flow_proc {path name} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set first [string first "\nproc $name " $text]
    if {$first < 0} {
        return 0
    }
    set body ""
    foreach line [split [string range $text [expr {$first + 1}] end] "\n"] {
        append body $line "\n"
        if {[info complete $body]} {
            break
        }
    }
    uplevel #0 $body
    return 1
}

set flow_common [file join [setting FLOW_DIR flow] common.tcl]
foreach proc_name {floorplan_regions point_region} {
    if {![file exists $flow_common] || ![flow_proc $flow_common $proc_name]} {
        stop regions "no proc $proc_name in $flow_common"
    }
}

# ------------------------------------------------------------------------------
#  Databases
# ------------------------------------------------------------------------------

if {![file exists $reference]} {
    stop reference "no reference database at $reference"
}
load_database $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach entry $::spare_gates {
    lassign $entry kind master count
    if {[llength $entry] != 3 || ![string is integer -strict $count] || $count < 1} {
        stop setup "::spare_gates entry '$entry' is not {kind master count}"
    }
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        stop setup "$database has no master $master for spare kind $kind"
    }
}

set reference_db [odb::dbDatabase_create]
if {[catch {odb::read_db $reference_db $reference} message] || [$reference_db getChip] eq "NULL"} {
    stop reference "cannot read $reference: $message"
}
set reference_block [[$reference_db getChip] getBlock]

if {[catch {floorplan_regions} regions]} {
    stop regions $regions
}

proc plural {count noun} {
    return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc cell_area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# ------------------------------------------------------------------------------
#  Inventory
# ------------------------------------------------------------------------------

# Gate names by suffix: the kind alone, or the kind and a copy index when a
# group holds more than one.
set gate_names [dict create]
set kinds {}
foreach entry $::spare_gates {
    lassign $entry kind master count
    lappend kinds $kind
    for {set copy 0} {$copy < $count} {incr copy} {
        dict set gate_names $kind[expr {$count > 1 ? $copy : ""}] [list $kind $master]
    }
}

# Each spare as {group kind inst}, where kind is a gate kind, flop, tielo or
# tiehi. Names that fit no pattern are kept apart.
set spares [dict create]
set unnamed {}
set leaves [dict create]
set srams {}
set coverage_cells {}
set standard_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq $::sram_master} {
            lappend srams $inst
        }
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    set standard_area [expr {$standard_area + [cell_area $master]}]
    set inst_name [$inst getName]
    if {[regexp "^${prefix}(g\\d{3})_(.+)\$" $inst_name -> group suffix]} {
        if {[regexp {^tielo\d+$} $suffix]} {
            dict set spares $inst_name [list $group tielo $inst]
        } elseif {[dict exists $gate_names $suffix]} {
            dict set spares $inst_name [list $group [lindex [dict get $gate_names $suffix] 0] $inst]
        } else {
            lappend unnamed $inst_name
        }
    } elseif {[regexp "^${prefix}(f\\d{2})_(flop|tielo|tiehi)\\d+\$" $inst_name -> group kind]} {
        dict set spares $inst_name [list $group $kind $inst]
    } elseif {[string match ${prefix}* $inst_name]} {
        lappend unnamed $inst_name
    } else {
        if {[regexp {^clkspare_(f\d{2})$} $inst_name -> group]} {
            dict set leaves $group $inst
        }
        if {[$inst isPlaced]} {
            lappend coverage_cells $inst
        }
    }
}
if {[dict size $spares] == 0} {
    stop spares "no spare cells (${prefix}*) in $database"
}

set groups [dict create]
dict for {inst_name spare} $spares {
    dict lappend groups [lindex $spare 0] $inst_name
}
set gate_groups [lsort [lsearch -all -inline [dict keys $groups] g*]]
set flop_groups [lsort [lsearch -all -inline [dict keys $groups] f*]]

# ------------------------------------------------------------------------------
#  Spares by kind
# ------------------------------------------------------------------------------

set rows {}
set total_count 0
set total_area 0.0
foreach kind [concat $kinds flop tielo tiehi] {
    set count 0
    set area 0.0
    set masters {}
    dict for {inst_name spare} $spares {
        if {[lindex $spare 1] eq $kind} {
            set master [[lindex $spare 2] getMaster]
            incr count
            set area [expr {$area + [cell_area $master]}]
            lappend masters [$master getName]
        }
    }
    lappend rows [list $kind $count [join [lsort -unique $masters] ,] $area]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
}

# ------------------------------------------------------------------------------
#  Tie-off
# ------------------------------------------------------------------------------

proc group_of {inst_name} {
    if {[dict exists $::spares $inst_name]} {
        return [lindex [dict get $::spares $inst_name] 0]
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_supply {iterm} {
    return [expr {[$iterm getSigType] in {POWER GROUND}}]
}

set input_faults {}
set output_faults {}
set inputs_checked 0
set outputs_checked 0
dict for {inst_name spare} $spares {
    lassign $spare group kind inst
    if {$kind in {tielo tiehi}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[is_supply $iterm]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]

        # outputs
        if {[$iterm isOutputSignal]} {
            incr outputs_checked
            if {$net ne "NULL"} {
                set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$others > 0} {
                    lappend output_faults "[pin_name $iterm] is loaded on its output ([$net getName], [plural $others "other pin"])"
                }
            }
            continue
        }

        # inputs
        if {$kind eq "flop" && $pin eq "CLK"} {
            continue
        }
        incr inputs_checked
        set wanted [expr {$kind eq "flop" && $pin eq "RESET_B" ? "tiehi" : "tielo"}]
        if {$net eq "NULL"} {
            lappend input_faults "[pin_name $iterm] is unconnected"
            continue
        }
        set drivers {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [$other getInst]
            }
        }
        if {[llength [$net getBTerms]] || [llength $drivers] != 1} {
            lappend input_faults "[pin_name $iterm] is driven by a functional net ([$net getName], [llength $drivers] cell drivers, [llength [$net getBTerms]] ports)"
            continue
        }
        set driver [lindex $drivers 0]
        set driver_name [$driver getName]
        if {![dict exists $spares $driver_name] || [lindex [dict get $spares $driver_name] 1] ni {tielo tiehi}} {
            lappend input_faults "[pin_name $iterm] is driven by a functional net ([$net getName] from $driver_name)"
        } elseif {[group_of $driver_name] ne $group} {
            lappend input_faults "[pin_name $iterm] is tied by $driver_name of another group"
        } elseif {[lindex [dict get $spares $driver_name] 1] ne $wanted} {
            lappend input_faults "[pin_name $iterm] is on $driver_name, wanted a $wanted"
        }
    }
}

# Loads of each tie, all of its own group
set tie_faults {}
set free {}
set tie_loads [dict create]
dict for {inst_name spare} $spares {
    lassign $spare group kind inst
    if {$kind ni {tielo tiehi}} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ![is_supply $iterm]} {
            set output $iterm
        }
    }
    set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
        lappend tie_faults "$inst_name drives no net"
        dict lappend tie_loads $group 0
        continue
    }
    set loads 0
    set outside {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        incr loads
        if {[group_of [[$iterm getInst] getName]] ne $group} {
            lappend outside [pin_name $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend outside "port [$bterm getName]"
    }
    dict lappend tie_loads $group $loads
    if {![$net isDoNotTouch]} {
        lappend free [$net getName]
    }
    if {$loads == 0} {
        lappend tie_faults "$inst_name has no load"
    } elseif {$loads > $tie_fanout} {
        lappend tie_faults "$inst_name has $loads loads, over $tie_fanout"
    }
    if {$outside ne {}} {
        lappend tie_faults "$inst_name has [plural [llength $outside] load] outside its group, such as [lrange $outside 0 2]"
    }
}

dict for {inst_name spare} $spares {
    if {![[lindex $spare 2] isDoNotTouch]} {
        lappend free $inst_name
    }
}

# ------------------------------------------------------------------------------
#  Groups, composition and clock leaves
# ------------------------------------------------------------------------------

proc group_centre {members} {
    set xs {}
    set ys {}
    foreach inst_name $members {
        set box [[lindex [dict get $::spares $inst_name] 2] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $::dbu}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $::dbu}]]
}

proc tie_column {group} {
    if {![dict exists $::tie_loads $group]} {
        return [list 0 -]
    }
    set loads [dict get $::tie_loads $group]
    return [list [llength $loads] [join $loads /]]
}

set composition_faults {}
set group_rows {}
foreach group $gate_groups {
    set members [dict get $groups $group]
    foreach {suffix entry} $gate_names {
        set inst_name ${prefix}${group}_$suffix
        lassign $entry kind master
        if {![dict exists $spares $inst_name]} {
            lappend composition_faults "${prefix}$group has no $suffix"
        } elseif {[[[lindex [dict get $spares $inst_name] 2] getMaster] getName] ne $master} {
            lappend composition_faults "$inst_name is not $master"
        }
    }
    lassign [group_centre $members] x y
    set region [point_region $regions $x $y]
    lappend group_rows [list ${prefix}$group [expr {$region eq "" ? "-" : $region}] $x $y [llength $members] {*}[tie_column $group]]
}

# Trace from a leaf's input net back to the core_clk port, through the
# buffers, inverters and clock gates of the tree
proc clock_stages {net} {
    for {set stage 0} {$stage < 64 && $net ne "NULL"} {incr stage} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "core_clk"} {
                return $stage
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set next "NULL"
        foreach pin {A CLK} {
            set iterm [[$driver getInst] findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

set leaf_faults {}
set flop_rows {}
foreach group $flop_groups {
    set members [dict get $groups $group]
    set flops {}
    for {set copy 0} {$copy < $flop_size} {incr copy} {
        set inst_name ${prefix}${group}_flop$copy
        if {![dict exists $spares $inst_name]} {
            lappend composition_faults "${prefix}$group has no flop$copy"
            continue
        }
        set inst [lindex [dict get $spares $inst_name] 2]
        if {[[$inst getMaster] getName] ne $flop_master} {
            lappend composition_faults "$inst_name is not $flop_master"
        }
        lappend flops $inst
    }
    set count [llength [lsearch -all -index 1 [dict values [dict filter $spares key ${prefix}${group}_*]] flop]]
    if {$count != $flop_size} {
        lappend composition_faults "${prefix}$group holds $count flops, not $flop_size"
    }

    # clock leaf
    set leaf_name clkspare_$group
    set leaf_master -
    set input_name -
    set stages -
    set net [$block findNet clkspare_net_$group]
    if {![dict exists $leaves $group]} {
        lappend leaf_faults "${prefix}$group has no leaf $leaf_name"
    } elseif {$net eq "NULL"} {
        lappend leaf_faults "${prefix}$group has no net clkspare_net_$group"
    } else {
        set leaf [dict get $leaves $group]
        set leaf_master [[$leaf getMaster] getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] ne $leaf} {
            lappend leaf_faults "clkspare_net_$group is not driven by $leaf_name"
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [pin_name $iterm]
            }
        }
        set wanted [lmap inst $flops {string cat [$inst getName] /CLK}]
        if {[lsort $loads] ne [lsort $wanted] || [llength [$net getBTerms]] || [llength $wanted] != $flop_size} {
            lappend leaf_faults "clkspare_net_$group has [llength $loads] loads, not exactly the group's $flop_size CLK pins"
        }
        set input [[$leaf findITerm A] getNet]
        if {$input eq "NULL"} {
            lappend leaf_faults "$leaf_name has no input net"
        } else {
            set input_name [$input getName]
            set stages [clock_stages $input]
            if {$stages eq ""} {
                lappend leaf_faults "$leaf_name input $input_name does not trace back to core_clk"
                set stages -
            }
        }
    }
    lassign [group_centre $members] x y
    set region [point_region $regions $x $y]
    lappend flop_rows [list ${prefix}$group [expr {$region eq "" ? "-" : $region}] $x $y [llength $members] \
        {*}[tie_column $group] $leaf_name $leaf_master $input_name $stages]
}

# Groups are numbered from zero, so a gap is a group lost
foreach {letter digits found} [list g 3 $gate_groups f 2 $flop_groups] {
    set index 0
    foreach group $found {
        set wanted [format "%s%0*d" $letter $digits $index]
        if {$group ne $wanted} {
            lappend composition_faults "no group ${prefix}$wanted before ${prefix}$group"
            break
        }
        incr index
    }
}
if {$flop_groups eq {}} {
    lappend leaf_faults "no flop groups"
}
if {$gate_groups eq {}} {
    lappend composition_faults "no gate groups"
}

# ------------------------------------------------------------------------------
#  Reach
# ------------------------------------------------------------------------------

# Spares of each kind are binned on a grid of the kind's limit. A spare
# outside the 3 x 3 bins around a cell is at least one bin away, so the nearest
# one inside them is exact when it lies within one bin, and the search widens
# ring by ring otherwise.
set bin_size [dict create]
foreach kind $kinds {
    dict set bin_size $kind $gate_limit
}
dict set bin_size flop $flop_limit
dict for {inst_name spare} $spares {
    lassign $spare group kind inst
    if {![dict exists $bin_size $kind]} {
        continue
    }
    lassign [centre $inst] x y
    set size [dict get $bin_size $kind]
    lappend bins($kind,[expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]) $x $y
    set binned($kind) 1
}

proc ring_spares {kind column row ring} {
    set found {}
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
            if {max(abs($i - $column), abs($j - $row)) == $ring && [info exists ::bins($kind,$i,$j)]} {
                lappend found {*}$::bins($kind,$i,$j)
            }
        }
    }
    return $found
}

proc nearest {kind x y} {
    if {![info exists ::binned($kind)]} {
        return Inf
    }
    set size [dict get $::bin_size $kind]
    set column [expr {int(floor($x / $size))}]
    set row [expr {int(floor($y / $size))}]
    set key $kind,$column,$row
    if {![info exists ::near($key)]} {
        set ::near($key) [concat [ring_spares $kind $column $row 0] [ring_spares $kind $column $row 1]]
    }
    set best Inf
    foreach {sx sy} $::near($key) {
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    for {set ring 2} {$best > ($ring - 1) * $size && $ring <= $::bin_rings} {incr ring} {
        foreach {sx sy} [ring_spares $kind $column $row $ring] {
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best} {
                set best $distance
            }
        }
    }
    return $best
}

if {$coverage_cells eq {}} {
    stop reach "no placed standard cells other than spares in $database"
}

set core [$block getCoreArea]
set bin_rings [expr {int(ceil(max([$core xMax], [$core yMax]) / double($dbu) / $gate_limit)) + 1}]
set reach [dict create]
foreach kind [dict keys $bin_size] {
    dict set reach $kind [list 0.0 - 0.0 0]
}
foreach inst $coverage_cells {
    lassign [centre $inst] x y
    foreach kind [dict keys $bin_size] {
        set distance [nearest $kind $x $y]
        lassign [dict get $reach $kind] largest cell sum beyond
        set limit [expr {$kind eq "flop" ? $flop_limit : $gate_limit}]
        if {$distance > $limit} {
            incr beyond
        }
        if {$distance > $largest} {
            set largest $distance
            set cell [$inst getName]
        }
        dict set reach $kind [list $largest $cell [expr {$sum + $distance}] $beyond]
    }
}

# ------------------------------------------------------------------------------
#  Against the reference
# ------------------------------------------------------------------------------

set reference_spares [dict create]
foreach inst [$reference_block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
        dict set reference_spares [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
if {[dict size $reference_spares] == 0} {
    stop reference "no spare cells (${prefix}*) in $reference"
}

set missing {}
set resized {}
set moved {}
set loose {}
dict for {inst_name entry} $reference_spares {
    lassign $entry master location orient
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        lappend missing $inst_name
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized "$inst_name $master to [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved "$inst_name ([join $location ,] $orient to [join [$inst getLocation] ,] [$inst getOrient])"
    }
    # The database calls the DEF status FIXED by the names FIRM and LOCKED
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose "$inst_name [$inst getPlacementStatus]"
    }
}
set added {}
foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]] && ![dict exists $reference_spares [$inst getName]]} {
        lappend added [$inst getName]
    }
}

# ------------------------------------------------------------------------------
#  Keep-outs
# ------------------------------------------------------------------------------

set halo [expr {int(round($sram_halo * $dbu))}]
set strip [expr {int(round($core_strip * $dbu))}]
set in_halo {}
set on_edge {}
set halo_gap Inf
set edge_gap Inf
dict for {inst_name spare} $spares {
    set box [[lindex $spare 2] getBBox]
    set edge [expr {min([$box xMin] - [$core xMin], [$box yMin] - [$core yMin], [$core xMax] - [$box xMax],
        [$core yMax] - [$box yMax])}]
    set edge_gap [expr {min($edge_gap, $edge / double($dbu))}]
    if {$edge < $strip} {
        lappend on_edge "$inst_name [format %.1f [expr {$edge / double($dbu)}]] um"
    }
    foreach sram $srams {
        set macro [$sram getBBox]
        set dx [expr {max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax], 0)}]
        set dy [expr {max([$macro yMin] - [$box yMax], [$box yMin] - [$macro yMax], 0)}]
        set gap [expr {max($dx, $dy)}]
        set halo_gap [expr {min($halo_gap, $gap / double($dbu))}]
        if {$gap < $halo} {
            lappend in_halo "$inst_name [format %.1f [expr {$gap / double($dbu)}]] um from [$sram getName]"
        }
    }
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

proc fault_lines {handle title faults} {
    if {$faults eq {}} {
        return
    }
    puts $handle ""
    puts $handle "$title ([llength $faults])"
    foreach fault [lrange $faults 0 19] {
        puts $handle "  $fault"
    }
    if {[llength $faults] > 20} {
        puts $handle "  and [expr {[llength $faults] - 20}] more"
    }
}

set handle [open $report w]
puts $handle "# $database against $reference"
puts $handle ""
puts $handle "Spares by kind, against [format %.0f $standard_area] um2 of standard cells (fillers left out)"
puts $handle [format "%-10s %6s  %-22s %10s %8s" kind cells master "area um2" share]
foreach row $rows {
    lassign $row kind count masters area
    puts $handle [format "%-10s %6d  %-22s %10.1f %7.2f%%" $kind $count [expr {$masters eq "" ? "-" : $masters}] \
        $area [expr {100.0 * $area / $standard_area}]]
}
puts $handle [format "%-10s %6d  %-22s %10.1f %7.2f%%" total $total_count "" $total_area [expr {100.0 * $total_area / $standard_area}]]
set leaf_area 0.0
dict for {group leaf} $leaves {
    set leaf_area [expr {$leaf_area + [cell_area [$leaf getMaster]]}]
}
puts $handle [format "%-10s %6d  %-22s %10.1f %7.2f%%  (clock tree cells, not counted above)" leaves [dict size $leaves] \
    clkspare_* $leaf_area [expr {100.0 * $leaf_area / $standard_area}]]

puts $handle ""
puts $handle "Gate groups, centre in um, loads of each tie"
puts $handle [format "%-12s %-14s %8s %8s %6s %5s  %s" group region x y cells ties loads]
foreach row $group_rows {
    lassign $row group region x y count ties loads
    puts $handle [format "%-12s %-14s %8.1f %8.1f %6d %5d  %s" $group $region $x $y $count $ties $loads]
}

puts $handle ""
puts $handle "Flop groups, centre in um, loads of each tie, clock leaf and its input net"
puts $handle [format "%-12s %-14s %8s %8s %6s %5s  %-9s %-16s %-14s %-28s %s" group region x y cells ties loads \
    leaf master "input net" stages]
foreach row $flop_rows {
    lassign $row group region x y count ties loads leaf master input stages
    puts $handle [format "%-12s %-14s %8.1f %8.1f %6d %5d  %-9s %-16s %-14s %-28s %s" $group $region $x $y $count $ties \
        $loads $leaf $master $input $stages]
}
puts $handle "Stages count the cells from the core_clk port to the leaf input."

puts $handle ""
puts $handle "Reach from [llength $coverage_cells] placed cells (centre to centre, Manhattan, um)"
puts $handle [format "%-10s %6s %9s %8s %7s %9s  %s" kind spares largest mean limit beyond cell]
foreach kind [dict keys $bin_size] {
    lassign [dict get $reach $kind] largest cell sum beyond
    set count [llength [lsearch -all -index 1 [dict values $spares] $kind]]
    set limit [expr {$kind eq "flop" ? $flop_limit : $gate_limit}]
    if {$count == 0} {
        puts $handle [format "%-10s %6d %9s %8s %7.0f %9d  %s" $kind 0 - - $limit $beyond -]
        continue
    }
    puts $handle [format "%-10s %6d %9.1f %8.1f %7.0f %9d  %s" $kind $count $largest \
        [expr {$sum / [llength $coverage_cells]}] $limit $beyond $cell]
}

puts $handle ""
puts $handle [format "%-44s %8.1f um" "nearest spare to an SRAM" $halo_gap]
puts $handle [format "%-44s %8.1f um" "nearest spare to the core edge" $edge_gap]
puts $handle [format "%-44s %8d" "spares in the reference" [dict size $reference_spares]]
puts $handle [format "%-44s %8d" "spare inputs checked (CLK apart)" $inputs_checked]
puts $handle [format "%-44s %8d" "spare outputs checked" $outputs_checked]

fault_lines $handle "Names" $unnamed
fault_lines $handle "Composition" $composition_faults
fault_lines $handle "Clock leaves" $leaf_faults
fault_lines $handle "Inputs" $input_faults
fault_lines $handle "Outputs" $output_faults
fault_lines $handle "Ties" $tie_faults
fault_lines $handle "Not dont_touch" $free
fault_lines $handle "Missing" $missing
fault_lines $handle "Added" $added
fault_lines $handle "Resized" $resized
fault_lines $handle "Moved" $moved
fault_lines $handle "Not FIXED" $loose
fault_lines $handle "In an SRAM halo" $in_halo
fault_lines $handle "Near the core edge" $on_edge
close $handle
puts [exec cat $report]
puts "report: $report"
puts ""

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------

proc faults {faults} {
    return "[llength $faults]: [lindex $faults 0][expr {[llength $faults] > 1 ? ", ..." : ""}]"
}

result names [expr {$unnamed eq {}}] [expr {$unnamed eq {} ? "every ${prefix}* cell is named as a gate, flop or tie"
    : "[plural [llength $unnamed] cell] named ${prefix}* fit no spare name, such as [lrange $unnamed 0 4]"}]
result composition [expr {$composition_faults eq {}}] [expr {$composition_faults eq {}
    ? "[llength $gate_groups] gate groups of [dict size $gate_names] gates, [llength $flop_groups] flop groups of $flop_size flops"
    : [faults $composition_faults]}]
result leaves [expr {$leaf_faults eq {}}] [expr {$leaf_faults eq {}
    ? "every flop group on a clkspare leaf of its own, loaded by exactly its $flop_size flops"
    : [faults $leaf_faults]}]
result inputs [expr {$input_faults eq {}}] [expr {$input_faults eq {}
    ? "$inputs_checked spare inputs on ties of their own group" : [faults $input_faults]}]
result outputs [expr {$output_faults eq {}}] [expr {$output_faults eq {}
    ? "$outputs_checked spare outputs unloaded" : [faults $output_faults]}]
result ties [expr {$tie_faults eq {}}] [expr {$tie_faults eq {}
    ? "every tie loads 1 to $tie_fanout inputs of its own group" : [faults $tie_faults]}]
result dont_touch [expr {$free eq {}}] [expr {$free eq {} ? "every spare cell and tie net is dont_touch"
    : "[llength $free] spare cells and tie nets not dont_touch, such as [lrange $free 0 2]"}]

# Every spare by group, kind, name and place, for a later metal-only change
set listing [file rootname $report].cells.txt
set handle [open $listing w]
puts $handle [format "%-11s %-8s %-24s %-22s %10s %10s %s" group kind instance cell "x um" "y um" orient]
foreach inst_name [lsort [dict keys $spares]] {
    lassign [dict get $spares $inst_name] group kind inst
    lassign [$inst getLocation] x y
    puts $handle [format "%-11s %-8s %-24s %-22s %10.3f %10.3f %s" $group $kind $inst_name \
        [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $handle
puts "listing: $listing"

set worst_kind ""
set absent {}
foreach kind $kinds {
    if {![info exists binned($kind)]} {
        lappend absent $kind
    } elseif {$worst_kind eq "" || [lindex [dict get $reach $kind] 0] > [lindex [dict get $reach $worst_kind] 0]} {
        set worst_kind $kind
    }
}
if {$absent ne {}} {
    result gate_reach 0 "no spares of the kinds $absent"
} else {
    lassign [dict get $reach $worst_kind] largest cell
    result gate_reach [expr {$largest <= $gate_limit}] \
        [format "largest %.1f um (%s, at %s), limit %.0f um" $largest $worst_kind $cell $gate_limit]
}
if {![info exists binned(flop)]} {
    result flop_reach 0 "no spare flops"
} else {
    lassign [dict get $reach flop] largest cell
    result flop_reach [expr {$largest <= $flop_limit}] [format "largest %.1f um (at %s), limit %.0f um" $largest $cell $flop_limit]
}

result missing [expr {$missing eq {}}] "[llength $missing] of [dict size $reference_spares] spares of the reference missing[expr {$missing eq {} ? "" : ", such as [lrange $missing 0 2]"}]"
result added [expr {$added eq {}}] "[plural [llength $added] spare] not in the reference[expr {$added eq {} ? "" : ", such as [lrange $added 0 2]"}]"
result resized [expr {$resized eq {}}] "[plural [llength $resized] spare] resized[expr {$resized eq {} ? "" : ", such as [lindex $resized 0]"}]"
result moved [expr {$moved eq {}}] "[plural [llength $moved] spare] moved or turned[expr {$moved eq {} ? "" : ", such as [lindex $moved 0]"}]"
result fixed [expr {$loose eq {}}] "[plural [llength $loose] spare] not FIXED[expr {$loose eq {} ? "" : ", such as [lindex $loose 0]"}]"
result keep_out [expr {$in_halo eq {} && $on_edge eq {}}] [format "%s within %.0f um of an SRAM, %d within %.0f um of the core edge" \
    [plural [llength $in_halo] spare] $sram_halo [llength $on_edge] $core_strip]
verdict
