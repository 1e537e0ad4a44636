# ==============================================================================
#  common.tcl    shared set-up of the RC and margin scripts
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set ::flow_build [setting FLOW_BUILD build/flow]
set ::rc_build   [setting RC_BUILD build/rc]
set ::mode_sdc   [setting MODE_SDC constraints/func.sdc]
set ::pending    [setting PENDING signoff/pending]
file mkdir $::rc_build

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------

# Rows of the pending list that name one of these items, as SCRIPT/ITEM.
proc open_items {script} {
    set items {}
    if {$::pending ne "" && [file exists $::pending]} {
        set handle [open $::pending]
        foreach line [split [read $handle] "\n"] {
            if {[regexp "^\\s*$script/(\\S+)" $line -> item]} {
                lappend items $item
            }
        }
        close $handle
    }
    return $items
}

set ::passed 0
set ::failed 0

proc result {item ok detail} {
    set listed [expr {[lsearch -exact $::open_rows $item] >= 0}]
    if {$ok && $listed} {
        set word FAIL
        append detail " (passes, so its row $::script_name/$item must leave the pending list)"
    } elseif {$ok} {
        set word PASS
    } elseif {$listed} {
        set word OPEN
    } else {
        set word FAIL
    }
    if {$word eq "FAIL"} {
        incr ::failed
    } elseif {$word eq "PASS"} {
        incr ::passed
    }
    puts [format "%-5s %-22s %s" $word $item $detail]
}

# A check that cannot run fails at once.
proc stop {item detail} {
    puts [format "%-5s %-22s %s" FAIL $item $detail]
    puts "$::script_name: $::passed passed, [expr {$::failed + 1}] failed"
    exit 1
}

proc verdict {} {
    puts "$::script_name: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

proc start {name} {
    set ::script_name $name
    set ::open_rows [open_items $name]
    if {![file exists $::flow_build/tech/tech.tcl]} {
        stop setup "no $::flow_build/tech/tech.tcl (make tech)"
    }
    if {[catch {source $::flow_build/tech/tech.tcl} message]} {
        stop setup "cannot read $::flow_build/tech/tech.tcl: $message"
    }
}

# ------------------------------------------------------------------------------
#  Statistics
# ------------------------------------------------------------------------------

proc percentile {values fraction} {
    if {$values eq {}} {
        return 0.0
    }
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc mean {values} {
    if {$values eq {}} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc deviation {values} {
    if {$values eq {}} {
        return 0.0
    }
    set centre [mean $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + ($value - $centre) ** 2}]
    }
    return [expr {sqrt($sum / [llength $values])}]
}

# Share of relative errors within the tolerance.
proc share_within_tolerance {errors tolerance} {
    if {$errors eq {}} {
        return 0.0
    }
    set within 0
    foreach error $errors {
        if {abs($error) <= $tolerance} {
            incr within
        }
    }
    return [expr {double($within) / [llength $errors]}]
}

# ------------------------------------------------------------------------------
#  Timing sessions
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow extraction.tcl]

proc load_corner {corner} {
    define_corners $corner
    read_liberty -corner $corner $::cell_lib($corner)
    read_liberty -corner $corner $::sram_lib($corner)
}

proc load_database {path} {
    if {![file exists $path]} {
        stop database "no database at $path"
    }
    read_db $path
}

# The functional mode as sign-off times it: on-chip variation, recovery,
# removal and clock gating checks, and propagated clocks once the tree exists.
proc load_mode {tree_built} {
    if {![file exists $::mode_sdc]} {
        stop constraints "no SDC at $::mode_sdc"
    }
    set ::clock_tree_built $tree_built
    read_sdc $::mode_sdc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

proc read_extracted {spef} {
    if {![file exists $spef]} {
        stop parasitics "no extracted parasitics at $spef"
    }

    # Sign-off writes a flat layout's SPEF with '|' as the divider when a name
    # holds a slash, and the reader must be told so.
    set divider /
    catch {set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]}
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    set unannotated [parasitic_gaps]
    result parasitics [expr {$unannotated == 0}] "$unannotated loaded nets have no parasitics in $spef"
}

# Loaded drivers without parasitics, from the annotation report. The tree
# builder's dummy loads (clkload) drive no net, so drivers whose net has no
# load are left out.
proc parasitic_gaps {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text]} {
        stop parasitics "the annotation report has no count of unannotated drivers"
    }
    set count 0
    foreach line [lrange [split $text "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            incr count
            continue
        }
        set net [$pin net]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr count
        }
    }
    return $count
}

# Worst setup slack of each path group in ns.
proc group_slacks {} {
    set slacks [dict create]
    foreach group [lsort [sta::path_group_names]] {
        set ends [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
        if {$ends ne {}} {
            dict set slacks $group [get_property [lindex $ends 0] slack]
        }
    }
    return $slacks
}

# Recovery checks fall in the asynchronous group. They are left out, because
# the reset trees are built only from placement on.
proc worst_setup_ns {} {
    set worst ""
    dict for {group slack} [group_slacks] {
        if {$group ne "asynchronous" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        stop setup "no constrained setup path"
    }
    return $worst
}

# ------------------------------------------------------------------------------
#  Stages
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

# Stage of each named net: the slowest arc of the driving cell into the net and
# the wire to the slowest load (ns), the worst slew at the cell's inputs (ns),
# and the net's total and pin capacitance (pF). The input vertices of each
# stage are kept in ::stage_inputs. Nets driven by a port are left out.
proc stage_figures {names} {
    set scene [sta::cmd_scene]
    set figures [dict create]
    foreach net_name $names {
        set net [sta::find_net $net_name]
        if {$net eq "NULL"} {
            continue
        }
        set drivers {}
        set iterator [$net pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[$pin is_driver]} {
                lappend drivers $pin
            }
        }
        $iterator finish
        if {[llength $drivers] != 1 || [[lindex $drivers 0] is_top_level_port]} {
            continue
        }
        set cell 0.0
        set wire 0.0
        set slew 0.0
        set inputs {}
        foreach vertex [[lindex $drivers 0] vertices] {
            set iterator [$vertex in_edge_iterator]
            while {[$iterator has_next]} {
                set edge [$iterator next]
                set cell [expr {max($cell, [worst_arc $edge])}]
                set from [$edge from]
                if {$from ni $inputs} {
                    lappend inputs $from
                    set slew [expr {max($slew, [$from slew rise max], [$from slew fall max])}]
                }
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
        dict set ::stage_inputs $net_name $inputs
        dict set figures $net_name [list [expr {($cell + $wire) * 1e9}] [expr {$cell * 1e9}] [expr {$wire * 1e9}] \
            [expr {$slew * 1e9}] [expr {[$net capacitance $scene max] * 1e12}] [expr {[$net pin_capacitance $scene max] * 1e12}]]
    }
    return $figures
}

# Setup slack of every constrained endpoint in ns, by name. The pins are kept
# in ::endpoint_pins.
proc endpoint_slacks {} {
    set slacks [dict create]
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            dict set slacks [get_full_name $pin] $slack
            dict set ::endpoint_pins [get_full_name $pin] $pin
        }
    }
    return $slacks
}

# Worst setup path to each named endpoint, as its slack, data arrival, data
# required time, arrival at the startpoint (the launch clock latency of a
# register) and capture clock delay in ns.
proc endpoint_paths {pins} {
    set paths [dict create]
    foreach pin $pins {
        set ends [find_timing_paths -path_delay max -to [dict get $::endpoint_pins $pin] -group_path_count 1 -endpoint_path_count 1]
        if {$ends eq {}} {
            continue
        }
        set end [lindex $ends 0]
        set launch [get_property [lindex [get_property $end points] 0] arrival]
        dict set paths $pin [lmap value [list [$end slack] [$end data_arrival_time] [$end data_required_time] \
            [expr {$launch * 1e-9}] [$end target_clk_delay]] {expr {$value * 1e9}}]
    }
    return $paths
}

# ------------------------------------------------------------------------------
#  Correlation target
# ------------------------------------------------------------------------------

set ::min_length_um    100.0
set ::delay_tolerance  0.05
set ::net_share_target 0.95
set ::endpoint_count   1000
set ::slack_window_ns  0.150

# The worst endpoints by extracted slack, as a flat list of pin and slack.
proc worst_endpoints {slacks} {
    set ranked [lsort -real -stride 2 -index 1 [dict get $slacks]]
    if {[llength $ranked] < 2 * $::endpoint_count} {
        stop endpoints "only [expr {[llength $ranked] / 2}] constrained setup endpoints"
    }
    return [lrange $ranked 0 [expr {2 * $::endpoint_count - 1}]]
}

# Figures of the parasitics now loaded against the extracted stages and worst
# endpoints: net share within the tolerance, mean stage error, endpoints
# within the window, and the largest, mean and deviation of the gap (ns).
proc correlation_figures {reference ranked long_nets} {
    set trial [stage_figures $long_nets]
    set errors {}
    dict for {net_name values} $reference {
        set delay [lindex $values 0]
        if {$delay > 0.0 && [dict exists $trial $net_name]} {
            lappend errors [expr {[lindex [dict get $trial $net_name] 0] / $delay - 1.0}]
        }
    }
    set slacks [endpoint_slacks]
    set gaps {}
    foreach {pin slack} $ranked {
        if {![dict exists $slacks $pin]} {
            stop endpoints "$pin has no estimated slack"
        }
        lappend gaps [expr {[dict get $slacks $pin] - $slack}]
    }
    set within 0
    set largest 0.0
    foreach gap $gaps {
        if {abs($gap) <= $::slack_window_ns} {
            incr within
        }
        if {abs($gap) > abs($largest)} {
            set largest $gap
        }
    }
    return [dict create nets [share_within_tolerance $errors $::delay_tolerance] net_bias [mean $errors] \
        endpoints $within largest $largest bias [mean $gaps] spread [deviation $gaps]]
}

# ------------------------------------------------------------------------------
#  Routed nets
# ------------------------------------------------------------------------------

# Routing layers by name and number, and the cut layer above each one.
proc routing_layers {} {
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 5} {
            set above [$layer getUpperLayer]
            set cut [expr {$above eq "NULL" ? "" : [$above getName]}]
            lappend layers [list [$layer getName] [$layer getNumber] $cut [expr {$above eq "NULL" ? -1 : [$above getNumber]}]]
        }
    }
    return $layers
}

# Signal and clock nets that carry detailed routing.
proc routed_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Routed nets longer than the given length in um, by name.
proc long_nets {nets min_length_um} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set numbers [lmap layer [routing_layers] {lindex $layer 1}]
    set names {}
    foreach net $nets {
        set lengths [drt::route_layer_lengths [$net getWire]]
        set length 0
        foreach number $numbers {
            incr length [lindex $lengths $number]
        }
        if {$length > $min_length_um * $dbu} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Resistance of each cut layer in the technology LEF, in ohm.
# ------------------------------------------------------------------------------
#  RC tables
# ------------------------------------------------------------------------------

# Plausible unit values of the signal layers in the units that set_layer_rc
# takes with the kit's Liberty (kohm and pF). A table in ohm or fF lies a
# thousand times outside. The thick top metals are not held to them.
set ::rc_range {
    resistance   {1e-5 1e-1}
    capacitance  {1e-5 1e-3}
    via          {1e-4 1e-1}
}

# Reads a table of set_layer_rc and set_wire_rc lines, checks every unit value
# and returns {LAYER-or-VIA {resistance R capacitance C} ...} for the first
# corner block.
proc check_table {path} {
    if {![file exists $path]} {
        stop table "no RC table at $path"
    }
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set values [dict create]
    set problems {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" || $line eq "\}" || [regexp {^if \{.*\} \{$} $line]} {
            continue
        }
        if {![regexp {^set_(layer|wire)_rc\s} $line]} {
            lappend problems "line $number is no RC command: $line"
            continue
        }
        set words [lrange $line 1 end]
        if {[dict exists $words -layer]} {
            set name [dict get $words -layer]
            set kind layer
        } elseif {[dict exists $words -via]} {
            set name [dict get $words -via]
            set kind via
        } elseif {[lsearch -exact $words -signal] >= 0 || [lsearch -exact $words -clock] >= 0} {
            set name [expr {[lsearch -exact $words -signal] >= 0 ? "signal" : "clock"}]
            set words [lsearch -all -inline -not -regexp $words {^-(signal|clock)$}]
            set kind layer
            if {[dict exists $words -layer]} {
                continue
            }
        } else {
            lappend problems "line $number names no layer or via"
            continue
        }
        set corner [expr {[dict exists $words -corner] ? [dict get $words -corner] : "all"}]
        foreach {option key} {-resistance resistance -capacitance capacitance} {
            if {![dict exists $words $option]} {
                if {$kind eq "layer" || $key eq "resistance"} {
                    lappend problems "line $number gives $name no $key"
                }
                continue
            }
            set value [dict get $words $option]
            set range [dict get $::rc_range [expr {$kind eq "via" ? "via" : $key}]]
            set thick [string match Top* $name]
            if {![string is double -strict $value] || (!$thick && ($value < [lindex $range 0] || $value > [lindex $range 1]))} {
                lappend problems [format "%s %s %s is outside %g to %g" $name $key $value {*}$range]
                continue
            }
            if {![dict exists $values $corner $name $key]} {
                dict set values $corner $name $key $value
            }
        }
    }
    set first [expr {[dict exists $values all] ? "all" : [lindex [dict keys $values] 0]}]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        if {$first eq "" || ![dict exists $values $first $layer capacitance]} {
            lappend problems "no unit R and C for $layer"
        }
    }
    if {$problems ne {}} {
        stop table "[file tail $path]: [join [lrange $problems 0 3] {; }] (kohm/um, pF/um and kohm a cut)"
    }
    return [dict get $values $first]
}

# ------------------------------------------------------------------------------
#  Extracted totals
# ------------------------------------------------------------------------------

# Total wire capacitance (pF, ground and coupling), total resistance (ohm) and
# coupling capacitance (pF) of each net in a SPEF file, by net name without
# backslashes. The SPEF writer escapes dots as well as brackets, while the
# database escapes brackets only, so both sides are compared without escapes.
proc spef_totals {path} {
    if {![file exists $path]} {
        stop spef "no extracted parasitics at $path"
    }
    set handle [open $path]
    fconfigure $handle -buffersize 1048576
    set names [dict create]
    set totals [dict create]
    set section header
    set c_scale ""
    set r_scale ""
    set net ""
    while {[gets $handle line] >= 0} {
        if {[string index $line 0] ne "*"} {
            if {$section eq "res" && $line ne ""} {
                set resistance [expr {$resistance + [lindex $line 3]}]
            } elseif {$section eq "cap" && [llength $line] == 4} {
                set coupling [expr {$coupling + [lindex $line 3]}]
            }
            continue
        }
        set word [lindex $line 0]
        switch -- $word {
            *C_UNIT {
                set units {PF 1.0 FF 1e-3}
                if {[dict exists $units [lindex $line 2]]} {
                    set c_scale [expr {[lindex $line 1] * [dict get $units [lindex $line 2]]}]
                }
            }
            *R_UNIT {
                set units {OHM 1.0 KOHM 1e3}
                if {[dict exists $units [lindex $line 2]]} {
                    set r_scale [expr {[lindex $line 1] * [dict get $units [lindex $line 2]]}]
                }
            }
            *NAME_MAP {
                set section map
            }
            *D_NET {
                regexp {^\S+\s+(\S+)\s+(\S+)} $line -> net capacitance
                if {[dict exists $names $net]} {
                    set net [dict get $names $net]
                }
                set resistance 0.0
                set coupling 0.0
                set section net
            }
            *RES {
                set section res
            }
            *CONN {
                set section net
            }
            *CAP {
                set section cap
            }
            *END {
                dict set totals [string map {\\ ""} $net] [list [expr {$capacitance * $c_scale}] \
                    [expr {$resistance * $r_scale}] [expr {$coupling * $c_scale}]]
                set section done
            }
            default {
                if {$section eq "map" && [regexp {^(\S+)\s+(\S+)} $line -> index net_name]} {
                    dict set names $index $net_name
                }
            }
        }
        if {$section in {net cap} && ($c_scale eq "" || $r_scale eq "")} {
            close $handle
            stop spef "$path has no capacitance or resistance unit that is understood"
        }
    }
    close $handle
    if {[dict size $totals] == 0} {
        stop spef "$path holds no net"
    }
    return $totals
}
