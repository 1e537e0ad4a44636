# ==============================================================================
#  model_reading.tcl    block Liberty timed as the chip reads it
# ==============================================================================

proc stop {item detail} {
    puts [format "%-5s %-12s %s" FAIL $item $detail]
    exit 1
}

foreach name {FLOW_BUILD CORNER MODEL ABSTRACT CONSTRAINTS READING} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop reading "$name is not set"
    }
}
set corner      $::env(CORNER)
set model       $::env(MODEL)
set constraints $::env(CONSTRAINTS)
set reading     $::env(READING)
set top         [expr {[info exists ::env(TOP)] ? $::env(TOP) : "vpd"}]
source $::env(FLOW_BUILD)/tech/tech.tcl
foreach path [list $model $::env(ABSTRACT) $constraints $::cell_lib($corner)] {
    if {![file exists $path]} {
        stop reading "no $path"
    }
}

# ------------------------------------------------------------------------------
#  Wrapper
# ------------------------------------------------------------------------------

# Ports from the model's pins and buses
set handle [open $model]
set lines [split [read $handle] "\n"]
close $handle
set widths {}
set ports {}
set name ""
foreach line $lines {
    if {[regexp {^\s*type \("(\w+)"\)} $line -> type]} {
        set name ""
    } elseif {[regexp {^\s*bit_from : (\d+);} $line -> from]} {
        dict set widths $type from $from
    } elseif {[regexp {^\s*bit_to : (\d+);} $line -> to]} {
        dict set widths $type to $to
    } elseif {[regexp {^    (pin|bus)\("(\w+)"\)} $line -> kind name]} {
        dict set ports $name range ""
    } elseif {$name ne "" && [regexp {^\s*bus_type : (\w+);} $line -> type]} {
        if {![dict exists $widths $type to]} {
            stop reading "no width of bus $name in $model"
        }
        dict set ports $name range "\[[dict get $widths $type from]:[dict get $widths $type to]\]"
    } elseif {$name ne "" && ![dict exists $ports $name direction] && [regexp {^\s*direction : (\w+);} $line -> direction]} {
        dict set ports $name direction $direction
    }
}
if {[dict size $ports] < 20} {
    stop reading "$model has only [dict size $ports] pins and buses"
}

set wrapper [file rootname $reading].v
set handle [open $wrapper w]
puts $handle "module ${top}_chip ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
    puts $handle "    [dict get $port direction] [dict get $port range] $name;"
}
puts $handle "    $top block ([join [lmap name [dict keys $ports] {format {.%s(%s)} $name $name}] {, }]);"
puts $handle "endmodule"
close $handle

read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::env(ABSTRACT)
read_liberty $::cell_lib($corner)
read_liberty $model
read_verilog $wrapper
link_design ${top}_chip

# ------------------------------------------------------------------------------
#  Conditions
# ------------------------------------------------------------------------------

# Clocks, drivers and loads as the SDC writes them. The derate is set on
# cell and net delays, so it reaches the model's delay arcs and not its
# checks, as at the chip.
set handle [open $constraints]
set derates {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(create_clock|set_propagated_clock|set_driving_cell|set_load) } $line]} {
        eval $line
    } elseif {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
        dict set derates $side $value
    }
}
close $handle
if {[dict size $derates] != 2 || [llength [all_clocks]] != 2} {
    stop reading "$constraints gives [dict size $derates] derates and [llength [all_clocks]] clocks"
}
dict for {side value} $derates {
    set_timing_derate -$side -cell_delay $value
    set_timing_derate -$side -net_delay  $value
}
set_operating_conditions -analysis_type on_chip_variation

# Each port against the clock of its arcs. The mode ports have arcs to both
# clocks and are read against core_clk, as the SDC times them.
set timed {}
foreach port [get_ports {in_* out_* ring_in_* ring_out_* scan_in* scan_out* scan_en test_mode}] {
    set name [get_full_name $port]
    set clock ""
    foreach candidate {core_clk ring_clk} {
        if {$clock eq "" && [llength [get_timing_edges -from [get_pins block/$candidate] -to [get_pins block/$name]]] > 0} {
            set clock $candidate
        }
    }
    if {$clock eq ""} {
        stop reading "$name has no arc in $model"
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set_input_delay 0 -clock [get_clocks $clock] $port
    } else {
        set_output_delay 0 -clock [get_clocks $clock] $port
    }
    dict set timed $name [list $port $direction $clock]
}

# ------------------------------------------------------------------------------
#  Figures
# ------------------------------------------------------------------------------

# Setup and hold count from the clock edge at the source, so that the chip's
# clock driver is in them, and clock-to-output is the arrival at the output.
proc figure {end check} {
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    if {$check in {late early}} {
        return $arrival
    }
    set delay   [expr {$arrival - [get_property [lindex [get_property $end points] 0] arrival]}]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set margin  [sta::time_sta_ui [$end margin]]
    if {$check eq "setup"} {
        return [expr {$delay - $latency + $margin}]
    }
    return [expr {$latency + $margin - $delay}]
}

set handle [open $reading w]
puts $handle "# [file tail $model] read in a wrapper under [file tail $constraints]: its clocks, driving cells and\
    loads, derates on delays only; ns"
dict for {name entry} $timed {
    lassign $entry port direction clock
    foreach {check side} {setup max hold min late max early min} {
        if {($direction eq "input") != ($check in {setup hold})} {
            continue
        }
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        set value ""
        foreach end $ends {
            if {(![$end is_check] && ![$end is_output_delay]) || [get_full_name [$end target_clk]] ne $clock} {
                continue
            }
            set figure [figure $end $check]
            if {$value eq "" || ($check eq "early" ? $figure < $value : $figure > $value)} {
                set value $figure
            }
        }
        if {$value eq ""} {
            stop reading "$name has no $check arc to $clock in $model"
        }
        puts $handle [format "reading %s %s %s %.4f" $name $clock $check $value]
    }
}
puts $handle "end"
close $handle
puts "model_reading: [dict size $timed] ports of [file tail $model] in $reading"
