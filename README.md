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
finding of sign-off's RTL-against-netlist check (section 6.1 of `doc/spec.rst`). Release
1.4 adds spare gates and flip-flops in the base layers, so that a later functional change
can be made in the metal layers alone (section 6.5 of `doc/spec.rst`). Run 23 in `runs/`
is its release run: the flow of commit 46e70bb at 8 threads, through detailed route from
an empty folder (run 22, commit 0236fdf, whose stages up to there are the same scripts),
and from the ECO stage on in a copy of that folder, to GDS and the hand-off views; the
whole sign-off run with `--record` on its final database gave SIGNOFF PASS
(`runs/signoff.csv`, `runs/21_release.rst`). Every figure below is run 23's unless a row
says otherwise, with run 18 (release 1.3) beside it. Release 1.4 is commit 5c2f4e0, which
holds run 23's record (`doc/release_1.4.rst`).

Timing is given with two characterizations of the kit's corners: the ORFS platform's copy of
the standard-cell and SRAM Liberty (standard cells 0.1.3), which sign-off reads, and the
kit's own (0.1.4), which the flow reads and `make kit-liberty` times on sign-off's own
extraction. The kit's is the later characterization and binds.

| Target | Required | Sign-off's Liberty | Kit's Liberty | State |
|---|---|---|---|---|
| core_clk setup, slow corner, 5% derate, 250 ps | WNS >= 0 at 8.333 ns | +0.361 ns (run 18: +0.192) | +0.054 ns (run 18: +0.141) | closed |
| Setup, typical and fast corners, func | WNS >= 0 | +2.678 and +3.118 ns | +2.672 and +3.112 ns | closed |
| Setup, shift mode, slow | WNS >= 0 | +19.704 ns | +19.618 ns | closed |
| Hold, every corner, both modes | >= 0 | +0.029 ns (fast) | +0.004 ns (fast) | closed |

The clock tree, spare and power figures are given in the following table. Clock power is
sign-off's figure on the workload at typical, with the gates' activity carried through to
the banks below them.

| Target | Required | Run 18 | Run 23 | Source | State |
|---|---|---|---|---|---|
| core_clk skew, slow, all registers | <= 0.25 ns | 0.654 ns | 0.580 ns | `make implementation-report` | open |
| SRAM clock advance, slow | 0.25 to 0.55 ns | 0.256 to 0.463 ns | 0.271 to 0.489 ns | `make implementation-report` | closed |
| Clock-tree cells | <= 1,400 | 1,369 | 1,371 | `make implementation-report` | closed |
| Hold cells | <= 1,300 | 1,252 | 1,134 | `make implementation-report` | closed |
| Clock power, workload, typical | <= 15.0 mW | 10.8 mW | 10.02 mW | sign-off, `make clock-power` | closed |
| Workload power | release 1.4: at most 1.0 mW over run 18 | 31.32 mW | 31.12 mW (-0.20) | sign-off, `make clock-power` | closed |
| Clock-pin slew at typical | <= 150 ps | 78 ps | 85 ps | sign-off | closed |
| Spare cells | >= 1,000, <= 3% of the cell area | - | 1,716 cells, 24,255 um2, 2.69% | `make spare-report` | closed |
| Spare reach, Manhattan | every kind of gate within 150 um, a flop group within 400 um | - | 137.0 um and 387.5 um | `make spare-report` | closed |

The other targets are given in the following table.

| Target | Required | Measured (run 23) | Source | State |
|---|---|---|---|---|
| ring_clk, 25 MHz | met | met | sign-off | closed |
| Throughput | >= 333 rays per 1,000 cycles | 333 | bench, workload run | closed |
| Latency | one value, <= 52 cycles | 45 for every ray | bench | closed |
| Port budgets, drivers, loads | the specification's | sdc, constrained, exceptions pass | sign-off | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | electrical passes | sign-off | closed |
| Outline | die 4,025,000 to 4,026,000 um2, aspect 1.9 to 2.1 | 2,824.80 x 1,425.06 um, 4,025,509 um2, 1.98 | sign-off goals | closed |
| Pins, macros, keep-outs, layers, chains | the plan's | all pass | `scripts/check_floorplan.tcl` | closed |
| Static IR drop | <= 3% per rail | 0.043% (0.513 mV) | sign-off | closed |
| DRC, LVS, antennas | no marker | no marker: 0 DRC markers (862 rules), LVS clean, antennas clean | sign-off | closed |
| RTL against netlist, equivalence, gate-level bench, crossings | pass | pass | sign-off | closed |
| ECO after routing | logic, placement, ports and outline kept | no logic, port, pin or outline change; no placed cell moved; 154 cells added, 178 hold cells removed (`hold*`, excepted with its reason) | sign-off frozen | closed |
| Size | about 50,000 placed cells (first planned at 32,000; limit 64,000) | 51,486 placed (1,716 of them spares), 53,993 routed | flow reports | closed |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, lines 97.4% and branches 96.8%, mutants 90.0% | sign-off | closed |
| Scan | 8 chains, 0-6 within 5% | 8 chains of 6,347 flops, every chain shifted on the final netlist, 120 spare flops off the chains | `make check-scan` | closed |
| Stage margins | each checkpoint meets its margin | every checkpoint meets the margins seeded from run 20 and, in `make signoff` on 5c2f4e0, those seeded again from run 23 | `make stage-margins` | closed |
| Final and GDS stages repeat | same bytes from the routed database | 4 files equal (GDS 6d9433b2...) | `make repeat-check` | closed |
| Block Liberty against sign-off | each interface within 50 ps at each corner and mode | within 6.6 to 36.6 ps, but ring_in_* setup +92.1 ps at slow (listed residual) | `make views-timing` | listed |
| RC correlation, nets over 100 um | 95% within 5% | 45.5% of 8,124 nets | `make rc-correlation` | open |
| RC correlation, worst 1,000 endpoints | all within 150 ps | 842 within 150 ps, largest gap -577 ps | `make rc-correlation` | open |

## Status

Run 23 took the spare cells through the whole flow: 96 gate groups of 13 gates (inverter,
NAND2, NOR2, AOI21, OAI21, XOR2, XNOR2, MUX2, two buffers, a delay cell, two antenna
diodes) and 15 groups of eight spare scan flops, each on a register-tree leaf of its own,
with 348 tie cells of their own (`runs/20_release.rst`, `runs/21_release.rst`). The whole
sign-off run with `--record` gave SIGNOFF PASS with 30 checks; setup and hold pass with the
kit's Liberty at every corner and in both modes; `make spare-report` passes its 15 checks;
the scan chains shift on the final netlist; the final and GDS stages repeat byte for byte.
Against run 20, the first release run with the spares, three changes close the release's
figures (`runs/21_release.rst`):

- the tree builder's root and delay buffers are `sg13g2_buf_8` in place of `sg13g2_buf_16`,
  which took the clock from 11.25 to 10.02 mW and the workload to 0.20 mW below run 18
  (trial p2; swapping the delay buffers after the tree, trial p1, and sizing the spare
  leaves down were tried and not taken);
- the ECO stage retaps an SRAM whose clock advance on the route stage's extraction lies
  outside 0.30 to 0.52 ns, through a copy of a full tap's driver where needed, which puts
  every SRAM at 0.271 to 0.489 ns (run 20: calib3 0.192, calib4 0.179 ns);
- the ECO stage removes hold cells of the earlier stages that the extraction shows not
  needed (178 on run 23, each keeping 0.10 ns of hold slack without its delay), which
  brings the hold cells from 1,312 to 1,134 against 1,300.

Open, each in `signoff/pending` with its figure and cause:

- Clock skew: 0.580 ns at slow over all registers against 0.25 ns (run 20: 0.567, run 18:
  0.654 ns), after four attempts in release 1.3.
- RC correlation: 45.5% of 8,124 nets and 842 of the worst 1,000 endpoints. No per-layer
  table moves the nets' deviation below about 12% (`runs/11_trials.rst`).

`make signoff` from a clean checkout of commit 5c2f4e0, which holds run 23's
`runs/signoff.csv` and the stage margins seeded from run 23, with `build/` on run 23's
folder, rebuilt only the global-route stage (its margin input had changed), whose database
came out the same bytes, so no later stage was rebuilt. It gave SIGNOFF PASS with 31
checks, the record's 18 figures equal, and every own step passed but the RC correlation
and the implementation report's skew, both open on the pending list, for which it exits
non-zero (`runs/21_release.rst`, section 12).

Not checked by sign-off: the kit's density rules, which apply after fill. The block holds
no metal or Activ fill, and the kit's density deck run on its own on run 18's GDS fails
every minimum; the chip's assembly fills over the block (`runs/17_release.rst`, section 11).

The hand-off views were timed in both modes on run 23: the block Liberty, written at
stated conditions, lies within 6.6 to 36.6 ps of sign-off at every interface, corner and
mode, apart from `ring_in_*` setup, 92.1 ps over it at slow because the model is written
with the kit's Liberty (a listed residual of `make views-timing`).

Listed weaknesses that fail no check: hold at fast is +0.004 ns with the kit's Liberty (a
scan path between two gated banks, on which no hold cell was removed; run 20: +0.032 ns),
because the ECO stage repairs hold before it splits wide leaf nets; setup with the kit's
Liberty is +0.054 ns (run 20: +0.108 ns); the ECO stage's hold-cell removal rests on the
route stage's extraction and a guard of 0.10 ns, not on a proof, and sign-off's frozen
check excepts the removed cells by name; `clksram_0` stays on the tree without a load after
calib2's retap (4.3 uW); three surviving mutants, each in a state that the design cannot
reach (`runs/10_closing.rst`), and two whose equivalence proofs need the configuration's
`patience = 3` (`runs/14_release.rst`); 2 of the equivalence check's 21,957 compare points
rest on 20,000 random cycles, not a full proof; the ECO stage's setup repair is limited to
sizes that fit in place; the global-route table's Metal1 and Metal2 resistance stands in
for the global route's layer errors, and is used only from global route on.

## Release

Release 1.4 (`doc/release_1.4.rst`, commit 5c2f4e0, run 23) is the release. Release 1.3
(commit 67c5b33, run 18), release 1.2 (commit eb6d0dc, run 14) and release 1.1 (commit
30176de, run 10) are superseded.

## Using the repository

The test command is `make test` (the same as `make ci`). It runs the sign-off command on
the sources (lock, design, bench, mutants), the four-state reset check, the node bench of
the ring node against short core resets, the flow through
placement, the early sign-off on the placed database, the floorplan and scan checker, and
the scan shift simulation, each own check also against its failing input.

| Target | What it does |
|---|---|
| `make test` | the CI checks above, about 20 minutes |
| `make model` | regenerates `tests/cases` from the reference model |
| `make check-ring-reset` | node bench of the ring node (`tb/ring_node_reset_tb.sv`): requests against core resets of two to sixty cycles near their B5, resets close together, synchronizers that resolve at random, and the ring_clk edge by which the status byte no longer shows core reset (`make check-ring-reset-case`: two faulty ring nodes, which it must reject) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow stages, each restarting from the previous checkpoint in `build/flow` |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC, pin order |
| `make signoff` | rebuilds everything from a clean checkout to GDS and the views, runs `signoff` and the own scripts, and fails unless the verdict is SIGNOFF PASS and every own script passes |
| `make repeat-check` | final and GDS stages built twice from the routed database in `build/repeat`, sha256 of database, DEF, netlist and GDS compared (`make repeat-check-case` must reject a changed DEF) |
| `make spare-report` | the spares of the final database by kind, group and place, their tie-off, the reach of each kind and any spare that a stage touched, with a listing of every spare (`make spare-report-cases`: its checks against a removed group and a loaded spare output) |
| `make layout-picture` | `runs/layout.png` from the final GDS, with the spare groups marked |
| `make kit-liberty` | sign-off's slack check again with the kit's Liberty, every corner and mode (`KIT_OUT`) |
| `make rc-correlation`, `stage-margins`, `implementation-report`, `clock-power`, `hold-cells`, `views-timing` | own scripts against a sign-off run's parasitics and report (`SIGNOFF_OUT`): RC fit, stage margins, tree and hold figures, clock power by part and the workload's rise over release 1.3, hold cells by endpoint class, the hand-off views' and block Liberty's port timing in both modes (`views-timing-case`: its check against a bad Liberty; `clock-power-case`: the workload's rise over release 1.3 checked against a reference of 30.0 mW, which it must reject) |

Stages are redone when the content of their inputs changes (`flow/stamp.py`), and the
thread count is pinned (`NUM_CORES`, default 8) so that runs repeat. The thread count is a
stage input, so a make with another `NUM_CORES` rebuilds every stage.

Tools needed, all installed on the project's machines: the `signoff` command (the
project's sign-off), Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout, Python 3.11, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `vpd` |
| `tb/` | self-checking testbench, eight runs over the cases in `tests/cases/`; node bench of the ring node with its models of the clock gate and synchronizer |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | `vpd.sdc` and the mode files `func.sdc` and `shift.sdc` |
| `flow/` | technology set-up, synthesis, floorplan, grid, scan, placement, spare cells, clock tree, routing, ECO, fill, GDS |
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state reset, RC fits, attempts and correlation, stage margins, implementation report, clock power by part, hold cells by class, timing of the hand-off views, spare report, repeat check, layout picture |
| `signoff/` | sign-off configuration, locked limits and the open items (`pending`) |
| `doc/` | specification, interface, design review, integration notes, SG13G2 baseline, release note |
| `runs/` | run table, run records, layout picture |
