# ==============================================================================
#  attempt_gcell.tcl    routed estimate against extraction by GCell size
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
start rc_attempt_gcell

set database  [setting DATABASE $::flow_build/8_final.odb]
set name      [file rootname [file tail $database]]
set spef      [setting SPEF $::rc_build/$name.slow.spef]
set table     [setting RC_TABLE flow/layer_rc_fitted.tcl]
set estimate  [setting RC_ESTIMATE global_routing]
set gcell_um  [setting GCELL_UM stored]
set step      [setting RC_STEP trial]
set short_by  [setting SHORT_BY detailed]
set cache     $::rc_build/extracted_figures.tcl
set summary   $::rc_build/attempt_gcell.txt

set short_um        10.0
set pitches_in_tile 15
set tile_layers     {Metal1 Metal2 Metal3}
set adjustments {
    Metal1 0.80
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}

check_table $table
if {$step ni {extracted trial}} {
    stop step "RC_STEP is '$step', not extracted or trial"
}
if {$estimate ni {global_routing placement mixed}} {
    stop estimate "RC_ESTIMATE is '$estimate', not global_routing, placement or mixed"
}
if {$short_by ni {detailed placement}} {
    stop short "SHORT_BY is '$short_by', not detailed or placement"
}
if {$gcell_um ne "stored" && (![string is double -strict $gcell_um] || $gcell_um <= 0.0)} {
    stop gcell "GCELL_UM is '$gcell_um', not 'stored' or a size in um"
}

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
load_mode 1
source $table

# ------------------------------------------------------------------------------
#  Extracted figures
# ------------------------------------------------------------------------------

# The extracted side is the same for every trial, so it is timed once in a
# session of its own and kept. A trial never reads the SPEF, because the
# estimate must not mix with extracted annotations.
if {$step eq "extracted"} {
    set long_nets [long_nets $routed $::min_length_um]
    if {$long_nets eq {}} {
        stop nets "no routed net is longer than $::min_length_um um"
    }
    read_extracted $spef
    set extracted_wns [worst_setup_ns]
    set reference [stage_figures $long_nets]
    set ranked [worst_endpoints [endpoint_slacks]]
    set handle [open $cache w]
    puts $handle [list set cached_database $database]
    puts $handle [list set cached_spef $spef]
    puts $handle [list set cached_wns $extracted_wns]
    puts $handle [list set cached_long_nets $long_nets]
    puts $handle [list set cached_reference $reference]
    puts $handle [list set cached_ranked $ranked]
    close $handle
    puts [format "%-30s %10.3f" "setup wns extracted ns" $extracted_wns]
    puts [format "%-30s %10d" "nets over $::min_length_um um" [dict size $reference]]
    result cache 1 "extracted figures of [file tail $spef] kept in $cache"
    verdict
}

if {![file exists $cache]} {
    stop cache "no $cache (run with RC_STEP=extracted first)"
}
source $cache
if {$cached_database ne $database || $cached_spef ne $spef} {
    stop cache "$cache was made from $cached_database and $cached_spef"
}

# ------------------------------------------------------------------------------
#  Short nets
# ------------------------------------------------------------------------------

proc routed_length {lengths} {
    set length 0
    foreach layer [routing_layers] {
        incr length [lindex $lengths [lindex $layer 1]]
    }
    return $length
}

# Copies the base SPEF, with the nets named (without escapes) taken from the
# other one, and returns how many were replaced. Both files must come from
# the same writer, which gives nets by name and without a name map.
proc merge_spef {base other names to} {
    set blocks [dict create]
    set input [open $other]
    fconfigure $input -buffersize 1048576
    set net_name ""
    while {[gets $input line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            close $input
            stop mixed "$other has a name map"
        }
        if {[regexp {^\*D_NET\s+(\S+)} $line -> net_name]} {
            set net_name [string map {\\ ""} $net_name]
            set block ""
        }
        if {$net_name ne ""} {
            append block $line "\n"
            if {[string match {\*END*} $line]} {
                if {[dict exists $names $net_name]} {
                    dict set blocks $net_name $block
                }
                set net_name ""
            }
        }
    }
    close $input

    set input [open $base]
    fconfigure $input -buffersize 1048576
    set output [open $to w]
    set replaced 0
    set skip 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*D_NET\s+(\S+)} $line -> net_name]} {
            set net_name [string map {\\ ""} $net_name]
            if {[dict exists $blocks $net_name]} {
                puts -nonewline $output [dict get $blocks $net_name]
                incr replaced
                set skip 1
                continue
            }
        }
        if {!$skip} {
            puts $output $line
        } elseif {[string match {\*END*} $line]} {
            set skip 0
        }
    }
    close $input
    close $output
    return $replaced
}

set short_nets [dict create]
foreach net $routed {
    set length [routed_length [drt::route_layer_lengths [$net getWire]]]
    if {$length > 0 && $length < $short_um * $dbu} {
        dict set short_nets $net $length
    }
}

# The flow knows only the placement before its route, so short nets can also
# be chosen by the half perimeter of their pins.
set mixed_nets [dict create]
foreach net $routed {
    if {$short_by eq "detailed"} {
        if {[dict exists $short_nets $net]} {
            dict set mixed_nets [string map {\\ ""} [$net getName]] 1
        }
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set perimeter [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$perimeter < $short_um * $dbu} {
        dict set mixed_nets [string map {\\ ""} [$net getName]] 1
    }
}

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

# Global route makes a GCell fifteen track pitches of the lower layers wide
# (7.2 um here, from Metal2) and overwrites any grid set in the database.
# Metal1 to Metal3 are given tracks at a fifteenth of the wanted size for the
# route, and their reserves are raised so that each GCell edge keeps the
# capacity that the real tracks give it. The detailed wires are removed
# first, because global route blocks its own resources with them.
set route_seconds ""
if {$gcell_um ne "stored"} {
    foreach net $routed {
        odb::dbWire_destroy [$net getWire]
    }
    set pitch [expr {$gcell_um / $pitches_in_tile}]
    set size [expr {round($gcell_um * $dbu)}]
    foreach layer $tile_layers {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        set real_pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
        if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
            set real_pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
        }
        dict set adjustments $layer [expr {1.0 - (1.0 - [dict get $adjustments $layer]) * $pitch / $real_pitch}]
        odb::dbTrackGrid_destroy $grid
        make_tracks $layer -x_offset 0 -x_pitch $pitch -y_offset 0 -y_pitch $pitch
    }

    set_routing_layers -signal Metal1-Metal5
    dict for {layer adjustment} $adjustments {
        puts [format "%-30s %.3f" "$layer adjustment" $adjustment]
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set started [clock milliseconds]
    if {[catch {global_route -congestion_iterations 100 -verbose} message]} {
        stop overflow "global route at $gcell_um um left overflow: $message"
    }
    set route_seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    set steps [$block getGCellGrid]
    set columns [$steps getGridX]
    if {[lindex $columns 1] - [lindex $columns 0] != $size} {
        stop gcell "global route used GCells of [expr {([lindex $columns 1] - [lindex $columns 0]) / double($dbu)}] um, not $gcell_um um"
    }
}

# The guides must be loaded before their lengths are read, even for the
# placement estimate, because reading lengths first crashes the router.
if {![grt::have_routes]} {
    stop routing "$database holds no global routes"
}

set short_detailed 0
set short_global 0
dict for {net length} $short_nets {
    incr short_detailed $length
    incr short_global [routed_length [grt::route_layer_lengths $net]]
}

# ------------------------------------------------------------------------------
#  Estimated figures
# ------------------------------------------------------------------------------

# The mixed estimate gives the short nets their placement parasitics and all
# others their routed ones. An estimate covers every net, and a SPEF read
# replaces all parasitics, so the two estimates are merged into one SPEF.
if {$estimate eq "mixed"} {
    set placed_spef $::rc_build/placement.spef
    set routed_spef $::rc_build/global_routing.spef
    set mixed_spef $::rc_build/mixed.spef
    estimate_parasitics -placement -spef_file $placed_spef
    estimate_parasitics -global_routing -spef_file $routed_spef
    set replaced [merge_spef $routed_spef $placed_spef $mixed_nets $mixed_spef]
    if {$replaced != [dict size $mixed_nets]} {
        stop mixed "$mixed_spef takes $replaced of the [dict size $mixed_nets] short nets from $placed_spef"
    }
    read_extracted $mixed_spef
} else {
    estimate_parasitics -$estimate
}
set estimated_wns [worst_setup_ns]
set estimated [stage_figures $cached_long_nets]
set slacks [endpoint_slacks]

set errors {}
dict for {net_name values} $cached_reference {
    set delay [lindex $values 0]
    if {$delay > 0.0 && [dict exists $estimated $net_name]} {
        lappend errors [expr {[lindex [dict get $estimated $net_name] 0] / $delay - 1.0}]
    }
}
if {$errors eq {}} {
    stop nets "no net over $::min_length_um um has a timed stage"
}

set gaps {}
set within 0
set largest 0.0
foreach {pin slack} $cached_ranked {
    if {![dict exists $slacks $pin]} {
        stop endpoints "$pin has no estimated slack"
    }
    set gap [expr {[dict get $slacks $pin] - $slack}]
    lappend gaps $gap
    if {abs($gap) <= $::slack_window_ns} {
        incr within
    }
    if {abs($gap) > abs($largest)} {
        set largest $gap
    }
}
set net_share [share_within_tolerance $errors $::delay_tolerance]

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set label [expr {$gcell_um eq "stored" ? "stored guides" : "GCell $gcell_um um"}]
if {$estimate eq "mixed"} {
    append label ", [dict size $mixed_nets] nets short by $short_by length"
}
set rows [list \
    "estimate"                        "$estimate, $label" \
    "global route s"                  [expr {$route_seconds eq "" ? "not run" : $route_seconds}] \
    "short nets under $short_um um"   [dict size $short_nets] \
    "short global over detailed"      [format %.2f [expr {double($short_global) / $short_detailed}]] \
    "setup wns estimated ns"          [format %.3f $estimated_wns] \
    "setup wns extracted ns"          [format %.3f $cached_wns] \
    "nets over $::min_length_um um"   [llength $errors] \
    "stage delay within 5%"           [format %.1f%% [expr {100.0 * $net_share}]] \
    "mean stage delay error"          [format %+.1f%% [expr {100.0 * [mean $errors]}]] \
    "stage delay error deviation"     [format %.1f%% [expr {100.0 * [deviation $errors]}]] \
    "endpoints within window"         $within \
    "worst endpoint gap ns"           [format %+.3f $largest] \
    "mean endpoint gap ns"            [format %+.3f [mean $gaps]] \
    "endpoint gap deviation ns"       [format %.3f [deviation $gaps]]]
set handle [open $summary a]
foreach {key value} $rows {
    puts [format "%-30s %s" $key $value]
    puts $handle [format "%-30s %s" $key $value]
}
puts $handle ""
close $handle

result nets [expr {$net_share >= $::net_share_target}] \
    [format "%.1f%% of %d nets over %.0f um within 5%% of extraction (at least %.0f%%)" \
        [expr {100.0 * $net_share}] [llength $errors] $::min_length_um [expr {100.0 * $::net_share_target}]]
result endpoints [expr {$within == $::endpoint_count}] \
    [format "%d of the worst %d setup endpoints within %.0f ps, the largest gap %+.0f ps" \
        $within $::endpoint_count [expr {1e3 * $::slack_window_ns}] [expr {1e3 * $largest}]]
verdict
