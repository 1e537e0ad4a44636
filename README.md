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
finding of sign-off's RTL-against-netlist check (section 6.1 of `doc/spec.rst`). Run 16 in
`runs/` is the release run of 1.3: the flow of commit 0528af8 from a clean checkout, every
stage at 8 threads, to GDS and the hand-off views, and the whole sign-off run with
`--record` on its final database (SIGNOFF FAIL, `runs/signoff.csv`). Every figure below is
run 16's unless a row says otherwise. Release 1.3 rebuilt the clock tree and the hold
repair (`runs/15_clock_tree.rst`); its skew and hold-cell targets and the SRAM clock advance
of two SRAMs are not met and stay open (see Status), as do the RC correlation targets of
the specification.

Timing is given with two characterizations of the kit's corners: the ORFS platform's copy of
the standard-cell and SRAM Liberty (standard cells 0.1.3), which sign-off reads, and the
kit's own (0.1.4), which the flow reads and `make kit-liberty` times on sign-off's own
extraction. The kit's is the later characterization and binds.

| Target | Required | Sign-off's Liberty | Kit's Liberty | State |
|---|---|---|---|---|
| core_clk setup, slow corner, 5% derate, 250 ps | WNS >= 0 at 8.333 ns | +0.195 ns | +0.092 ns | closed |
| Setup, typical and fast corners, func | WNS >= 0 | +2.770 and +3.172 ns | +2.767 and +3.171 ns | closed |
| Setup, shift mode, slow | WNS >= 0 | +19.764 ns | +19.656 ns | closed |
| Hold, every corner, both modes | >= 0 | +0.061 ns (fast) | +0.029 ns (fast) | closed |

The clock tree and power targets of release 1.3 are given in the following table, with
run 14 (release 1.2) for comparison. Clock power is sign-off's figure on the workload at
typical, with the gates' activity carried through to the banks below them (the workload's
gate-level simulation counts every pin), so a gated bank toggles at its enable's rate.

| Target | Required | Run 14 | Run 16 | Source | State |
|---|---|---|---|---|---|
| core_clk skew, slow, all registers | <= 0.25 ns | 0.533 ns | 0.644 ns | `make implementation-report` | open |
| Clock-tree cells | <= 1,400 | 2,345 | 1,357 | `make implementation-report` | closed |
| Hold cells | <= 1,300 | 2,048 | 1,371 | `make implementation-report` | open |
| Clock power, workload, typical | <= 15.0 mW | 19.3 mW | 10.6 mW | sign-off, `make clock-power` | closed |
| Workload power | falls by at least the clock's saving | 40.0 mW | 31.2 mW | sign-off | closed |
| Clock-pin slew at typical | <= 150 ps | 80 ps | 80 ps | sign-off | closed |

Run 14's tree count is the implementation report's count of `clk*` and `delaybuf*` cells on
its final database (2,274 at the tree stage, 71 added by the eco stage's clock splits).

The other targets are given in the following table.

| Target | Required | Measured (run 16) | Source | State |
|---|---|---|---|---|
| ring_clk, 25 MHz | met | met | sign-off | closed |
| Throughput | >= 333 rays per 1,000 cycles | 333 | bench, workload run | closed |
| Latency | one value, <= 52 cycles | 45 for every ray | bench | closed |
| Port budgets, drivers, loads | the specification's | sdc, constrained, exceptions pass | sign-off | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | see record | sign-off | open |
| Outline | die 4,025,000 to 4,026,000 um2, aspect 1.9 to 2.1 | 2,824.80 x 1,425.06 um, 4,025,509 um2, 1.98 | sign-off goals | closed |
| Pins, macros, keep-outs, layers, chains | the plan's | all pass | `scripts/check_floorplan.tcl` | closed |
| Static IR drop | <= 3% per rail | 0.049% (0.585 mV) | sign-off | closed |
| DRC, LVS, antennas | no marker | no marker: 0 DRC markers | sign-off | closed |
| RTL against netlist, equivalence, gate-level bench, crossings | pass | pass | sign-off | closed |
| ECO after routing | logic, placement, ports and outline kept | 72 cells added, 0 resized in place, 0 moved, 0 removed, 1505 nets rerouted | sign-off frozen | closed |
| Size | about 50,000 placed cells (first planned at 32,000; limit 64,000) | 49,769 placed, 52,532 routed | flow reports | closed |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, lines 97.4% and branches 96.8%, mutants 90.0% | sign-off | closed |
| Scan | 8 chains, 0-6 within 5% | 8 chains of 6,347 flops, every chain shifted on the final netlist | `make check-scan` | closed |
| SRAM clock advance | 0.25 to 0.55 ns at slow | 0.200 to 0.467 ns; calib3 0.245 and calib4 0.200 under 0.25 | `make implementation-report` | open |
| Stage margins | each checkpoint meets its margin | checkpoints timed (synthesis +1.139, placement -0.039, tree -0.018, global route +0.084 ns); table against sign-off not run | `make stage-margins` | open |
| RC correlation, nets over 100 um | 95% within 5% | 46.0% of 8,079 nets | `make rc-correlation` | open |
| RC correlation, worst 1,000 endpoints | all within 150 ps | 857 within 150 ps, largest gap -356 ps | `make rc-correlation` | open |

## Status

Release 1.3 rebuilt the clock tree and the hold repair (`runs/15_clock_tree.rst`). On
run 16 the tree holds 1,357 cells against 2,345 on run 14, the hold cells fell from 2,048
to 1,371, and the clock power from 19.3 to 10.6 mW of the workload's
31.2 mW. The whole sign-off run with `--record` gave SIGNOFF FAIL: every check passed but `electrical`, where two leaf nets of the register tree (`clkbuf_5_27_0_core_clk_regs`, `clkbuf_5_6_0_core_clk_regs`) drive 9 loads against the fanout limit of 8, so release 1.3 is not signed off. The tree's balance or SRAM tap steps let one tap take a ninth load; the fix (counting every load against the limit in both steps) was not made in this session. Setup and hold pass with the kit's Liberty at every corner
and in both modes (`make kit-liberty`: setup +0.092 ns, hold +0.029 ns), and the scan
chains shift on the final netlist (`make check-scan`).

Open, each in `signoff/pending` with its figure and cause:

- Clock skew: 0.644 ns at slow over all registers against 0.25 ns, worse than run 14's
  0.533 ns. Three attempts were made (tree builder settings, one tree balanced by taps,
  two trees with rebuilt banks balanced by taps and size); the best tree-stage figure was
  0.421 ns. The balance moves a gate onto a tap by the tap's arrival before the move, and
  a weak tap slows under the new wire (run 16's tree stage read 0.742 ns for that reason;
  trial t16, which bars such taps, gave 0.491 ns and is not in this release). About
  0.2 ns more is lost from the tree's estimates to extraction.
- Hold cells: 1,371 against 1,300 after three attempts; 656 sit on scan shift paths and
  304 on data paths between clock branches.
- SRAM clock advance: calib3 0.245 ns and calib4 0.200 ns at slow against 0.25 to 0.55 ns,
  a regression of this release's tree (run 14: 0.291 to 0.513 ns); both read paths keep
  setup slack (+0.146 and +0.617 ns with the kit's Liberty). The cause was not found.
- RC correlation: 46.0% of 8,079 nets and 857 of the worst 1,000 endpoints on run 16 (run 14: 47.2% and 905). No per-layer table moves the nets'
  deviation below about 12%, which comes from the global route's lengths and layer
  assignment and from the coupling, which follows the routing density (`runs/11_trials.rst`).

Not done in this release: `make signoff` from a clean checkout of the commit that holds
run 16's `runs/signoff.csv` (the session ended first); the timing of run 16's own views
(`make views-timing` was run on run 14's views, `runs/15_clock_tree.rst`); DRC density.

Listed weaknesses that fail no check: three surviving mutants, each in a state that the
design cannot reach (`runs/10_closing.rst`), and two whose equivalence proofs need the
configuration's `patience = 3` (`runs/14_release.rst`); the eco stage's setup repair is
limited to sizes that fit in place; the global-route table's Metal1 and Metal2 resistance
(1.84 times the first fit) stands in for the global route's layer errors, and is used only
from global route on. Run 15 was stopped in detailed routing after its global route left
360 endpoints short of hold (`runs/15_clock_tree.rst`).

## Release

Release 1.3 (`doc/release_1.3.rst`) is the commit that holds run 16's `runs/signoff.csv`.
Release 1.2 (`doc/release_1.2.rst`, commit eb6d0dc, run 14) and release 1.1 (commit 30176de,
run 10) are superseded.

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
| `make rc-correlation`, `stage-margins`, `implementation-report`, `clock-power`, `hold-cells`, `views-timing` | own scripts against a sign-off run's parasitics and report (`SIGNOFF_OUT`): RC fit, stage margins, tree and hold figures, clock power by part, hold cells by endpoint class, the hand-off views' port timing |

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
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state reset, RC fits, attempts and correlation, stage margins, implementation report, clock power by part, hold cells by class, timing of the hand-off views |
| `signoff/` | sign-off configuration, locked limits and the open items (`pending`) |
| `doc/` | specification, interface, design review, integration notes, SG13G2 baseline, release note |
| `runs/` | run table, run records, layout picture |
