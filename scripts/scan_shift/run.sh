#!/usr/bin/env bash
# ==============================================================================
#  run.sh    scan shift check of a stitched database
# ==============================================================================

set -u -o pipefail

database=${1:?database}
work=${2:?work folder}
fault=${3:-}

here=$(cd "$(dirname "$0")" && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_model=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
sram_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
gate_model=$here/sg13g2_slgcp_1.sv
started=$SECONDS

fail() {
    echo "FAIL  scan  $*"
    exit 1
}

step() {
    echo "---- $1 ($((SECONDS - started)) s)"
}

# ------------------------------------------------------------------------------
#  Tools and inputs
# ------------------------------------------------------------------------------

for tool in ${OPENROAD:-openroad} ${YOSYS:-yosys} ${VERILATOR:-verilator} ${PYTHON:-python3}; do
    command -v "$tool" >/dev/null || fail "tool $tool not found"
done
for file in "$database" "$liberty" "$sram_model" "$sram_core" "$gate_model"; do
    [ -r "$file" ] || fail "$file not found"
done
rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------------------
#  Netlist and cell models
# ------------------------------------------------------------------------------

step "netlist from $database"
SCAN_DB=$database SCAN_NETLIST=$work/netlist.v \
    ${OPENROAD:-openroad} -no_init -no_splash -exit "$here/write_netlist.tcl" >"$work/netlist.log" 2>&1
status=$?
grep -E '^(NOTE|FAIL)' "$work/netlist.log"
[ $status -eq 0 ] && [ -s "$work/netlist.v" ] || fail "netlist not written, see $work/netlist.log"

# Yosys builds every cell with a function from Liberty. The clock gate has
# none there, so its model comes from this folder.
step "cell models from $liberty"
${YOSYS:-yosys} -q -l "$work/cells.log" \
    -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $work/cells.v" \
    >/dev/null 2>&1 || fail "cell models not written, see $work/cells.log"
cells=(--cells "$work/cells.v" --cells "$gate_model" --cells "$sram_model")

netlist=$work/netlist.v
if [ -n "$fault" ]; then
    step "fault $fault"
    ${PYTHON:-python3} "$here/break_netlist.py" "$netlist" "$work/faulty.v" "${cells[@]}" "--$fault" \
        || fail "faulty netlist not written"
    netlist=$work/faulty.v
fi

# ------------------------------------------------------------------------------
#  Chains
# ------------------------------------------------------------------------------

step "chains traced from the netlist"
${PYTHON:-python3} "$here/trace_chains.py" "$netlist" "${cells[@]}" \
    --report "$work/chains.txt" --include "$work/chains.svh" || fail "chains of $database"

# ------------------------------------------------------------------------------
#  Shift simulation
# ------------------------------------------------------------------------------

step "Verilator build"
${VERILATOR:-verilator} --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --build-jobs "${NUM_CORES:-8}" --top-module scan_shift_tb -Mdir "$work/obj" -I"$work" \
    "$here/scan_shift_tb.sv" "$netlist" "$work/cells.v" "$gate_model" "$sram_model" "$sram_core" \
    >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "bench not built, see $work/build.log"; }

step "shift"
"$work/obj/Vscan_shift_tb" >"$work/shift.log" 2>&1
status=$?
grep -v '^- ' "$work/shift.log"
[ $status -eq 0 ] && grep -q '^PASS  shift' "$work/shift.log" || fail "shift of $database"

echo "PASS  scan  $database in $((SECONDS - started)) s"
