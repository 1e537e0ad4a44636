# ==============================================================================
#  attempt_coupling.tcl    estimate with per-net coupling factors against extraction
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
start rc_coupling

set database [setting DATABASE $::flow_build/8_final.odb]
set spef     [setting SPEF $::rc_build/[file rootname [file tail $database]].slow.spef]
set table    [setting RC_TABLE flow/layer_rc_fitted.tcl]
set factors  [setting NET_FACTORS ""]
set estimate $::rc_build/coupling_estimate.spef
set report   $::rc_build/coupling.txt

check_table $table
if {$factors eq ""} {
    stop factors "NET_FACTORS names no file of per-net capacitance factors"
}
foreach path $factors {
    if {![file exists $path]} {
        stop factors "no per-net factors at $path"
    }
}
suppress_message STA 1010

# ------------------------------------------------------------------------------
#  Database
# ------------------------------------------------------------------------------

load_corner slow
load_database $database
set routed [routed_nets]
if {$routed eq {}} {
    stop routing "$database holds no detailed routing"
}
if {![grt::have_routes]} {
    stop routing "$database holds no global routes to estimate from"
}
load_mode 1
set long_nets [long_nets $routed $::min_length_um]
if {$long_nets eq {}} {
    stop nets "no routed net is longer than $::min_length_um um"
}

# ------------------------------------------------------------------------------
#  Extracted reference
# ------------------------------------------------------------------------------

read_extracted $spef
set extracted_wns [worst_setup_ns]
set reference [stage_figures $long_nets]
set ranked [worst_endpoints [endpoint_slacks]]

# Stage error deviation of the parasitics now loaded, in the same terms as
# correlation_figures.
proc error_spread {reference long_nets} {
    set trial [stage_figures $long_nets]
    set errors {}
    dict for {net_name values} $reference {
        set delay [lindex $values 0]
        if {$delay > 0.0 && [dict exists $trial $net_name]} {
            lappend errors [expr {[lindex [dict get $trial $net_name] 0] / $delay - 1.0}]
        }
    }
    return [list [llength $errors] [deviation $errors]]
}

proc figures_row {label reference ranked long_nets} {
    set figures [correlation_figures $reference $ranked $long_nets]
    lassign [error_spread $reference $long_nets] count spread
    return [list $label $count [dict get $figures nets] [dict get $figures net_bias] $spread \
        [dict get $figures endpoints] [dict get $figures bias] [dict get $figures spread] \
        [dict get $figures largest] [worst_setup_ns]]
}

# ------------------------------------------------------------------------------
#  Estimate as the flow makes it
# ------------------------------------------------------------------------------

source $table
estimate_parasitics -global_routing -spef_file $estimate
if {![file exists $estimate]} {
    stop estimate "estimate_parasitics wrote no SPEF to $estimate"
}
set rows [list [figures_row [file tail $table] $reference $ranked $long_nets]]

# ------------------------------------------------------------------------------
#  Estimate with per-net factors
# ------------------------------------------------------------------------------

# Copy of a SPEF with every capacitance of a net scaled by its factor. Names
# are compared without backslashes, because the writer escapes more than the
# database does.
#
# The estimate's SPEF writer gives each net its full total but leaves out the
# capacitance of some nodes (38 pF over run 10), and a plain read back times
# lighter than the estimate. The missing part is put back on the first
# capacitance node before scaling.
proc scale_capacitance {input output factors} {
    set handle [open $input]
    fconfigure $handle -buffersize 1048576
    set writer [open $output w]
    fconfigure $writer -buffersize 1048576
    set names [dict create]
    set section header
    set scale 1.0
    set matched 0
    set restored 0.0
    while {[gets $handle line] >= 0} {
        if {$section eq "cap" && [string index $line 0] ne "*" && [string trim $line] ne ""} {
            set words [split [string trim $line]]
            lappend cap_lines $words
            set cap_sum [expr {$cap_sum + [lindex $words end]}]
            continue
        }
        if {$section eq "cap"} {
            set missing [expr {$total - $cap_sum}]
            foreach words $cap_lines {
                set value [lindex $words end]
                if {$missing > 0.0} {
                    set value [expr {$value + $missing}]
                    set restored [expr {$restored + $missing}]
                    set missing 0.0
                }
                puts $writer "[join [lrange $words 0 end-1]] [expr {$value * $scale}]"
            }
            set section net
        }
        switch -- [lindex [split $line] 0] {
            *NAME_MAP {
                set section map
            }
            *D_NET {
                lassign [split $line] word net total
                set plain [string map {\\ ""} [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]]
                set scale 1.0
                if {[dict exists $factors $plain]} {
                    set scale [dict get $factors $plain]
                    incr matched
                }
                puts $writer "*D_NET $net [expr {$total * $scale}]"
                set section net
                continue
            }
            *CAP {
                set section cap
                set cap_lines {}
                set cap_sum 0.0
            }
            *RES -
            *CONN -
            *END {
                set section net
            }
            default {
                if {$section eq "map" && [regexp {^(\S+)\s+(\S+)} $line -> index net_name]} {
                    dict set names $index $net_name
                }
            }
        }
        puts $writer $line
    }
    close $handle
    close $writer
    puts [format "%s: %d nets scaled, %.3f pF of left-out node capacitance put back" [file tail $output] $matched $restored]
    return $matched
}

foreach path $factors {
    set net_factors [dict create]
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 2} {
            dict set net_factors [string map {\\ ""} [lindex $line 0]] [lindex $line 1]
        }
    }
    close $handle
    set scaled $::rc_build/coupling_[file rootname [file tail $path]].spef
    set matched [scale_capacitance $estimate $scaled $net_factors]
    if {$matched < 0.9 * [dict size $net_factors]} {
        stop factors "only $matched of [dict size $net_factors] nets in $path are in the estimate"
    }
    read_extracted $scaled
    lappend rows [figures_row [file tail $path] $reference $ranked $long_nets]
    file delete $scaled
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set handle [open $report w]
puts $handle "# $database, slow corner, global routing estimate against [file tail $spef], extracted wns [format %.3f $extracted_wns] ns"
puts $handle [format "%-28s %6s %8s %8s %8s %8s %9s %9s %9s %9s" parasitics nets within mean spread ends "mean ns" "dev ns" "worst ns" "wns ns"]
foreach row $rows {
    lassign $row label count share bias spread ends mean_gap gap_spread largest wns
    puts $handle [format "%-28s %6d %7.1f%% %+7.1f%% %7.1f%% %8d %+9.3f %9.3f %+9.3f %+9.3f" $label $count \
        [expr {100.0 * $share}] [expr {100.0 * $bias}] [expr {100.0 * $spread}] $ends $mean_gap $gap_spread $largest $wns]
}
close $handle
puts [exec cat $report]
verdict
