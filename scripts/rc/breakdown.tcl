# ==============================================================================
#  breakdown.tcl    causes of the estimate's error against extraction
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
start rc_breakdown

set database  [setting DATABASE $::flow_build/8_final.odb]
set name      [file rootname [file tail $database]]
set spef      [setting SPEF $::rc_build/$name.slow.spef]
set table     [setting RC_TABLE flow/layer_rc_routed.tcl]
set report    $::rc_build/breakdown.txt

set min_length_um   $::min_length_um
set tolerance       $::delay_tolerance
set endpoint_count  $::endpoint_count
set slack_window_ns $::slack_window_ns
set single_layer    0.8

set units [check_table $table]
suppress_message STA 1010

# ------------------------------------------------------------------------------
#  Database
# ------------------------------------------------------------------------------

load_corner slow
load_database $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed [routed_nets]
if {$routed eq {}} {
    stop routing "$database holds no detailed routing"
}
if {![grt::have_routes]} {
    stop routing "$database holds no global routes to estimate from"
}
load_mode 1
set long_nets [long_nets $routed $min_length_um]
if {$long_nets eq {}} {
    stop nets "no routed net is longer than $min_length_um um"
}
set extracted [spef_totals $spef]

# ------------------------------------------------------------------------------
#  Global against detailed route
# ------------------------------------------------------------------------------

set layers      [routing_layers]
set layer_names [lmap layer $layers {lindex $layer 0}]
set cut_names   [lmap layer [lrange $layers 0 end-1] {lindex $layer 2}]
set lef_cuts    [lef_cut_resistances]

set routes [dict create]
foreach layer $layer_names {
    dict set totals global $layer 0.0
    dict set totals detailed $layer 0.0
}
foreach cut $cut_names {
    dict set totals global $cut 0
    dict set totals detailed $cut 0
}
set missing {}
set all_routes [dict create]
foreach net_name $long_nets {
    dict set long $net_name 1
}
foreach net $routed {
    set net_name [$net getName]
    set plain [string map {\\ ""} $net_name]
    set is_long [dict exists $long $net_name]
    if {![dict exists $extracted $plain]} {
        if {$is_long} {
            lappend missing $net_name
        }
        continue
    }
    set global [grt::route_layer_lengths $net]
    set detailed [drt::route_layer_lengths [$net getWire]]
    set row [dict create global_c 0.0 detailed_c 0.0 global_r 0.0 detailed_r 0.0 \
        global_length 0.0 detailed_length 0.0 same_layer 0.0 via_r 0.0 global_vias 0 detailed_vias 0]
    foreach layer $layers {
        lassign $layer layer_name number cut cut_number
        set unit_r [expr {[dict get $units $layer_name resistance] * 1e3}]
        set unit_c [dict get $units $layer_name capacitance]
        set global_length [expr {[lindex $global $number] / double($dbu)}]
        set detailed_length [expr {[lindex $detailed $number] / double($dbu)}]
        dict set row layer $layer_name $detailed_length
        if {$layer_name eq "Metal2"} {
            dict set row global_metal2 $global_length
        }
        if {$is_long} {
            dict set totals global $layer_name [expr {[dict get $totals global $layer_name] + $global_length}]
            dict set totals detailed $layer_name [expr {[dict get $totals detailed $layer_name] + $detailed_length}]
        }
        dict set row global_length [expr {[dict get $row global_length] + $global_length}]
        dict set row detailed_length [expr {[dict get $row detailed_length] + $detailed_length}]
        dict set row same_layer [expr {[dict get $row same_layer] + min($global_length, $detailed_length)}]
        dict set row global_c [expr {[dict get $row global_c] + $unit_c * $global_length}]
        dict set row detailed_c [expr {[dict get $row detailed_c] + $unit_c * $detailed_length}]
        dict set row global_r [expr {[dict get $row global_r] + $unit_r * $global_length}]
        dict set row detailed_r [expr {[dict get $row detailed_r] + $unit_r * $detailed_length}]
        if {$cut eq "" || $layer_name eq [lindex $layer_names end]} {
            continue
        }
        set via_r [expr {[dict get $units $cut resistance] * 1e3}]
        set global_vias [lindex $global $cut_number]
        set detailed_vias [lindex $detailed $cut_number]
        if {$is_long} {
            dict set totals global $cut [expr {[dict get $totals global $cut] + $global_vias}]
            dict set totals detailed $cut [expr {[dict get $totals detailed $cut] + $detailed_vias}]
        }
        dict incr row global_vias $global_vias
        dict incr row detailed_vias $detailed_vias
        dict set row global_r [expr {[dict get $row global_r] + $via_r * $global_vias}]
        dict set row detailed_r [expr {[dict get $row detailed_r] + $via_r * $detailed_vias}]
        dict set row via_r [expr {[dict get $row via_r] + [dict get $lef_cuts $cut] * $detailed_vias}]
    }
    lassign [dict get $extracted $plain] capacitance resistance coupling
    dict set row extracted_c $capacitance
    dict set row extracted_r $resistance
    dict set row coupling $coupling
    dict set all_routes $net_name $row
    if {$is_long} {
        dict set routes $net_name $row
    }
}
if {[llength $missing] > 0.01 * [llength $long_nets]} {
    stop spef "[llength $missing] of [llength $long_nets] long nets are missing from $spef, such as [lrange $missing 0 2]"
}

# Relative errors of one figure against another over the long nets.
proc ratios {rows numerator denominator} {
    set errors {}
    dict for {net_name row} $rows {
        set bottom [dict get $row $denominator]
        if {$bottom > 0.0} {
            lappend errors [expr {[dict get $row $numerator] / $bottom - 1.0}]
        }
    }
    return $errors
}

# Global over detailed length and table C over extracted C of all routed
# nets by detailed length, as totals of each bin.
set bins {0 10 20 50 100 200 500 1e9}
set bin_rows [dict create]
dict for {net_name row} $all_routes {
    set length [dict get $row detailed_length]
    foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
        if {$length >= $low && $length < $high} {
            break
        }
    }
    set sums [expr {[dict exists $bin_rows $low] ? [dict get $bin_rows $low] : {0 0.0 0.0 0.0 0.0 0.0 0.0}}]
    lassign $sums count global detailed global_metal2 detailed_metal2 global_c extracted_c
    dict set bin_rows $low [list [incr count] [expr {$global + [dict get $row global_length]}] \
        [expr {$detailed + $length}] [expr {$global_metal2 + [dict get $row global_metal2]}] \
        [expr {$detailed_metal2 + [dict get $row layer Metal2]}] [expr {$global_c + [dict get $row global_c]}] \
        [expr {$extracted_c + [dict get $row extracted_c]}]]
}

set length_errors  [ratios $routes global_length detailed_length]
set route_c_errors [ratios $routes global_c detailed_c]
set unit_c_errors  [ratios $routes detailed_c extracted_c]
set total_c_errors [ratios $routes global_c extracted_c]
set route_r_errors [ratios $routes global_r detailed_r]
set unit_r_errors  [ratios $routes detailed_r extracted_r]
set total_r_errors [ratios $routes global_r extracted_r]

set same_layer 0.0
set detailed_length 0.0
set coupling_shares {}
set via_shares {}
set coupling_total 0.0
set capacitance_total 0.0
set via_total 0.0
set resistance_total 0.0
set per_um [dict create]
dict for {net_name row} $routes {
    set same_layer [expr {$same_layer + [dict get $row same_layer]}]
    set detailed_length [expr {$detailed_length + [dict get $row detailed_length]}]
    set capacitance [dict get $row extracted_c]
    set resistance [dict get $row extracted_r]
    set coupling_total [expr {$coupling_total + [dict get $row coupling]}]
    set capacitance_total [expr {$capacitance_total + $capacitance}]
    set via_total [expr {$via_total + [dict get $row via_r]}]
    set resistance_total [expr {$resistance_total + $resistance}]
    if {$capacitance > 0.0} {
        lappend coupling_shares [expr {[dict get $row coupling] / $capacitance}]
    }
    if {$resistance > 0.0} {
        lappend via_shares [expr {[dict get $row via_r] / $resistance}]
    }

    # C per um of nets that run mostly on one layer
    dict for {layer length} [dict get $row layer] {
        if {$length >= $single_layer * [dict get $row detailed_length]} {
            set total [dict get $row detailed_length]
            dict lappend per_um $layer [list [expr {1e3 * $capacitance / $total}] \
                [expr {1e3 * ($capacitance - [dict get $row coupling]) / $total}] [expr {1e3 * [dict get $row coupling] / $total}]]
        }
    }
}

# ------------------------------------------------------------------------------
#  Stages on the estimate
# ------------------------------------------------------------------------------

source $table
estimate_parasitics -global_routing
set estimated [stage_figures $long_nets]

# ------------------------------------------------------------------------------
#  Stages on extraction
# ------------------------------------------------------------------------------

read_extracted $spef
set reference [stage_figures $long_nets]
set extracted_slacks [endpoint_slacks]
set scene [sta::cmd_scene]
set input_slews [dict create]
dict for {net_name inputs} $::stage_inputs {
    foreach vertex $inputs {
        dict set input_slews $vertex [list [$vertex slew rise max] [$vertex slew fall max]]
    }
}

set worst_pins [dict keys [dict create {*}[worst_endpoints $extracted_slacks]]]
set reference_paths [endpoint_paths $worst_pins]

# ------------------------------------------------------------------------------
#  Estimate again, with extracted input slews
# ------------------------------------------------------------------------------

# The estimate is made again over the extracted parasitics. A load that
# differs from the first estimate shows that it did not replace them.
estimate_parasitics -global_routing
set again [stage_figures $long_nets]
set stale 0
dict for {net_name values} $estimated {
    if {[dict exists $again $net_name] && abs([lindex $values 4] - [lindex [dict get $again $net_name] 4]) > 1e-6} {
        incr stale
    }
}
if {$stale > 0} {
    stop estimate "$stale nets keep another load after estimating again over the extracted parasitics"
}
set estimated_paths [endpoint_paths $worst_pins]

dict for {vertex slews} $input_slews {
    lassign $slews rise fall
    sta::set_annotated_slew $vertex $scene all rise $rise
    sta::set_annotated_slew $vertex $scene all fall $fall
}
set slew_fixed [stage_figures $long_nets]
sta::remove_delay_slew_annotations

# ------------------------------------------------------------------------------
#  Extracted networks scaled to the table
# ------------------------------------------------------------------------------

# Copies of the extracted SPEF whose nets keep their extracted network, with
# every capacitance and resistance scaled so that the totals become the
# table's on the detailed route and on the global route. Against extraction,
# the first isolates the unit RC; against the estimate, the second isolates
# the estimate's own RC tree.
proc scale_spef {input outputs} {
    set handle [open $input]
    fconfigure $handle -buffersize 1048576
    set writers {}
    foreach {path factors} $outputs {
        set writer [open $path w]
        fconfigure $writer -buffersize 1048576
        lappend writers $writer $factors
    }
    set names [dict create]
    set section header
    set scales [lrepeat [expr {[llength $writers] / 2}] {1.0 1.0}]
    while {[gets $handle line] >= 0} {
        set first [string index $line 0]
        if {$first ne "*" && $section in {cap res} && [string trim $line] ne ""} {
            set line [string trimright $line]
            set cut [string last " " $line]
            set value [string range $line [expr {$cut + 1}] end]
            set head [string range $line 0 $cut]
            set index [expr {$section eq "cap" ? 0 : 1}]
            foreach {writer factors} $writers scale $scales {
                puts $writer "$head[expr {$value * [lindex $scale $index]}]"
            }
            continue
        }
        if {$first eq "*"} {
            set word [lindex [split $line] 0]
            switch -- $word {
                *NAME_MAP {
                    set section map
                }
                *D_NET {
                    lassign [split $line] word net total
                    set plain [string map {\\ ""} [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]]
                    set scales {}
                    set text ""
                    foreach {writer factors} $writers {
                        set scale [expr {[dict exists $factors $plain] ? [dict get $factors $plain] : {1.0 1.0}}]
                        lappend scales $scale
                        puts $writer "*D_NET $net [expr {$total * [lindex $scale 0]}]"
                    }
                    set section net
                    continue
                }
                *CAP {
                    set section cap
                }
                *RES {
                    set section res
                }
                *CONN -
                *END {
                    set section net
                }
                default {
                    if {$section eq "map"} {
                        lassign [split $line] index net_name
                        dict set names $index $net_name
                    }
                }
            }
        }
        foreach {writer factors} $writers {
            puts $writer $line
        }
    }
    close $handle
    foreach {writer factors} $writers {
        close $writer
    }
}

# The global totals are also applied to the long nets alone and to the
# shorter nets alone, to split the endpoint gap between them.
set detailed_factors [dict create]
set global_factors [dict create]
set long_factors [dict create]
set short_factors [dict create]
dict for {net_name row} $all_routes {
    set plain [string map {\\ ""} $net_name]
    set capacitance [dict get $row extracted_c]
    set resistance [dict get $row extracted_r]
    if {$capacitance <= 0.0 || $resistance <= 0.0} {
        continue
    }
    dict set detailed_factors $plain [list [expr {[dict get $row detailed_c] / $capacitance}] [expr {[dict get $row detailed_r] / $resistance}]]
    set factors [list [expr {[dict get $row global_c] / $capacitance}] [expr {[dict get $row global_r] / $resistance}]]
    dict set global_factors $plain $factors
    if {[dict exists $routes $net_name]} {
        dict set long_factors $plain $factors
    } else {
        dict set short_factors $plain $factors
    }
}
set detailed_spef $::rc_build/breakdown_table_detailed.spef
set global_spef $::rc_build/breakdown_table_global.spef
set long_spef $::rc_build/breakdown_table_long.spef
set short_spef $::rc_build/breakdown_table_short.spef
scale_spef $spef [list $detailed_spef $detailed_factors $global_spef $global_factors \
    $long_spef $long_factors $short_spef $short_factors]

read_extracted $detailed_spef
set table_wires [stage_figures $long_nets]
set table_paths [endpoint_paths $worst_pins]
read_extracted $global_spef
set global_wires [stage_figures $long_nets]
set global_paths [endpoint_paths $worst_pins]
read_extracted $long_spef
set long_paths [endpoint_paths $worst_pins]
read_extracted $short_spef
set short_paths [endpoint_paths $worst_pins]
foreach path [list $detailed_spef $global_spef $long_spef $short_spef] {
    file delete $path
}

# ------------------------------------------------------------------------------
#  Stage comparisons
# ------------------------------------------------------------------------------

# Relative errors of field index of one stage set against another.
proc stage_errors {trial base index} {
    set errors {}
    dict for {net_name values} $base {
        set bottom [lindex $values $index]
        if {$bottom > 0.0 && [dict exists $trial $net_name]} {
            lappend errors [expr {[lindex [dict get $trial $net_name] $index] / $bottom - 1.0}]
        }
    }
    return $errors
}

set stage_count [llength [stage_errors $estimated $reference 0]]
if {$stage_count == 0} {
    stop nets "no net over $min_length_um um has a timed stage"
}

set wire_shares {}
set pin_shares {}
set slew_errors {}
set cell_dominant 0
set failing 0
dict for {net_name values} $reference {
    lassign $values delay cell wire slew load pin_load
    if {$delay <= 0.0 || ![dict exists $estimated $net_name]} {
        continue
    }
    lassign [dict get $estimated $net_name] estimated_delay estimated_cell estimated_wire estimated_slew
    lappend wire_shares [expr {$wire / $delay}]
    if {$load > 0.0} {
        lappend pin_shares [expr {$pin_load / $load}]
    }
    if {$slew > 0.0} {
        lappend slew_errors [expr {$estimated_slew / $slew - 1.0}]
    }
    if {abs($estimated_delay - $delay) > $tolerance * $delay} {
        incr failing
        if {abs($estimated_cell - $cell) >= abs($estimated_wire - $wire)} {
            incr cell_dominant
        }
    }
}

# ------------------------------------------------------------------------------
#  Endpoints
# ------------------------------------------------------------------------------

# Gap of estimated against extracted slack, split into the clock (capture
# delay less launch latency), the data path (arrival less launch latency) and
# the rest (setup time and reconvergence credit).
proc endpoint_split {trial reference} {
    set split [dict create gap {} clock {} data {} rest {}]
    dict for {pin values} $reference {
        if {![dict exists $trial $pin]} {
            continue
        }
        lassign $values slack arrival required launch capture
        lassign [dict get $trial $pin] trial_slack trial_arrival trial_required trial_launch trial_capture
        set clock [expr {($trial_capture - $capture) - ($trial_launch - $launch)}]
        set data [expr {-(($trial_arrival - $trial_launch) - ($arrival - $launch))}]
        set gap [expr {$trial_slack - $slack}]
        dict lappend split gap $gap
        dict lappend split clock $clock
        dict lappend split data $data
        dict lappend split rest [expr {$gap - $clock - $data}]
    }
    return $split
}

proc count_within {values window} {
    set count 0
    foreach value $values {
        if {abs($value) <= $window} {
            incr count
        }
    }
    return $count
}

proc largest {values} {
    set worst 0.0
    foreach value $values {
        if {abs($value) > abs($worst)} {
            set worst $value
        }
    }
    return $worst
}

set estimated_split [endpoint_split $estimated_paths $reference_paths]
set table_split [endpoint_split $table_paths $reference_paths]
set global_split [endpoint_split $global_paths $reference_paths]
set long_split [endpoint_split $long_paths $reference_paths]
set short_split [endpoint_split $short_paths $reference_paths]
if {[llength [dict get $estimated_split gap]] < $endpoint_count} {
    stop endpoints "only [llength [dict get $estimated_split gap]] of the worst $endpoint_count endpoints have a path on both sides"
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

proc line {handle label value} {
    puts $handle [format "%-52s %s" $label $value]
}

# Median and 10th to 90th percentile, signed for errors and plain for shares.
proc spread_text {values scale unit {sign +}} {
    set number "%${sign}.1f"
    return [format "$number%s median, $number to $number%s (10th to 90th percentile)" [expr {$scale * [percentile $values 0.5]}] $unit \
        [expr {$scale * [percentile $values 0.1]}] [expr {$scale * [percentile $values 0.9]}] $unit]
}

proc within_text {errors tolerance} {
    return [format "%.1f%% within %.0f%%" [expr {100.0 * [share_within_tolerance $errors $tolerance]}] [expr {100.0 * $tolerance}]]
}

set handle [open $report w]
puts $handle "# $database, slow corner, [file tail $table] against [file tail $spef]"
puts $handle "# [dict size $routes] routed nets over $min_length_um um, $stage_count with a timed stage"
puts $handle ""

puts $handle "Global against detailed route"
line $handle "length, global over detailed" [spread_text $length_errors 100 %]
line $handle "nets whose global length is within 5%" [within_text $length_errors $tolerance]
line $handle "detailed length on the layer of the global route" [format "%.1f%%" [expr {100.0 * $same_layer / $detailed_length}]]
puts $handle [format "  %-10s %12s %12s" layer "global mm" "detailed mm"]
foreach layer $layer_names {
    puts $handle [format "  %-10s %12.1f %12.1f" $layer [expr {[dict get $totals global $layer] / 1e3}] \
        [expr {[dict get $totals detailed $layer] / 1e3}]]
}
puts $handle [format "  %-10s %12s %12s" cut "global" "detailed"]
foreach cut $cut_names {
    puts $handle [format "  %-10s %12d %12d" $cut [dict get $totals global $cut] [dict get $totals detailed $cut]]
}
line $handle "table C, global over detailed route" "[spread_text $route_c_errors 100 %], [within_text $route_c_errors $tolerance]"
line $handle "table R, global over detailed route" "[spread_text $route_r_errors 100 %], [within_text $route_r_errors $tolerance]"
puts $handle ""

puts $handle "All routed nets by detailed length, totals of each bin"
puts $handle [format "  %-12s %7s %16s %16s %16s" "length um" nets "global/detailed" "Metal2 g/d" "table C/rcx C"]
foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
    if {![dict exists $bin_rows $low]} {
        continue
    }
    lassign [dict get $bin_rows $low] count global detailed global_metal2 detailed_metal2 global_c extracted_c
    set label [expr {$high > 1e8 ? "$low and over" : "$low to $high"}]
    puts $handle [format "  %-12s %7d %16.2f %16.2f %16.2f" $label $count [expr {$global / $detailed}] \
        [expr {$detailed_metal2 > 0 ? $global_metal2 / $detailed_metal2 : 0.0}] [expr {$global_c / $extracted_c}]]
}
puts $handle ""

puts $handle "Unit RC on the detailed route"
line $handle "table C on detailed route over extracted" "[spread_text $unit_c_errors 100 %], [within_text $unit_c_errors $tolerance]"
line $handle "table R on detailed route over extracted" "[spread_text $unit_r_errors 100 %], [within_text $unit_r_errors $tolerance]"
line $handle "table C on global route over extracted" "[spread_text $total_c_errors 100 %], [within_text $total_c_errors $tolerance]"
line $handle "table R on global route over extracted" "[spread_text $total_r_errors 100 %], [within_text $total_r_errors $tolerance]"
puts $handle ""

puts $handle "Coupling"
line $handle "coupling share of extracted C, all long nets" [format "%.1f%%" [expr {100.0 * $coupling_total / $capacitance_total}]]
line $handle "coupling share per net" [spread_text $coupling_shares 100 % ""]
puts $handle [format "  nets with %.0f%% of their length on one layer, fF/um (10th, 50th, 90th percentile)" [expr {100 * $single_layer}]]
puts $handle [format "  %-10s %6s %20s %20s %20s" layer nets total ground coupling]
foreach layer $layer_names {
    if {![dict exists $per_um $layer]} {
        continue
    }
    set samples [dict get $per_um $layer]
    set columns {}
    foreach index {0 1 2} {
        set values [lmap sample $samples {lindex $sample $index}]
        lappend columns [format "%.3f %.3f %.3f" [percentile $values 0.1] [percentile $values 0.5] [percentile $values 0.9]]
    }
    puts $handle [format "  %-10s %6d %20s %20s %20s" $layer [llength $samples] {*}$columns]
}
puts $handle ""

puts $handle "Via resistance"
line $handle "cut share of extracted R, all long nets" [format "%.1f%%" [expr {100.0 * $via_total / $resistance_total}]]
line $handle "cut share per net" [spread_text $via_shares 100 % ""]
puts $handle ""

puts $handle "Pin load and slew"
line $handle "pin share of the extracted load" [spread_text $pin_shares 100 % ""]
line $handle "total load, estimated over extracted" "[spread_text [stage_errors $estimated $reference 4] 100 %], [within_text [stage_errors $estimated $reference 4] $tolerance]"
line $handle "wire share of the extracted stage delay" [spread_text $wire_shares 100 % ""]
line $handle "input slew, estimated over extracted" "[spread_text $slew_errors 100 %], [within_text $slew_errors $tolerance]"
line $handle "failing stages where the cell error is larger" [format "%d of %d" $cell_dominant $failing]
puts $handle ""

puts $handle "Stage delay within 5% of extraction"
line $handle "global-route estimate" [within_text [stage_errors $estimated $reference 0] $tolerance]
line $handle "global-route estimate, extracted input slew" [within_text [stage_errors $slew_fixed $reference 0] $tolerance]
line $handle "extracted network, table totals on detailed route" [within_text [stage_errors $table_wires $reference 0] $tolerance]
line $handle "extracted network, table totals on global route" [within_text [stage_errors $global_wires $reference 0] $tolerance]
line $handle "estimate against extracted network, same totals" [within_text [stage_errors $estimated $global_wires 0] $tolerance]
line $handle "global against detailed totals, extracted network" [within_text [stage_errors $global_wires $table_wires 0] $tolerance]
line $handle "stage delay error, global-route estimate" [spread_text [stage_errors $estimated $reference 0] 100 %]
puts $handle ""

puts $handle "Worst $endpoint_count setup endpoints, estimated less extracted slack (ps)"
puts $handle [format "  %-30s %8s %8s %8s %8s %8s" parasitics part mean deviation largest within]
foreach {label split} [list "global-route estimate" $estimated_split "table totals, detailed route" $table_split \
        "table totals, global route" $global_split "the same, long nets only" $long_split \
        "the same, shorter nets only" $short_split] {
    foreach part {gap clock data rest} {
        set values [dict get $split $part]
        puts $handle [format "  %-30s %8s %+8.0f %8.0f %+8.0f %8d" $label $part [expr {1e3 * [mean $values]}] \
            [expr {1e3 * [deviation $values]}] [expr {1e3 * [largest $values]}] [count_within $values $slack_window_ns]]
        set label ""
    }
}
close $handle
puts [exec cat $report]

set gaps [dict get $estimated_split gap]
result breakdown 1 [format "%d nets, endpoint gap mean %+.0f ps and deviation %.0f ps, report in %s" \
    [dict size $routes] [expr {1e3 * [mean $gaps]}] [expr {1e3 * [deviation $gaps]}] $report]
verdict
