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

# Ports by interface
set ::port_interfaces {
    west     {in_*}
    ring_in  {ring_in_*}
    scan_in  {scan_in*}
    mode     {scan_en test_mode}
    reset    {core_rst_n ring_rst_n}
    east     {out_*}
    ring_out {ring_out_*}
    scan_out {scan_out*}
}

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

# Figures of a model read as the chip reads it (flow/model_reading.tcl), as
# {pin clock check} -> ns
proc model_reading {model abstract constraints path} {
    set ::env(CORNER)      $::corner
    set ::env(MODEL)       $model
    set ::env(ABSTRACT)    $abstract
    set ::env(CONSTRAINTS) $constraints
    set ::env(READING)     $path
    exec [info nameofexecutable] -no_init -no_splash -exit -threads 1 -log [file rootname $path].log \
        $::env(FLOW_DIR)/model_reading.tcl
    set figures {}
    set ended 0
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "end"} {
            set ended 1
        } elseif {[regexp {^reading (\S+) (\S+) (\S+) (\S+)$} $line -> pin clock check value]} {
            dict set figures [list $pin $clock $check] $value
        } elseif {$line ne "" && ![string match "#*" $line]} {
            error "unparsed line in $path: $line"
        }
    }
    close $handle
    if {!$ended || [dict size $figures] < 100} {
        error "$path holds [dict size $figures] figures and [expr {$ended ? "" : "no "}]end"
    }
    return $figures
}

# Adds an offset to the tables of each {pin related check} of a written
# model, the constraints for setup and hold and the delays for late, and
# puts a comment block in front of the library.
proc rewrite_model {path header offsets} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set pin ""
    set key ""
    set kind ""
    set changed 0
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set key ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set key ""
        } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
            set checks {setup_rising setup hold_rising hold rising_edge late}
            set key [expr {[dict exists $checks $type] ? [list $pin $related [dict get $checks $type]] : ""}]
        } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> kind]} {
        } elseif {$key ne "" && [dict exists $offsets $key]
                  && $kind in {rise_constraint fall_constraint cell_rise cell_fall}
                  && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> before numbers after]} {
            set shifted [lmap number [split [string map {" " ""} $numbers] ","] {
                format %.5f [expr {$number + [dict get $offsets $key]}]
            }]
            set line "$before[join $shifted ", "]$after"
            incr changed
        }
        lappend kept $line
    }
    if {$changed != 2 * [dict size $offsets]} {
        error "$path: $changed tables shifted for [dict size $offsets] arcs"
    }
    set handle [open $path w]
    puts $handle "/*"
    foreach line $header {
        puts $handle [string trimright " * $line"]
    }
    puts $handle " */"
    puts -nonewline $handle [join $kept "\n"]
    close $handle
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

# Worst of a list, empty entries aside: setup, hold, the late arrival and
# the latest insertion at their largest, the early ones at their smallest.
proc worst {check values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {$values eq {}} {
        return "-"
    }
    set extreme [expr {$check in {early "insertion min"} ? "min" : "max"}]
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

    # The SDC in full, its driving cells and derates recorded so that they
    # can be taken off and put back
    set ::drivers {}
    set ::derates {}
    rename ::set_driving_cell  ::views_set_driving_cell
    rename ::set_timing_derate ::views_set_timing_derate
    proc ::set_driving_cell {args} {
        lappend ::drivers $args
        ::views_set_driving_cell {*}$args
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

    # The chip's reading of the model takes the clocks, drivers and loads
    # from the SDC as written here, and the pins from an abstract.
    set reading $::build/reading/$corner
    file mkdir $reading
    write_sdc -no_timestamp $reading/conditions.sdc
    write_abstract_lef $reading/$top.lef

    # --------------------------------------------------------------------------
    #  Input transitions
    # --------------------------------------------------------------------------

    # write_timing_model counts a driving cell's delay into the arcs of its
    # port, and a clock port's into every arc, while the chip times its own
    # drivers. Each input keeps the transition that its driving cell gives and
    # loses the cell. OpenSTA has no command that removes a driving cell, and
    # with a null cell the port takes its set_input_transition.
    set transitions {}
    foreach port [all_inputs] {
        foreach edge {rise fall} {
            foreach side {max min} {
                dict set transitions [get_full_name $port] $edge $side [get_property $port slew_${side}_$edge]
            }
        }
    }
    set every_edge [sta::parse_rise_fall_flags {}]
    set every_side [sta::parse_min_max_all_flags {}]
    dict for {name edges} $transitions {
        set port [get_ports $name]
        sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL $every_edge $every_side
        dict for {edge sides} $edges {
            dict for {side slew} $sides {
                set_input_transition -$edge -$side $slew $port
            }
        }
    }
    read_spef $spef
    foreach name {core_clk ring_clk} {
        set slew [dict get $transitions $name rise max]
        if {$slew < 0.01 || abs([get_property [get_ports $name] slew_max_rise] - $slew) > 0.0005} {
            error "$name is not at its driving cell's transition ($slew ns)"
        }
    }

    # --------------------------------------------------------------------------
    #  Timing model
    # --------------------------------------------------------------------------

    # write_timing_model leaves the derate out.
    set library $views/${top}_$corner.lib
    write_timing_model -library_name ${top}_$corner -cell_name $top $library
    set arcs [model_arcs $library]
    if {[llength $arcs] < 50} {
        error "$library holds only [llength $arcs] timing groups"
    }

    # Insertion delays at the pin, nominal as the model's clock tree paths are
    unset_timing_derate
    set pin_clocks [clock_figures $arcs]
    foreach derate $::derates {
        set_timing_derate {*}$derate
    }

    # The block with its SDC in full is the reference for every arc
    foreach driver $::drivers {
        set_driving_cell {*}$driver
    }
    read_spef $spef
    set block_clocks [clock_figures $arcs]
    set written [model_reading $library $reading/$top.lef $reading/conditions.sdc $reading/written.txt]
    set block {}
    dict for {key value} $written {
        lassign $key pin clock check
        dict set block $key [block_figure $pin $clock [dict get {setup setup hold hold late max early min} $check]]
    }

    # The chip's cell-delay derate does not reach a check, and a driver into
    # a pin capacitance is not a driver into the block's own input net. The
    # clock pins' nets are mostly wire, and the chip reads the clock there up
    # to 0.04 ns late at slow. Each setup, hold and late clock-to-output arc
    # is moved by what the chip's reading of it misses, the clock-to-output
    # tables at the nominal scale that the chip derates.
    set late_derate ""
    foreach derate $::derates {
        if {[lsearch -exact $derate -late] >= 0} {
            set late_derate [lindex [lsearch -all -inline -regexp $derate {^[0-9.]+$}] 0]
        }
    }
    if {$late_derate eq ""} {
        error "$::env(SDC_FILE) sets no late derate"
    }
    set offsets {}
    dict for {key value} $written {
        lassign $key pin clock check
        if {$check eq "early" || [dict get $block $key] eq ""} {
            continue
        }
        set offset [expr {[dict get $block $key] - $value}]
        dict set offsets $key [expr {$check eq "late" ? $offset / $late_derate : $offset}]
    }

    # Conditions of the arcs
    set data_slews {}
    dict for {name edges} $transitions {
        if {$name ni {core_clk ring_clk}} {
            lappend data_slews [dict get $edges rise max] [dict get $edges fall max]
        }
    }
    set header [list \
        "[file tail $library]    timing model of $top, $corner corner" \
        "" \
        "Written from [file tail $database] with [file tail $spef], the block's own extraction," \
        "and the kit's Liberty of the corner." \
        "" \
        [format "%-20s %s" "Drivers" "sg13g2_buf_8 at core_clk and ring_clk, sg13g2_buf_4 at every other input"] \
        [format "%-20s %s" "Input transition" [format "core_clk %.3f ns, ring_clk %.3f ns, other inputs %.3f to %.3f ns" \
            [dict get $transitions core_clk rise max] [dict get $transitions ring_clk rise max] \
            [tcl::mathfunc::min {*}$data_slews] [tcl::mathfunc::max {*}$data_slews]]] \
        [format "%-20s %s" "Clocks" "propagated, arcs counted from the clock pin"] \
        [format "%-20s %s" "Setup and hold" "with the block's 5% OCV derate, 0.95 early and 1.05 late"] \
        [format "%-20s %s" "Clock to output" "nominal, over the load at the output pin, latest path"] \
        [format "%-20s %s" "Clock tree paths" "nominal, from the clock pin at its transition"] \
        "" \
        "The setup, hold and clock-to-output arcs give the block's own timing under its SDC" \
        "when the chip drives the pins with these cells, times the drivers into the pin" \
        "capacitances of this model, and derates the delay arcs with its own 5% OCV, as for" \
        "any cell. The chip sets no check derate on this cell."]
    rewrite_model $library $header $offsets
    set arcs [model_arcs $library]
    set final [model_reading $library $reading/$top.lef $reading/conditions.sdc $reading/final.txt]

    # --------------------------------------------------------------------------
    #  Port timing, model against the block
    # --------------------------------------------------------------------------

    set interfaces {}
    foreach {name patterns} $::port_interfaces {
        foreach port [get_ports $patterns] {
            dict set interfaces [get_full_name $port] $name
        }
    }
    set groups {}
    dict for {key value} $final {
        lassign $key pin clock check
        dict lappend groups [list [dict get $interfaces $pin] $clock $check] \
            [list [dict get $written $key] $value [dict get $block $key] \
                [expr {[dict exists $offsets $key] ? [dict get $offsets $key] : ""}]]
    }
    dict for {key rows} $pin_clocks {
        lassign [lindex $rows 0] model pin
        dict set groups $key [list [list $model $pin [lindex [dict get $block_clocks $key] 0 1] ""]]
    }

    set table $views/${top}_$corner.port_timing.txt
    set handle [open $table w]
    puts $handle "# $database: written, the model as write_timing_model gives it, and model, as shipped, both read as\
        the chip reads them; block, the block under [file tail $::env(SDC_FILE)]; offset, added to the arcs;\
        clock rows: the model's clock tree path, the block's latency at the pin's transition without derate, and\
        the block's under the SDC; ns"
    puts $handle [format "%-6s %-9s %-9s %-14s %5s %8s %8s %8s %10s %8s" \
        corner interface clock check arcs written model block difference offset]
    dict for {key rows} $groups {
        lassign $key interface clock check
        set columns {}
        foreach column {0 1 2 3} {
            lappend columns [worst $check [lmap row $rows {lindex $row $column}]]
        }
        lassign $columns written model block offset
        set difference "-"
        if {$interface ne "clocks" && $model ne "-" && $block ne "-"} {
            set difference [format %.3f [expr {$model - $block}]]
        }
        puts $handle [format "%-6s %-9s %-9s %-14s %5d %8s %8s %8s %10s %8s" $corner $interface $clock $check \
            [llength $rows] $written $model $block $difference $offset]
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
