# ==============================================================================
#  vpd.sdc    clocks, port budgets and crossings of vpd
# ==============================================================================

# The mode files set both periods and their case analysis before sourcing this
# file. The flow reads it alone, with functional periods and scan_en and
# test_mode free, so that shift paths get hold repair too.
if {![info exists core_period]} { set core_period 8.333 }
if {![info exists ring_period]} { set ring_period 40.0 }

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.0  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
#  Derates and design rules
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout     8   [current_design]
set_max_transition 1.0 [current_design]

# ------------------------------------------------------------------------------
#  Drivers and loads
# ------------------------------------------------------------------------------

# Every load is set here, ahead of the first timing update below.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {in_* ring_in_* scan_in* scan_en test_mode core_rst_n ring_rst_n}]

set_load 0.050 [get_ports out_*]
set_load 0.020 [get_ports {ring_out_* scan_out*}]

# ------------------------------------------------------------------------------
#  Budget reference
# ------------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers once the tree
# is built, and from the clock edge before it.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
#  West stream (core_clk)
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_reference -max 3.3 [get_ports in_*]
set_input_delay  {*}$core_reference -min 0.0 [get_ports in_*]

# ------------------------------------------------------------------------------
#  East stream (core_clk)
# ------------------------------------------------------------------------------

set_output_delay {*}$core_reference -max 4.2 [get_ports out_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports out_*]

# ------------------------------------------------------------------------------
#  Ring (ring_clk)
# ------------------------------------------------------------------------------

set_input_delay  {*}$ring_reference -max 16.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_reference -min 0.0  [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0.0  [get_ports ring_out_*]

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

# chains 0 to 6 on core_clk
set core_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {0.25 * $core_period}]
set_input_delay  {*}$core_reference -max $core_scan_budget $core_scan_ports
set_input_delay  {*}$core_reference -min 0.0               $core_scan_ports
set_output_delay {*}$core_reference -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0               $core_scan_outputs

# chain 7 on ring_clk
set ring_scan_budget [expr {0.25 * $ring_period}]
set_input_delay  {*}$ring_reference -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_reference -min 0.0               [get_ports {scan_in[7]}]
set_output_delay {*}$ring_reference -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_reference -min 0.0               [get_ports {scan_out[7]}]

# The scan enable and the reset bypass are static in each mode. They are timed
# against core_clk alone, and their paths into the ring domain fall under the
# core_clk to ring_clk bound below.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_reference -max $core_scan_budget $test_controls
set_input_delay  {*}$core_reference -min 0.0               $test_controls

# ------------------------------------------------------------------------------
#  Resets
# ------------------------------------------------------------------------------

# Both resets are asynchronous at the pins and are released through
# synchronizers, so hold is cut and the path is only bounded to one core period
# to keep the reset tree short.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
#  Crossings between core_clk and ring_clk
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing ends on a two-stage synchronizer
# or on a payload held stable under a four-phase handshake, so each path is
# bounded to one core period and its hold check is cut.

# ring_clk to core_clk, from the ring registers only, so that no port delay
# referenced to ring_clk falls under the bound
set ring_registers [all_registers -clock ring_clk]
set_max_delay -ignore_clock_latency $core_period -from $ring_registers -to [get_clocks core_clk]
set_false_path -hold -from $ring_registers -to [get_clocks core_clk]

# core_clk to ring_clk, from the core registers and from the mode ports above,
# whose input delay counts towards the bound
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
