#!/usr/bin/env bash
# ==============================================================================
#  run.sh    four-state reset check of the RTL in Icarus
# ==============================================================================

set -u -o pipefail

rtl=${1:?rtl folder}
work=${2:?work folder}

here=$(cd "$(dirname "$0")" && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_model=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram_model=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
sram_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
started=$SECONDS

fail() {
    echo "FAIL  four_state  $*"
    exit 1
}

# ------------------------------------------------------------------------------
#  Tools and inputs
# ------------------------------------------------------------------------------

for tool in ${IVERILOG:-iverilog} ${VVP:-vvp}; do
    command -v "$tool" >/dev/null || fail "tool $tool not found"
done
for file in "$here/four_state_tb.sv" "$cell_model" "$primitives" "$sram_model" "$sram_core"; do
    [ -r "$file" ] || fail "$file not found"
done
sources=("$rtl"/*.sv)
[ -r "${sources[0]}" ] || fail "no RTL in $rtl"
rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------------------
#  Clock gate cell
# ------------------------------------------------------------------------------

# Only the clock gate is taken from the kit's cell models. The other cells,
# which the RTL does not use, fill the log with Icarus warnings on their
# specify blocks and would hide a new one.
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cell_model" >"$work/sg13g2_slgcp_1.v"
grep -q '^endmodule' "$work/sg13g2_slgcp_1.v" || fail "sg13g2_slgcp_1 not found in $cell_model"

# ------------------------------------------------------------------------------
#  Compile and run
# ------------------------------------------------------------------------------

${IVERILOG:-iverilog} -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
    "$here/four_state_tb.sv" "${sources[@]}" "$work/sg13g2_slgcp_1.v" "$primitives" "$sram_model" "$sram_core" \
    >"$work/compile.log" 2>&1
status=$?

# Icarus makes an always_comb with a constant select sensitive to the whole
# vector. Only the count is shown, because the outcome is the same.
widened=$(grep -c 'sorry: constant selects in always_\* processes' "$work/compile.log")
[ "$widened" -gt 0 ] && echo "NOTE  four_state  $widened always_* selects widened to whole vectors by Icarus"
grep -v 'sorry: constant selects in always_\* processes' "$work/compile.log" | grep -E 'error|sorry' | head -20
[ $status -eq 0 ] || fail "Icarus did not compile $rtl, see $work/compile.log"

${VVP:-vvp} -n "$work/four_state.vvp" >"$work/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/run.log"
[ $status -eq 0 ] && grep -q '^PASS  four_state' "$work/run.log" || fail "$rtl, see $work/run.log"

echo "PASS  four_state  $rtl in $((SECONDS - started)) s"
