# VPD: view pairing and material decomposition block

The VPD block is the view pairing and material decomposition unit of a fast-kVp spectral CT
data processor. One block serves a sector of 4,096 channels (8 rows by 512 columns). Each
16-bit sample from the west stream is paired with the two stored views of its sector, the
opposite-energy value is interpolated, and a quadratic seed and one Newton step give water
and iodine line integrals, which leave on the east stream with flags. An 8-bit register ring
on its own clock carries configuration, per-column calibration and status counters. The block
is implemented flat in IHP SG13G2 with nine 512x64 SRAMs, at 120 MHz at the slow corner.

![Layout of the vpd block](runs/layout.png)

## Targets and results

The RTL was frozen at commit f7b37ca and changed once after that, at commit ec4b18c, for a
finding of sign-off's RTL-against-netlist check (section 6.1 of `doc/spec.rst`). Run 08 in
`runs/` is the closing run: commit b8096ca of the flow from a clean checkout to GDS and the
hand-off views, and a whole run of the machine's `signoff` command with `--record` on that
database, whose figures are in `runs/signoff.csv`. Every figure below is run 08's unless a
row says otherwise. **The block is not signed off**: sign-off is OPEN on two clock pins at
163 ps against 150 ps, and the RC correlation targets are missed (see Status).

| Target | Required | Measured (run 08) | Source | State |
|---|---|---|---|---|
| core_clk setup, slow corner, 5% derate, 250 ps | WNS >= 0 at 8.333 ns | +0.242 ns | sign-off | closed |
| Hold, every corner, both modes | >= 0 | +0.089 ns (fast) | sign-off | closed |
| ring_clk, 25 MHz | met | met | sign-off | closed |
| Throughput | >= 333 rays per 1,000 cycles | 333 | bench, workload run | closed |
| Latency | one value, <= 52 cycles | 45 for every ray | bench | closed |
| Port budgets, drivers, loads | the specification's | sdc, constrained, exceptions pass | sign-off | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over at any corner (run 05: 44, 4 and 3) | sign-off | closed |
| Clock-pin slew at typical | <= 150 ps | 163 ps on 2 of 6,347 pins (84 ps on the ECO trial, run 09) | sign-off | open |
| Outline | die 4,025,000 to 4,026,000 um2, aspect 1.9 to 2.1 | 2,824.80 x 1,425.06 um, 4,025,509 um2, 1.98 | sign-off goals | closed |
| Pins, macros, keep-outs, layers, chains | the plan's | all pass | `scripts/check_floorplan.tcl` | closed |
| Static IR drop | <= 3% per rail | 0.063% (VSS, 0.76 mV), 0.050% (VDD), every TopMetal2 pin as a feed | sign-off | closed |
| Power, sustained workload | reported | 39.7 mW at typical (clock 19.0 mW) | sign-off | reported |
| DRC, LVS | no marker | no marker from 862 rules, main and extra (density not checked); LVS passes | sign-off | closed |
| RTL against netlist, equivalence, gate-level bench, crossings | pass | pass | sign-off | closed |
| Size | about 32,000 placed cells (limit 64,000) | 49,769 placed, 54,352 routed | flow reports | over plan, within limit |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | 12 of 12, 97.4% / 96.8%, mutants pass | sign-off | closed |
| Scan | 8 chains, 0-6 within 5% | 894 to 895 flops and 84, 0.11% spread, shift simulation passes | `make check-scan` | closed |
| SRAM clock advance | 0.4 +- 0.1 ns at slow | 0.290 to 0.509 ns; 6 of 9 within | `make implementation-report` | open |
| Stage margins | each checkpoint meets its margin | synthesis met (+1.139 against 1.127 ns); placement -0.039, tree -0.181, global route -0.394 against 0 | `make stage-margins` | open |
| RC correlation, nets over 100 um | 95% within 5% | 53.8% of 8,176 nets | `make rc-correlation` | open |
| RC correlation, worst 1,000 endpoints | all within 150 ps | 523 within 150 ps, largest gap -707 ps | `make rc-correlation` | open |

## Status

Closed on run 08: setup and hold at every corner in both modes, every slew, capacitance and
fanout limit, the clock tree's fanout, the SRAM read-data loads and tie-offs, the netlist
checks (RTL against netlist, equivalence, gate-level bench, crossings, structure), DRC and
LVS with the kit's decks, IR drop, placement, grid, routing and antennas, and the scan
chains.

Open, each in `signoff/pending` with its figure and cause:

- Clock-pin slew at typical, 163 ps on two pins behind one leaf buffer whose cluster spans
  330 um. The ECO of `flow/eco_clock.tcl` clears it on a copy of run 08 (84 ps worst,
  setup +0.254 ns, hold +0.092 ns, antennas clean) but has not been through a whole
  sign-off run, so it is not in the stage chain yet. Three attempts were made on routed
  databases: short trees split (run 06, 280 ps on 14 pins), leaf buffers moved to their
  registers (run 08, 163 ps on 2 pins) and wide leaf nets split by ECO (run 09, met).
- RC correlation. The per-layer table cannot follow the coupling (46% of extracted C)
  or the global route's over-length on short nets (2.35 times under 10 um). Five fits were
  judged on run 05's routed database against sign-off's own parasitics; the best gives
  934 of 1,000 endpoints within 150 ps and 47.8% of nets, against 563 and 53.0% for the
  table in use (`runs/06_closure_fixes.rst`, `scripts/rc/breakdown.tcl`).

- Stage margins: placement, tree and global route end at -0.039, -0.181 and -0.394 ns
  against margins of zero, while sign-off reads +0.242 ns on the database they leave. The
  flow's estimates (the kit's slower Liberty, global-route over-length on short nets) are
  pessimistic by 0.28 to 0.64 ns here.
- SRAM clock advance: 0.290 to 0.509 ns at slow; calib2, calib3 and view_h0 lie up to
  10 ps outside 0.4 +- 0.1 ns (runs 05 and 06 reached 0.08 to 0.37 ns).

The closing `make signoff` from a clean checkout of the commit that holds
`runs/signoff.csv` has not been run: a whole sign-off run takes over an hour on this
design, most of it in the kit's extra DRC rules. Sign-off reads the ORFS platform's slow
Liberty (revision 0.1.3) and the flow the kit's (0.1.4, 2 to 5% slower), so the flow's own
timing is about 0.23 ns more pessimistic than sign-off's (section 8.4 of `doc/spec.rst`).

## Release

Release 1.0 (`doc/release_1.0.rst`) is commit 785e7c9: the RTL of commit ec4b18c and the
flow of commit b8096ca, as built and judged by run 08, with `runs/signoff.csv` from that
run. Later commits change documents and the ECO trial script, which is outside the stage chain. It is released with the open items above standing in
`signoff/pending`, so it is **not signed off**, and `signoff run signoff/vpd.toml
--release` was not run, since it cannot pass while items stand open.

## Using the repository

The test command is `make test` (the same as `make ci`). It runs the sign-off command on
the sources (lock, design, bench, mutants), the four-state reset check, the flow through
placement, the early sign-off on the placed database, the floorplan and scan checker, and
the scan shift simulation, each own check also against its failing input.

| Target | What it does |
|---|---|
| `make test` | the CI checks above, about 20 minutes |
| `make model` | regenerates `tests/cases` from the reference model |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow stages, each restarting from the previous checkpoint in `build/flow` |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC, pin order |
| `make signoff` | rebuilds everything from a clean checkout to GDS and the views, runs `signoff` and the own scripts, and fails unless the verdict is SIGNOFF PASS and every own script passes |
| `make rc-correlation`, `stage-margins`, `implementation-report` | own scripts against a sign-off run's parasitics and report (`SIGNOFF_OUT`) |

Stages are redone when the content of their inputs changes (`flow/stamp.py`), and the
thread count is pinned (`NUM_CORES`, default 8) so that runs repeat.

Tools needed, all installed on the project's machines: the `signoff` command (the
project's sign-off), Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout, Python 3.11, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `vpd` |
| `tb/` | self-checking testbench, eight runs over the cases in `tests/cases/` |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | `vpd.sdc` and the mode files `func.sdc` and `shift.sdc` |
| `flow/` | technology set-up, synthesis, floorplan, grid, scan, placement, clock tree, routing, clock ECO, fill, GDS |
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state reset, RC fit and correlation, stage margins |
| `signoff/` | sign-off configuration, locked limits and the open items (`pending`) |
| `doc/` | specification, interface, design review, integration notes, SG13G2 baseline, release note |
| `runs/` | run table, run records, layout picture |
