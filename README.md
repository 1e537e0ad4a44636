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
finding of sign-off's RTL-against-netlist check (section 6.1 of `doc/spec.rst`). Run 18 in
`runs/` is the release run of 1.3: the flow of commit 7396e95 from a clean checkout, every
stage at 8 threads, to GDS and the hand-off views, and the whole sign-off run with
`--record` on its final database (SIGNOFF PASS, `runs/signoff.csv`). Every figure below is
run 18's unless a row says otherwise. Release 1.3 rebuilt the clock tree and the hold
repair (`runs/15_clock_tree.rst`, `runs/17_release.rst`); its skew target is not met and
stays open (see Status), as do the RC correlation targets of the specification.

Timing is given with two characterizations of the kit's corners: the ORFS platform's copy of
the standard-cell and SRAM Liberty (standard cells 0.1.3), which sign-off reads, and the
kit's own (0.1.4), which the flow reads and `make kit-liberty` times on sign-off's own
extraction. The kit's is the later characterization and binds.

| Target | Required | Sign-off's Liberty | Kit's Liberty | State |
|---|---|---|---|---|
| core_clk setup, slow corner, 5% derate, 250 ps | WNS >= 0 at 8.333 ns | +0.192 ns | +0.141 ns | closed |
| Setup, typical and fast corners, func | WNS >= 0 | +2.818 and +3.227 ns | +2.814 and +3.224 ns | closed |
| Setup, shift mode, slow | WNS >= 0 | +19.770 ns | +19.661 ns | closed |
| Hold, every corner, both modes | >= 0 | +0.035 ns (fast) | +0.010 ns (fast) | closed |

The clock tree and power targets of release 1.3 are given in the following table, with
run 14 (release 1.2) for comparison. Clock power is sign-off's figure on the workload at
typical, with the gates' activity carried through to the banks below them (the workload's
gate-level simulation counts every pin), so a gated bank toggles at its enable's rate.

| Target | Required | Run 14 | Run 18 | Source | State |
|---|---|---|---|---|---|
| core_clk skew, slow, all registers | <= 0.25 ns | 0.533 ns | 0.654 ns | `make implementation-report` | open |
| Clock-tree cells | <= 1,400 | 2,345 | 1,369 | `make implementation-report` | closed |
| Hold cells | <= 1,300 | 2,048 | 1,252 | `make implementation-report` | closed |
| Clock power, workload, typical | <= 15.0 mW | 19.3 mW | 10.8 mW | sign-off, `make clock-power` | closed |
| Workload power | falls by at least the clock's saving | 40.0 mW | 31.3 mW | sign-off | closed |
| Clock-pin slew at typical | <= 150 ps | 80 ps | 78 ps | sign-off | closed |

Run 14's tree count is the implementation report's count of `clk*` and `delaybuf*` cells on
its final database (2,274 at the tree stage, 71 added by the eco stage's clock splits).

The other targets are given in the following table.

| Target | Required | Measured (run 18) | Source | State |
|---|---|---|---|---|
| ring_clk, 25 MHz | met | met | sign-off | closed |
| Throughput | >= 333 rays per 1,000 cycles | 333 | bench, workload run | closed |
| Latency | one value, <= 52 cycles | 45 for every ray | bench | closed |
| Port budgets, drivers, loads | the specification's | sdc, constrained, exceptions pass | sign-off | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | electrical passes | sign-off | closed |
| Outline | die 4,025,000 to 4,026,000 um2, aspect 1.9 to 2.1 | 2,824.80 x 1,425.06 um, 4,025,509 um2, 1.98 | sign-off goals | closed |
| Pins, macros, keep-outs, layers, chains | the plan's | all pass | `scripts/check_floorplan.tcl` | closed |
| Static IR drop | <= 3% per rail | 0.053% (0.639 mV) | sign-off | closed |
| DRC, LVS, antennas | no marker | no marker: 0 DRC markers (862 rules), LVS clean, antennas clean | sign-off | closed |
| RTL against netlist, equivalence, gate-level bench, crossings | pass | pass | sign-off | closed |
| ECO after routing | logic, placement, ports and outline kept | 63 cells added, 0 resized in place, 0 moved, 0 removed, 1,490 nets rerouted | sign-off frozen | closed |
| Size | about 50,000 placed cells (first planned at 32,000; limit 64,000) | 49,769 placed, 52,394 routed | flow reports | closed |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, lines 97.4% and branches 96.8%, mutants 90.0% | sign-off | closed |
| Scan | 8 chains, 0-6 within 5% | 8 chains of 6,347 flops, every chain shifted on the final netlist | `make check-scan` | closed |
| SRAM clock advance | 0.25 to 0.55 ns at slow | 0.256 to 0.463 ns | `make implementation-report` | closed |
| Stage margins | each checkpoint meets its margin | every checkpoint meets the margins seeded from run 18 (synthesis +1.139 against +1.05, placement -0.039 against -0.13, tree -0.030 against -0.12, global route +0.060 against -0.03 ns) | `make stage-margins` | closed |
| RC correlation, nets over 100 um | 95% within 5% | 45.6% of 8,075 nets | `make rc-correlation` | open |
| RC correlation, worst 1,000 endpoints | all within 150 ps | 891 within 150 ps, largest gap -462 ps | `make rc-correlation` | open |

## Status

Release 1.3 rebuilt the clock tree and the hold repair (`runs/15_clock_tree.rst`,
`runs/17_release.rst`). On run 18 the tree holds 1,369 cells against 2,345 on run 14, the
hold cells fell from 2,048 to 1,252, and the clock power from 19.3 to 10.8 mW of the
workload's 31.3 mW. The whole sign-off run with `--record` gave SIGNOFF PASS with 30
checks. Setup and hold pass with the kit's Liberty at every corner and in both modes
(`make kit-liberty`: setup +0.141 ns, hold +0.010 ns), and the scan chains shift on the
final netlist (`make check-scan`). `make signoff` from a clean checkout of commit 67c5b33,
which holds run 18's `runs/signoff.csv`, gave SIGNOFF PASS with the record's figures
equal, and every own step passed but the two open items below; it exits non-zero for
them, so the block is not signed off at every target of the specification.

Run 16, the first release run of 1.3, failed sign-off on the fanout of two register-tree
nets, each given a ninth load by the ECO stage's clock split; the split now counts the
loads that it adds (commit 43c5f1b). Run 17 signed off with that fix and a tree that bars
gates from weak taps, and left `view_h0`'s clock 0.583 ns ahead of its registers; run 18
adds a clock buffer to an SRAM that the retaps leave early (`runs/17_release.rst`).

Open, each in `signoff/pending` with its figure and cause:

- Clock skew: 0.654 ns at slow over all registers against 0.25 ns, after four attempts
  (tree builder settings, one tree balanced by taps, two trees with rebuilt banks
  balanced by taps and size, no gate on a weak tap); the best figures were 0.533 ns
  extracted (run 14) and 0.421 ns on the tree's estimates (trial t14). The middle 90% of the registers
  spread over 0.262 ns; the ends are 38 registers of four small gated banks 0.20 to
  0.27 ns early and 46 registers of seven register-tree leaves 0.27 to 0.39 ns late, six
  of them in channel A on level-5 buffers that the tree builder placed south of the
  middle SRAM row. About 0.16 ns is lost from the tree's estimates (0.491 ns) to
  extraction.
- RC correlation: 45.6% of 8,075 nets and 891 of the worst 1,000 endpoints on run 18 (run
  14: 47.2% and 905). No per-layer table moves the nets' deviation below about 12%, which
  comes from the global route's lengths and layer assignment and from the coupling, which
  follows the routing density (`runs/11_trials.rst`).

Not checked by sign-off: the kit's density rules, which apply after fill. The block holds
no metal or Activ fill, and the kit's density deck run on its own on run 18's GDS fails
every minimum (Activ 29.5% and Metal1 to Metal5 12.0 to 25.9% against 35%, TopMetal1 and
TopMetal2 11.6% and 11.7% against 25%); the chip's assembly fills over the block
(`runs/17_release.rst`, section 11).

The final and GDS stages repeat byte for byte from run 18's routed database (run 19,
`runs/19_repeatability.rst`). The final database, DEF and netlist equal run 18's, and the
GDS is now written with zero dates, so it differs from run 18's in its date fields only.
The hand-off views were not built twice.

The hand-off views were timed in `shift` mode too after the release, on views rebuilt from run
18's database with the block Liberty at stated conditions (run 18v, `runs/19_views.rst`).
The Liberty lies within 37 ps of sign-off at every interface, corner and mode, apart from
`ring_in_*` setup, 100 ps over it at slow because the model is written with the kit's
Liberty.

Listed weaknesses that fail no check: hold at fast is +0.010 ns with the kit's Liberty
(+0.035 ns with sign-off's), since hold is repaired to 0.05 ns on the flow's estimates;
three surviving mutants, each in a state that the design cannot reach
(`runs/10_closing.rst`), and two whose equivalence proofs need the configuration's
`patience = 3` (`runs/14_release.rst`); the eco stage's setup repair is limited to sizes
that fit in place; the global-route table's Metal1 and Metal2 resistance (1.84 times the
first fit) stands in for the global route's layer errors, and is used only from global
route on. Run 15 was stopped in detailed routing after its global route left 360
endpoints short of hold (`runs/15_clock_tree.rst`).

## Release

Release 1.3 (`doc/release_1.3.rst`) is the commit that holds run 18's `runs/signoff.csv`.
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
| `make repeat-check` | final and GDS stages built twice from the routed database in `build/repeat`, sha256 of database, DEF, netlist and GDS compared (`make repeat-check-case` must reject a changed DEF) |
| `make kit-liberty` | sign-off's slack check again with the kit's Liberty, every corner and mode (`KIT_OUT`) |
| `make rc-correlation`, `stage-margins`, `implementation-report`, `clock-power`, `hold-cells`, `views-timing` | own scripts against a sign-off run's parasitics and report (`SIGNOFF_OUT`): RC fit, stage margins, tree and hold figures, clock power by part, hold cells by endpoint class, the hand-off views' and block Liberty's port timing in both modes (`views-timing-case`: its check against a bad Liberty) |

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
