# ==============================================================================
#  eco.tcl    wide leaf clock nets split after routing
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_checkpoint $::build/7_route.odb {slow}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ------------------------------------------------------------------------------
#  Wide leaf nets
# ------------------------------------------------------------------------------

# A leaf net whose registers span more than 150 um gets a second buffer of the
# same size on the same input, which takes the far half of the registers. The
# tree builder's clusters beside calib3 spanned 330 um and gave 163 ps of clock
# slew at typical.
set span 150
set split {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[lsearch -exact $::clock_cells [[$inst getMaster] getName]] < 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential]} {set loads {}; break}
        lappend loads [concat [list $iterm] [center $iterm]]
    }
    if {[llength $loads] < 2} continue
    set xs [lmap l $loads {lindex $l 1}]
    set ys [lmap l $loads {lindex $l 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) < $span} continue
    set upstream [[$inst findITerm A] getNet]
    if {[llength [$upstream getITerms]] > 8} continue
    lappend split [list $net $inst $loads [expr {$width >= $height ? 1 : 2}]]
}
puts "eco: [llength $split] leaf nets span over $span um"

# ------------------------------------------------------------------------------
#  Edit
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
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
global_connect

# ------------------------------------------------------------------------------
#  Placement and routing of the changed nets
# ------------------------------------------------------------------------------

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach net [lsort -unique $touched] {
    set wire [$net getWire]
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
puts "eco: $antenna_nets antenna nets left"

# ------------------------------------------------------------------------------
#  Checkpoint
# ------------------------------------------------------------------------------

write_db $::build/7_1_eco.odb
