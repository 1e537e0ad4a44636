# ==============================================================================
#  implementation_report.tcl    utilization, clock tree and hold cells
# ==============================================================================

source [file join [file dirname [info script]] rc common.tcl]
start implementation

set database   [setting DATABASE $::flow_build/8_final.odb]
set name       [file rootname [file tail $database]]
set parasitics [setting PARASITICS extracted]
set rc_tables  [setting RC_TABLES $::flow_build/tech/layer_rc.tcl]
set report     $::rc_build/implementation_$name.txt

set advance_low     0.25
set advance_high    0.55
set hold_budget     1300
set skew_limit      0.25
set tree_budget     1400

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $::cell_lib($corner)
    read_liberty -corner $corner $::sram_lib($corner)
}
load_database $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The SRAM clock pins hang on the tree, so a database without a tree shows
# every register on the clock port's own net.
set port_net [$block findNet core_clk]
if {$port_net eq "NULL"} {
    stop tree "$database has no core_clk net"
}
set direct 0
foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
        incr direct
    }
}
if {$direct > 8} {
    stop tree "$direct registers sit on the core_clk port net, so $database holds no clock tree"
}
load_mode 1

switch $parasitics {
    extracted {
        if {[routed_nets] eq {}} {
            stop routing "$database holds no detailed routing to take extracted parasitics"
        }
        # Sign-off's own parasitics, so that the figures are those of the
        # run that judged the database
        set signoff_out [setting SIGNOFF_OUT build/signoff/vpd]
        foreach corner {slow fast} {
            set spef [lindex [glob -nocomplain $signoff_out/parasitics/${corner}_*.spef] 0]
            if {$spef eq ""} {
                stop parasitics "no $corner parasitics in $signoff_out/parasitics"
            }
            set divider /
            catch {set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]}
            sta::set_path_divider $divider
            read_spef -corner $corner $spef
            sta::set_path_divider /
        }
        set gaps [parasitic_gaps]
        result parasitics [expr {$gaps == 0}] "$gaps loaded nets have no parasitics"
    }
    placement {
        foreach table $rc_tables {
            check_table $table
            source $table
        }
        estimate_parasitics -placement
    }
    default {
        stop parasitics "PARASITICS is '$parasitics', not extracted or placement"
    }
}

# ------------------------------------------------------------------------------
#  Utilization
# ------------------------------------------------------------------------------

proc microns2 {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set width  [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

set cell_area 0.0
set cell_count 0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns2 [$inst getBBox]]}]
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        incr cell_count
    }
}
set core_area [microns2 [$block getCoreArea]]

# Each SRAM's keep-out is the placement blockage that holds it. Overlaps
# between keep-outs are counted once. The floorplan rounds the blockage to the
# database unit, so an edge may fall a few units inside the SRAM's.
set slack 10
set keepouts {}
foreach sram $srams {
    set box [$sram getBBox]
    set found ""
    foreach blockage [$block getBlockages] {
        set zone [$blockage getBBox]
        if {[$zone xMin] <= [$box xMin] + $slack && [$zone yMin] <= [$box yMin] + $slack
            && [$zone xMax] >= [$box xMax] - $slack && [$zone yMax] >= [$box yMax] - $slack} {
            set found [list [$zone xMin] [$zone yMin] [$zone xMax] [$zone yMax]]
        }
    }
    if {$found eq ""} {
        stop keepout "[$sram getName] has no placement blockage around it"
    }
    lappend keepouts $found
}
set keepout_area 0.0
foreach zone $keepouts index [lsearch -all $keepouts *] {
    lassign $zone x1 y1 x2 y2
    set keepout_area [expr {$keepout_area + double($x2 - $x1) * ($y2 - $y1)}]
    foreach other [lrange $keepouts [expr {$index + 1}] end] {
        set keepout_area [expr {$keepout_area - [overlap $zone $other]}]
    }
}
set keepout_area [expr {$keepout_area / ($dbu * $dbu)}]

set utilization      [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_halo [expr {100.0 * ($cell_area + $keepout_area) / $core_area}]

# ------------------------------------------------------------------------------
#  Clock latency
# ------------------------------------------------------------------------------

# Register latencies midway between early and late arrival, per clock and
# corner, as the port budgets count them.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set clock_rows {}
foreach clock {core_clk ring_clk} {
    if {![dict exists $latencies $clock]} {
        stop latency "no register latency for $clock"
    }
    foreach corner {slow fast} {
        set values {}
        dict for {pin corners} [dict get $latencies $clock] {
            if {[dict exists $corners $corner]} {
                lappend values [expr {[dict get $corners $corner] * 1e9}]
            }
        }
        if {$values eq {}} {
            stop latency "no $clock register latency at $corner"
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        lappend clock_rows [list $clock $corner [llength $values] $mean $low $high [expr {$high - $low}]]
    }
}

# ------------------------------------------------------------------------------
#  SRAM clock advance
# ------------------------------------------------------------------------------

# Registers around an SRAM are those on the nets of its signal pins, looked
# for through buffers and delay cells, since each read-data pin has its own
# buffer and hold repair adds delay cells.
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

set sram_rows {}
set late_srams {}
foreach sram $srams {
    set registers {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm isClocked]} {
            continue
        }
        set pending [list $net]
        for {set depth 0} {$depth < 12 && [llength $pending]} {incr depth} {
            set next {}
            foreach net $pending {
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {$inst eq $sram} {
                        continue
                    }
                    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                        lappend registers [$inst getName]
                    } elseif {[is_buffer $inst]} {
                        set far_net [[$inst findITerm [expr {[$other isOutputSignal] ? "A" : "X"}]] getNet]
                        if {$far_net ne "NULL"} {
                            lappend next $far_net
                        }
                    }
                }
            }
            set pending $next
        }
    }
    set registers [lsort -unique $registers]
    set clock_pin [sta::find_pin [$sram getName]/A_CLK]
    if {$clock_pin eq "NULL" || $registers eq {}} {
        stop sram "[$sram getName] has no clock pin or no register on its pins"
    }
    set own [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] core_clk]
    set row [list [$sram getName] [llength $registers]]
    foreach corner {slow fast} {
        set values {}
        foreach register $registers {
            set pin [sta::find_pin $register/CLK]
            if {$pin ne "NULL" && [dict exists $latencies core_clk $pin $corner]} {
                lappend values [dict get $latencies core_clk $pin $corner]
            }
        }
        if {$values eq {}} {
            stop sram "no core_clk latency on the registers around [$sram getName]"
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]
        set sram_latency [expr {[dict get $own $corner] * 1e9}]
        lappend row $sram_latency $mean [expr {$mean - $sram_latency}]
    }
    if {[lindex $row 4] < $advance_low || [lindex $row 4] > $advance_high} {
        lappend late_srams [format "%s %.3f" [lindex $row 0] [lindex $row 4]]
    }
    lappend sram_rows $row
}

# ------------------------------------------------------------------------------
#  SRAM path slack
# ------------------------------------------------------------------------------

# The advance helps the read path and the input hold, and costs the read hold
# and the input setup. The worst slack of each shows how far it may move.
proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {$paths eq {}} {
        stop sram_paths "no timed path for $args"
    }
    return [get_property [lindex $paths 0] slack]
}

set slack_rows {}
foreach sram $srams {
    set name [$sram getName]
    set clock_pin [get_pins $name/A_CLK]
    set inputs {}
    foreach pin [get_pins $name/A_*] {
        if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "$name/A_CLK"} {
            lappend inputs $pin
        }
    }
    lappend slack_rows [list $name \
        [worst_slack -from $clock_pin -path_delay max -corner slow] \
        [worst_slack -from $clock_pin -path_delay min -corner fast] \
        [worst_slack -to $inputs -path_delay max -corner slow] \
        [worst_slack -to $inputs -path_delay min -corner slow] \
        [worst_slack -to $inputs -path_delay min -corner fast]]
}

# ------------------------------------------------------------------------------
#  Hold cells
# ------------------------------------------------------------------------------

set hold_counts [dict create]
set hold_named 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::hold_cells && ![string match spare_* [$inst getName]]} {
        dict incr hold_counts $master
        if {[string match hold* [$inst getName]]} {
            incr hold_named
        }
    }
}
set hold_total [tcl::mathop::+ 0 {*}[dict values $hold_counts]]

# ------------------------------------------------------------------------------
#  Clock tree cells
# ------------------------------------------------------------------------------

# The tree builder, the bank rebuild, the fanout split and the ECO's clones
# name their cells clk* or delaybuf*.
set tree_counts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(clk[a-z]+|delaybuf)} $name -> kind]} {
        dict incr tree_counts $kind
    }
}
set tree_total [tcl::mathop::+ 0 {*}[dict values $tree_counts]]
if {$tree_total == 0} {
    stop tree "no clock tree cell (clk*, delaybuf*) in $database"
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set handle [open $report w]
puts $handle "# $database, $parasitics parasitics"
puts $handle ""
puts $handle "Utilization"
puts $handle [format "%-34s %12d" "standard cells" $cell_count]
puts $handle [format "%-34s %12.0f" "standard cell area um2" $cell_area]
puts $handle [format "%-34s %12.0f" "SRAM area um2" $macro_area]
puts $handle [format "%-34s %12.0f" "SRAM area with keep-outs um2" $keepout_area]
puts $handle [format "%-34s %12.0f" "core area um2" $core_area]
puts $handle [format "%-34s %11.1f%%" "utilization" $utilization]
puts $handle [format "%-34s %11.1f%%" "utilization with keep-outs" $utilization_halo]
puts $handle ""
puts $handle "Register clock latency, ns"
puts $handle [format "%-10s %-6s %9s %9s %9s %9s %9s" clock corner registers mean min max skew]
foreach row $clock_rows {
    puts $handle [format "%-10s %-6s %9d %9.3f %9.3f %9.3f %9.3f" {*}$row]
}
puts $handle ""
puts $handle "SRAM clock against the registers on its pins, ns"
puts $handle [format "%-36s %5s %9s %9s %9s %9s %9s %9s" SRAM regs "slow sram" "slow regs" advance "fast sram" "fast regs" advance]
foreach row $sram_rows {
    puts $handle [format "%-36s %5d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" {*}$row]
}
puts $handle ""
puts $handle "SRAM path slack, ns"
puts $handle [format "%-36s %11s %11s %11s %11s %11s" SRAM "read setup" "read hold" "in setup" "in hold" "in hold"]
puts $handle [format "%-36s %11s %11s %11s %11s %11s" "" slow fast slow slow fast]
foreach row $slack_rows {
    puts $handle [format "%-36s %11.3f %11.3f %11.3f %11.3f %11.3f" {*}$row]
}
puts $handle ""
puts $handle "Hold cells"
dict for {master count} $hold_counts {
    puts $handle [format "%-34s %12d" $master $count]
}
puts $handle [format "%-34s %12d" "named by hold repair" $hold_named]
puts $handle [format "%-34s %12d" total $hold_total]
puts $handle ""
puts $handle "Clock tree cells"
dict for {kind count} $tree_counts {
    puts $handle [format "%-34s %12d" $kind $count]
}
puts $handle [format "%-34s %12d" total $tree_total]
close $handle
puts [exec cat $report]

result utilization 1 [format "%.1f%% of the core, %.1f%% with the SRAM keep-outs" $utilization $utilization_halo]
foreach row $clock_rows {
    lassign $row clock corner count mean low high skew
    result latency_${clock}_$corner 1 [format "mean insertion %.3f ns, skew %.3f ns over %d registers" $mean $skew $count]
}
result sram_advance [expr {$late_srams eq {}}] [expr {$late_srams eq {} \
    ? [format "every SRAM clock leads its registers by %.2f to %.2f ns at slow" $advance_low $advance_high] \
    : "outside $advance_low to $advance_high ns at slow: [join $late_srams {, }]"}]
set core_skew [lindex [lsearch -inline -index 1 [lsearch -all -inline -index 0 $clock_rows core_clk] slow] 6]
result clock_skew [expr {$core_skew <= $skew_limit}] [format "core_clk skew %.3f ns at slow over all registers (at most %.2f)" $core_skew $skew_limit]
result tree_cells [expr {$tree_total <= $tree_budget}] [format "%d clock tree cells (at most %d)" $tree_total $tree_budget]
result hold_cells [expr {$hold_total <= $hold_budget}] [format "%d hold cells, %d of them named by hold repair (at most %d)" $hold_total $hold_named $hold_budget]
verdict
