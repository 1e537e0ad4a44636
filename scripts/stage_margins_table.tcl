# ==============================================================================
#  stage_margins_table.tcl    checkpoint margins against sign-off
# ==============================================================================

source [file join [file dirname [info script]] rc common.tcl]
start stage_margins

set folder      [setting STAGE_RESULTS $::rc_build/stage_margins]
set signoff_out [setting SIGNOFF_OUT build/signoff/vpd]
set margins     [setting MARGINS flow/stage_margins.txt]
set report      $::rc_build/stage_margins.txt
set seed        $::rc_build/stage_margins.seed.txt
set checkpoints {1_synth 4_place 5_cts 6_grt}

# A new margin is the measured loss plus a guard for the change between runs,
# rounded up to 10 ps.
set ::guard 0.100
proc seed_of {loss} {
    return [expr {ceil(($loss + $::guard) * 100.0 - 1e-6) / 100.0}]
}

proc read_rows {path} {
    set rows [dict create]
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line ne ""} {
            dict set rows [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $handle
    return $rows
}

# ------------------------------------------------------------------------------
#  Checkpoint WNS
# ------------------------------------------------------------------------------

set wns [dict create]
foreach stage $checkpoints {
    set path $folder/$stage.txt
    if {![file exists $path]} {
        stop $stage "no result at $path (make stage-margin-$stage)"
    }
    set rows [read_rows $path]
    if {![dict exists $rows wns_ns] || ![string is double -strict [dict get $rows wns_ns]]} {
        stop $stage "$path gives no wns_ns"
    }
    if {[dict get $rows stage] ne $stage} {
        stop $stage "$path holds stage [dict get $rows stage]"
    }
    set source [lindex [dict get $rows source] 0]
    if {[file normalize [file dirname $source]] ne [file normalize $::flow_build]} {
        stop $stage "$path was timed on $source, not on a checkpoint of $::flow_build"
    }
    dict set wns $stage [dict get $rows wns_ns]
}

# ------------------------------------------------------------------------------
#  Sign-off WNS
# ------------------------------------------------------------------------------

# The reference is the sign-off command's own setup figure for func at the
# slow corner (setup_slack_func_slow_1p08V_125C_ns), read from its report.
# The report is written one key to a line, so the top-level keys are matched
# by their single space of indent.
#
# Note that sign-off times with the ORFS platform's copy of the slow cell
# Liberty (revision 0.1.3), while the flow and the checkpoint sessions read the
# kit's (0.1.4). The loss therefore includes the difference between the two.
set signoff_report $signoff_out/report.json
if {![file exists $signoff_report]} {
    stop signoff "no sign-off report at $signoff_report (run sign-off with --out $signoff_out, or set SIGNOFF_OUT)"
}
set handle [open $signoff_report]
set text [read $handle]
close $handle
if {[regexp {\n "early": true} $text]} {
    stop signoff "$signoff_report is from an early run, which times without extraction"
}
set figures ""
regexp {\n "figures": \{([^\}]*)\}} $text -> figures
set found [regexp -all -inline {"setup_slack_func_slow\w*_ns": (-?[0-9.eE+-]+)} $figures]
if {[llength $found] != 2 || ![string is double -strict [lindex $found 1]]} {
    stop signoff "$signoff_report gives [expr {[llength $found] / 2}] setup figures for func at a slow corner, not one"
}
lassign $found figure signoff
regexp {setup_slack_func_\w+_ns} $figure figure

# The report must judge the final database of the same flow run.
set final_db $::flow_build/8_final.odb
if {![file exists $final_db]} {
    stop signoff "no final database at $final_db to match against $signoff_report"
}
set digest [lindex [exec sha256sum $final_db] 0]
if {![regexp {\n "inputs": \{([^\}]*)\}} $text -> inputs] || [string first "\"$digest\"" $inputs] < 0} {
    stop signoff "$signoff_report was not made from $final_db (sha256 $digest is none of its inputs)"
}

# ------------------------------------------------------------------------------
#  Seeded margins
# ------------------------------------------------------------------------------

# The margins are seeded from the first full run. Until they are committed,
# each checkpoint is held to the loss of this run.
set seeded [file exists $margins]
if {$seeded} {
    set seeds [read_rows $margins]
    foreach stage $checkpoints {
        if {![dict exists $seeds $stage]} {
            stop margins "$margins has no row for $stage"
        }
        set value [lindex [dict get $seeds $stage] 0]
        if {![string is double -strict $value] || abs($value) > 8.333} {
            stop margins "$margins gives $stage a margin of '$value', which is no figure in ns"
        }
    }
}

# ------------------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------------------

set handle [open $report w]
puts $handle "# Setup WNS at the slow corner in the functional mode, in ns. Sign-off is $figure"
puts $handle "# of $signoff_report."
puts $handle [format "%-10s %9s %9s %9s %9s  %s" checkpoint wns loss "new seed" margin verdict]
set lines {}
# A checkpoint passes when its WNS meets its margin and the margin is no
# smaller than the loss that this run measured.
foreach stage $checkpoints {
    set stage_wns [dict get $wns $stage]
    set loss [expr {$stage_wns - $signoff}]
    set margin [expr {$seeded ? [lindex [dict get $seeds $stage] 0] : [seed_of $loss]}]
    set met [expr {$stage_wns >= $margin}]
    set covers [expr {$margin >= $loss}]
    set verdict [expr {!$met ? "missed" : !$covers ? "below loss" : "met"}]
    puts $handle [format "%-10s %9.3f %9.3f %9.3f %9.3f  %s" $stage $stage_wns $loss [seed_of $loss] $margin $verdict]
    lappend lines [list $stage [expr {$met && $covers}] [format "WNS %+.3f ns against a margin of %+.3f ns, loss %+.3f ns to sign-off %+.3f ns" \
        $stage_wns $margin $loss $signoff]]
}
puts $handle [format "%-10s %9.3f" signoff $signoff]
set seed_handle [open $seed w]
puts $seed_handle "# Generated by scripts/stage_margins_table.tcl from $folder and $signoff_report"
puts $seed_handle "# =============================================================================="
puts $seed_handle "#  stage_margins.txt    setup margin of each checkpoint in ns"
puts $seed_handle "# =============================================================================="
puts $seed_handle ""
foreach stage $checkpoints {
    puts $seed_handle [format "%-10s %6.3f" $stage [seed_of [expr {[dict get $wns $stage] - $signoff}]]]
}
close $seed_handle
puts $handle ""
puts $handle [expr {$seeded ? "Margins from $margins." : "No $margins yet, so each margin is this run's own loss."}]
puts $handle "This run's losses as margins are in $seed."
close $handle
puts [exec cat $report]

foreach line $lines {
    result {*}$line
}
verdict
