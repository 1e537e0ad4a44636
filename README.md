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

The RTL was frozen at commit f7b37ca and changed twice after that: at commit ec4b18c, for a
finding of sign-off's RTL-against-netlist check (section 6.1 of `doc/spec.rst`), and at
commit ee5492c, whose ring node shows a core reset to the ring until the ring has seen it,
so that a request reported not accepted after a short core reset is never carried out
(section 5.5 of `doc/spec.rst`). Release 1.4 added spare gates and flip-flops in the base
layers (section 6.5). The change of ee5492c adds flops in both clock domains, so it was
taken through a new run of the flow, not by a metal-only change: run 24 took ee5492c from
an empty folder at 8 threads (`runs/24_release.rst`), and trial 25d rebuilt the ECO stage
and those after it on run 24's routed database with the ECO stage of commit 68419ad, to
GDS and the hand-off views (`runs/25_release.rst`). The whole sign-off run with `--record`
on 25d's final database gave SIGNOFF PASS with 30 checks (`runs/signoff.csv`). Every
figure below is 25d's unless a row says otherwise, with run 23 (release 1.4) beside it.
Release 1.6 is the commit that holds 25d's record (`doc/release_1.6.rst`).

The block is not signed off: the clock skew and the RC correlation are open in
`signoff/pending` (tables below), so `make signoff` exits non-zero for those two items
although the sign-off command passes.

Timing is given with two characterizations of the kit's corners: the ORFS platform's copy of
the standard-cell and SRAM Liberty (standard cells 0.1.3), which sign-off reads, and the
kit's own (0.1.4), which the flow reads and `make kit-liberty` times on sign-off's own
extraction. The kit's is the later characterization and binds.

| Target | Required | Sign-off's Liberty | Kit's Liberty | State |
|---|---|---|---|---|
| core_clk setup, slow corner, 5% derate, 250 ps | WNS >= 0 at 8.333 ns | +0.389 ns (run 23: +0.361) | +0.095 ns (run 23: +0.054) | closed |
| Setup, typical and fast corners, func | WNS >= 0 | +3.365 and +4.053 ns | +3.157 and +4.025 ns | closed |
| Setup, shift mode, slow | WNS >= 0 | +19.643 ns | +19.526 ns | closed |
| Hold, every corner, both modes | >= 0 | +0.044 ns (fast) | +0.016 ns (fast) | closed |

The clock tree, spare and power figures are given in the following table. Clock power is
sign-off's figure on the workload at typical, with the gates' activity carried through to
the banks below them.

| Target | Required | Run 23 | Trial 25d | Source | State |
|---|---|---|---|---|---|
| core_clk skew, slow, all registers | <= 0.25 ns | 0.580 ns | 0.541 ns | `make implementation-report` | open |
| SRAM clock advance, slow | 0.25 to 0.55 ns | 0.271 to 0.489 ns | 0.324 to 0.449 ns | `make implementation-report` | closed |
| Clock-tree cells | <= 1,400 | 1,371 | 1,398 | `make implementation-report` | closed |
| Hold cells | <= 1,300 | 1,134 | 1,287 | `make implementation-report` | closed |
| Clock power, workload, typical | <= 15.0 mW | 10.02 mW | 10.14 mW | sign-off, `make clock-power` | closed |
| Workload power | at most 1.0 mW over run 18 (31.32 mW) | 31.12 mW (-0.20) | 31.30 mW (-0.02) | sign-off, `make clock-power` | closed |
| Clock-pin slew at typical | <= 150 ps | 85 ps | 81 ps | sign-off | closed |
| Spare cells | >= 1,000, <= 3% of the cell area | 1,716 cells, 2.69% | 1,716 cells, 24,255 um2, 2.67% | `make spare-report` | closed |
| Spare reach, Manhattan | every kind of gate within 150 um, a flop group within 400 um | 137.0 um and 387.5 um | 137.0 um and 392.0 um | `make spare-report` | closed |

The other targets are given in the following table.

| Target | Required | Measured (trial 25d) | Source | State |
|---|---|---|---|---|
| ring_clk, 25 MHz | met | met | sign-off | closed |
| Throughput | >= 333 rays per 1,000 cycles | 333 | bench, workload run | closed |
| Latency | one value, <= 52 cycles | 45 for every ray | bench | closed |
| Port budgets, drivers, loads | the specification's | sdc, constrained, exceptions pass | sign-off | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | electrical passes | sign-off | closed |
| Outline | die 4,025,000 to 4,026,000 um2, aspect 1.9 to 2.1 | 2,824.80 x 1,425.06 um, 4,025,509 um2, 1.98 | sign-off goals | closed |
| Pins, macros, keep-outs, layers, chains | the plan's | all pass | `scripts/check_floorplan.tcl` | closed |
| Static IR drop | <= 3% per rail | 0.071% (0.848 mV, VDD), 0.056% (VSS) | sign-off | closed |
| DRC, LVS, antennas | no marker | no marker: 0 DRC markers (862 rules), LVS clean (165,724 instances, 54,447 nets), antennas clean | sign-off | closed |
| RTL against netlist, equivalence, gate-level bench, crossings | pass | pass (5 of 21,978 compare points rest on 20,000 random cycles) | sign-off | closed |
| ECO after routing | logic, placement, ports and outline kept | no logic, placement, port, pin or outline change; 262 cells added, 151 hold cells removed (`hold*`, excepted with its reason), 1 resized | sign-off frozen | closed |
| Size | about 50,000 placed cells (first planned at 32,000; limit 64,000) | 51,486 placed (1,716 of them spares), 54,148 routed | flow reports | closed |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, lines 98.3% and branches 97.2%, mutants 90.0% (control 100%) | sign-off | closed |
| Ring requests against short core resets | a request reported not accepted has no effect | lock bench core_reset run passes; node bench 40,000 requests pass | sign-off bench, `make check-ring-reset` | closed |
| Scan | 8 chains, 0-6 within 5% | 8 chains, every chain shifted on the final netlist, 120 spare flops off the chains | `make check-scan` | closed |
| Stage margins | each checkpoint meets its margin | every checkpoint meets the margins seeded from trial 24k (losses to sign-off's +0.389 ns: place -0.532, tree -0.889, global route -0.691 ns) | `make stage-margins` | closed |
| Final and GDS stages repeat | same bytes from the routed database | 4 files equal byte for byte, and equal to the flow's own (GDS sha256 b468816c...) | `make repeat-check` | closed |
| Block Liberty against sign-off | each interface within 50 ps at each corner and mode | within 6.6 to 35.9 ps, but ring_in_* setup +103.5, +74.1 and +58.7 ps at slow, typical and fast, where the kit's cell Liberty alone gives +117.2, +84.4 and +66.2 ps on sign-off's database (known residuals; run 23: +92.1, +66.4 and +53.4 ps) | `make views-timing` | listed |
| RC correlation, nets over 100 um | 95% within 5% | 45.7% of 8,215 nets | `make rc-correlation` | open |
| RC correlation, worst 1,000 endpoints | all within 150 ps | 902 within 150 ps, largest gap +512 ps | `make rc-correlation` | open |

## Status

Release 1.6 carries the ring node's reset tag (commit ee5492c): a core reset is shown to
the ring until the ring has echoed its tag, so a request reported not accepted after a
short core reset is never carried out (interface, section 6.2, which gives the bound of
ten ring_clk edges). The lock's `core_reset` run and the node bench pass on it.

Run 24 took ee5492c from an empty folder and ended at setup -0.189 ns with the kit's
Liberty (`runs/24_release.rst`); trial 25d closed it in the ECO stage on run 24's routed
database (`runs/25_release.rst`). The ECO stage (section 5.8 of `doc/spec.rst`):

- advances each register that launches a path under 0.20 ns up its own branch of the
  tree (its clock pin, or its leaf buffer's input), before any bank is moved later;
- weighs every move: a bank that meets setup moves only at no hold cost, a failing one by
  the least shift; no move loads a net on an SRAM's clock path, passes the earliest or
  latest register, takes a gate's output or leaves a net without a load;
- measures the SRAM clock advance again in its second round, on its own extraction;
- keeps the tree within its 1,400 cells in the leaf splits, and moves the latest
  register-tree leaf forward where it lies more than 0.55 ns after the earliest register.

On trial 25d every SRAM lies within 0.324 to 0.449 ns, the block holds 1,287 hold cells
and 1,398 tree cells, and the skew is 0.541 ns. The whole sign-off run with `--record` on
25d gave SIGNOFF PASS with 30 checks; setup and hold pass with the kit's Liberty at every corner and in both modes (+0.095 and
+0.016 ns). Every own script passes on 25d but two items, open in `signoff/pending`:

- Clock skew: 0.541 ns at slow against 0.25 ns (run 23: 0.580 ns), open since release 1.3.
- RC correlation: 45.7% of 8,215 nets and 902 of the worst 1,000 endpoints, as before
  (`runs/11_trials.rst`).

`make repeat-check` built the final and GDS stages twice from 25d's ECO database: all four
files equal. `make signoff` from a clean checkout of the release commit (c0a159a, build on
25d's folder, nothing rebuilt) gave SIGNOFF PASS with 31 checks and the record's 18 figures
equal; every own step passed but the two open items, so it exits non-zero for those two.

Not checked by sign-off: the kit's density rules, which apply after fill. The block holds
no metal or Activ fill, and the kit's density deck run on its own on run 18's GDS fails
every minimum; the chip's assembly fills over the block (`runs/17_release.rst`, section 11).

The hand-off views were timed in both modes on trial 25d: the block Liberty, written at
stated conditions, lies within 6.6 to 35.9 ps of sign-off at every interface, corner and
mode, apart from `ring_in_*` setup, 103.5, 74.1 and 58.7 ps over it at slow, typical and
fast (run 23: 92.1, 66.4 and 53.4 ps). The model is written with the kit's cell Liberty:
timed on sign-off's own database, parasitics and constraints, the kit's cell Liberty alone
takes 117.2, 84.4 and 66.2 ps off `ring_in_*` setup, and `make views-timing` passes such a
residual only within 50 ps of that figure. It compares a port with sign-off only where
sign-off lists the same endpoint for it, since sign-off lists the worst path to each
endpoint only.

The ECO stage of release 1.5, which moved gates later only, is the `flow/eco.tcl` of
commit 892468c; a copy of it is kept as `flow/superseded/eco_892468c.tcl`, outside the
build and CI.

Listed weaknesses that fail no check: the ECO stage's clock moves rest on estimates of
tap arrival and 0.19 ns a millimetre of wire, and their hold and skew weighing on the
timing before the move, checked only by the next extraction; hold at fast with the kit's
Liberty is +0.016 ns, on calib1's read enable; the hold-cell removal rests on the route
stage's extraction and a guard of 0.10 ns, not on a proof, and sign-off's frozen check
excepts the removed cells by name; its span rule of 200 um was added on a wrong diagnosis
and kept as a guard; the node bench models metastability as a random one-cycle early or
late resolution within 2 ns of an edge, and the bound of ten ring_clk edges rests on
reasoning over the synchronizers, the bench's largest measured figure being seven;
dropping the `!request_seen` term of the core's ready condition is not caught by the node
bench, since the registered ready already gives one cycle over the synchronizers'
one-cycle skew; three surviving mutants, each in a state that the design cannot reach
(`runs/10_closing.rst`), and two whose equivalence proofs need the configuration's
`patience = 3` (`runs/14_release.rst`); 5 of the equivalence check's 21,978 compare points
rest on 20,000 random cycles, not a full proof; the ECO stage's setup repair is limited to
sizes that fit in place; the global-route table's Metal1 and Metal2 resistance stands in
for the global route's layer errors, and is used only from global route on.

## Release

Release 1.6 (`doc/release_1.6.rst`, trial 25d) is the release, commit c0a159a, which holds 25d's
`runs/signoff.csv`. Release 1.5 (commit 370c4ab, trial 24k), release 1.4 (commit 5c2f4e0, run 23), release
1.3 (commit 67c5b33, run 18), release 1.2 (commit eb6d0dc, run 14) and release 1.1 (commit
30176de, run 10) are superseded. No release is signed off: the clock skew and the RC
correlation have been open since release 1.3.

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
| `make rc-correlation`, `stage-margins`, `implementation-report`, `clock-power`, `hold-cells`, `views-timing` | own scripts against a sign-off run's parasitics and report (`SIGNOFF_OUT`): RC fit, stage margins, tree and hold figures, clock power by part and the workload's rise over release 1.3, hold cells by endpoint class, the hand-off views' and block Liberty's port timing in both modes (`views-timing-case`: its check against a bad Liberty; `views-timing-swap-case`: a known residual that the kit's cell Liberty does not give, which it must reject; `clock-power-case`: the workload's rise over release 1.3 checked against a reference of 30.0 mW, which it must reject) |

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
