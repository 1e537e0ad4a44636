# ==============================================================================
#  fit.tcl    per-layer unit R and C fitted to OpenRCX
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
start rc_fit

set database   [setting DATABASE $::flow_build/8_final.odb]
set name       [file rootname [file tail $database]]
set spef       [setting SPEF $::rc_build/$name.slow.spef]
set output     [setting RC_TABLE $::rc_build/layer_rc_fitted.tcl]
set weighting  [setting FIT_WEIGHT absolute]
set min_length [setting FIT_MIN_LENGTH 0]
set route_kind [setting FIT_ROUTE detailed]
set calibrate  [setting FIT_CALIBRATE 1]
set kit_rc     [check_table $::flow_build/tech/layer_rc.tcl]

if {$weighting ni {absolute relative load}} {
    stop fit "FIT_WEIGHT is '$weighting', not absolute, relative or load"
}
if {$route_kind ni {global detailed}} {
    stop fit "FIT_ROUTE is '$route_kind', not global or detailed"
}
if {![string is double -strict $min_length] || $min_length < 0} {
    stop fit "FIT_MIN_LENGTH is '$min_length', not a length in um"
}

# ------------------------------------------------------------------------------
#  Database
# ------------------------------------------------------------------------------

load_corner slow
load_database $database
set nets [routed_nets]
if {$nets eq {}} {
    stop routing "$database holds no detailed routing"
}
if {![grt::have_routes]} {
    stop routing "$database holds no global routes"
}
set layers [routing_layers]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# A unit wire RC makes the placement estimate's wire capacitance equal to its
# Steiner length in um.
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock  -resistance 1 -capacitance 1
estimate_parasitics -placement
report_worst_slack -max > /dev/null

# ------------------------------------------------------------------------------
#  Net table
# ------------------------------------------------------------------------------

# A corner copy of the SPEF differs from the nominal one only in its C unit,
# so the fit divides that factor out again.
if {![file exists $spef]} {
    stop spef "no extracted parasitics at $spef"
}
set handle [open $spef]
set header [read $handle 4096]
close $handle
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF} $header -> spef_scale] || ![string is double -strict $spef_scale]} {
    stop spef "$spef has no C unit in pF"
}
set slow_scale [dict get $::rc_spread slow]
if {$calibrate && abs($spef_scale - $slow_scale) > 1e-6} {
    stop calibration "the timer needs the slow corner's SPEF, and $spef has a C unit of $spef_scale pF"
}
set extracted [spef_totals $spef]

# Each row: net, kind, global route length per layer (um), vias per cut,
# Steiner length (um), extracted C (pF) and R (ohm), pin C (pF), and the
# detailed route's lengths and vias.
set rows {}
set missing {}
set unrouted 0
foreach net $nets {
    set net_name [$net getName]
    set plain [string map {\\ ""} $net_name]
    if {![dict exists $extracted $plain]} {
        lappend missing $net_name
        continue
    }
    set route [grt::route_layer_lengths $net]
    set wire [drt::route_layer_lengths [$net getWire]]
    set lengths {}
    set vias {}
    set detailed_lengths {}
    set detailed_vias {}
    foreach layer $layers {
        lassign $layer layer_name number cut cut_number
        lappend lengths [expr {[lindex $route $number] / double($dbu)}]
        lappend detailed_lengths [expr {[lindex $wire $number] / double($dbu)}]
        if {$layer ne [lindex $layers end]} {
            lappend vias [lindex $route $cut_number]
            lappend detailed_vias [lindex $wire $cut_number]
        }
    }
    if {[tcl::mathop::+ {*}$lengths] <= 0.0} {
        incr unrouted
        continue
    }
    if {[tcl::mathop::+ {*}$lengths] <= $min_length} {
        continue
    }
    set sta_net [sta::find_net $net_name]
    if {$sta_net eq "NULL"} {
        lappend missing $net_name
        continue
    }
    set steiner [expr {[$sta_net wire_capacitance [sta::cmd_scene] max] / 1e-12}]
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    lassign [dict get $extracted $plain] capacitance resistance
    set capacitance [expr {$capacitance / $spef_scale}]
    set pins [expr {[$sta_net pin_capacitance [sta::cmd_scene] max] / 1e-12 / $spef_scale}]
    lappend rows [list $net_name $kind $lengths $vias $steiner $capacitance $resistance $pins $detailed_lengths $detailed_vias]
}
if {[llength $missing] > 0.01 * [llength $nets]} {
    stop spef "[llength $missing] of [llength $nets] routed nets are missing from $spef or the timer, such as [lrange $missing 0 2]"
}

# ------------------------------------------------------------------------------
#  Least squares
# ------------------------------------------------------------------------------

# Solves the normal equations by Gaussian elimination with partial pivoting.
proc solve {matrix vector} {
    set size [llength $vector]
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
                set pivot $row
            }
        }
        if {abs([lindex $matrix $pivot $column]) < 1e-30} {
            return {}
        }
        set swap [lindex $matrix $column]
        lset matrix $column [lindex $matrix $pivot]
        lset matrix $pivot $swap
        set swap [lindex $vector $column]
        lset vector $column [lindex $vector $pivot]
        lset vector $pivot $swap
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
            for {set index $column} {$index < $size} {incr index} {
                lset matrix $row $index [expr {[lindex $matrix $row $index] - $factor * [lindex $matrix $column $index]}]
            }
            lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
        }
    }
    set result [lrepeat $size 0.0]
    for {set row [expr {$size - 1}]} {$row >= 0} {incr row -1} {
        set sum [lindex $vector $row]
        for {set index [expr {$row + 1}]} {$index < $size} {incr index} {
            set sum [expr {$sum - [lindex $matrix $row $index] * [lindex $result $index]}]
        }
        lset result $row [expr {$sum / [lindex $matrix $row $row]}]
    }
    return $result
}

# Fits y = sum of x * unit over the columns. A column that would carry under
# 0.5% of the total at its fallback unit, or whose fitted unit comes out at or
# below zero, keeps the fallback and is taken off the targets before the others
# are refitted.
proc fit_units {samples targets fallback weights} {
    set count [llength $fallback]
    set totals [lrepeat $count 0.0]
    foreach sample $samples {
        for {set index 0} {$index < $count} {incr index} {
            lset totals $index [expr {[lindex $totals $index] + [lindex $sample $index]}]
        }
    }
    set sum [tcl::mathop::+ 0.0 {*}$targets]
    set fixed {}
    for {set index 0} {$index < $count} {incr index} {
        if {[lindex $totals $index] * [lindex $fallback $index] < 0.005 * $sum} {
            lappend fixed $index
        }
    }
    while 1 {
        set free {}
        for {set index 0} {$index < $count} {incr index} {
            if {$index ni $fixed} {
                lappend free $index
            }
        }
        set size [llength $free]
        set matrix [lrepeat $size [lrepeat $size 0.0]]
        set vector [lrepeat $size 0.0]
        foreach sample $samples target $targets weight $weights {
            foreach index $fixed {
                set target [expr {$target - [lindex $sample $index] * [lindex $fallback $index]}]
            }
            for {set row 0} {$row < $size} {incr row} {
                set x [lindex $sample [lindex $free $row]]
                if {$x == 0.0} {
                    continue
                }
                lset vector $row [expr {[lindex $vector $row] + $weight * $x * $target}]
                for {set column 0} {$column < $size} {incr column} {
                    lset matrix $row $column [expr {[lindex $matrix $row $column] + $weight * $x * [lindex $sample [lindex $free $column]]}]
                }
            }
        }
        set units $fallback
        if {$size > 0} {
            set solution [solve $matrix $vector]
            if {$solution eq {}} {
                return {}
            }
            foreach index $free value $solution {
                lset units $index $value
            }
        }
        set worst ""
        foreach index $free {
            if {[lindex $units $index] <= 0.0 && ($worst eq "" || [lindex $units $index] < [lindex $units $worst])} {
                set worst $index
            }
        }
        if {$worst eq ""} {
            return [list $units $fixed]
        }
        lappend fixed $worst
    }
}

# ------------------------------------------------------------------------------
#  Per-layer fit
# ------------------------------------------------------------------------------

set layer_names [lmap layer $layers {lindex $layer 0}]
set cut_names   [lmap layer [lrange $layers 0 end-1] {lindex $layer 2}]

set kit_r {}
set kit_c {}
foreach layer $layer_names {
    lappend kit_r [expr {[dict get $kit_rc $layer resistance] * 1e3}]
    lappend kit_c [dict get $kit_rc $layer capacitance]
}
set kit_via {}
foreach cut $cut_names {
    lappend kit_via [expr {[dict get $kit_rc $cut resistance] * 1e3}]
}

set c_samples {}
set c_targets {}
set r_samples {}
set r_targets {}
set loads {}
set global_sums [lrepeat [expr {2 * [llength $layer_names] - 1}] 0.0]
set detailed_sums $global_sums
foreach row $rows {
    lassign $row net_name kind lengths vias steiner capacitance resistance pins detailed_lengths detailed_vias
    lappend loads [expr {$capacitance + $pins}]
    set global_sample [concat $lengths $vias]
    set detailed_sample [concat $detailed_lengths $detailed_vias]
    foreach index [lsearch -all $global_sample *] {
        lset global_sums $index [expr {[lindex $global_sums $index] + [lindex $global_sample $index]}]
        lset detailed_sums $index [expr {[lindex $detailed_sums $index] + [lindex $detailed_sample $index]}]
    }
    if {$route_kind eq "detailed"} {
        set lengths $detailed_lengths
        set vias $detailed_vias
    }
    lappend c_samples $lengths
    lappend c_targets $capacitance
    lappend r_samples [concat $lengths $vias]
    lappend r_targets $resistance
}

# Relative weighting fits the error in percent of each net's wire, and load
# weighting in percent of the load that its driver sees, wire and pins, which
# sets the stage delay. The second keeps the short nets, whose global route
# is coarse and whose pins carry most of the load, from pulling the units.
set c_weights {}
set r_weights {}
foreach c $c_targets r $r_targets load $loads {
    if {$weighting eq "relative"} {
        lappend c_weights [expr {$c > 0.0 ? 1.0 / ($c * $c) : 0.0}]
        lappend r_weights [expr {$r > 0.0 ? 1.0 / ($r * $r) : 0.0}]
    } elseif {$weighting eq "load"} {
        lappend c_weights [expr {$load > 0.0 ? 1.0 / ($load * $load) : 0.0}]
        lappend r_weights [expr {$r > 0.0 ? 1.0 / ($r * $r) : 0.0}]
    } else {
        lappend c_weights 1.0
        lappend r_weights 1.0
    }
}
set c_fit [fit_units $c_samples $c_targets $kit_c $c_weights]
set r_fit [fit_units $r_samples $r_targets [concat $kit_r $kit_via] $r_weights]
if {$c_fit eq {} || $r_fit eq {}} {
    stop fit "the normal equations are singular over [llength $rows] nets"
}
lassign $c_fit c_units c_fixed
lassign $r_fit r_units r_fixed

# Units fitted on the detailed route are carried over to the global route by
# the detailed length (or cut count) per global one on each layer, because
# the global router puts more of a net on Metal2 than the detailed router.
if {$route_kind eq "detailed"} {
    foreach index [lsearch -all $r_units *] {
        set ratio [expr {[lindex $global_sums $index] > 0.0 ? [lindex $detailed_sums $index] / [lindex $global_sums $index] : 1.0}]
        lset r_units $index [expr {[lindex $r_units $index] * $ratio}]
        if {$index < [llength $c_units]} {
            lset c_units $index [expr {[lindex $c_units $index] * $ratio}]
        }
    }
}

# ------------------------------------------------------------------------------
#  Timing calibration
# ------------------------------------------------------------------------------

# The global router routes short nets far longer than the detailed router,
# mostly on Metal2, and those nets set the multiplier paths. No unit fitted to
# totals serves both them and the long nets, so the C of the pin layers
# (Metal1, Metal2) and of the upper layers is scaled on the timer, to the
# best sum of the net share and the endpoint share of the correlation target.
set lower_layers {Metal1 Metal2}

proc load_units {c_units r_units lower upper} {
    foreach layer $::layer_names c $c_units r [lrange $r_units 0 [llength $::layer_names]-1] {
        set factor [expr {$layer in $::lower_layers ? $lower : $upper}]
        set_layer_rc -layer $layer -resistance [expr {$r / 1e3}] -capacitance [expr {$c * $::slow_scale * $factor}]
    }
    foreach cut $::cut_names r [lrange $r_units [llength $::layer_names] end] {
        set_layer_rc -via $cut -resistance [expr {$r / 1e3}]
    }
    estimate_parasitics -global_routing
}

set trials {}
set lower 1.00
set upper 1.00
if {$calibrate} {
    load_mode 1
    set long [long_nets $nets $::min_length_um]
    read_extracted $spef
    set reference [stage_figures $long]
    set ranked [worst_endpoints [endpoint_slacks]]

    set best ""
    set steps [list lower {0.60 0.65 0.70 0.75 0.80 0.85 0.90 0.95 1.00 1.05} upper {0.96 0.98 1.00 1.02 1.04}]
    foreach {side values} $steps {
        foreach value $values {
            set $side $value
            if {[lsearch -exact -index 0 $trials [list $lower $upper]] >= 0} {
                continue
            }
            load_units $c_units $r_units $lower $upper
            set figures [correlation_figures $reference $ranked $long]
            set score [expr {[dict get $figures nets] + double([dict get $figures endpoints]) / $::endpoint_count}]
            lappend trials [list [list $lower $upper] $score $figures]
            if {$best eq "" || $score > [lindex $best 1]} {
                set best [list [list $lower $upper] $score]
            }
        }
        lassign [lindex $best 0] lower upper
    }
    foreach index [lsearch -all $layer_names *] {
        set factor [expr {[lindex $layer_names $index] in $lower_layers ? $lower : $upper}]
        lset c_units $index [expr {[lindex $c_units $index] * $factor}]
    }
}

# ------------------------------------------------------------------------------
#  Placement wire RC
# ------------------------------------------------------------------------------

# One unit R and C per kind over the Steiner length, as estimate_parasitics
# -placement uses them.
set wire_units {}
foreach kind {signal clock} {
    set c_numerator 0.0
    set r_numerator 0.0
    set denominator 0.0
    foreach row $rows {
        lassign $row net_name net_kind lengths vias steiner capacitance resistance
        if {$net_kind eq $kind} {
            set c_numerator [expr {$c_numerator + $capacitance * $steiner}]
            set r_numerator [expr {$r_numerator + $resistance * $steiner}]
            set denominator [expr {$denominator + $steiner * $steiner}]
        }
    }
    if {$denominator <= 0.0} {
        stop fit "no $kind net with a Steiner length"
    }
    dict set wire_units $kind [list [expr {$r_numerator / $denominator}] [expr {$c_numerator / $denominator}]]
}

# ------------------------------------------------------------------------------
#  Fit quality
# ------------------------------------------------------------------------------

# Share of nets over 100 um routed whose estimate is within 5% of extraction.
proc share_within {rows estimate_script index} {
    set count 0
    set within 0
    foreach row $rows {
        lassign $row net_name kind lengths vias steiner capacitance resistance
        if {[tcl::mathop::+ {*}$lengths] <= 100.0} {
            continue
        }
        set actual [lindex $row $index]
        if {$actual <= 0.0} {
            continue
        }
        set estimate [eval $estimate_script]
        incr count
        if {abs($estimate - $actual) <= 0.05 * $actual} {
            incr within
        }
    }
    return [list $within $count]
}

proc dot {a b} {
    set sum 0.0
    foreach x $a y $b {
        if {$x ne "" && $y ne ""} {
            set sum [expr {$sum + $x * $y}]
        }
    }
    return $sum
}

set quality [dict create]
dict set quality "layer C"     [share_within $rows {dot $lengths $::c_units} 5]
dict set quality "layer R"     [share_within $rows {dot [concat $lengths $vias] $::r_units} 6]
dict set quality "placement C" [share_within $rows {expr {$steiner * [lindex [dict get $::wire_units $kind] 1]}} 5]
dict set quality "placement R" [share_within $rows {expr {$steiner * [lindex [dict get $::wire_units $kind] 0]}} 6]

# ------------------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------------------

set handle [open $output w]
puts $handle "# Generated by scripts/rc/fit.tcl from $database and $spef"
puts $handle "# ($weighting fit on the $route_kind route, nets with a global route over $min_length um,"
puts $handle "# C of [join $lower_layers { and }] scaled by $lower and of the upper layers by $upper on the timer)"
puts $handle "# =============================================================================="
puts $handle "#  [file tail $output]    per-layer RC fitted to OpenRCX"
puts $handle "# =============================================================================="
puts $handle ""
puts $handle "# Unit R in kohm/um and kohm per cut, unit C in pF/um. Sign-off scales the"
puts $handle "# nominal extraction's capacitance by 1.12 at slow and 0.88 at fast, so the"
puts $handle "# default lines carry the slow values and the fast corner gets its own. The"
puts $handle "# top metals carry no signal and keep the values from the technology LEF."
foreach {corner scale} $::rc_spread {
    if {$corner eq "typ"} {
        continue
    }
    set indent ""
    set option ""
    if {$corner ne "slow"} {
        puts $handle "\nif \{\"$corner\" in \[sta::scenes\]\} \{"
        set indent "    "
        set option "-corner $corner "
    } else {
        puts $handle ""
    }
    foreach layer $layer_names r [lrange $r_units 0 [llength $layer_names]-1] c $c_units {
        puts $handle [format "%sset_layer_rc %s-layer %-9s -resistance %.5e -capacitance %.5e" \
            $indent $option $layer [expr {$r / 1e3}] [expr {$c * $scale}]]
    }
    foreach cut $cut_names r [lrange $r_units [llength $layer_names] end] {
        puts $handle [format "%sset_layer_rc %s-via   %-9s -resistance %.5e" $indent $option $cut [expr {$r / 1e3}]]
    }
    foreach name {TopMetal1 TopMetal2 TopVia1 TopVia2} {
        if {![dict exists $kit_rc $name]} {
            continue
        }
        if {[string match *Via* $name]} {
            puts $handle [format "%sset_layer_rc %s-via   %-9s -resistance %.5e" $indent $option $name \
                [dict get $kit_rc $name resistance]]
        } else {
            puts $handle [format "%sset_layer_rc %s-layer %-9s -resistance %.5e -capacitance %.5e" $indent $option $name \
                [dict get $kit_rc $name resistance] [expr {[dict get $kit_rc $name capacitance] * $scale}]]
        }
    }
    foreach kind {signal clock} {
        lassign [dict get $wire_units $kind] r c
        puts $handle [format "%sset_wire_rc  %s-%-6s -resistance %.5e -capacitance %.5e" \
            $indent $option $kind [expr {$r / 1e3}] [expr {$c * $scale}]]
    }
    if {$corner ne "slow"} {
        puts $handle "\}"
    }
}
close $handle
check_table $output

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set report $::rc_build/[file rootname [file tail $output]].txt
set handle [open $report w]
puts $handle "# $weighting fit on the $route_kind route of $database to $spef, [llength $rows] nets over $min_length um ($unrouted without a global route left out)"
puts $handle [format "%-8s %10s %7s %12s %12s %12s %12s" layer "route mm" share "kit ohm/um" "fit ohm/um" "kit fF/um" "fit fF/um"]
set total 0.0
foreach sample $c_samples {
    set total [expr {$total + [tcl::mathop::+ {*}$sample]}]
}
foreach layer $layer_names index [lsearch -all $layer_names *] {
    set length 0.0
    foreach sample $c_samples {
        set length [expr {$length + [lindex $sample $index]}]
    }
    set note [expr {$index in $c_fixed || $index in $r_fixed ? "  kit value kept" : ""}]
    puts $handle [format "%-8s %10.1f %6.1f%% %12.4f %12.4f %12.4f %12.4f%s" $layer [expr {$length / 1e3}] \
        [expr {100.0 * $length / $total}] [lindex $kit_r $index] [lindex $r_units $index] \
        [expr {[lindex $kit_c $index] * 1e3}] [expr {[lindex $c_units $index] * 1e3}] $note]
}
foreach cut $cut_names index [lsearch -all $cut_names *] {
    set position [expr {[llength $layer_names] + $index}]
    set note [expr {$position in $r_fixed ? "  kit value kept" : ""}]
    puts $handle [format "%-8s %10s %7s %12.2f %12.2f%s" $cut "" "" [lindex $kit_via $index] [lindex $r_units $position] $note]
}
foreach kind {signal clock} {
    lassign [dict get $wire_units $kind] r c
    puts $handle [format "%-8s %10s %7s %12s %12.4f %12s %12.4f" $kind "" "" "" $r "" [expr {$c * 1e3}]]
}
if {$trials ne {}} {
    puts $handle ""
    puts $handle "Timing calibration against [file tail $spef] (C of [join $lower_layers { and }], C of the upper layers)"
    puts $handle [format "%-8s %-8s %8s %10s %10s %12s %10s %10s" lower upper nets endpoints "bias ps" "spread ps" "largest ps" score]
    foreach trial $trials {
        lassign $trial factors score figures
        puts $handle [format "%-8s %-8s %7.1f%% %10d %+10.0f %12.0f %+10.0f %10.3f" {*}$factors [expr {100.0 * [dict get $figures nets]}] \
            [dict get $figures endpoints] [expr {1e3 * [dict get $figures bias]}] [expr {1e3 * [dict get $figures spread]}] \
            [expr {1e3 * [dict get $figures largest]}] $score]
    }
}
puts $handle ""
puts $handle "Nets over 100 um whose nominal wire R or C is within 5% of extraction"
dict for {label counts} $quality {
    lassign $counts within count
    puts $handle [format "%-12s %6d of %6d  %5.1f%%" $label $within $count [expr {$count ? 100.0 * $within / $count : 0.0}]]
}
close $handle
puts [exec cat $report]

result table 1 "$output from [llength $rows] routed nets, report in $report"
verdict
