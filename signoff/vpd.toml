# ==============================================================================
#  vpd.toml    sign-off configuration of vpd
# ==============================================================================

include = "signoff/vpd.limits.toml"
design  = "design.json"

# Every tool's time-out is three times the default. The mutant draw proves each
# surviving mutant equivalent or not under a CPU limit, and on this block the
# proofs of two mutants (ray_register q[9] stuck at 0, newton.jacobian_01_sum
# bit 1 stuck at 1) ended in 1.3 to 2.5 s in most runs but stopped without a
# verdict in one CI run and one record, so that the draw's score moved between
# 83.3% and 90% on the same RTL and bench.
patience = 3

# The flow's build folder; another run is judged with -D build=FOLDER. The
# Liberty folders are the ORFS platform's, and make kit-liberty times the
# same database with the kit's own.
[vars]
build        = "build/flow"
cell_liberty = "$FLOW_HOME/platforms/ihp-sg13g2/lib"
sram_liberty = "$FLOW_HOME/platforms/ihp-sg13g2/lib"

[files]
synth = "$build/1_synth.v"
odb   = "$build/8_final.odb"
gds   = "$build/8_final.gds"

# The clock ECO after routing may add buffers, diodes and wires, but must move
# no cell and change no function, port or outline.
[frozen]
start  = "$build/7_route.odb"
keep   = ["logic", "placement", "ports", "pins", "pin_order", "outline"]
except = ["hold*"]
reason = "the eco stage splits wide leaf clock nets on the routed database, and removes hold cells (hold*) that the extraction shows not needed"

# ------------------------------------------------------------------------------
#  Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
lib  = "$cell_liberty/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "$cell_liberty/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "$cell_liberty/sg13g2_stdcell_fast_1p32V_m40C.lib"

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------

# Registers take the names of the nets that they drive, so the ring payload
# appears under the calibration store's and the ring node's request names.

[[crossing]]
scheme = "synchroniser"
from   = ["ring_node.request", "ring_node.ring_up", "ring_node.reset_echo"]
to     = ["ring_node.core_synchronizer.meta*"]
reason = "four-phase request level, ring reset state and the ring's echo of the core reset tag into core_clk, each a level that the core reads alone"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_node.acknowledge", "ring_node.core_ready", "ring_node.reset_tag"]
to     = ["ring_node.ring_synchronizer.meta*"]
reason = "four-phase acknowledge level, core reset state and core reset tag into ring_clk; the tag changes only while the reset state is low, and the ring copies it only while it sees the reset state low"

[[crossing]]
scheme = "qualified"
from   = ["ring_node.command", "calib_store.request_broadcast", "calib_store.request_column",
          "calib_store.request_data", "calib_store.request_index"]
reason = "request payload, held from before the request rises until the acknowledge falls, read by core_clk only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["ring_node.response_data", "ring_node.response_accepted"]
reason = "response, held from before the acknowledge rises until the next request, read by ring_clk only while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin reaches only its own two-stage synchronizer"

# Shift holds test_mode at 1, which bypasses both reset synchronizers. The
# request words that reach clock gate enables are overridden there by scan_en.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n", "ring_node.command", "calib_store.request_broadcast", "calib_store.request_column",
          "calib_store.request_index"]
modes  = ["shift"]
reason = "in shift the raw resets reach every register and the clock gates are held open, and data moves only along chains that stay within one clock"

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$sram_liberty/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram_liberty/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram_liberty/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the eight chains after synthesis, so the scan ports are unread or tied in the RTL"

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload,case=workload"

# ------------------------------------------------------------------------------
#  Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "calib_store"
text   = ["default: begin"]
reason = "the access state only ever takes its seven named codes, so no input leads to the eighth"

[[coverage.exclude]]
module = "resampler"
text   = ["interpolated < 18'sd0", "interpolated > 18'sd65535"]
reason = "with a weight below one the interpolation lies between the two unsigned samples, so it never leaves 0 to 65535"

[[coverage.exclude]]
module = "reciprocal"
text   = ["correction_rounded < -33'sd32768"]
reason = "the mantissa and the table guess are both below 2**15, so their product stays under 2**30 and the correction never falls below -32768"
