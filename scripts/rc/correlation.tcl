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

set min_length_um    100.0
set delay_tolerance  0.05
set net_share_target 0.95
set endpoint_count   1000
set slack_window_ns  0.150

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

# Nets by routed length, from the detailed route.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set numbers [lmap layer [routing_layers] {lindex $layer 1}]
set long_nets {}
foreach net $routed {
    set lengths [drt::route_layer_lengths [$net getWire]]
    set length 0
    foreach number $numbers {
        incr length [lindex $lengths $number]
    }
    if {$length > $min_length_um * $dbu} {
        lappend long_nets [$net getName]
    }
}
if {$long_nets eq {}} {
    stop nets "no routed net is longer than $min_length_um um"
}

# ------------------------------------------------------------------------------
#  Stage delays
# ------------------------------------------------------------------------------

proc worst_arc {edge} {
    set worst 0.0
    foreach arc [$edge timing_arcs] {
        if {[sta::timing_arc_disabled $edge $arc]} {
            continue
        }
        set worst [tcl::mathfunc::max $worst {*}[$edge arc_delays $arc]]
    }
    return $worst
}

# Delay of each net's stage in ns: the slowest arc of the driving cell into
# the net plus the wire to the slowest load. Nets driven by a port are left out.
proc stage_delays {names} {
    set delays [dict create]
    foreach net_name $names {
        set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set cell 0.0
        set wire 0.0
        foreach vertex [$driver vertices] {
            set iterator [$vertex in_edge_iterator]
            while {[$iterator has_next]} {
                set cell [expr {max($cell, [worst_arc [$iterator next]])}]
            }
            $iterator finish
            set iterator [$vertex out_edge_iterator]
            while {[$iterator has_next]} {
                set edge [$iterator next]
                if {[$edge role] eq "wire"} {
                    set wire [expr {max($wire, [worst_arc $edge])}]
                }
            }
            $iterator finish
        }
        dict set delays $net_name [list [expr {($cell + $wire) * 1e9}] [expr {$wire * 1e9}]]
    }
    return $delays
}

proc endpoint_slacks {} {
    set slacks [dict create]
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            dict set slacks [get_full_name $pin] $slack
        }
    }
    return $slacks
}

# ------------------------------------------------------------------------------
#  Estimated parasitics
# ------------------------------------------------------------------------------

source $table
estimate_parasitics -$estimate
set estimated_wns [worst_setup_ns]
set estimated_delays [stage_delays $long_nets]
set estimated_slacks [endpoint_slacks]

# ------------------------------------------------------------------------------
#  Extracted parasitics
# ------------------------------------------------------------------------------

read_extracted $spef
set extracted_wns [worst_setup_ns]
set extracted_delays [stage_delays $long_nets]
set extracted_slacks [endpoint_slacks]

# ------------------------------------------------------------------------------
#  Nets
# ------------------------------------------------------------------------------

set net_rows {}
set within 0
set wire_within 0
dict for {net_name values} $extracted_delays {
    lassign $values delay wire
    if {$delay <= 0.0 || ![dict exists $estimated_delays $net_name]} {
        continue
    }
    lassign [dict get $estimated_delays $net_name] estimated_delay estimated_wire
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

set ranked [lsort -real -stride 2 -index 1 [dict get $extracted_slacks]]
set ranked [lrange $ranked 0 [expr {2 * $endpoint_count - 1}]]
if {[llength $ranked] < 2 * $endpoint_count} {
    stop endpoints "only [expr {[llength $ranked] / 2}] constrained setup endpoints"
}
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
puts [exec head -10 $report]

result nets [expr {$net_share >= $net_share_target}] \
    [format "%.1f%% of %d nets over %.0f um have a %s stage delay within 5%% of extraction (at least %.0f%%)" \
        [expr {100.0 * $net_share}] $net_count $min_length_um [string map {_ " "} $estimate] [expr {100.0 * $net_share_target}]]
result endpoints [expr {$outside == 0}] \
    [format "%d of the worst %d setup endpoints differ by over %.0f ps, the largest by %+.0f ps" \
        $outside $endpoint_count [expr {1e3 * $slack_window_ns}] [expr {1e3 * $worst_gap}]]
verdict
