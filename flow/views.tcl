# ==============================================================================
#  views.tcl    hand-off views of the final database
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extraction.tcl
set ::clock_tree_built 1
set view     $::env(VIEW)
set top      $::env(TOP)
set database $::build/8_final.odb
set views    $::build/views
file mkdir $views

set corners  {slow typ fast}
set modes    {func shift}
if {$view ni [concat $corners $modes abstract]} {
    error "VIEW is '$view', not one of [concat $corners $modes abstract]"
}

# ------------------------------------------------------------------------------
#  Port timing
# ------------------------------------------------------------------------------

# Timing groups of a written model, each a dict of pin, related, type and
# tables {kind index values}.
proc model_arcs {path} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set arcs {}
    set pin ""
    set arc {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*timing\(\)} $line]} {
            if {$arc ne {}} {
                lappend arcs $arc
            }
            set arc [dict create pin $pin related "" type "" tables {}]
        } elseif {$arc eq {}} {
            continue
        } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
            dict set arc related $related
        } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
            dict set arc type $type
        } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> kind]} {
            set index {}
        } elseif {[regexp {index_1\("([^"]+)"\)} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ","]
        } elseif {[regexp {values\("([^"]+)"\)} $line -> numbers]} {
            dict lappend arc tables [list $kind $index [split [string map {" " ""} $numbers] ","]]
        }
    }
    if {$arc ne {}} {
        lappend arcs $arc
    }
    return $arcs
}

# Value of a one-dimensional table at x, linear between points and beyond the
# ends.
proc table_value {index values x} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set point 0} {$point < $last && $x > [lindex $index $point+1]} {incr point} {}
    lassign [lrange $index $point $point+1] x1 x2
    lassign [lrange $values $point $point+1] y1 y2
    return [expr {$y1 + ($y2 - $y1) * ($x - $x1) / ($x2 - $x1)}]
}

# One port's figure in the model's terms, from the block's worst path. Setup
# and hold at the pin count from the capture clock's edge at its port, and
# clock-to-output is the arrival at the output pin.
proc block_figure {port clock check} {
    set side [expr {$check in {hold min} ? "min" : "max"}]
    if {$check in {setup hold}} {
        set from [get_ports $port]
        set to   [get_clocks $clock]
    } else {
        set from [get_clocks $clock]
        set to   [get_ports $port]
    }

    # One path a group, so the first check by slack is the worst. The resets
    # end on set_max_delay, which the model cannot carry.
    set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {$check in {setup hold}} {
        set ends [lsearch -all -inline -not [lmap end $ends {expr {[$end is_check] ? $end : ""}}] ""]
    }
    set end [lindex $ends 0]
    if {$end eq ""} {
        return ""
    }
    set points  [get_property $end points]
    set arrival [get_property [lindex $points end] arrival]
    if {$check in {max min}} {
        return $arrival
    }
    set delay   [expr {$arrival - [get_property [lindex $points 0] arrival]}]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set margin  [sta::time_sta_ui [$end margin]]
    if {$check eq "setup"} {
        return [expr {$delay - $latency + $margin}]
    }
    return [expr {$latency - $delay + $margin}]
}

# Model and block figures of every port arc, as {interface clock check} ->
# list of {model block}. Output arcs are read at the SDC's load.
proc port_figures {arcs interfaces} {
    set figures [dict create]
    foreach {interface patterns} $interfaces {
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
            foreach arc $arcs {
                if {[dict get $arc pin] ne $name} {
                    continue
                }
                switch -- [dict get $arc type] {
                    setup_rising { set checks {setup} }
                    hold_rising  { set checks {hold} }
                    rising_edge  { set checks {max min} }
                    default      { continue }
                }
                set values {}
                foreach table [dict get $arc tables] {
                    lassign $table kind index numbers
                    if {$kind in {rise_constraint fall_constraint cell_rise cell_fall}} {
                        lappend values [table_value $index $numbers $load]
                    }
                }
                set clock [dict get $arc related]
                foreach check $checks {
                    set model [tcl::mathfunc::[expr {$check eq "min" ? "min" : "max"}] {*}$values]
                    dict lappend figures [list $interface $clock $check] \
                        [list $model [block_figure $name $clock $check]]
                }
            }
        }
    }
    return $figures
}

# Insertion delay of each clock: the model's clock tree paths against the
# block's latency report, and the mean register arrival that the port
# budgets count from.
proc clock_figures {arcs} {
    sta::redirect_string_begin
    report_clock_latency -digits 4
    set report [split [sta::redirect_string_end] "\n"]
    set figures [dict create]
    foreach clock {core_clk ring_clk} {
        set model {}
        foreach arc $arcs {
            if {[dict get $arc pin] eq $clock} {
                foreach table [dict get $arc tables] {
                    if {[lindex $table 0] eq "cell_rise"} {
                        dict set model [dict get $arc type] [lindex $table 2 0]
                    }
                }
            }
        }
        set section ""
        set early ""
        foreach line $report {
            if {[regexp {^Clock (\S+)} $line -> name]} {
                set section ""
            } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line edges]} {
                set section "$name $edges"
            } elseif {$section eq "$clock rise -> rise" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
                break
            }
        }
        if {$early eq "" || ![dict exists $model min_clock_tree_path] || ![dict exists $model max_clock_tree_path]} {
            error "no insertion delay of $clock in the model or the latency report"
        }
        dict set figures [list clocks $clock "insertion min"] [list [list [dict get $model min_clock_tree_path] $early]]
        dict set figures [list clocks $clock "insertion max"] [list [list [dict get $model max_clock_tree_path] $late]]
        dict set figures [list clocks $clock "register mean"] [list [list "" [mean_clock_arrival $clock]]]
    }
    return $figures
}

# Worst of a list, empty entries aside: setup, hold and the clock insertion
# at their largest, clock-to-output at both ends.
proc worst {check values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {$values eq {}} {
        return "-"
    }
    set extreme [expr {$check in {min "insertion min"} ? "min" : "max"}]
    return [format %.3f [tcl::mathfunc::$extreme {*}$values]]
}

# ------------------------------------------------------------------------------
#  Timing model and parasitics of one corner
# ------------------------------------------------------------------------------

if {$view in $corners} {
    set corner $view

    # One corner a session: with several loaded, the fast model takes the
    # slow corner's clock-to-output.
    read_libraries [list $corner]
    read_db $database

    # Extraction as in sign-off
    set nominal $views/${top}_$corner.nominal.spef
    set spef    $views/${top}_$corner.spef
    extract_nominal $nominal
    read_corner_spef $nominal $corner $spef
    file delete $nominal

    # write_timing_model counts a clock port's driving cell into every arc,
    # and a data port's into that port's checks, while the chip times its own
    # drivers. The SDC is read with set_driving_cell held back, and the
    # drivers and derates are recorded for the block's own timing below.
    set ::drivers {}
    set ::derates {}
    rename ::set_driving_cell  ::views_set_driving_cell
    rename ::set_timing_derate ::views_set_timing_derate
    proc ::set_driving_cell {args} {
        lappend ::drivers $args
    }
    proc ::set_timing_derate {args} {
        lappend ::derates $args
        ::views_set_timing_derate {*}$args
    }
    read_sdc $::env(SDC_FILE)
    rename ::set_driving_cell  {}
    rename ::set_timing_derate {}
    rename ::views_set_driving_cell  ::set_driving_cell
    rename ::views_set_timing_derate ::set_timing_derate
    if {$::drivers eq {} || $::derates eq {}} {
        error "$::env(SDC_FILE) sets no driving cell or no derate"
    }

    # Checks as sign-off times them
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # A load set after the parasitics is timed wrongly until they are read again.
    read_spef $spef
    set library $views/${top}_$corner.lib
    write_timing_model -library_name ${top}_$corner -cell_name $top $library

    # --------------------------------------------------------------------------
    #  Port timing, model against the block
    # --------------------------------------------------------------------------

    set arcs [model_arcs $library]
    if {[llength $arcs] < 50} {
        error "$library holds only [llength $arcs] timing groups"
    }
    set interfaces {
        west     {in_*}
        ring_in  {ring_in_*}
        scan_in  {scan_in*}
        mode     {scan_en test_mode}
        reset    {core_rst_n ring_rst_n}
        east     {out_*}
        ring_out {ring_out_*}
        scan_out {scan_out*}
    }

    # First as the model was written, without drivers and derates, then with
    # the block's own constraints in full.
    unset_timing_derate
    set plain [dict merge [port_figures $arcs $interfaces] [clock_figures $arcs]]

    foreach derate $::derates {
        set_timing_derate {*}$derate
    }
    foreach driver $::drivers {
        set_driving_cell {*}$driver
    }
    read_spef $spef
    set full [dict merge [port_figures $arcs $interfaces] [clock_figures $arcs]]

    set table $views/${top}_$corner.port_timing.txt
    set handle [open $table w]
    puts $handle "# $database: model, the Liberty model ${top}_CORNER.lib; plain, the block as the model is written; block, with\
        the drivers and derates of [file tail $::env(SDC_FILE)]; ns"
    puts $handle [format "%-6s %-9s %-9s %-14s %5s %8s %8s %8s %10s" \
        corner interface clock check arcs model plain block difference]
    dict for {key pairs} $plain {
        lassign $key interface clock check
        set model [worst $check [lmap pair $pairs {lindex $pair 0}]]
        set bare  [worst $check [lmap pair $pairs {lindex $pair 1}]]
        set own   [worst $check [lmap pair [dict get $full $key] {lindex $pair 1}]]
        set difference "-"
        if {$model ne "-" && $own ne "-"} {
            set difference [format %.3f [expr {$own - $model}]]
        }
        switch -- $check {
            max     { set label "clock-out max" }
            min     { set label "clock-out min" }
            default { set label $check }
        }
        puts $handle [format "%-6s %-9s %-9s %-14s %5d %8s %8s %8s %10s" $corner $interface $clock $label \
            [llength $pairs] $model $bare $own $difference]
    }
    close $handle
    puts [exec cat $table]
    exit
}

# ------------------------------------------------------------------------------
#  Constraints of one mode
# ------------------------------------------------------------------------------

# The registers that the port budgets refer to are chosen on the extracted
# parasitics of every corner, as sign-off reads the SDC.
if {$view in $modes} {
    read_libraries $corners
    read_db $database
    foreach corner $corners {
        read_spef -corner $corner $views/${top}_$corner.spef
    }
    read_sdc [file join [file dirname $::env(SDC_FILE)] $view.sdc]
    write_sdc -no_timestamp $views/${top}_$view.sdc
    exit
}

# ------------------------------------------------------------------------------
#  Abstract
# ------------------------------------------------------------------------------

read_libraries {slow}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The TopMetal2 obstruction would cover the grid pins, where the chip joins
# its own straps, so it is left out.
set lef $views/$top.lef
write_abstract_lef -bloat_occupied_layers $lef
set handle [open $lef]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set obstruction 0
set skipping 0
set obstructed {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set obstruction 1
    } elseif {$obstruction && [lindex $words 0] eq "END"} {
        set obstruction 0
        set skipping 0
    } elseif {$obstruction && [lindex $words 0] eq "LAYER"} {
        set skipping [expr {[lindex $words 1] eq "TopMetal2"}]
        if {!$skipping} {
            lappend obstructed [lindex $words 1]
        }
    }
    if {!$skipping} {
        lappend kept $line
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $obstructed} {
        error "the abstract has no $layer obstruction"
    }
}
set handle [open $lef w]
puts -nonewline $handle [join $kept "\n"]
close $handle

# ------------------------------------------------------------------------------
#  Netlists
# ------------------------------------------------------------------------------

# The kit has no tap cell and the flow places no decap, so fill is the only
# physical-only cell. Tie cells and antenna diodes stay in the logical
# netlist, because the SPEF holds their pins.
check_name_clashes
write_verilog -remove_cells $::fill_cells $views/$top.v
write_verilog -include_pwr_gnd $views/$top.physical.v

# ------------------------------------------------------------------------------
#  Pin order
# ------------------------------------------------------------------------------

# Signal pins by edge, numbered along it: west and east from south to north,
# north and south from west to east. The grid pins follow, one row a strap.
set die  [$block getDieArea]
set pins {}
set grid {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend grid [list [$bterm getName] $layer $y [expr {[$box xMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
                continue
            }
            set distances [list \
                west  [expr {$x - [$die xMin] / double($dbu)}] \
                east  [expr {[$die xMax] / double($dbu) - $x}] \
                south [expr {$y - [$die yMin] / double($dbu)}] \
                north [expr {[$die yMax] / double($dbu) - $y}]]
            set edge west
            foreach {name distance} $distances {
                if {$distance < [dict get $distances $edge]} {
                    set edge $name
                }
            }
            set along [expr {$edge in {west east} ? $y : $x}]
            lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
        }
    }
}

set handle [open $views/$top.pins w]
puts $handle [format "# %s, die %.2f x %.2f um, pin centres in um" $database \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $handle [format "%-6s %5s  %-20s %-6s %-9s %10s %10s" edge order pin dir layer x y]
foreach edge {west north east south} {
    set order 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name direction layer x y
        puts $handle [format "%-6s %5d  %-20s %-6s %-9s %10.3f %10.3f" $edge [incr order] $name $direction $layer $x $y]
    }
}
puts $handle ""
puts $handle [format "%-6s %5s  %-20s %-6s %-9s %10s %10s %10s" grid order pin width layer "x from" "x to" y]
set order 0
foreach strap [lsort -real -index 2 $grid] {
    lassign $strap name layer y x1 x2 width
    puts $handle [format "%-6s %5d  %-20s %6.2f %-9s %10.3f %10.3f %10.3f" grid [incr order] $name $width $layer $x1 $x2 $y]
}
close $handle
