# ==============================================================================
#  views.tcl    hand-off views of one corner
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set top    $::env(TOP)

# One corner a session, because a session with several gives the fast model
# the slow corner's clock-to-output.
load_checkpoint $::build/8_final.odb [list $corner]

set views $::build/views
file mkdir $views

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

# The kit's extraction rules are nominal. The slow and fast SPEF scale the
# capacitance by the 12% spread of the corner rules.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set nominal $views/${top}_$corner.nominal.spef
extract_parasitics -ext_model_file $::kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $nominal

set handle [open $nominal r]
set text [read $handle]
close $handle
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "$nominal has no capacitance unit line"
}
set spef $views/${top}_$corner.spef
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
file delete $nominal
read_spef $spef

# ------------------------------------------------------------------------------
#  Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

if {$corner ne "slow"} {
    exit
}

# ------------------------------------------------------------------------------
#  Abstract, netlist and constraints
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_verilog -remove_cells $::fill_cells $views/$top.v
write_sdc -no_timestamp $views/$top.sdc

# ------------------------------------------------------------------------------
#  Pin order
# ------------------------------------------------------------------------------

# Pins by edge, in order along it: west and east from south to north, north
# and south from west to east.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pins  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set distances [list \
                west  [expr {$x - [$die xMin] / double($dbu)}] \
                east  [expr {[$die xMax] / double($dbu) - $x}] \
                south [expr {$y - [$die yMin] / double($dbu)}] \
                north [expr {[$die yMax] / double($dbu) - $y}]]
            set edge west
            foreach {name distance} $distances {
                if {$distance < [dict get $distances $edge]} {
                    set edge $name
                }
            }
            set along [expr {$edge in {west east} ? $y : $x}]
            lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
        }
    }
}

set handle [open $views/$top.pins w]
puts $handle [format "%-6s %-22s %-8s %10s %10s" edge pin layer "x um" "y um"]
foreach edge {west north east south} {
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name layer x y
        puts $handle [format "%-6s %-22s %-8s %10.3f %10.3f" $edge $name $layer $x $y]
    }
}
close $handle
