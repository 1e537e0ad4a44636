# ==============================================================================
#  fit_objective.tcl    per-layer RC fitted to extracted stage delay and slack
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
start rc_fit_objective

set database [setting DATABASE $::flow_build/8_final.odb]
set spef     [setting SPEF $::rc_build/[file rootname [file tail $database]].slow.spef]
set origin   [setting RC_START flow/layer_rc_fitted.tcl]
set output   [setting RC_TABLE $::rc_build/layer_rc_objective.tcl]
set cache    [setting FIT_CACHE $::rc_build/extracted_figures.tcl]
set minutes  [setting FIT_MINUTES 40]
set trace    $::rc_build/fit_objective.log

set start_rc [check_table $origin]
if {![string is double -strict $minutes] || $minutes <= 0} {
    stop fit "FIT_MINUTES is '$minutes', not a time in minutes"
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
if {![grt::have_routes]} {
    stop routing "$database holds no global routes to estimate from"
}
load_mode 1

# ------------------------------------------------------------------------------
#  Extracted figures
# ------------------------------------------------------------------------------

# The extracted stage delays and worst endpoints are written once, so a later
# fit never reads the SPEF and no extracted net can outlive an estimate.
if {[file exists $cache]} {
    source $cache
} else {
    set long [long_nets $routed $::min_length_um]
    if {$long eq {}} {
        stop nets "no routed net is longer than $::min_length_um um"
    }
    read_extracted $spef
    set reference [dict create]
    dict for {net_name values} [stage_figures $long] {
        if {[lindex $values 0] > 0.0} {
            dict set reference $net_name [lindex $values 0]
        }
    }
    set ranked [worst_endpoints [endpoint_slacks]]
    set handle [open $cache w]
    puts $handle "# Extracted figures of $database with [file tail $spef]"
    puts $handle [list set reference $reference]
    puts $handle [list set ranked $ranked]
    close $handle
    puts "rc_fit_objective: wrote [dict size $reference] stages and [expr {[llength $ranked] / 2}] endpoints to $cache"
    exit 0
}

# Even ranks are fitted and odd ranks held out.
set halves {fit held}
foreach half $halves {
    dict set nets_of $half {}
    dict set ends_of $half {}
}
set index 0
dict for {net_name delay} $reference {
    dict lappend nets_of [lindex $halves [expr {$index % 2}]] $net_name $delay
    incr index
}
set index 0
foreach {pin slack} $ranked {
    set object [sta::find_pin $pin]
    if {$object eq "NULL"} {
        set object [get_ports -quiet $pin]
    }
    if {$object eq "NULL" || $object eq ""} {
        stop endpoints "$pin is no pin or port of $database"
    }
    dict lappend ends_of [lindex $halves [expr {$index % 2}]] $object $slack
    incr index
}
set stage_names [dict keys $reference]

# ------------------------------------------------------------------------------
#  Candidate tables
# ------------------------------------------------------------------------------

set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
set cuts   {Via1 Via2 Via3 Via4}
set fixed  {TopMetal1 TopMetal2 TopVia1 TopVia2}

# Multipliers on the starting table: C of each metal, R of the pin metals,
# R of the upper metals and R of every cut.
set names   {c_Metal1 c_Metal2 c_Metal3 c_Metal4 c_Metal5 r_lower r_upper r_via}
set scales  [lrepeat [llength $names] 1.0]
set minimum [lrepeat [llength $names] 0.3]
set maximum [lrepeat [llength $names] 3.0]

proc unit_values {scales} {
    lassign $scales c1 c2 c3 c4 c5 r_lower r_upper r_via
    set units [dict create]
    foreach layer $::metals c_scale [list $c1 $c2 $c3 $c4 $c5] {
        set r_scale [expr {$layer in {Metal1 Metal2} ? $r_lower : $r_upper}]
        dict set units $layer [list [expr {[dict get $::start_rc $layer resistance] * $r_scale}] \
            [expr {[dict get $::start_rc $layer capacitance] * $c_scale}]]
    }
    foreach cut $::cuts {
        dict set units $cut [list [expr {[dict get $::start_rc $cut resistance] * $r_via}] {}]
    }
    foreach name $::fixed {
        set c [expr {[dict exists $::start_rc $name capacitance] ? [dict get $::start_rc $name capacitance] : ""}]
        dict set units $name [list [dict get $::start_rc $name resistance] $c]
    }
    return $units
}

proc load_table {scales} {
    dict for {name values} [unit_values $scales] {
        lassign $values r c
        if {$c eq ""} {
            set_layer_rc -via $name -resistance $r
        } else {
            set_layer_rc -layer $name -resistance $r -capacitance $c
        }
    }
    estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
#  Objective
# ------------------------------------------------------------------------------

# The share of nets within 5% and of endpoints within 150 ps is a count, so
# the search follows a smooth stand-in for it, x^2 / (1 + x^2) with the error
# in units of the tolerance, and the counts are logged beside it.
proc soft_miss {error tolerance} {
    set x [expr {$error / $tolerance}]
    return [expr {$x * $x / (1.0 + $x * $x)}]
}

proc half_figures {delays slacks half} {
    set errors {}
    set misses 0.0
    foreach {net_name delay} [dict get $::nets_of $half] {
        if {![dict exists $delays $net_name]} {
            stop nets "$net_name has no estimated stage"
        }
        set error [expr {[lindex [dict get $delays $net_name] 0] / $delay - 1.0}]
        lappend errors $error
        set misses [expr {$misses + [soft_miss $error $::delay_tolerance]}]
    }
    set gaps {}
    set within 0
    set gap_misses 0.0
    foreach {pin slack} [dict get $::ends_of $half] {
        set estimate [get_property $pin slack_max]
        if {![string is double -strict $estimate] || abs($estimate) > 1e6} {
            stop endpoints "[get_full_name $pin] has no estimated slack"
        }
        set gap [expr {$estimate - $slack}]
        lappend gaps $gap
        if {abs($gap) <= $::slack_window_ns} {
            incr within
        }
        set gap_misses [expr {$gap_misses + [soft_miss $gap $::slack_window_ns]}]
    }
    set largest 0.0
    foreach gap $gaps {
        if {abs($gap) > abs($largest)} {
            set largest $gap
        }
    }
    set score [expr {$misses / [llength $errors] + $gap_misses / [llength $gaps]}]
    return [dict create score $score nets [share_within_tolerance $errors $::delay_tolerance] \
        net_bias [mean $errors] net_spread [deviation $errors] endpoints $within count [llength $gaps] \
        bias [mean $gaps] spread [deviation $gaps] largest $largest]
}

proc line_of {figures} {
    dict with figures {
        return [format "score %.4f nets %5.1f%% err %+5.1f%%/%4.1f%% ends %3d/%d gap %+.3f/%.3f max %+.3f" \
            $score [expr {100 * $nets}] [expr {100 * $net_bias}] [expr {100 * $net_spread}] \
            $endpoints $count $bias $spread $largest]
    }
}

set ::evaluations 0
proc evaluate {scales} {
    set begin [clock milliseconds]
    load_table $scales
    set delays [stage_figures $::stage_names]
    set result [dict create]
    foreach half $::halves {
        dict set result $half [half_figures $delays {} $half]
    }
    dict set result wns [worst_setup_ns]
    dict set result seconds [expr {([clock milliseconds] - $begin) / 1e3}]
    incr ::evaluations
    set handle [open $::trace a]
    puts $handle [format "%3d %5.1fs  %s" $::evaluations [dict get $result seconds] \
        [join [lmap value $scales {format %.3f $value}] " "]]
    foreach half $::halves {
        puts $handle [format "      %-5s %s" $half [line_of [dict get $result $half]]]
    }
    close $handle
    return $result
}

proc fit_score {result} {
    return [dict get $result fit score]
}

# ------------------------------------------------------------------------------
#  Coordinate search
# ------------------------------------------------------------------------------

set handle [open $trace w]
puts $handle "# $database against [file tail $spef], starting from $origin"
puts $handle "# scales: $names"
close $handle

set deadline [expr {[clock seconds] + int(60 * $minutes)}]
set best [evaluate $scales]
set first $best
set steps [lrepeat [llength $names] 0.16]
set finest 0.01

while {[clock seconds] < $deadline} {
    set moved 0
    for {set index 0} {$index < [llength $names] && [clock seconds] < $deadline} {incr index} {
        set step [lindex $steps $index]
        if {$step < $finest} {
            continue
        }
        set improved 0
        foreach factor [list [expr {1.0 + $step}] [expr {1.0 / (1.0 + $step)}]] {
            set trial $scales
            set value [expr {[lindex $scales $index] * $factor}]
            if {$value < [lindex $minimum $index] || $value > [lindex $maximum $index]} {
                continue
            }
            lset trial $index $value
            set result [evaluate $trial]
            if {[fit_score $result] < [fit_score $best]} {
                set best $result
                set scales $trial
                set improved 1
                set moved 1
                break
            }
        }
        if {!$improved} {
            lset steps $index [expr {$step / 2.0}]
        }
    }
    if {!$moved && [tcl::mathfunc::max {*}$steps] < $finest} {
        break
    }
}

# ------------------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------------------

# The signal and clock lines serve the placement estimate only, which the
# global route estimate never reads, so they are carried over unchanged.
set wire_lines {}
set handle [open $origin]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c]} {
        dict set wire_lines $kind [list $r $c]
    }
}
close $handle
if {[dict size $wire_lines] != 2} {
    stop table "$origin has no set_wire_rc signal and clock lines"
}

set slow_scale [dict get $::rc_spread slow]
set fast_ratio [expr {[dict get $::rc_spread fast] / $slow_scale}]
set units [unit_values $scales]

proc table_lines {units wire_lines prefix c_ratio} {
    set lines {}
    dict for {name values} $units {
        lassign $values r c
        if {$c eq ""} {
            lappend lines [format "set_layer_rc %s-via   %-9s -resistance %.5e" $prefix $name $r]
        } else {
            lappend lines [format "set_layer_rc %s-layer %-9s -resistance %.5e -capacitance %.5e" \
                $prefix $name $r [expr {$c * $c_ratio}]]
        }
    }
    foreach kind {signal clock} {
        lassign [dict get $wire_lines $kind] r c
        lappend lines [format "set_wire_rc  %s-%-6s -resistance %.5e -capacitance %.5e" \
            $prefix $kind $r [expr {$c * $c_ratio}]]
    }
    return $lines
}

set ordered [dict create]
foreach name [list {*}$metals {*}$cuts {*}$fixed] {
    dict set ordered $name [dict get $units $name]
}

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle "# Generated by scripts/rc/fit_objective.tcl from [file tail $database] of $::flow_build and [file tail $spef], starting from [file tail $origin]"
puts $handle "# =============================================================================="
puts $handle "#  [file tail $output]    per-layer RC fitted to extracted stage delay and slack"
puts $handle "# =============================================================================="
puts $handle ""
puts $handle "# Unit R in kohm/um and kohm per cut, unit C in pF/um, at the slow corner."
puts $handle "# They are chosen on the timer with the global route estimate, against the"
puts $handle "# extracted delay of the stages over 100 um and the slack of the worst 1,000"
puts $handle "# endpoints. The fast corner's C is the slow one times 0.88 / 1.12."
puts $handle ""
puts $handle [join [table_lines $ordered $wire_lines "" 1.0] "\n"]
puts $handle ""
puts $handle "if {\"fast\" in \[sta::scenes\]} {"
foreach line [table_lines $ordered $wire_lines "-corner fast " $fast_ratio] {
    puts $handle "    $line"
}
puts $handle "\}"
close $handle

# ------------------------------------------------------------------------------
#  Summary
# ------------------------------------------------------------------------------

puts "rc_fit_objective: $::evaluations evaluations, scales [join [lmap name $names value $scales {format %s=%.3f $name $value}] { }]"
foreach {label result} [list start $first best $best] {
    foreach half $halves {
        puts [format "%-5s %-4s %s" $label $half [line_of [dict get $result $half]]]
    }
    puts [format "%-5s wns  %.3f ns" $label [dict get $result wns]]
}
check_table $output
puts "rc_fit_objective: wrote $output"
