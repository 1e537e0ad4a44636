# ==============================================================================
#  scan.tcl    scan flop swap and chain stitching by location
# ==============================================================================

set ::scan_core_chains 7
set ::scan_ring_chain  7
set ::scan_strip       20.0

# ------------------------------------------------------------------------------
#  Helpers
# ------------------------------------------------------------------------------

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "scan: [$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

# Walks from a clock pin back through clock gates, buffers and inverters to
# the clock port that drives it.
proc scan_clock_root {inst} {
    set net [scan_pin_net $inst CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set net [scan_pin_net $cell CLK]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [scan_pin_net $cell A]
        } else {
            return ""
        }
    }
    return ""
}

# First stages of the two-flop synchronizers, recognized by the register name
# of the sync2 wrapper.
proc scan_is_first_stage {inst} {
    return [regexp {(^|[./])meta(\\?\[|\$|$)} [$inst getName]]
}

# ------------------------------------------------------------------------------
#  Swap
# ------------------------------------------------------------------------------

# The scan twin has two more pins, so odb cannot swap the master in place. Each
# flop is rebuilt under its own name with the same connections.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan_port_net scan_en]
    array set twin $::scan_swap
    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![info exists twin($plain)]} {
            continue
        }
        set master [$db findMaster $twin($plain)]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped to their scan twins"
    return $count
}

# ------------------------------------------------------------------------------
#  Stitching
# ------------------------------------------------------------------------------

proc scan_location {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Orders flops along strips of fixed height, alternating direction, so that
# each hop stays short.
proc scan_serpentine {items ascending} {
    set keyed {}
    foreach item $items {
        lassign [lindex $item 1] x y
        set strip [expr {int(floor($y / $::scan_strip))}]
        if {!$ascending} {
            set strip [expr {-$strip}]
        }
        set along [expr {($strip % 2) ? -$x : $x}]
        lappend keyed [list $strip $along [lindex $item 0]]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# A chain climbs the west half of its band and returns down the east half, so
# that it starts and ends near the scan pins on the south edge.
proc scan_order {items} {
    set by_x [lsort -real -index 0 [lmap item $items {list [lindex $item 1 0] $item}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
    set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
    set chain [concat [scan_serpentine $west 1] [scan_serpentine $east 0]]

    # Never end on a synchronizer's first stage.
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![scan_is_first_stage [lindex $chain $index]]} {
            set last [lindex $chain $index]
            set chain [lreplace $chain $index $index]
            lappend chain $last
            break
        }
    }
    return $chain
}

proc scan_connect {chain index} {
    set block [ord::get_db_block]
    set previous [scan_port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            $scd disconnect
        }
        $scd connect $previous
        set previous [scan_pin_net $inst Q]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[llength [$block getNets]]"]
            [$inst findITerm Q] connect $previous
        }
    }

    # The RTL ties the output low; the tie cell goes once the port moves.
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    $bterm connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set cell [$iterm getInst]
            if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
                odb::dbInst_destroy $cell
            }
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
}

proc scan_stitch {report} {
    set block [ord::get_db_block]
    set core {}
    set ring {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [lindex $::scan_swap 1]} {
            continue
        }
        set item [list $inst [scan_location $inst]]
        switch -- [scan_clock_root $inst] {
            core_clk { lappend core $item }
            ring_clk { lappend ring $item }
            default  { error "scan: no clock port found for [$inst getName]" }
        }
    }
    if {[llength $core] < $::scan_core_chains || [llength $ring] == 0} {
        error "scan: [llength $core] core_clk and [llength $ring] ring_clk flops"
    }

    # Core flops split into equal bands by x, so chain lengths differ by one.
    set by_x [lsort -real -index 0 [lmap item $core {list [lindex $item 1 0] $item}]]
    set total [llength $by_x]
    set chains {}
    for {set index 0} {$index < $::scan_core_chains} {incr index} {
        set first [expr {$index * $total / $::scan_core_chains}]
        set last  [expr {($index + 1) * $total / $::scan_core_chains - 1}]
        set band [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
        lappend chains [scan_order $band]
    }
    lappend chains [scan_order $ring]

    set handle [open $report w]
    puts $handle [format "%-6s %-9s %7s  %-40s %s" chain clock length first last]
    for {set index 0} {$index <= $::scan_ring_chain} {incr index} {
        set chain [lindex $chains $index]
        scan_connect $chain $index
        set clock [expr {$index == $::scan_ring_chain ? "ring_clk" : "core_clk"}]
        puts $handle [format "%-6d %-9s %7d  %-40s %s" $index $clock [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
    set lengths [lmap chain [lrange $chains 0 end-1] {llength $chain}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    puts $handle [format "core chain spread %.2f%%" [expr {100.0 * ($longest - $shortest) / $longest}]]
    close $handle
    puts [exec cat $report]
}
