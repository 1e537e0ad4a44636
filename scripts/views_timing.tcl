# ==============================================================================
#  views_timing.tcl    port timing of the hand-off views against sign-off
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {item detail} {
    puts [format "%-5s %-12s %s" FAIL $item $detail]
    exit 1
}

set flow_build  [setting FLOW_BUILD build/flow]
set views       [setting VIEWS $flow_build/views]
set models      [setting MODELS $views]
set signoff_out [setting SIGNOFF_OUT build/signoff/vpd]
set results     [setting VIEWS_TIMING build/views_timing]
set top         [setting TOP vpd]
set corners     [setting VIEWS_CORNERS {slow typ fast}]
set modes       [setting VIEWS_MODES {func shift}]

# ------------------------------------------------------------------------------
#  Sessions
# ------------------------------------------------------------------------------

# Run from tclsh, the script starts the OpenROAD sessions and then writes the
# comparison. Every session holds one corner only, because with several
# loaded the fast view takes slow delays. For each corner and mode one
# session times the views and one measures the clock at sign-off's reference
# registers, and for each corner flow/model_reading.tcl times the block
# Liberty as the chip reads it.
if {[info commands ::read_liberty] eq ""} {
    file mkdir $results
    set reading [file join [file dirname [info script]] .. flow model_reading.tcl]
    foreach corner $corners {
        foreach mode $modes {
            foreach session {views signoff} {
                set ::env(VIEWS_SESSION) $session
                set ::env(VIEWS_CORNER)  $corner
                set ::env(VIEWS_MODE)    $mode
                set log $results/views_timing_${session}_${mode}_$corner.log
                if {[catch {exec [setting OPENROAD openroad] -no_init -no_splash -exit -threads [setting THREADS 2] \
                        -log $log [info script] >@ stdout 2>@ stderr}]} {
                    stop session "the $session session of $corner $mode failed (log $log)"
                }
            }
        }
        foreach swap {signoff kit} {
            set ::env(VIEWS_SESSION)  swap
            set ::env(VIEWS_CORNER)   $corner
            set ::env(VIEWS_MODE)     func
            set ::env(VIEWS_SWAP_LIB) $swap
            set log $results/views_timing_swap_${swap}_$corner.log
            file delete $results/views_swap_${corner}_$swap.txt
            if {[catch {exec [setting OPENROAD openroad] -no_init -no_splash -exit -threads [setting THREADS 2] \
                    -log $log [info script] >@ stdout 2>@ stderr}]} {
                stop session "the swap session of $corner with the $swap Liberty failed (log $log)"
            }
        }
        set ::env(CORNER)      $corner
        set ::env(MODEL)       $models/${top}_$corner.lib
        set ::env(ABSTRACT)    $views/$top.lef
        set ::env(CONSTRAINTS) $views/${top}_func.sdc
        set ::env(READING)     $results/views_liberty_$corner.txt
        set ::env(FLOW_BUILD)  $flow_build
        set log $results/views_timing_liberty_$corner.log
        file delete $::env(READING)
        if {[catch {exec [setting OPENROAD openroad] -no_init -no_splash -exit -threads 1 -log $log $reading \
                >@ stdout 2>@ stderr}]} {
            stop liberty "the reading of $::env(MODEL) failed (log $log)"
        }
    }
    set compare [file join [file dirname [info script]] doc views_compare.py]
    set ::env(VIEWS_CORNERS) $corners
    set ::env(VIEWS_MODES)   $modes
    if {[catch {exec [setting PYTHON python3] $compare $views $signoff_out $results >@ stdout 2>@ stderr}]} {
        stop compare "$compare failed"
    }
    exit 0
}

set corner [setting VIEWS_CORNER ""]
if {$corner ni {slow typ fast}} {
    stop corner "VIEWS_CORNER is '$corner', not one of slow typ fast"
}
set session [setting VIEWS_SESSION views]
if {$session ni {views signoff swap}} {
    stop session "VIEWS_SESSION is '$session', not views, signoff or swap"
}
set mode [setting VIEWS_MODE ""]
if {$mode ni {func shift}} {
    stop mode "VIEWS_MODE is '$mode', not func or shift"
}
set record [lindex [glob -nocomplain $signoff_out/timing/$mode/${corner}_*/sta.tsv] 0]
if {$record eq ""} {
    stop signoff "no $corner corner in $signoff_out/timing/$mode"
}
file mkdir $results

# ------------------------------------------------------------------------------
#  Sign-off's reference arrivals
# ------------------------------------------------------------------------------

# Sign-off records only the midpoint of early and late arrival at the
# register that its port budgets refer to, while setup checks count from the
# late arrival and hold checks from the early one. Both are measured here
# with sign-off's own Liberty, database, parasitics and constraints of the
# corner, as its timing script names them, and the midpoint must come out as
# recorded.
if {$session in {signoff swap}} {

    # Sign-off's own files of the corner
    set folder [file dirname $record]
    set handle [open $folder/sta.tcl]
    set script [read $handle]
    close $handle
    if {![regexp {\nset ::so::libs \[list ([^\]]+)\]} $script -> libraries]
        || ![regexp {\nset ::so::odb "([^"]+)"} $script -> database]
        || ![regexp {\nset ::so::spef "([^"]*)"} $script -> parasitics]} {
        stop signoff "$folder/sta.tcl names no Liberty, database or parasitics"
    }
    foreach path [concat $libraries [list $database $parasitics $folder/effective.sdc]] {
        if {![file exists $path]} {
            stop signoff "no $path"
        }
    }

    # The swap session reads the kit's cell Liberty in place of sign-off's
    set swap [setting VIEWS_SWAP_LIB signoff]
    if {$session eq "swap" && $swap eq "kit"} {
        if {![file exists $flow_build/tech/tech.tcl]} {
            stop tech "no $flow_build/tech/tech.tcl"
        }
        source $flow_build/tech/tech.tcl
        set cells [lsearch -all -glob $libraries *sg13g2_stdcell_*]
        if {[llength $cells] != 1 || ![file exists $::cell_lib($corner)]} {
            stop swap "$folder/sta.tcl names [llength $cells] cell Liberty files, or no $::cell_lib($corner)"
        }
        lset libraries [lindex $cells 0] $::cell_lib($corner)
    } elseif {$swap ni {signoff kit}} {
        stop swap "VIEWS_SWAP_LIB is '$swap', not signoff or kit"
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_db $database

    # Sign-off wrote its constraints in ns and fF.
    set_cmd_units -time ns -capacitance fF
    read_sdc $folder/effective.sdc
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $parasitics] 1]
    read_spef $parasitics
    sta::set_path_divider /

    source /opt/signoff/sdc.tcl

    # Worst slack of each interface and check on sign-off's own database,
    # parasitics and constraints, with sign-off's cell Liberty or the kit's:
    # their difference is what the Liberty alone gives.
    if {$session eq "swap"} {
        set rows {}
        foreach {interface patterns} {in_* {in_*} out_* {out_*} ring_in_* {ring_in_*} ring_out_* {ring_out_*}
                                      scan_* {scan_in* scan_out*}} {
            foreach {check side} {setup max hold min late max early min} {
                set ports [get_ports -quiet $patterns -filter [expr {$check in {setup hold} ? "direction == input"
                                                                                          : "direction == output"}]]
                if {$ports eq ""} {
                    continue
                }
                set worst ""
                foreach port $ports {
                    set option [expr {$check in {setup hold} ? "-from" : "-to"}]
                    foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 \
                                     -endpoint_path_count 1] {
                        set slack [sta::time_sta_ui [$end slack]]
                        if {$worst eq "" || $slack < $worst} {
                            set worst $slack
                        }
                    }
                }
                if {$worst eq ""} {
                    stop swap "no $check path of $interface"
                }
                lappend rows [format "swap %-10s %-5s %.4f" $interface $check $worst]
            }
        }
        set path $results/views_swap_${corner}_$swap.txt
        set handle [open $path w]
        puts $handle "# $corner corner, func mode: worst slack of each interface on sign-off's database, parasitics and\
            constraints, with $swap cell Liberty; ns"
        puts $handle [join $rows "\n"]
        puts $handle "end"
        close $handle
        puts "views_timing: $corner worst slacks with the $swap cell Liberty in $path"
        exit 0
    }

    # Early and late arrival at each reference register
    sta::worst_slack_cmd max
    set rows {}
    set handle [open $record]
    foreach line [split [read $handle] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "reference"} {
            continue
        }
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
            stop signoff "unparsed line in $record: $line"
        }
        lassign $fields kind clock name recorded
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            stop signoff "$record refers to $name, which is not in $database"
        }
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
                    lappend times [sta::time_sta_ui $time]
                }
            }
        }
        if {[llength $times] != 2} {
            stop signoff "no early and late $clock arrival at $name"
        }
        lassign $times early late
        set middle [expr {($early + $late) / 2}]
        if {abs($middle - $recorded) > 0.0005} {
            stop signoff [format "%s arrival at %s is %.4f ns here and %.4f ns in %s" $clock $name $middle $recorded $record]
        }
        lappend rows [format "reference %-9s %s %.4f %.4f %.4f" $clock $name $early $late $recorded]
    }
    close $handle
    if {[llength $rows] != 2} {
        stop signoff "$record names [llength $rows] reference registers, not one for each clock"
    }

    set path $results/views_reference_${mode}_$corner.txt
    set handle [open $path w]
    puts $handle "# $corner corner, $mode mode: early, late and recorded mean arrival at sign-off's reference registers; ns"
    puts $handle [join $rows "\n"]
    puts $handle "end"
    close $handle
    puts "views_timing: $corner $mode reference arrivals in $path"
    exit 0
}

# ------------------------------------------------------------------------------
#  Views of one corner
# ------------------------------------------------------------------------------

if {![file exists $flow_build/tech/tech.tcl]} {
    stop tech "no $flow_build/tech/tech.tcl"
}
source $flow_build/tech/tech.tcl

set netlist     $views/$top.v
set parasitics  $views/${top}_$corner.spef
set constraints $views/${top}_$mode.sdc
foreach path [list $netlist $parasitics $constraints $::cell_lib($corner) $::sram_lib($corner)] {
    if {![file exists $path]} {
        stop views "no $path"
    }
}

# Views with the kit Liberty
read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
read_liberty $::cell_lib($corner)
read_liberty $::sram_lib($corner)
read_verilog $netlist
link_design $top

# The SDC is read with its driving cells held back, and its derates recorded,
# so that the ports can be timed as the model is written and then in full.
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
read_sdc $constraints
rename ::set_driving_cell  {}
rename ::set_timing_derate {}
rename ::views_set_driving_cell  ::set_driving_cell
rename ::views_set_timing_derate ::set_timing_derate
if {$::drivers eq {} || $::derates eq {}} {
    stop views "$constraints sets no driving cell or no derate"
}

set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $parasitics

# The tree's dummy loads drive no net, so only drivers with loads count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text]} {
    stop views "the annotation report of $parasitics has no count"
}
foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin net] ne "NULL"
        && [llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]] > 0} {
        stop views "$name drives loads without parasitics in $parasitics"
    }
}

# ------------------------------------------------------------------------------
#  Port figures
# ------------------------------------------------------------------------------

# Ports of each interface
set interfaces {
    in_*       {in_*}
    out_*      {out_*}
    ring_in_*  {ring_in_*}
    ring_out_* {ring_out_*}
    scan_*     {scan_in* scan_out*}
}
set ::ports {}
dict for {interface patterns} $interfaces {
    foreach port [get_ports $patterns] {
        dict set ::ports [get_full_name $port] [list $interface $port [get_property $port direction]]
    }
}

# A port's figure in the model's terms: setup and hold count from the clock
# edge at the clock pin, clock-to-output is the arrival at the output pin.
# Inputs count from the external arrival, so a port driver's own delay is
# in the figure.
proc figure {end check} {
    set arrival [$end data_arrival_time]
    if {$check in {late early}} {
        return [sta::time_sta_ui $arrival]
    }
    set start   [get_property [lindex [get_property $end points] 0] arrival]
    set delay   [expr {[sta::time_sta_ui $arrival] - $start}]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set margin  [sta::time_sta_ui [$end margin]]
    if {$check eq "setup"} {
        return [expr {$delay - $latency + $margin}]
    }
    return [expr {$latency + $margin - $delay}]
}

proc worse {check old new} {
    if {$old eq ""} {
        return $new
    }
    return [expr {$check eq "early" ? min($old, $new) : max($old, $new)}]
}

# Worst figure of every port and check over all its paths, as port ->
# {clock {check value}}. Both clocks of a path must be the port's own, since
# sign-off's slacks are turned into figures with the port's own budget.
proc port_figures {} {
    set figures [dict create]
    dict for {name entry} $::ports {
        lassign $entry interface port direction
        foreach {check side} {setup max hold min late max early min} {
            if {($direction eq "input") != ($check in {setup hold})} {
                continue
            }
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            }
            set value ""
            set endpoint ""
            foreach end $ends {
                if {![$end is_check] && ![$end is_output_delay]} {
                    continue
                }
                set launch  [sta::get_full_name [get_property $end startpoint_clock]]
                set capture [sta::get_full_name [$end target_clk]]
                if {$launch ne $capture} {
                    stop paths "$name has a $side path from $launch to $capture"
                }
                set new [worse $check $value [figure $end $check]]
                if {$new ne $value} {
                    set value $new
                    set endpoint [get_full_name [$end pin]]
                }
            }
            if {$value eq ""} {
                stop paths "$name has no $check path"
            }
            dict set figures $name clock $capture
            dict set figures $name $check $value
            dict set figures $name endpoint_$check $endpoint
        }
    }
    return $figures
}

# The same figures over the paths that sign-off lists: the worst path to
# every endpoint, so that an input counts only where it starts that path.
proc listed_figures {} {
    set figures [dict create]
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
            set start [get_full_name [get_property $end startpoint]]
            set finish [get_full_name [$end pin]]
            if {[dict exists $::ports $start] && [$end is_check]} {
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                set name $start
            } elseif {[dict exists $::ports $finish] && [$end is_output_delay]} {
                set check [expr {$side eq "max" ? "late" : "early"}]
                set name $finish
            } else {
                continue
            }
            set old [expr {[dict exists $figures $name $check] ? [dict get $figures $name $check] : ""}]
            dict set figures $name $check [worse $check $old [figure $end $check]]
        }
    }
    return $figures
}

# As the model is written: no derate and no port drivers
unset_timing_derate
set plain [port_figures]

# Derates only
foreach derate $::derates {
    set_timing_derate {*}$derate
}
set derated [port_figures]

# The views in full. A driver set after the parasitics is timed wrongly until
# they are read again.
foreach driver $::drivers {
    set_driving_cell {*}$driver
}
read_spef $parasitics
set block  [port_figures]
set listed [listed_figures]

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------

# Output loads, then every port and check
set path $results/views_timing_${mode}_$corner.txt
set handle [open $path w]
puts $handle "# $corner corner, $mode mode: kit Liberty, $netlist, $parasitics, $constraints; ns and pF"
puts $handle "# port rows: plain (no derate, no driver), derated, block (the SDC in full), listed (paths that sign-off lists),\
    endpoint of the block figure's path"
dict for {name entry} $::ports {
    lassign $entry interface port direction
    if {$direction eq "output"} {
        puts $handle [format "load %s %.4f" $name [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
    }
}
dict for {name entry} $::ports {
    lassign $entry interface port direction
    set checks [expr {$direction eq "input" ? {setup hold} : {late early}}]
    foreach check $checks {
        set row [list port $interface $name [dict get $block $name clock] $check]
        foreach figures [list $plain $derated $block] {
            lappend row [format %.4f [dict get $figures $name $check]]
        }
        if {[dict exists $listed $name $check]} {
            lappend row [format %.4f [dict get $listed $name $check]]
        } else {
            lappend row -
        }
        lappend row [dict get $block $name endpoint_$check]
        puts $handle [join $row " "]
    }
}
puts $handle "end"
close $handle
puts "views_timing: $corner $mode figures of [dict size $::ports] ports in $path"
