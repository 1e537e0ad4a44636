# ==============================================================================
#  clock_power.tcl    clock power by part of the clock tree
# ==============================================================================

source [file join [file dirname [info script]] rc common.tcl]
start clock_power

set mode [setting MODE final]
if {$mode ni {final estimate}} {
    stop mode "MODE is '$mode', not final or estimate"
}
set database    [setting DATABASE $::flow_build/[expr {$mode eq "final" ? "8_final" : "5_cts"}].odb]
set name        [file rootname [file tail $database]]
set signoff_out [setting SIGNOFF_OUT build/signoff/vpd]
set activity    [setting ACTIVITY $signoff_out/activity/activity.tcl]
set liberty_dir [setting LIBERTY_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 lib]]
set report      $::rc_build/clock_power_$name.txt
set listing     $::rc_build/clock_power_$name.tsv

set gate_cells  {sg13g2_lgcp_1 sg13g2_slgcp_1}
set tolerance   0.001
set clock_limit 15.0

# Release 1.4 adds the spare cells, and may raise the workload power by at most
# 1.0 mW over release 1.3, whose record (run 18, runs/signoff.csv of commit
# 67c5b33) gave 31.3167 mW. POWER_REFERENCE replaces that figure, as the
# check's failing case does.
set power_reference [setting POWER_REFERENCE 31.3167]
set power_rise_limit 1.0

set parts {
    trunk      "trunk and delay cells"
    registers  "register tree"
    gate_tree  "gates' tree"
    gates      "clock gates"
    below      "below the gates"
    dummy      "dummy loads, dead ends"
    ring       "ring_clk tree"
}
set columns {internal leakage wire cells registers srams others}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

# Sign-off reads the ORFS platform's typical Liberty (standard cells 0.1.3),
# not the kit's, so the same files are read here to give its figure.
foreach library [list $::cell_lib(typ) $::sram_lib(typ)] {
    set path [file join $liberty_dir [file tail $library]]
    if {![file exists $path]} {
        stop liberty "no typical Liberty at $path"
    }
    read_liberty $path
}
load_database $database
set block [ord::get_db_block]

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

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

if {$mode eq "final"} {
    set spef [lindex [glob -nocomplain $signoff_out/parasitics/typ_*.spef] 0]
    if {$spef eq ""} {
        stop parasitics "no typical parasitics in $signoff_out/parasitics"
    }
    read_extracted $spef
    set parasitics "extracted [file tail $spef]"
} else {
    set estimate [setting PARASITICS placement]
    if {$estimate ni {placement global_routing}} {
        stop parasitics "PARASITICS is '$estimate', not placement or global_routing"
    }
    set tables [list $::flow_build/tech/layer_rc.tcl flow/layer_rc_fitted.tcl]
    if {$estimate eq "global_routing"} {
        lappend tables flow/layer_rc_routed.tcl
    }
    set tables [setting RC_TABLES $tables]

    # The fitted tables hold slow-corner capacitance, the nominal extraction's
    # times 1.12, so every unit capacitance is scaled back to the typical
    # corner, which sign-off extracts at nominal.
    set wire_scale [setting WIRE_SCALE [expr {1 / 1.12}]]
    foreach table $tables {
        check_table $table
        set handle [open $table]
        set text [read $handle]
        close $handle
        regsub -all {(-capacitance\s+)([-+0-9.eE]+)} $text {\1[expr {\2 * $::wire_scale}]} text
        uplevel #0 $text
    }
    if {[catch {estimate_parasitics -$estimate} message]} {
        stop parasitics "estimate_parasitics -$estimate: $message"
    }
    set parasitics [format "%s estimate, wire capacitance times %.3f, from %s" $estimate $wire_scale [join $tables {, }]]
    result parasitics 1 $parasitics
}

# ------------------------------------------------------------------------------
#  Clock network
# ------------------------------------------------------------------------------

proc plain {name} {
    return [string map {\\ {}} $name]
}

# OpenSTA's clock group: every instance with an output that carries a clock.
# The timer's names may lack the database's escapes, so both are compared
# without them.
set network [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        dict set network [plain [get_full_name [$pin instance]]] [$pin instance]
    }
}

foreach root {core_clk ring_clk} {
    if {[llength [get_clocks -quiet $root]] == 0} {
        stop clocks "$::mode_sdc defines no $root"
    }
}

proc loads {net} {
    set pins {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# ------------------------------------------------------------------------------
#  Tree walk
# ------------------------------------------------------------------------------

# Each tree cell keeps its clock, the gate above it (empty above the gates),
# its driver in the tree and its kind. Loads that carry no clock onward are
# sinks, kept by pin.
set tree  [dict create]
set sinks [dict create]
set order {}
set pending {}
foreach root {core_clk ring_clk} {
    set net [$block findNet $root]
    if {$net eq "NULL"} {
        stop tree "$database has no $root net"
    }
    lappend pending [list $net $root "" ""]
}
while {[llength $pending]} {
    set next {}
    foreach entry $pending {
        lassign $entry net clock gate parent
        foreach iterm [loads $net] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set cell   [$inst getName]
            if {![dict exists $network [plain $cell]]} {
                if {[[$inst getMaster] isBlock]} {
                    set kind srams
                } elseif {[[$inst getMaster] isSequential]} {
                    set kind registers
                } else {
                    set kind others
                }
                dict set sinks $cell/[[$iterm getMTerm] getName] [dict create kind $kind cell $cell clock $clock gate $gate parent $parent]
                continue
            }
            if {[dict exists $tree $cell]} {
                continue
            }
            set liberty [[sta::find_instance $cell] liberty_cell]
            if {$master in $::gate_cells} {
                set kind gate
            } elseif {$liberty ne "NULL" && ([$liberty is_buffer] || [$liberty is_inverter])} {
                set kind buffer
            } else {
                stop classification "$cell ($master) carries $clock but is no buffer, inverter or clock gate"
            }
            set driven [outputs $inst]
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && $output eq ""} {
                    set output [[$pin getMTerm] getName]
                }
            }
            set fanout 0
            foreach net $driven {
                incr fanout [llength [loads $net]]
            }
            if {$kind eq "buffer" && $fanout == 0} {
                set kind dummy
            }
            dict set tree $cell [dict create kind $kind clock $clock gate $gate parent $parent master $master \
                input [[$iterm getMTerm] getName] output $output nets $driven]
            lappend order $cell
            foreach net $driven {
                lappend next [list $net $clock [expr {$kind eq "gate" ? $cell : $gate}] $cell]
            }
        }
    }
    set pending $next
}

set walked [dict create]
foreach cell $order {
    dict set walked [plain $cell] 1
}
set missing {}
dict for {cell inst} $network {
    if {![dict exists $walked $cell]} {
        lappend missing $cell
    }
}
if {$missing ne {}} {
    stop classification "[llength $missing] clock-network instances are not reached from core_clk or ring_clk, such as [lrange $missing 0 4]"
}

# ------------------------------------------------------------------------------
#  Parts
# ------------------------------------------------------------------------------

# Cells on the single path from the core_clk port to its first branch.
set trunk {}
set net $port_net
while {[llength [set pins [loads $net]]] == 1} {
    set cell [[[lindex $pins 0] getInst] getName]
    if {![dict exists $tree $cell] || [dict get $tree $cell kind] ne "buffer"} {
        break
    }
    lappend trunk $cell
    set net [lindex [dict get $tree $cell nets] 0]
}

# What each cell reaches before the next gate: gates, registers, SRAM clock
# pins. A branch that reaches none of them is a dead end, and its cells are
# counted with the dummy loads.
set reach [dict create]
foreach cell $order {
    dict set reach $cell {gates 0 registers 0 srams 0}
}
dict for {pin sink} $sinks {
    set parent [dict get $sink parent]
    if {$parent ne "" && [dict get $sink kind] in {registers srams}} {
        dict set reach $parent [dict get $sink kind] 1
    }
}
foreach cell [lreverse $order] {
    set parent [dict get $tree $cell parent]
    if {$parent eq "" || [dict get $tree $parent kind] eq "gate"} {
        continue
    }
    if {[dict get $tree $cell kind] eq "gate"} {
        dict set reach $parent gates 1
        continue
    }
    foreach flag {gates registers srams} {
        if {[dict get $reach $cell $flag]} {
            dict set reach $parent $flag 1
        }
    }
}

foreach cell $order {
    set entry [dict get $tree $cell]
    if {[dict get $entry clock] eq "ring_clk"} {
        set part ring
    } elseif {[dict get $entry kind] eq "gate"} {
        set part gates
    } elseif {[dict get $entry kind] eq "dummy" || [dict get $reach $cell] eq {gates 0 registers 0 srams 0}} {
        set part dummy
    } elseif {[dict get $entry gate] ne ""} {
        set part below
    } elseif {[string match delaybuf_* $cell] || $cell in $trunk} {
        set part trunk
    } elseif {[dict get $reach $cell registers] || [dict get $reach $cell srams]} {
        set part registers
    } else {
        set part gate_tree
    }
    dict set tree $cell part $part
}

# ------------------------------------------------------------------------------
#  Activity
# ------------------------------------------------------------------------------

if {![file exists $activity]} {
    stop activity "no activity file at $activity"
}
namespace eval ::so {}
uplevel #0 [list source $activity]
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
    stop activity "$activity sets no ::so::activity"
}
foreach root {core_clk ring_clk} {
    if {![info exists ::so::activity($root)]} {
        stop activity "$activity gives no rate for $root"
    }
}

proc activity_name {pin} {
    return [string map {\\ {} / .} $pin]
}

# Toggle rate and duty of each gate's output as the file gives them.
set gate_rates [dict create]
foreach cell $order {
    if {[dict get $tree $cell kind] ne "gate"} {
        continue
    }
    set key [activity_name $cell/[dict get $tree $cell output]]
    if {![info exists ::so::activity($key)]} {
        stop activity "$activity gives no rate for the gate output $key"
    }
    dict set gate_rates $cell $::so::activity($key)
}

# OpenSTA gives the pins above the gates their clock's own rate (two toggles
# a period of the SDC) whatever is set, and takes set activity from the gate
# outputs on. Before routing the tree's names differ from the file's, so the
# estimate sets every pin below a gate to that gate's rate.
if {$mode eq "estimate"} {
    foreach cell $order {
        set entry [dict get $tree $cell]
        foreach pin [get_pins -of_objects [sta::find_instance $cell]] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
                continue
            }
            if {[$pin is_driver] && [dict get $entry kind] eq "gate"} {
                set gate $cell
            } elseif {[$pin is_driver] || [$pin port_name] eq [dict get $entry input]} {
                set gate [dict get $entry gate]
            } else {
                continue
            }
            if {$gate ne ""} {
                sta::set_power_pin_activity $pin {*}[dict get $gate_rates $gate]
            }
        }
    }
    dict for {pin sink} $sinks {
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin ne "NULL" && [dict get $sink gate] ne ""} {
            sta::set_power_pin_activity $sta_pin {*}[dict get $gate_rates [dict get $sink gate]]
        }
    }
}

# Tree pins whose activity was set neither by a clock, the file nor above.
set unannotated {}
set origins {user 0 clock 0}
foreach cell $order {
    foreach pin [get_pins -of_objects [sta::find_instance $cell]] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set origin [lindex [get_property $pin activity] 2]
        if {$origin in {user clock}} {
            dict incr origins $origin
        } else {
            lappend unannotated [get_full_name $pin]
        }
    }
}

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------

set scene [sta::cmd_scene]
proc pin_load {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || [$pin liberty_port] eq "NULL"} {
        return 0.0
    }
    return [[$pin liberty_port] capacitance $::scene max]
}

set sums [dict create]
foreach {part label} $parts {
    dict set sums $part count 0
    foreach column [concat $columns total] {
        dict set sums $part $column 0.0
    }
}
set handle [open $listing w]
puts $handle [join {instance cell clock part gate internal_w leakage_w wire_w cell_pins_w register_pins_w sram_pins_w other_pins_w total_w} \t]
foreach cell $order {
    set entry [dict get $tree $cell]
    set part [dict get $entry part]
    lassign [sta::instance_power [sta::find_instance $cell] $scene] internal switching leakage total

    # The switching power of a driven net is shared by its wire and by its load
    # pins in proportion to their capacitance.
    set wire_cap 0.0
    set pin_cap 0.0
    set kinds {cells 0.0 registers 0.0 srams 0.0 others 0.0}
    foreach net [dict get $entry nets] {
        set sta_net [sta::find_net [$net getName]]
        set wire_cap [expr {$wire_cap + [$sta_net wire_capacitance $scene max]}]
        set pin_cap  [expr {$pin_cap + [$sta_net pin_capacitance $scene max]}]
        foreach iterm [loads $net] {
            set load [[$iterm getInst] getName]
            set pin $load/[[$iterm getMTerm] getName]
            if {[dict exists $tree $load]} {
                set kind cells
            } else {
                set kind [dict get $sinks $pin kind]
            }
            dict set kinds $kind [expr {[dict get $kinds $kind] + [pin_load $iterm]}]
        }
    }
    set load_cap [expr {$wire_cap + $pin_cap}]
    set listed [tcl::mathop::+ 0.0 {*}[dict values $kinds]]
    if {$listed == 0.0} {
        dict set kinds others 1.0
        set listed 1.0
    }
    set shares [dict create internal $internal leakage $leakage wire $switching]
    foreach kind {cells registers srams others} {
        dict set shares $kind 0.0
        if {$load_cap > 0.0} {
            dict set shares $kind [expr {$switching * $pin_cap / $load_cap * [dict get $kinds $kind] / $listed}]
        }
    }
    if {$load_cap > 0.0} {
        dict set shares wire [expr {$switching * $wire_cap / $load_cap}]
    }

    dict set sums $part count [expr {[dict get $sums $part count] + 1}]
    foreach column $columns {
        dict set sums $part $column [expr {[dict get $sums $part $column] + [dict get $shares $column]}]
    }
    dict set sums $part total [expr {[dict get $sums $part total] + $total}]
    puts $handle [join [list [plain $cell] [dict get $entry master] [dict get $entry clock] $part \
        [plain [dict get $entry gate]] {*}[lmap column $columns {dict get $shares $column}] $total] \t]
}
close $handle

# OpenSTA's own clock group total, found apart from the parts.
set network_total 0.0
dict for {cell inst} $network {
    set network_total [expr {$network_total + [lindex [sta::instance_power $inst $scene] 3]}]
}

set parts_total 0.0
set component_gap 0.0
foreach {part label} $parts {
    set parts_total [expr {$parts_total + [dict get $sums $part total]}]
    set components [tcl::mathop::+ 0.0 {*}[lmap column $columns {dict get $sums $part $column}]]
    set component_gap [expr {max($component_gap, abs($components - [dict get $sums $part total]))}]
}

# Registers' own internal power falls in OpenSTA's sequential group.
set register_rows [dict create]
foreach label {"ungated core_clk registers" "gated core_clk registers" "ring_clk registers" SRAMs} {
    dict set register_rows $label {0 0.0}
}
set seen [dict create]
dict for {pin sink} $sinks {
    set cell [dict get $sink cell]
    if {[dict get $sink kind] eq "others" || [dict exists $seen $cell]} {
        continue
    }
    dict set seen $cell 1
    if {[dict get $sink kind] eq "srams"} {
        set label SRAMs
    } elseif {[dict get $sink clock] eq "ring_clk"} {
        set label "ring_clk registers"
    } elseif {[dict get $sink gate] eq ""} {
        set label "ungated core_clk registers"
    } else {
        set label "gated core_clk registers"
    }
    lassign [dict get $register_rows $label] count power
    set internal [lindex [sta::instance_power [sta::find_instance $cell] $scene] 0]
    dict set register_rows $label [list [incr count] [expr {$power + $internal}]]
}

# ------------------------------------------------------------------------------
#  Sign-off figures
# ------------------------------------------------------------------------------

if {$mode eq "final"} {
    set record $signoff_out/report.json
    if {![file exists $record]} {
        stop signoff "no sign-off report at $record"
    }
    set handle [open $record]
    set text [read $handle]
    close $handle
    if {![regexp {"clock_power_mw":\s*([-+0-9.eE]+)} $text -> signoff_clock]} {
        stop signoff "$record gives no clock_power_mw"
    }
    if {![regexp {"power_mw":\s*([-+0-9.eE]+)} $text -> signoff_power_total]} {
        stop signoff "$record gives no power_mw"
    }
    if {![string is double -strict $power_reference]} {
        stop workload_rise "POWER_REFERENCE is '$power_reference', not a figure in mW"
    }

    set odb_names [dict create]
    foreach cell $order {
        dict set odb_names [plain $cell] $cell
    }
    set table $signoff_out/power/instances.tsv
    if {![file exists $table]} {
        stop signoff "no instance power at $table"
    }
    set handle [open $table]
    gets $handle header
    if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] 5] ne "total_w"} {
        stop signoff "$table has no instance, cell and total_w columns"
    }
    set signoff_power [dict create]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        set cell [lindex $fields 0]
        if {[dict exists $odb_names $cell]} {
            set value [lindex $fields 5]
            if {![string is double -strict $value]} {
                stop signoff "$table line for $cell has no total: $line"
            }
            dict set signoff_power [dict get $odb_names $cell] $value
        }
    }
    close $handle
    foreach {part label} $parts {
        dict set sums $part signoff 0.0
    }
    foreach cell $order {
        if {![dict exists $signoff_power $cell]} {
            stop signoff "$table has no line for $cell"
        }
        set part [dict get $tree $cell part]
        dict set sums $part signoff [expr {[dict get $sums $part signoff] + [dict get $signoff_power $cell]}]
    }
}

# Gate output rates against the rate of their clock in the file.
set ratios {}
set ring_ratios {}
dict for {cell rate} $gate_rates {
    set clock [dict get $tree $cell clock]
    set ratio [expr {[lindex $rate 0] / [lindex $::so::activity($clock) 0]}]
    if {$clock eq "core_clk"} {
        lappend ratios $ratio
    } else {
        lappend ring_ratios $ratio
    }
}
set ratios [lsort -real $ratios]

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

proc mw {value} {
    return [format "%9.3f" [expr {$value * 1e3}]]
}

set handle [open $report w]
puts $handle "# $database, $mode mode, typical corner"
puts $handle "# parasitics: $parasitics"
puts $handle "# activity:   $activity"
puts $handle ""
puts $handle "Clock power by part, mW"
set heading [format "%-22s %6s %9s %9s %9s %9s %9s %9s %9s %9s" part cells internal leakage wire "cell pins" "reg pins" "SRAM pins" "other" total]
if {$mode eq "final"} {
    append heading [format " %9s" sign-off]
}
puts $handle $heading
set count 0
foreach {part label} $parts {
    set line [format "%-22s %6d" $label [dict get $sums $part count]]
    foreach column [concat $columns total] {
        append line " [mw [dict get $sums $part $column]]"
    }
    if {$mode eq "final"} {
        append line " [mw [dict get $sums $part signoff]]"
    }
    puts $handle $line
    incr count [dict get $sums $part count]
}
set line [format "%-22s %6d" total $count]
foreach column [concat $columns total] {
    set value 0.0
    foreach {part label} $parts {
        set value [expr {$value + [dict get $sums $part $column]}]
    }
    append line " [mw $value]"
    dict set sums all $column $value
}
if {$mode eq "final"} {
    append line " [mw [expr {$signoff_clock / 1e3}]]"
}
puts $handle $line
puts $handle ""
puts $handle "Clock power by kind, mW"
foreach {column label} {
    internal  "internal power of the tree cells"
    leakage   "leakage of the tree cells"
    wire      "switching, wire"
    cells     "switching, tree cell input pins"
    registers "switching, register clock pins"
    srams     "switching, SRAM clock pins"
    others    "switching, other pins"
} {
    puts $handle [format "%-36s %s %6.1f%%" $label [mw [dict get $sums all $column]] \
        [expr {100.0 * [dict get $sums all $column] / $parts_total}]]
}
puts $handle ""
puts $handle "Internal power of the clocked cells (outside the clock figure), mW"
dict for {label row} $register_rows {
    puts $handle [format "%-36s %6d %s" $label {*}[lreplace $row 1 1 [mw [lindex $row 1]]]]
}
puts $handle ""
puts $handle "Spare cells' own power, mW"
set spare_rows [dict create leaves {0 0.0} flops {0 0.0} leakage {0 0.0}]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] && ![string match clkspare_* $name]} {
        continue
    }
    lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage total
    if {[string match clkspare_* $name]} {
        set key leaves
        set value $total
    } elseif {[[$inst getMaster] isSequential]} {
        set key flops
        set value [expr {$internal + $switching}]
    } else {
        set key leakage
        set value 0.0
    }
    lassign [dict get $spare_rows $key] number sum
    dict set spare_rows $key [list [expr {$number + 1}] [expr {$sum + $value}]]
    if {$key ne "leaves"} {
        lassign [dict get $spare_rows leakage] number sum
        dict set spare_rows leakage [list [expr {$number + ($key eq "flops")}] [expr {$sum + $leakage}]]
    }
}
set spare_total 0.0
foreach {key label} {
    leaves  "leaf buffers of the spare flops"
    flops   "spare flops, clock pins and internal"
    leakage "leakage of every spare and spare tie"
} {
    lassign [dict get $spare_rows $key] number sum
    puts $handle [format "%-36s %6d %s" $label $number [mw $sum]]
    set spare_total [expr {$spare_total + $sum}]
}
puts $handle [format "%-36s %6s %s" total "" [mw $spare_total]]
puts $handle ""
puts $handle "Gate output rate against core_clk, from the activity file"
puts $handle [format "%-36s %6d" gates [llength $ratios]]
puts $handle [format "%-36s %9.4f" minimum [lindex $ratios 0]]
puts $handle [format "%-36s %9.4f" median [percentile $ratios 0.5]]
puts $handle [format "%-36s %9.4f" maximum [lindex $ratios end]]
foreach ratio $ring_ratios {
    puts $handle [format "%-36s %9.4f" "ring_clk gate against ring_clk" $ratio]
}
close $handle
puts [exec cat $report]

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------

result classification 1 [format "%d clock-network instances in %d parts, %d sinks" [llength $order] [expr {[llength $parts] / 2}] [dict size $sinks]]
result activity [expr {$unannotated eq {}}] [expr {$unannotated eq {} \
    ? "[dict get $origins clock] tree pins at their clock's rate, [dict get $origins user] at a set rate" \
    : "[llength $unannotated] tree pins have no set activity, such as [lrange $unannotated 0 2]"}]
set gap [expr {abs($parts_total - $network_total)}]
result sum [expr {$gap <= 1e-6 * $network_total && $component_gap <= 1e-9}] [format \
    "parts %.4f mW, OpenSTA clock group %.4f mW, largest gap between a part and its components %.1e mW" \
    [expr {$parts_total * 1e3}] [expr {$network_total * 1e3}] [expr {$component_gap * 1e3}]]
if {$mode eq "final"} {
    set difference [expr {$parts_total * 1e3 - $signoff_clock}]
    result signoff [expr {abs($difference) <= $tolerance * $signoff_clock}] [format \
        "%.4f mW against sign-off's clock power of %.4f mW (%+.4f mW, %+.3f%%, at most %.1f%%)" \
        [expr {$parts_total * 1e3}] $signoff_clock $difference [expr {100.0 * $difference / $signoff_clock}] [expr {100 * $tolerance}]]
    result clock_power [expr {$signoff_clock <= $clock_limit}] [format \
        "sign-off's workload clock power %.2f mW (at most %.1f mW)" $signoff_clock $clock_limit]
    set rise [expr {$signoff_power_total - $power_reference}]
    result workload_rise [expr {$rise <= $power_rise_limit}] [format \
        "sign-off's workload power %.3f mW, %+.3f mW over release 1.3's %.4f mW (at most %+.1f mW); spares' own %.3f mW" \
        $signoff_power_total $rise $power_reference $power_rise_limit [expr {$spare_total * 1e3}]]
}
verdict
