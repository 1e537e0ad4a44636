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

The RTL is frozen at commit f7b37ca. Run 04 in `runs/` took it to GDS with the first RC
table and through a whole sign-off run; run 05 (flow of commit 1f57d37, the fitted RC table)
took it to GDS again and was judged by sign-off's timing and layout groups. Each row names
its run. Sign-off is the machine's `signoff` command; the design is **not signed off** yet.
The picture above is run 05.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| core_clk setup, slow corner, 5% derate, 250 ps | WNS >= 0 at 8.333 ns | +0.012 ns (run 04: -0.824 ns) | run 05, sign-off | closed on run 05 |
| Hold, slow and fast corners | >= 0 | +0.064 ns (run 04: +0.029 ns) | run 05, sign-off | closed |
| ring_clk, 25 MHz | met | met | run 04, sign-off | closed |
| Throughput | >= 333 rays per 1,000 cycles | 333 | bench, workload run | closed |
| Latency | one value, <= 52 cycles | 45 for every ray | bench | closed |
| Port budgets, drivers, loads | the specification's | sdc, constrained, exceptions pass | run 04, sign-off | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | 45 slew, 4 capacitance, 3 fanout pins over (run 04: 1,499, 36, 4) | run 05, sign-off | open |
| Outline | 2:1, 52% starting | core 2,804.64 x 1,402.38 um, 52.1% | floorplan, checker | closed |
| Pins, macros, keep-outs, layers | the plan's | all pass | `scripts/check_floorplan.tcl` in CI | closed |
| Static IR drop | <= 3% per rail | 0.05% at 39.0 mW (fed at every TopMetal2 strap) | run 04, sign-off (not run on run 05) | closed on run 04 |
| DRC, LVS | no marker | the kit's deck, main and extra rules, finds none (density not checked); LVS passes | run 04, sign-off (not run on run 05) | closed on run 04 |
| Size | about 32,000 placed cells (limit 64,000) | 47,057 placed, 50,188 routed (run 05: 49,292 and 54,032) | runs 01, 04, 05 | over plan, within limit |
| RC correlation, nets over 100 um | 95% within 5% | 53.0% (run 04: 51.5%) | run 05, `make rc-correlation` | open |
| RC correlation, worst 1,000 endpoints | all within 150 ps | 563 (run 04: 468) | run 05, `make rc-correlation` | open |
| Stage margins | each >= its loss to sign-off | all four missed (placement to global route below zero) | run 05, `make stage-margins` | open |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | 12 of 12, 97.4% / 96.8%, 27 of 30 and 20 of 20 | CI, commit 1f57d37 | closed |
| Gate-level bench, equivalence, crossings | pass | pass | run 04, sign-off | closed |
| RTL against final netlist | pass | 1,184 registers unmatched | run 04, sign-off | open |
| Scan | 8 chains, 0-6 within 5% | 862 to 895 flops, 0.11% spread, shift simulation passes | `make check-scan` on run 04 | closed |


## Status

Closed: the full-size RTL (frozen at f7b37ca, L = 45 at `CYCLES_PER_RAY` = 3), the reference
model and the eight-run bench with coverage and mutants; the flow from synthesis to GDS in
one script per stage; the floorplan, grid, scan, clock tree and routing with no overflow,
no router marker and no antenna; setup and hold at every corner in both modes (run 05);
DRC, LVS, IR drop, equivalence, crossings and gate-level simulation (run 04).

Open, each with its figure in `signoff/pending`: transition, capacitance and fanout limits
(three clock-gate outputs that the tree builder leaves on one buffer, four SRAM outputs a
few fF over 64 fF), clock slew on three pins behind one of those gates, the
RTL-against-netlist comparison, the RC correlation targets and the stage margins. Run 05
has not been through the decks, the netlist checks, power and IR drop, which passed on run
04. The IR-drop figure takes every TopMetal2 strap as a feed; the chip's real bumps are not
modelled.

## Using the repository

The test command is `make test` (the same as `make ci`). It runs the sign-off command on
the sources (lock, design, bench, mutants), the four-state reset check, the flow through
placement, the early sign-off on the placed database, the floorplan and scan checker, and
the scan shift simulation, each own check also against its failing input.

| Target | What it does |
|---|---|
| `make test` | the CI checks above, about 20 minutes |
| `make model` | regenerates `tests/cases` from the reference model |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow stages, each restarting from the previous checkpoint in `build/flow` |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC, pin order |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs `signoff` and the own scripts |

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
| `flow/` | technology set-up, synthesis, floorplan, grid, scan, placement, clock tree, routing, fill, GDS |
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state reset, RC fit and correlation, stage margins |
| `signoff/` | sign-off configuration, locked limits and the open items (`pending`) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture |
