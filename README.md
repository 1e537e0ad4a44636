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
finding of sign-off's RTL-against-netlist check (section 6.1 of `doc/spec.rst`). Run 14 in
`runs/` is the release run of 1.2: the flow of commit 23a8b0f from a clean checkout, every
stage at 8 threads, to GDS and the hand-off views, and the whole sign-off run with
`--record` on its final database (SIGNOFF PASS, `runs/signoff.csv`). Every figure below is
run 14's unless a row says otherwise. The RC correlation targets of the specification are
not met and stay open (see Status).

Timing is given with two characterizations of the kit's corners: the ORFS platform's copy of
the standard-cell and SRAM Liberty (standard cells 0.1.3), which sign-off reads, and the
kit's own (0.1.4), which the flow reads and `make kit-liberty` times on sign-off's own
extraction. The kit's is the later characterization and binds.

| Target | Required | Sign-off's Liberty | Kit's Liberty | State |
|---|---|---|---|---|
| core_clk setup, slow corner, 5% derate, 250 ps | WNS >= 0 at 8.333 ns | +0.296 ns | +0.138 ns | closed |
| Setup, typical and fast corners, func | WNS >= 0 | +2.793 and +3.194 ns | +2.794 and +3.194 ns | closed |
| Setup, shift mode, slow | WNS >= 0 | +19.214 ns | +19.127 ns | closed |
| Hold, every corner, both modes | >= 0 | +0.094 ns (fast) | +0.069 ns (fast) | closed |

The other targets are given in the following table.

| Target | Required | Measured (run 14) | Source | State |
|---|---|---|---|---|
| ring_clk, 25 MHz | met | met | sign-off | closed |
| Throughput | >= 333 rays per 1,000 cycles | 333 | bench, workload run | closed |
| Latency | one value, <= 52 cycles | 45 for every ray | bench | closed |
| Port budgets, drivers, loads | the specification's | sdc, constrained, exceptions pass | sign-off | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over at any corner | sign-off | closed |
| Clock-pin slew at typical | <= 150 ps | 80 ps worst of 6,347 pins | sign-off | closed |
| Outline | die 4,025,000 to 4,026,000 um2, aspect 1.9 to 2.1 | 2,824.80 x 1,425.06 um, 4,025,509 um2, 1.98 | sign-off goals | closed |
| Pins, macros, keep-outs, layers, chains | the plan's | all pass | `scripts/check_floorplan.tcl` | closed |
| Static IR drop | <= 3% per rail | 0.069% (VSS, 0.826 mV) | sign-off | closed |
| Power, sustained workload | reported | 40.0 mW at typical (clock 19.3 mW) | sign-off | reported |
| DRC, LVS, antennas | no marker | no marker: 862 DRC rules, LVS of 161,893 instances, no antenna net | sign-off | closed |
| RTL against netlist, equivalence, gate-level bench, crossings | pass | pass | sign-off | closed |
| ECO after routing | logic, placement, ports and outline kept | 72 cells added (71 clock buffers, 1 antenna buffer), 2 resized in place, none moved or removed, 666 nets rerouted | sign-off frozen | closed |
| Size | about 32,000 placed cells (limit 64,000) | 49,769 placed, 54,078 routed | flow reports | over plan, within limit |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | 12 of 12, lines 97.4% and branches 96.8%, 86.7% (26 of 30) and 100% | sign-off | closed |
| Scan | 8 chains, 0-6 within 5% | 894 to 895 flops and 84, every chain shifted without an error on the final netlist | `make check-scan` | closed |
| SRAM clock advance | 0.25 to 0.55 ns at slow | 0.291 to 0.513 ns on every SRAM | `make implementation-report` | closed |
| Stage margins | each checkpoint meets its margin | all four met against margins seeded from run 13 (table in `runs/14_release.rst`) | `make stage-margins` | closed |
| RC correlation, nets over 100 um | 95% within 5% | 47.2% of 8,175 nets | `make rc-correlation` | open |
| RC correlation, worst 1,000 endpoints | all within 150 ps | 905 within 150 ps, largest gap +394 ps | `make rc-correlation` | open |

## Status

Closed on run 14: setup and hold at every corner in both modes with both Liberty
revisions, every slew, capacitance and fanout limit, the clock-pin slew, DRC, LVS and
antennas, IR drop, the netlist checks (RTL against netlist, equivalence, gate-level bench,
crossings, structure), the ECO's frozen check, the scan check, the SRAM clock advance and
the stage margins. `make signoff` from a clean checkout of the commit that holds run 14's
`runs/signoff.csv` (eb6d0dc) rebuilt no stage, gave SIGNOFF PASS (31 checks, the record
compared), and passed every own script but the RC correlation, which is open on the
pending list (`runs/14_release.rst`).

The kit-Liberty miss of run 10 (-0.030 ns) was closed at its cause (`runs/11_trials.rst`).
The tree builder gives the clock gates a tree of their own and delays the register tree by
0.7 ns to match it, and the flow had moved the launch bank's gate of the worst path to a
tap of the register tree. That path's clocks then shared only the port, and the 5% derates
acted on both insertion delays. A gate now keeps to taps of its own tree, and placement
buffers that drive one load beside their driver are removed before the tree's repair.

Open, each in `signoff/pending` with its figure and cause:

- RC correlation. Eight estimates of three kinds beside the five earlier per-layer fits
  were judged on run 10 (`runs/11_trials.rst`). The best, a per-layer table fitted to the
  extracted stage delay and endpoint slack on the global route's lengths, went into the
  flow from global route on, and gives 905 of 1,000 endpoints and 47.2% of nets on run 14
  with a mean endpoint gap of -3 ps (deviation 90 ps). No per-layer table moves the nets' deviation below about
  12%, which comes from the global route's lengths and layer assignment and from the
  coupling (44.5% of the extracted C), which follows the routing density. Closing the nets
  target would take a per-net estimate of length and coupling that the flow's repair can
  read, which OpenROAD's `estimate_parasitics` does not offer.

Listed weaknesses that fail no check: 2,048 hold cells against the specification's
estimate of about 1,300; 49,769 placed cells against a plan of about 32,000; three
surviving mutants, each in a state that the design cannot reach (`runs/10_closing.rst`);
two more, whose equivalence proofs ended within the sign-off command's default time-out in
most runs but not in run 14's record (86.7%) and one CI run (83.3%, below 85%), so the
configuration now sets `patience = 3` (`runs/14_release.rst`);
DRC density rules not checked. The eco stage's setup repair is limited to sizes that fit in
place, and on run 14 it kept 2 of 5 resizes. The global-route table's
Metal1 and Metal2 resistance (1.84 times the first fit) stands in for the global route's
layer errors, and is used only from global route on. The buffer-chain step after the
tree's repair took the worst path from -0.230 to -0.357 ns on run 12.

## Release

Release 1.2 (`doc/release_1.2.rst`) is commit eb6d0dc, which holds run 14's
`runs/signoff.csv`. Release 1.1 (`doc/release_1.1.rst`, commit 30176de, run 10) is
superseded.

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
| `make kit-liberty` | sign-off's slack check again with the kit's Liberty, every corner and mode (`KIT_OUT`) |
| `make rc-correlation`, `stage-margins`, `implementation-report` | own scripts against a sign-off run's parasitics and report (`SIGNOFF_OUT`) |

Stages are redone when the content of their inputs changes (`flow/stamp.py`), and the
thread count is pinned (`NUM_CORES`, default 8) so that runs repeat. The thread count is a
stage input, so a make with another `NUM_CORES` rebuilds every stage.

Tools needed, all installed on the project's machines: the `signoff` command (the
project's sign-off), Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout, Python 3.11, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `vpd` |
| `tb/` | self-checking testbench, eight runs over the cases in `tests/cases/` |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | `vpd.sdc` and the mode files `func.sdc` and `shift.sdc` |
| `flow/` | technology set-up, synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, fill, GDS |
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state reset, RC fits, attempts and correlation, stage margins |
| `signoff/` | sign-off configuration, locked limits and the open items (`pending`) |
| `doc/` | specification, interface, design review, integration notes, SG13G2 baseline, release note |
| `runs/` | run table, run records, layout picture |
