# ==============================================================================
#  floorplan.tcl    outline, SRAM rows, halos, pins and tracks
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
read_libraries {slow}
read_verilog $::build/1_synth.v
link_design $::env(TOP)
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

set utilization  0.52
set site_width   0.48
set row_height   3.78
set track_y      0.42
set sram_width   784.48
set sram_height  191.34
set channel_a    180.0
set halo         40.0

# The margins between die and core are whole numbers of sites, rows and
# tracks, so that rows and tracks start on the same grid.
set margin_x     10.08
set margin_y     11.34

set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::sram_master} {
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
if {[llength $srams] != 9} {
    error "expected nine $::sram_master instances, found [llength $srams]"
}
set sram_area [expr {9 * $sram_width * $sram_height}]
# The outline was frozen with the RTL: the first synthesis of the frozen RTL
# gave 697,796 um2 of cells, so 52% and 2:1 give this core. A later netlist
# only reports its starting utilization against it.
set core_height 1402.38
set core_width  2804.64
set starting [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
puts [format "floorplan: starting utilization %.1f%% of the frozen core" [expr {100.0 * $starting}]]
if {abs($starting - $utilization) > 0.02} {
    error "the netlist fills [format %.1f [expr {100.0 * $starting}]]% of the frozen core, not [expr {100 * $utilization}]%"
}
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $::site

puts [format "floorplan: cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]

# ------------------------------------------------------------------------------
#  Tracks
# ------------------------------------------------------------------------------

# One pitch in x and one in y on every signal layer keeps the router on the
# cells' own grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ------------------------------------------------------------------------------
#  Routing layers
# ------------------------------------------------------------------------------

# TopMetal1 and TopMetal2 carry only the grid. Clock nets keep off Metal1,
# whose pin access the cells need.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

# ------------------------------------------------------------------------------
#  SRAM rows
# ------------------------------------------------------------------------------

proc snap {value grid} {
    return [expr {$grid * round($value / $grid)}]
}

proc find_sram {name} {
    set found {}
    foreach inst $::srams {
        if {[lsearch -exact [split [$inst getName] "./"] $name] >= 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "SRAM $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

set core_left   $margin_x
set core_right  [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top    [expr {$margin_y + $core_height}]

if {$core_width < 3 * $sram_width + 4 * $halo} {
    error [format "core width %.1f um leaves no gap between the SRAM columns" $core_width]
}

set column_x(W) $core_left
set column_x(C) [snap [expr {$core_left + ($core_width - $sram_width) / 2.0}] $site_width]
set column_x(E) [expr {$core_right - $sram_width}]

# Channel A keeps its planned height and channel B takes the rest.
set row_y(north)  [expr {$core_top - $sram_height}]
set row_y(middle) [snap [expr {$row_y(north) - $channel_a - $sram_height}] $track_y]
set row_y(south)  $core_bottom
set channel_b     [expr {$row_y(middle) - $sram_height - $core_bottom}]
set channel_a     [expr {$row_y(north) - $row_y(middle) - $sram_height}]
if {$channel_b < $channel_a} {
    error [format "channel B is only %.1f um high" $channel_b]
}

# The signal pins lie along the macro's south edge (y = 0 in its LEF). R0 faces
# them south, MX mirrors them to face north.
set placement {
    view_l0 W north  R0
    view_h0 C north  R0
    calib4  E north  R0
    view_l1 W middle MX
    view_h1 C middle MX
    calib3  E middle MX
    calib0  W south  MX
    calib1  C south  MX
    calib2  E south  MX
}
foreach {name column row orientation} $placement {
    set inst [find_sram $name]
    place_macro -macro_name [$inst getName] -location [list $column_x($column) $row_y($row)] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set sram($name) $inst
}

# Every SRAM must lie inside the core, on the manufacturing grid, and clear of
# the others.
set grid [expr {round(0.005 * $dbu)}]
set names [array names sram]
foreach name $names {
    set box [$sram($name) getBBox]
    if {[$box xMin] < round($core_left * $dbu) || [$box yMin] < round($core_bottom * $dbu) ||
        [$box xMax] > round($core_right * $dbu) || [$box yMax] > round($core_top * $dbu)} {
        error "SRAM $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "SRAM $name is off the manufacturing grid"
    }
    foreach other $names {
        set second [$sram($other) getBBox]
        if {$other ne $name && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
            [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            error "SRAMs $name and $other overlap"
        }
    }
}

# ------------------------------------------------------------------------------
#  Halos
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $halo -halo_width_y $halo

foreach name [array names sram] {
    set box [$sram($name) getBBox]
    set x1 [expr {max([$box xMin] - $halo * $dbu, $core_left * $dbu)}]
    set y1 [expr {max([$box yMin] - $halo * $dbu, $core_bottom * $dbu)}]
    set x2 [expr {min([$box xMax] + $halo * $dbu, $core_right * $dbu)}]
    set y2 [expr {min([$box yMax] + $halo * $dbu, $core_top * $dbu)}]
    odb::dbBlockage_create $block [expr {round($x1)}] [expr {round($y1)}] [expr {round($x2)}] [expr {round($y2)}]
}

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {$names eq {}} {
        error "no port matches $patterns"
    }
    return $names
}

set channel_a_bottom [expr {$row_y(middle) + $sram_height}]
set channel_a_top    $row_y(north)
set channel_b_bottom [expr {$row_y(south) + $sram_height}]
set channel_b_top    $row_y(middle)
set north_gap_left   [expr {$column_x(W) + $sram_width}]
set north_gap_right  $column_x(C)
set south_gap_left   [expr {$column_x(W) + $sram_width}]
set south_gap_right  $column_x(C)

set_io_pin_constraint -pin_names [ports {in_*}] \
    -region left:[expr {$channel_a_bottom + $halo}]-[expr {$channel_a_top - $halo}]
set_io_pin_constraint -pin_names [ports {out_*}] \
    -region right:[expr {$channel_b_bottom + $halo}]-[expr {$channel_b_top - $halo}]
set_io_pin_constraint -pin_names [ports {ring_* core_clk ring_clk core_rst_n ring_rst_n}] \
    -region top:[expr {$north_gap_left + 10}]-[expr {$north_gap_right - 10}]
set_io_pin_constraint -pin_names [ports {scan_* test_mode}] \
    -region bottom:[expr {$south_gap_left + 10}]-[expr {$south_gap_right - 10}]

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 4

# ------------------------------------------------------------------------------
#  Netlist clean-up
# ------------------------------------------------------------------------------

# Buffers left by mapping are removed here. Repair adds its own where the
# placement needs them.
set buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
    }
}
if {$buffers ne {}} {
    remove_buffers {*}$buffers
}

# ------------------------------------------------------------------------------
#  Reports and checkpoint
# ------------------------------------------------------------------------------

set handle [open [report_file 2_floorplan.regions.txt] w]
puts $handle [format "%-16s %10s %10s %10s %10s" region x1 y1 x2 y2]
dict for {name box} [floorplan_regions] {
    puts $handle [format "%-16s %10.2f %10.2f %10.2f %10.2f" $name {*}$box]
}
puts $handle ""
puts $handle [format "%-10s %-40s %-4s %10s %10s" sram instance orient x y]
foreach {name column row orientation} $placement {
    set box [$sram($name) getBBox]
    puts $handle [format "%-10s %-40s %-4s %10.2f %10.2f" $name [$sram($name) getName] \
        [$sram($name) getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $handle
puts [exec cat [report_file 2_floorplan.regions.txt]]

report_summary 2_floorplan
write_db $::build/2_floorplan.odb
