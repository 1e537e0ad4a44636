# ==============================================================================
#  hold_cells_report.tcl    hold cells by endpoint class and clock skew
# ==============================================================================

source [file join [file dirname [info script]] rc common.tcl]
start hold_cells

set database    [setting DATABASE $::flow_build/8_final.odb]
set name        [file rootname [file tail $database]]
set signoff_out [setting SIGNOFF_OUT build/signoff/vpd]
set report      $::rc_build/hold_cells_$name.txt
set listing     $::rc_build/hold_cells_$name.endpoints.txt

# Registers of the core and ring reset synchronizers (reset_sync in vpd.sv)
set reset_synchronizers {core_reset.* ring_reset.*}
set clock_gates         {sg13g2_lgcp_1 sg13g2_slgcp_1}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

define_corners fast
read_liberty -corner fast $::cell_lib(fast)
read_liberty -corner fast $::sram_lib(fast)
load_database $database
set block [ord::get_db_block]

set hold_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::hold_cells && ![string match spare_* [$inst getName]]} {
        lappend hold_insts $inst
    }
}
if {$hold_insts eq {}} {
    stop hold_cells "$database holds no hold cells ([join $::hold_cells {, }])"
}

load_mode 1

# Sign-off's own parasitics, as in the implementation report
set spef [lindex [glob -nocomplain $signoff_out/parasitics/fast_*.spef] 0]
if {$spef eq ""} {
    stop parasitics "no fast parasitics in $signoff_out/parasitics"
}
set divider /
catch {set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]}
sta::set_path_divider $divider
read_spef -corner fast $spef
sta::set_path_divider /
set gaps [parasitic_gaps]
result parasitics [expr {$gaps == 0}] "$gaps loaded nets have no parasitics in [file tail $spef]"

# ------------------------------------------------------------------------------
#  Chains of hold cells
# ------------------------------------------------------------------------------

proc passes {master} {
    return [expr {$master in $::hold_cells || [string match sg13g2_buf_* $master]}]
}

# Loads at the far end of the chain of buffers and hold cells behind an
# instance, as STA pin names, split into timing endpoints and the inputs of
# logic gates. Antenna diodes are no loads.
proc chain_ends {inst} {
    set endpoints {}
    set gates {}
    set pending [list [[$inst findITerm X] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend endpoints [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            set pin [$load getName]/[[$iterm getMTerm] getName]
            if {[$master getName] in $::antenna_cell} {
                continue
            } elseif {[passes [$master getName]]} {
                lappend pending [[$load findITerm X] getNet]
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend endpoints $pin
            } else {
                lappend gates $pin
            }
        }
    }
    return [list [lsort -unique $endpoints] [lsort -unique $gates]]
}

# Pins are kept by their timing graph name, which differs from the database
# name in its escapes.
set ::pins [dict create]
proc timing_name {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        stop trace "$name is not a pin of the timing graph"
    }
    set full [get_full_name $pin]
    dict set ::pins $full $pin
    return $full
}

set cell_ends [dict create]
set gate_pins {}
foreach inst $hold_insts {
    lassign [chain_ends $inst] endpoints gates
    if {$endpoints eq {} && $gates eq {}} {
        stop trace "hold cell [$inst getName] drives no load"
    }
    set endpoints [lmap pin $endpoints {timing_name $pin}]
    set gates [lmap pin $gates {timing_name $pin}]
    dict set cell_ends [$inst getName] [list $endpoints $gates]
    lappend gate_pins {*}$gates
}
set gate_pins [lsort -unique $gate_pins]

# ------------------------------------------------------------------------------
#  Worst hold paths
# ------------------------------------------------------------------------------

proc sta_pin {name} {
    return [dict get $::pins $name]
}

proc keep {pin} {
    set full [get_full_name $pin]
    dict set ::pins $full $pin
    return $full
}

proc worst_min_path {args} {
    set worst ""
    foreach end [find_timing_paths -path_delay min {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# The clock gate above a clock path, given as its pins from the register back
# to the source, or "ungated".
proc clock_bank {pins} {
    foreach pin $pins {
        if {[get_property [$pin instance] ref_name] in $::clock_gates} {
            return [get_full_name [$pin instance]]
        }
    }
    return ungated
}

proc arrival {pin clock side} {
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
    set key [list $clock fast rise]
    if {![dict exists $times $key]} {
        return ""
    }
    return [dict get $times $key]
}

# Figures of a hold path in ns: slack, the slack with the path's hold cells
# taken out, launch and capture clock arrival, the reconvergence pessimism
# at the last clock pin both share, and the launching instance with its bank
# and the capture bank.
proc path_figures {end} {
    set slack [expr {[$end slack] * 1e9}]
    set cells 0.0
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous ne "" && [get_property [$pin instance] ref_name] in $::hold_cells && [get_property $pin direction] eq "output"} {
            set cells [expr {$cells + $time - $previous}]
        }
        set previous $time
    }
    set figures [dict create slack $slack bare [expr {$slack - $cells}] \
        launch_clock "" capture_clock "" launch "" launch_master "" launch_bank "" capture_bank "" skew "" pessimism ""]

    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} {
        dict set figures launch [get_full_name $start]
        dict set figures launch_master port
    } else {
        dict set figures launch [get_full_name [$start instance]]
        dict set figures launch_master [get_property [$start instance] ref_name]
    }
    set clock ""
    if {[get_property $end startpoint_clock] ni {NULL ""}} {
        set clock [get_name [get_property $end startpoint_clock]]
    }
    dict set figures launch_clock $clock
    if {[$end target_clk] ni {NULL ""}} {
        dict set figures capture_clock [get_name [$end target_clk]]
    }

    set pins [[$end path] pins]
    set launch_pins [lrange $pins [expr {[lsearch -exact $pins $start] + 1}] end]
    set capture [$end target_clk_path]
    if {$launch_pins eq {} || $capture in {NULL ""} || $clock eq ""} {
        return $figures
    }
    set capture_pins [$capture pins]
    set launch_time [arrival [lindex $launch_pins 0] $clock min]
    if {$launch_time eq ""} {
        return $figures
    }

    set common ""
    foreach a [lreverse $launch_pins] b [lreverse $capture_pins] {
        if {$a ne $b} {
            break
        }
        set common $a
    }
    set pessimism 0.0
    if {$common ne "" && [dict get $figures capture_clock] eq $clock} {
        set pessimism [expr {([arrival $common $clock max] - [arrival $common $clock min]) * 1e9}]
    }
    dict set figures launch_bank [clock_bank $launch_pins]
    dict set figures capture_bank [clock_bank $capture_pins]
    dict set figures skew [expr {([$end target_clk_delay] - $launch_time) * 1e9}]
    dict set figures pessimism $pessimism
    return $figures
}

proc is_scan_pin {pin} {
    return [regexp {/(SCD|SCE)$} $pin]
}

# The worst hold path of an endpoint among those that pass its hold cells
proc record {pin end} {
    if {$end eq ""} {
        return
    }
    set figures [path_figures $end]
    if {![dict exists $::paths $pin] || [dict get $::paths $pin] eq ""
        || [dict get $figures slack] < [dict get $::paths $pin slack]} {
        dict set ::paths $pin $figures
    }
}

set direct {}
dict for {cell ends} $cell_ends {
    lappend direct {*}[lindex $ends 0]
}
set direct [lsort -unique $direct]
set paths [dict create]

# A logic gate input stands for the endpoint of the worst hold path through
# it, and that path is the endpoint's own. Every endpoint other than a scan
# input is judged in the functional mode.
set through [dict create]
foreach pin $gate_pins {
    set end [worst_min_path -through [sta_pin $pin]]
    if {$end ne ""} {
        set endpoint [keep [get_property $end endpoint]]
        dict set through $pin $endpoint
        if {![is_scan_pin $endpoint]} {
            record $endpoint $end
        }
    }
}
foreach pin $direct {
    if {![is_scan_pin $pin]} {
        record $pin [worst_min_path -to [sta_pin $pin]]
    }
}

# The two modes cannot share one session (scenes of a second mode lose the
# first mode's paths in this OpenSTA), so shift is timed by giving the
# functional constraints the case analysis of shift.sdc. The modes differ
# otherwise only in the periods and the setup budgets, which no hold check
# reads.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

foreach pin $gate_pins {
    if {![dict exists $through $pin]} {
        set end [worst_min_path -through [sta_pin $pin]]
        if {$end eq ""} {
            stop trace "no hold path in either mode passes $pin"
        }
        set endpoint [keep [get_property $end endpoint]]
        dict set through $pin $endpoint
        record $endpoint $end
    } elseif {[is_scan_pin [dict get $through $pin]]} {
        set endpoint [dict get $through $pin]
        record $endpoint [worst_min_path -through [sta_pin $pin] -to [sta_pin $endpoint]]
    }
}
foreach pin $direct {
    if {[is_scan_pin $pin]} {
        record $pin [worst_min_path -to [sta_pin $pin]]
    }
}

# Endpoints without a hold path in their mode stay in the count as untimed.
set endpoints [lsort -unique [concat $direct [dict values $through]]]
foreach pin $endpoints {
    if {![dict exists $paths $pin]} {
        dict set paths $pin ""
    }
}

# ------------------------------------------------------------------------------
#  Classes
# ------------------------------------------------------------------------------

set classes {
    sram     "SRAM inputs"
    reset    "reset pins"
    scan     "scan inputs (shift)"
    ungated  "ungated to ungated"
    across   "between the two trees"
    banks    "between gated banks"
    bank     "within one gated bank"
    ring     "ring_clk"
    input    "core_clk input ports"
    output   "output ports"
    other    "other"
}

proc launched_by_reset {figures} {
    foreach pattern $::reset_synchronizers {
        if {[string match $pattern [dict get $figures launch]]} {
            return 1
        }
    }
    return 0
}

# Clock relation of a register to register path, named as its class
proc relation {figures} {
    set launch  [dict get $figures launch_bank]
    set capture [dict get $figures capture_bank]
    if {$launch eq "ungated" && $capture eq "ungated"} {
        return ungated
    } elseif {$launch eq "ungated" || $capture eq "ungated"} {
        return across
    } elseif {$launch ne $capture} {
        return banks
    }
    return bank
}

proc endpoint_class {pin figures} {
    set pin_object [sta_pin $pin]
    set owner [expr {[$pin_object is_top_level_port] ? "" : [get_property [$pin_object instance] ref_name]}]
    if {[string match */RESET_B $pin]} {
        return reset
    } elseif {[is_scan_pin $pin]} {
        return scan
    } elseif {$figures ne "" && [launched_by_reset $figures]} {
        return reset
    } elseif {$owner eq $::sram_master} {
        return sram
    } elseif {$owner eq ""} {
        return output
    } elseif {$figures eq ""} {
        return other
    } elseif {"ring_clk" in [list [dict get $figures launch_clock] [dict get $figures capture_clock]]} {
        return ring
    } elseif {[dict get $figures launch_master] eq "port"} {
        return input
    } elseif {[dict get $figures skew] eq "" || [dict get $figures launch_master] eq $::sram_master} {
        return other
    }
    return [relation $figures]
}

set endpoint_class [dict create]
foreach pin $endpoints {
    dict set endpoint_class $pin [endpoint_class $pin [dict get $paths $pin]]
}

# A hold cell goes to the class of the worst timed endpoint it serves.
set cell_class [dict create]
set cell_worst [dict create]
set endpoint_cells [dict create]
set mixed 0
dict for {cell ends} $cell_ends {
    lassign $ends served gates
    foreach pin $gates {
        lappend served [dict get $through $pin]
    }
    set served [lsort -unique $served]
    foreach pin $served {
        dict lappend endpoint_cells $pin $cell
    }
    set worst ""
    set found {}
    foreach pin $served {
        set figures [dict get $paths $pin]
        lappend found [dict get $endpoint_class $pin]
        if {$figures ne "" && ($worst eq "" || [dict get $figures slack] < [dict get $paths $worst slack])} {
            set worst $pin
        }
    }
    if {$worst eq ""} {
        set worst [lindex $served 0]
    }
    if {[llength [lsort -unique $found]] > 1} {
        incr mixed
    }
    dict set cell_class $cell [dict get $endpoint_class $worst]
    dict set cell_worst $cell $worst
}

# ------------------------------------------------------------------------------
#  Figures by class
# ------------------------------------------------------------------------------

proc largest {values} {
    return [expr {$values eq {} ? "" : [tcl::mathfunc::max {*}$values]}]
}

proc smallest {values} {
    return [expr {$values eq {} ? "" : [tcl::mathfunc::min {*}$values]}]
}

proc column {format value} {
    if {$value eq ""} {
        return [format [regsub {\.\d+f$} $format s] -]
    }
    return [format $format $value]
}

set rows {}
set cells_total 0
set endpoints_total 0
foreach {class title} $classes {
    set cells [llength [lsearch -all -exact [dict values $cell_class] $class]]
    set pins [dict keys [dict filter $endpoint_class value $class]]
    set untimed 0
    set skews {}
    set pessimisms {}
    set slacks {}
    set bares {}
    foreach pin $pins {
        set figures [dict get $paths $pin]
        if {$figures eq ""} {
            incr untimed
            continue
        }
        lappend slacks [dict get $figures slack]
        lappend bares [dict get $figures bare]
        if {[dict get $figures skew] ne ""} {
            lappend skews [dict get $figures skew]
            lappend pessimisms [dict get $figures pessimism]
        }
    }
    incr cells_total $cells
    incr endpoints_total [llength $pins]
    lappend rows [list $title $cells [llength $pins] $untimed \
        [expr {$skews eq {} ? "" : [mean $skews]}] [largest $skews] \
        [expr {$pessimisms eq {} ? "" : [mean $pessimisms]}] [smallest $slacks] \
        [expr {$bares eq {} ? "" : [mean $bares]}] [smallest $bares]]
}

if {$cells_total != [llength $hold_insts]} {
    stop classes "the classes hold $cells_total hold cells, the database [llength $hold_insts]"
}
if {$endpoints_total != [llength $endpoints]} {
    stop classes "the classes hold $endpoints_total endpoints, the chains reach [llength $endpoints]"
}

# Scan and data paths between registers together, by clock relation
set relations {
    ungated  "ungated to ungated"
    across   "between the two trees"
    banks    "between gated banks"
    bank     "within one gated bank"
}
set register_classes {scan ungated across banks bank}
set relation_rows {}
foreach {key title} $relations {
    set cells 0
    set scan_cells 0
    set skews {}
    set pessimisms {}
    dict for {cell worst} $cell_worst {
        set figures [dict get $paths $worst]
        set class [dict get $cell_class $cell]
        if {$class ni $register_classes || $figures eq "" || [dict get $figures skew] eq ""
            || [relation $figures] ne $key} {
            continue
        }
        incr cells
        if {$class eq "scan"} {
            incr scan_cells
        }
        lappend skews [dict get $figures skew]
        lappend pessimisms [dict get $figures pessimism]
    }
    lappend relation_rows [list $title $cells $scan_cells \
        [expr {$skews eq {} ? "" : [mean $skews]}] [largest $skews] \
        [expr {$pessimisms eq {} ? "" : [mean $pessimisms]}]]
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set handle [open $report w]
puts $handle "# $database, [file tail $spef], fast corner, func mode (scan inputs in shift)"
puts $handle ""
puts $handle "Hold cells by endpoint class, ns"
puts $handle [format "%-24s %6s %9s %8s %9s %9s %9s %9s %9s %9s" class cells endpoints untimed \
    "skew" "skew" "crpr" "slack" "bare" "bare"]
puts $handle [format "%-24s %6s %9s %8s %9s %9s %9s %9s %9s %9s" "" "" "" "" mean max mean min mean min]
foreach row $rows {
    lassign $row title cells count untimed skew skew_max pessimism slack bare bare_min
    puts $handle [format "%-24s %6d %9d %8d %s %s %s %s %s %s" $title $cells $count $untimed \
        [column %9.3f $skew] [column %9.3f $skew_max] [column %9.3f $pessimism] [column %9.3f $slack] \
        [column %9.3f $bare] [column %9.3f $bare_min]]
}
puts $handle [format "%-24s %6d %9d" total $cells_total $endpoints_total]
puts $handle ""
puts $handle "Skew is the capture clock arrival less the launch clock arrival, and crpr the"
puts $handle "reconvergence credit at the last clock pin both share. Bare is the slack less"
puts $handle "the delay of the hold cells on the path. Untimed endpoints have no hold path"
puts $handle "in their mode, because case analysis holds them constant."
puts $handle ""
puts $handle "Hold cells on register to register paths, by the clock relation of their worst path, ns"
puts $handle [format "%-24s %6s %9s %9s %9s %9s" relation cells "of them" skew skew crpr]
puts $handle [format "%-24s %6s %9s %9s %9s %9s" "" "" scan mean max mean]
foreach row $relation_rows {
    lassign $row title cells scan_cells skew skew_max pessimism
    puts $handle [format "%-24s %6d %9d %s %s %s" $title $cells $scan_cells \
        [column %9.3f $skew] [column %9.3f $skew_max] [column %9.3f $pessimism]]
}
puts $handle ""
puts $handle [format "%-40s %6d" "hold cells serving more than one class" $mixed]
puts $handle [format "%-40s %6d" "logic inputs resolved to an endpoint" [dict size $through]]

set others [dict keys [dict filter $endpoint_class value other]]
if {$others ne {}} {
    puts $handle ""
    puts $handle "Endpoints of class other"
    foreach pin $others {
        set figures [dict get $paths $pin]
        puts $handle [format "  %-60s %s" $pin [expr {$figures eq "" ? "no hold path" : "from [dict get $figures launch]"}]]
    }
}
close $handle

# One line per endpoint, with the hold cells on its chains
set handle [open $listing w]
puts $handle [format "%-8s %8s %8s %8s %8s %-40s %-40s %s" class slack bare skew crpr launch_bank capture_bank "endpoint launch cells"]
foreach pin $endpoints {
    set figures [dict get $paths $pin]
    set served [dict get $endpoint_cells $pin]
    if {$figures eq ""} {
        puts $handle [format "%-8s %8s %8s %8s %8s %-40s %-40s %s - %s" [dict get $endpoint_class $pin] - - - - - - $pin [join $served ,]]
        continue
    }
    puts $handle [format "%-8s %8.3f %8.3f %s %s %-40s %-40s %s %s %s" [dict get $endpoint_class $pin] \
        [dict get $figures slack] [dict get $figures bare] [column %8.3f [dict get $figures skew]] \
        [column %8.3f [dict get $figures pessimism]] [column %s [dict get $figures launch_bank]] \
        [column %s [dict get $figures capture_bank]] $pin [dict get $figures launch] [join $served ,]]
}
close $handle
puts [exec cat $report]

result hold_trace 1 "[llength $hold_insts] hold cells traced to [llength $endpoints] endpoints"
result hold_other [expr {[llength $others] == 0}] [expr {$others eq {} \
    ? "every endpoint falls in a class" : "[llength $others] endpoints fall in no class, listed in [file tail $report]"}]
verdict
