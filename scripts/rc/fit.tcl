# ==============================================================================
#  fit.tcl    per-layer unit R and C fitted to OpenRCX
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
start rc_fit

set database [setting DATABASE $::flow_build/8_final.odb]
set name     [file rootname [file tail $database]]
set spef     [setting SPEF $::rc_build/$name.nom.spef]
set output   [setting RC_TABLE $::rc_build/layer_rc_fitted.tcl]
set kit_rc   [check_table $::flow_build/tech/layer_rc.tcl]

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

set extracted [spef_totals $spef]

# Each row: net, kind, global route length per layer (um), vias per cut,
# Steiner length (um), extracted C (pF) and R (ohm).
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
    set lengths {}
    set vias {}
    foreach layer $layers {
        lassign $layer layer_name number cut cut_number
        lappend lengths [expr {[lindex $route $number] / double($dbu)}]
        if {$layer ne [lindex $layers end]} {
            lappend vias [lindex $route $cut_number]
        }
    }
    if {[tcl::mathop::+ {*}$lengths] <= 0.0} {
        incr unrouted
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
    lappend rows [list $net_name $kind $lengths $vias $steiner $capacitance $resistance]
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
proc fit_units {samples targets fallback} {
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
        foreach sample $samples target $targets {
            foreach index $fixed {
                set target [expr {$target - [lindex $sample $index] * [lindex $fallback $index]}]
            }
            for {set row 0} {$row < $size} {incr row} {
                set x [lindex $sample [lindex $free $row]]
                if {$x == 0.0} {
                    continue
                }
                lset vector $row [expr {[lindex $vector $row] + $x * $target}]
                for {set column 0} {$column < $size} {incr column} {
                    lset matrix $row $column [expr {[lindex $matrix $row $column] + $x * [lindex $sample [lindex $free $column]]}]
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
foreach row $rows {
    lassign $row net_name kind lengths vias steiner capacitance resistance
    lappend c_samples $lengths
    lappend c_targets $capacitance
    lappend r_samples [concat $lengths $vias]
    lappend r_targets $resistance
}

set c_fit [fit_units $c_samples $c_targets $kit_c]
set r_fit [fit_units $r_samples $r_targets [concat $kit_r $kit_via]]
if {$c_fit eq {} || $r_fit eq {}} {
    stop fit "the normal equations are singular over [llength $rows] nets"
}
lassign $c_fit c_units c_fixed
lassign $r_fit r_units r_fixed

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
puts $handle "# Generated by scripts/rc/fit.tcl from $database and [file tail $spef]"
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

set report [file rootname $output].txt
set handle [open $report w]
puts $handle "# Fit of $database to [file tail $spef], [llength $rows] nets ($unrouted without a global route left out)"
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
