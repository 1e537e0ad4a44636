# ==============================================================================
#  correlation.tcl    estimated against extracted timing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
start rc_correlation

set database  [setting DATABASE $::flow_build/8_final.odb]
set name      [file rootname [file tail $database]]
set spef      [setting SPEF $::rc_build/$name.slow.spef]
set table     [setting RC_TABLE $::rc_build/layer_rc_fitted.tcl]
set estimate  [setting RC_ESTIMATE global_routing]
set report    $::rc_build/correlation.txt

set min_length_um    $::min_length_um
set delay_tolerance  $::delay_tolerance
set net_share_target $::net_share_target
set endpoint_count   $::endpoint_count
set slack_window_ns  $::slack_window_ns

check_table $table
if {$estimate ni {global_routing placement}} {
    stop estimate "RC_ESTIMATE is '$estimate', not global_routing or placement"
}

# ------------------------------------------------------------------------------
#  Database
# ------------------------------------------------------------------------------

load_corner slow
load_database $database
set routed [routed_nets]
if {$routed eq {}} {
    stop routing "$database holds no detailed routing"
}
if {$estimate eq "global_routing" && ![grt::have_routes]} {
    stop routing "$database holds no global routes to estimate from"
}
load_mode 1

set long_nets [long_nets $routed $min_length_um]
if {$long_nets eq {}} {
    stop nets "no routed net is longer than $min_length_um um"
}

# ------------------------------------------------------------------------------
#  Estimated parasitics
# ------------------------------------------------------------------------------

source $table
estimate_parasitics -$estimate
set estimated_wns [worst_setup_ns]
set estimated_delays [stage_figures $long_nets]
set estimated_slacks [endpoint_slacks]

# ------------------------------------------------------------------------------
#  Extracted parasitics
# ------------------------------------------------------------------------------

read_extracted $spef
set extracted_wns [worst_setup_ns]
set extracted_delays [stage_figures $long_nets]
set extracted_slacks [endpoint_slacks]

# ------------------------------------------------------------------------------
#  Nets
# ------------------------------------------------------------------------------

set net_rows {}
set within 0
set wire_within 0
dict for {net_name values} $extracted_delays {
    lassign $values delay cell wire
    if {$delay <= 0.0 || ![dict exists $estimated_delays $net_name]} {
        continue
    }
    lassign [dict get $estimated_delays $net_name] estimated_delay estimated_cell estimated_wire
    set error [expr {($estimated_delay - $delay) / $delay}]
    if {abs($error) <= $delay_tolerance} {
        incr within
    }
    if {$wire > 0.0 && abs($estimated_wire - $wire) <= $delay_tolerance * $wire} {
        incr wire_within
    }
    lappend net_rows [list $net_name $delay $estimated_delay $error $wire $estimated_wire]
}
set net_count [llength $net_rows]
if {$net_count == 0} {
    stop nets "no net over $min_length_um um has a timed stage"
}
set net_share [expr {double($within) / $net_count}]

# ------------------------------------------------------------------------------
#  Endpoints
# ------------------------------------------------------------------------------

set ranked [worst_endpoints $extracted_slacks]
set endpoint_rows {}
set worst_gap 0.0
set outside 0
foreach {pin slack} $ranked {
    if {![dict exists $estimated_slacks $pin]} {
        stop endpoints "$pin has no estimated slack"
    }
    set estimated_slack [dict get $estimated_slacks $pin]
    set gap [expr {$estimated_slack - $slack}]
    if {abs($gap) > abs($worst_gap)} {
        set worst_gap $gap
    }
    if {abs($gap) > $slack_window_ns} {
        incr outside
    }
    lappend endpoint_rows [list $pin $slack $estimated_slack $gap]
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set handle [open $report w]
puts $handle "# $database, slow corner, $estimate estimate with [file tail $table] against [file tail $spef]"
puts $handle [format "%-30s %10.3f" "setup wns estimated ns" $estimated_wns]
puts $handle [format "%-30s %10.3f" "setup wns extracted ns" $extracted_wns]
puts $handle [format "%-30s %10d" "nets over $min_length_um um" $net_count]
puts $handle [format "%-30s %9.1f%%" "stage delay within 5%" [expr {100.0 * $net_share}]]
puts $handle [format "%-30s %9.1f%%" "wire delay within 5%" [expr {100.0 * $wire_within / $net_count}]]
set errors [lmap row $net_rows {lindex $row 3}]
set mean_error [expr {[tcl::mathop::+ {*}$errors] / $net_count}]
set error_spread 0.0
foreach error $errors {
    set error_spread [expr {$error_spread + ($error - $mean_error) ** 2}]
}
set error_spread [expr {sqrt($error_spread / $net_count)}]
puts $handle [format "%-30s %9.1f%%" "mean stage delay error" [expr {100.0 * $mean_error}]]
puts $handle [format "%-30s %9.1f%%" "stage delay error deviation" [expr {100.0 * $error_spread}]]
puts $handle [format "%-30s %10d" "endpoints within window" [expr {$endpoint_count - $outside}]]
set gaps [lmap row $endpoint_rows {lindex $row 3}]
set mean_gap [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
set spread 0.0
foreach gap $gaps {
    set spread [expr {$spread + ($gap - $mean_gap) ** 2}]
}
set spread [expr {sqrt($spread / [llength $gaps])}]
puts $handle [format "%-30s %10.3f" "worst endpoint gap ns" $worst_gap]
puts $handle [format "%-30s %10.3f" "mean endpoint gap ns" $mean_gap]
puts $handle [format "%-30s %10.3f" "endpoint gap deviation ns" $spread]
puts $handle ""
puts $handle "Nets with the largest stage delay error"
puts $handle [format "%-48s %10s %10s %8s %10s %10s" net "rcx ns" "est ns" error "rcx wire" "est wire"]
foreach row [lrange [lsort -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 3]) < abs([lindex $b 3]) ? -1 : abs([lindex $a 3]) > abs([lindex $b 3])}}}} $net_rows] 0 29] {
    lassign $row net_name delay estimated_delay error wire estimated_wire
    puts $handle [format "%-48s %10.4f %10.4f %7.1f%% %10.4f %10.4f" $net_name $delay $estimated_delay \
        [expr {100.0 * $error}] $wire $estimated_wire]
}
puts $handle ""
puts $handle "Worst $endpoint_count setup endpoints"
puts $handle [format "%-60s %10s %10s %10s" endpoint "rcx ns" "est ns" "gap ns"]
foreach row $endpoint_rows {
    puts $handle [format "%-60s %10.3f %10.3f %10.3f" {*}$row]
}
close $handle
puts [exec head -14 $report]

result nets [expr {$net_share >= $net_share_target}] \
    [format "%.1f%% of %d nets over %.0f um have a %s stage delay within 5%% of extraction (at least %.0f%%)" \
        [expr {100.0 * $net_share}] $net_count $min_length_um [string map {_ " "} $estimate] [expr {100.0 * $net_share_target}]]
result endpoints [expr {$outside == 0}] \
    [format "%d of the worst %d setup endpoints differ by over %.0f ps, the largest by %+.0f ps" \
        $outside $endpoint_count [expr {1e3 * $slack_window_ns}] [expr {1e3 * $worst_gap}]]
verdict
