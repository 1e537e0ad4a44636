# ==============================================================================
#  stage_margins.tcl    setup WNS of one checkpoint
# ==============================================================================

source [file join [file dirname [info script]] rc common.tcl]
start stage_timing

set stage     [setting STAGE ""]
set rc_tables [setting RC_TABLES $::flow_build/tech/layer_rc.tcl]
set folder    $::rc_build/stage_margins
file mkdir $folder

# Checkpoint, database, clock tree built, parasitics.
set stages {
    {1_synth  1_synth.v    0  none}
    {4_place  4_place.odb  0  placement}
    {5_cts    5_cts.odb    1  placement}
    {6_grt    6_grt.odb    1  global_routing}
}
set entry [lsearch -inline -exact -index 0 $stages $stage]
if {$stage eq "" || $entry eq ""} {
    stop stage "STAGE is '$stage', not one of [join [lmap entry $stages {lindex $entry 0}] {, }]"
}
lassign $entry stage file tree_built parasitics
set path [setting DATABASE $::flow_build/$file]

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

load_corner slow
if {$stage eq "1_synth"} {
    if {![file exists $path]} {
        stop database "no netlist at $path"
    }
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    read_verilog $path
    link_design [setting TOP vpd]
} else {
    load_database $path
}
load_mode $tree_built

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

# The synthesized netlist is timed with zero wire, as no cell is placed yet.
foreach table $rc_tables {
    check_table $table
    source $table
}
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        if {![grt::have_routes]} {
            stop routing "$path holds no global routes"
        }
        estimate_parasitics -global_routing
    }
}

# ------------------------------------------------------------------------------
#  Result
# ------------------------------------------------------------------------------

set wns [worst_setup_ns]
set handle [open $folder/$stage.txt w]
puts $handle [format "%-10s %s" stage $stage]
puts $handle [format "%-10s %s" source $path]
puts $handle [format "%-10s %s" wiring $parasitics]
puts $handle [format "%-10s %.3f" wns_ns $wns]
dict for {group slack} [group_slacks] {
    puts $handle [format "%-10s %-14s %.3f" group [string map {" " _} $group] $slack]
}
close $handle

result $stage 1 [format "setup WNS %.3f ns at the slow corner (%s, %s)" $wns $path $parasitics]
verdict
