# ==============================================================================
#  check_floorplan.tcl    floorplan and scan targets of placed vpd
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set placed_path    [setting PLACED ""]
set floorplan_path [setting FLOORPLAN ""]
set flow_dir       [setting FLOW_DIR flow]
set pending_path   [setting PENDING signoff/pending]
set kit            [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------

set sram_master         RM_IHPSG13_1P_512x64_c2_bm_bist
set utilization_pct     52.0
set utilization_margin   2.0
set keepout_um          40.0
set top_signal_layer    Metal5
set chain_count          8
set chain_balance_pct    5.0   ;# longest core chain over the shortest
set ring_chain           7

# Port patterns in order, the first match wins. ring_* takes the ring's clock
# and reset too.
set pin_edges {
    in_*        west
    out_*       east
    ring_*      north
    core_clk    north
    core_rst_n  north
    scan_*      south
    test_mode   south
}

# SRAM, row, column and orientation. The rows stand flush with the core's north
# and south edges, the W and E columns with its west and east edges.
set sram_places {
    view_l0  north   W  R0
    view_h0  north   C  R0
    calib4   north   E  R0
    view_l1  middle  W  MX
    view_h1  middle  C  MX
    calib3   middle  E  MX
    calib0   south   W  MX
    calib1   south   C  MX
    calib2   south   E  MX
}

# Cells that a scan path passes straight through, with their data input.
set pass_through {
    sg13g2_buf_*      A
    sg13g2_inv_*      A
    sg13g2_dlygate*   A
    sg13g2_dllrq_*    D
    sg13g2_dlhq_*     D
}

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------

set open_rows {}
if {$pending_path ne "" && [file exists $pending_path]} {
    set handle [open $pending_path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*floorplan/(\S+)} $line -> item]} {
            lappend open_rows $item
        }
    }
    close $handle
}

set passed 0
set failed 0

proc result {item ok detail} {
    set listed [expr {[lsearch -exact $::open_rows $item] >= 0}]
    if {$ok && $listed} {
        set word FAIL
        append detail " (passes, so its row floorplan/$item must leave the pending list)"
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
    puts [format "%-5s %-14s %s" $word $item $detail]
}

proc some {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
}

# ------------------------------------------------------------------------------
#  Databases
# ------------------------------------------------------------------------------

if {$placed_path eq "" || ![file exists $placed_path]} {
    puts "FAIL  database       no placed database at '$placed_path' (set PLACED)"
    exit 1
}

# A DEF is read against the kit's LEF, which an .odb already holds.
proc load_design {database path} {
    if {[file extension $path] eq ".def"} {
        foreach lef [list $::kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
                         $::kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                         $::kit/sg13g2_sram/lef/$::sram_master.lef] {
            odb::read_lef $database $lef
        }
        odb::read_def [$database getTech] $path
    } else {
        odb::read_db $database $path
    }
    set block [[$database getChip] getBlock]
    if {$block eq "NULL"} {
        error "$path holds no block"
    }
    return $block
}

set placed_db  [odb::dbDatabase_create]
set block      [load_design $placed_db $placed_path]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set die        [$block getDieArea]

# ------------------------------------------------------------------------------
#  Flow settings
# ------------------------------------------------------------------------------

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

set floorplan_script $flow_dir/floorplan.tcl
set problems {}
if {![file exists $floorplan_script]} {
    lappend problems "no $floorplan_script"
} else {
    set text [read_text $floorplan_script]
    if {![regexp -line {^\s*set\s+utilization\s+([0-9.]+)} $text -> value]} {
        lappend problems "floorplan.tcl sets no utilization"
    } elseif {abs(100.0 * $value - $utilization_pct) > 1e-6} {
        lappend problems "floorplan.tcl starts at [expr {100.0 * $value}]%, not $utilization_pct%"
    }
    if {![regexp -line {^\s*set\s+halo\s+([0-9.]+)} $text -> value]} {
        lappend problems "floorplan.tcl sets no halo"
    } elseif {$value < $keepout_um} {
        lappend problems "floorplan.tcl keeps out $value um around each SRAM, not $keepout_um"
    }
}
result settings [expr {$problems eq ""}] \
    [expr {$problems eq "" ? "utilization $utilization_pct%, halo $keepout_um um" : [join $problems "; "]}]

# ------------------------------------------------------------------------------
#  Utilization
# ------------------------------------------------------------------------------

proc utilization {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isEndCap]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    if {$core_area <= 0} {
        return -1
    }
    return [expr {100.0 * ($cells + $macros) / $core_area}]
}

set placed_pct [utilization $block]
if {$floorplan_path eq "" || ![file exists $floorplan_path]} {
    result utilization 0 [format "no floorplan database at '%s' (set FLOORPLAN), placed %.1f%%" $floorplan_path $placed_pct]
} else {
    set floorplan_db [odb::dbDatabase_create]
    set start_pct [utilization [load_design $floorplan_db $floorplan_path]]
    result utilization [expr {abs($start_pct - $utilization_pct) <= $utilization_margin}] \
        [format "floorplan %.1f%% (%.0f +- %.0f), placed %.1f%%" $start_pct $utilization_pct $utilization_margin $placed_pct]
}

# ------------------------------------------------------------------------------
#  SRAM placement
# ------------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}

proc find_sram {name} {
    set found {}
    foreach inst $::srams {
        if {[lsearch -exact [split [string map {\\ ""} [$inst getName]] "./"] $name] >= 0} {
            lappend found $inst
        }
    }
    return $found
}

set problems {}
if {[llength $srams] != 9} {
    lappend problems "[llength $srams] SRAMs, not 9"
}
set grid [expr {round(0.005 * $dbu)}]
foreach {name row column orientation} $sram_places {
    set found [find_sram $name]
    if {[llength $found] != 1} {
        lappend problems "$name matches [llength $found] SRAMs"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set place($name) $box
    if {![$inst isPlaced]} {
        lappend problems "$name is not placed"
    }
    if {[$inst getOrient] ne $orientation} {
        lappend problems "$name is [$inst getOrient], not $orientation"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    switch $row {
        north  { set ok [expr {[$box yMax] == [$core yMax]}] }
        south  { set ok [expr {[$box yMin] == [$core yMin]}] }
        middle { set ok 1 }
    }
    if {!$ok} {
        lappend problems "$name is not flush with the core's $row edge"
    }
    switch $column {
        W { set ok [expr {[$box xMin] == [$core xMin]}] }
        E { set ok [expr {[$box xMax] == [$core xMax]}] }
        C { set ok [expr {abs(([$box xMin] + [$box xMax]) - ([$core xMin] + [$core xMax])) <= 2 * $dbu}] }
    }
    if {!$ok} {
        lappend problems "$name is not in column $column"
    }
}

# rows and columns keep their order and do not overlap
foreach {upper lower} {view_l0 view_l1 view_l1 calib0 view_h0 view_h1 view_h1 calib1 calib4 calib3 calib3 calib2} {
    if {[info exists place($upper)] && [info exists place($lower)] && [$place($lower) yMax] > [$place($upper) yMin]} {
        lappend problems "$lower is not below $upper"
    }
}
foreach {left right} {view_l0 view_h0 view_h0 calib4 view_l1 view_h1 view_h1 calib3 calib0 calib1 calib1 calib2} {
    if {[info exists place($left)] && [info exists place($right)] && [$place($right) xMin] < [$place($left) xMax]} {
        lappend problems "$right is not east of $left"
    }
}
result macros [expr {$problems eq ""}] \
    [expr {$problems eq "" ? "nine SRAMs in three rows of three, orientations as planned" : [some $problems]}]

# ------------------------------------------------------------------------------
#  Keep-outs
# ------------------------------------------------------------------------------

set keepout [expr {round($keepout_um * $dbu)}]
set problems {}
set zones {}
foreach inst $srams {
    set box [$inst getBBox]
    set zone [list [expr {max([$box xMin] - $keepout, [$core xMin])}] [expr {max([$box yMin] - $keepout, [$core yMin])}] \
                   [expr {min([$box xMax] + $keepout, [$core xMax])}] [expr {min([$box yMax] + $keepout, [$core yMax])}]]
    lappend zones $zone

    # The zone must stay blocked for later stages, by a halo or a blockage.
    set held 0
    set halo [$inst getHalo]
    if {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= $keepout} {
        set held 1
    }
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        lassign $zone x1 y1 x2 y2
        if {[$area xMin] <= $x1 + $grid && [$area yMin] <= $y1 + $grid && [$area xMax] >= $x2 - $grid && [$area yMax] >= $y2 - $grid} {
            set held 1
        }
    }
    if {!$held} {
        lappend problems "[$inst getName] has no $keepout_um um halo or blockage"
    }
}

set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend intruders [$inst getName]
            break
        }
    }
}
if {$intruders ne ""} {
    lappend problems "[llength $intruders] cells inside a keep-out: [some $intruders]"
}
if {$zones eq ""} {
    lappend problems "no SRAM found"
}
result keepouts [expr {$problems eq ""}] \
    [expr {$problems eq "" ? "$keepout_um um clear around [llength $zones] SRAMs" : [some $problems]}]

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

set top_level [[[$placed_db getTech] findLayer $top_signal_layer] getRoutingLevel]
set problems {}
set seen {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ ""} [$bterm getName]]
    set wanted ""
    foreach {pattern edge} $pin_edges {
        if {[string match $pattern $name]} {
            set wanted $edge
            lappend seen $pattern
            break
        }
    }
    if {$wanted eq ""} {
        lappend problems "$name has no edge"
        continue
    }
    set bpins [$bterm getBPins]
    if {$bpins eq ""} {
        lappend problems "$name has no pin"
        continue
    }
    foreach bpin $bpins {
        foreach shape [$bpin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > $top_level} {
                lappend problems "$name lies on [[$shape getTechLayer] getName]"
            }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                           south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge west
            foreach {side gap} $gaps {
                if {$gap < [dict get $gaps $edge]} {
                    set edge $side
                }
            }
            if {$edge ne $wanted} {
                lappend problems "$name on $edge, wanted $wanted"
            }
        }
    }
    incr pin_count
}
foreach {pattern edge} $pin_edges {
    if {[lsearch -exact $seen $pattern] < 0} {
        lappend problems "no port matches $pattern"
    }
}
result pins [expr {$problems eq ""}] \
    [expr {$problems eq "" ? "$pin_count ports on their edges, none above $top_signal_layer" : [some [lsort -unique $problems]]}]

# ------------------------------------------------------------------------------
#  Routing layers
# ------------------------------------------------------------------------------

set flow_text ""
foreach script [lsort [glob -nocomplain $flow_dir/*.tcl]] {
    append flow_text [read_text $script] "\n"
}

set problems {}
set ranges [regexp -all -inline -line {set_routing_layers[^\n]*-signal\s+(\S+)-(\S+)} $flow_text]
if {$ranges eq ""} {
    lappend problems "no flow script sets the signal routing layers"
}
foreach {match bottom top} $ranges {
    set layer [[$placed_db getTech] findLayer $top]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
        lappend problems "the flow routes signals up to $top"
    }
}

# Any guides or wires in the database stay at or below the top signal layer.
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $top_level} {
            lappend high [$net getName]
            break
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        while {[$paths getNextPath $path]} {
            if {[[$path cget -layer] getRoutingLevel] > $top_level} {
                lappend high [$net getName]
                break
            }
        }
    }
}
if {$high ne ""} {
    lappend problems "[llength $high] nets above $top_signal_layer: [some $high]"
}
result layers [expr {$problems eq ""}] \
    [expr {$problems eq "" ? "signals on Metal1 to $top_signal_layer" : [some $problems]}]

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------

proc is_scan {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc pass_input {inst} {
    set master [[$inst getMaster] getName]
    foreach {pattern pin} $::pass_through {
        if {[string match $pattern $master]} {
            return $pin
        }
    }
    return ""
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# The scan inputs and ports that a net reaches through buffers, inverters and
# lockup latches.
proc scan_loads {net} {
    set found {}
    set waiting [list $net]
    set visited {}
    while {$waiting ne ""} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {[dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found port [string map {\\ ""} [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [is_scan $inst]} {
                lappend found flop $inst
            } elseif {$pin eq [pass_input $inst]} {
                lappend waiting {*}[output_nets $inst]
            }
        }
    }
    return $found
}

# The clock port behind a register's clock pin, through the tree and its gates.
proc clock_port {inst} {
    set start [[$inst findITerm CLK] getNet]
    if {$start eq "NULL"} {
        return ""
    }
    if {[dict exists $::clock_of [$start getId]]} {
        return [dict get $::clock_of [$start getId]]
    }
    set net $start
    set port ""
    for {set depth 0} {$depth < 100 && $port eq ""} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        set next [$gate findITerm CLK]
        if {$next eq "NULL"} {
            set next [$gate findITerm A]
        }
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    dict set ::clock_of [$start getId] $port
    return $port
}
set clock_of {}

# First stages of the sync2 wrapper. Mapped registers may carry a suffix such
# as $_DFF_P_ after the bit.
proc is_first_stage {inst} {
    return [regexp {(^|[./])meta(\[[0-9]+\])?(\$|$)} [string map {\\ ""} [$inst getName]]]
}

# Spare flops stay off the chains until a change takes one into use
set flops {}
set spare_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
        if {[string match spare_* [$inst getName]]} {
            lappend spare_flops $inst
            continue
        }
        lappend flops $inst
        incr scan_flops [is_scan $inst]
    }
}

set problems {}
set lengths {}
set on_chain {}
if {$scan_flops == 0} {
    lappend problems "not stitched, none of [llength $flops] registers is a scan flop"
} else {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend problems "scan_in\[$chain\] is missing"
            continue
        }
        set wanted "scan_out\[$chain\]"
        set domain [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
        set net [$port getNet]
        set length 0
        set last ""
        set ended 0
        while {1} {
            set loads [scan_loads $net]
            set next {}
            set ports {}
            foreach {kind value} $loads {
                if {$kind eq "flop"} {
                    lappend next $value
                } else {
                    lappend ports $value
                }
            }
            if {[llength $next] > 1} {
                lappend problems "chain $chain forks after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
                break
            }
            if {$next eq ""} {
                set ended [expr {[lsearch -exact $ports $wanted] >= 0}]
                if {!$ended} {
                    lappend problems "chain $chain does not reach $wanted"
                }
                break
            }
            set flop [lindex $next 0]
            if {[dict exists $on_chain [$flop getId]]} {
                lappend problems "chain $chain meets [$flop getName] a second time"
                break
            }
            if {[lsearch -exact $spare_flops $flop] >= 0} {
                lappend problems "chain $chain takes spare flop [$flop getName]"
            }
            dict set on_chain [$flop getId] $chain
            incr length
            set clock [clock_port $flop]
            if {$clock ne $domain} {
                lappend problems "chain $chain takes [$flop getName] on '$clock'"
            }
            set last $flop
            set net [[$flop findITerm Q] getNet]
        }
        if {$ended && $last ne "" && [is_first_stage $last]} {
            lappend problems "chain $chain ends on synchronizer stage [$last getName]"
        }
        lappend lengths $length
    }
    set outside 0
    foreach inst $flops {
        incr outside [expr {![dict exists $on_chain [$inst getId]]}]
    }
    if {$outside > 0} {
        set names {}
        foreach inst $flops {
            if {![dict exists $on_chain [$inst getId]]} {
                lappend names [$inst getName]
            }
        }
        lappend problems "$outside registers on no chain: [some $names]"
    }
    set core_lengths [lrange $lengths 0 [expr {$ring_chain - 1}]]
    if {[llength $core_lengths] == $ring_chain} {
        set shortest [tcl::mathfunc::min {*}$core_lengths]
        set longest  [tcl::mathfunc::max {*}$core_lengths]
        if {$longest > $shortest * (1.0 + $chain_balance_pct / 100.0)} {
            lappend problems "core chains range from $shortest to $longest registers"
        }
    }
}
result chains [expr {$problems eq ""}] \
    [expr {$problems eq "" ? "$chain_count chains of [join $lengths /] registers, [llength $spare_flops] spare flops off the chains" \
        : [some $problems]}]

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------

puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
