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
can be made in the metal layers alone (section 6.5 of `doc/spec.rst`). Run 20 in `runs/`
is its release run: the flow of commit 88af9a2 from a clean checkout, every stage at 8
threads, to GDS and the hand-off views, and the whole sign-off run with `--record` on its
final database (SIGNOFF PASS, `runs/signoff.csv`, commit fbb57a1). Every figure below is
run 20's unless a row says otherwise, with run 18 (release 1.3) beside it. Release 1.4 is
not cut: run 20 misses the SRAM clock advance, which release 1.3 met, and the release's
power budget (see Status). Release 1.3 stays the release.

Timing is given with two characterizations of the kit's corners: the ORFS platform's copy of
the standard-cell and SRAM Liberty (standard cells 0.1.3), which sign-off reads, and the
kit's own (0.1.4), which the flow reads and `make kit-liberty` times on sign-off's own
extraction. The kit's is the later characterization and binds.

| Target | Required | Sign-off's Liberty | Kit's Liberty | State |
|---|---|---|---|---|
| core_clk setup, slow corner, 5% derate, 250 ps | WNS >= 0 at 8.333 ns | +0.153 ns (run 18: +0.192) | +0.108 ns (run 18: +0.141) | closed |
| Setup, typical and fast corners, func | WNS >= 0 | +3.338 and +4.109 ns | +3.122 and +4.076 ns | closed |
| Setup, shift mode, slow | WNS >= 0 | +19.721 ns | +19.609 ns | closed |
| Hold, every corner, both modes | >= 0 | +0.057 ns (fast) | +0.032 ns (fast) | closed |

The clock tree, spare and power figures are given in the following table. Clock power is
sign-off's figure on the workload at typical, with the gates' activity carried through to
the banks below them.

| Target | Required | Run 18 | Run 20 | Source | State |
|---|---|---|---|---|---|
| core_clk skew, slow, all registers | <= 0.25 ns | 0.654 ns | 0.567 ns | `make implementation-report` | open |
| SRAM clock advance, slow | 0.25 to 0.55 ns | 0.256 to 0.463 ns | 0.179 to 0.496 ns (calib3 0.192, calib4 0.179) | `make implementation-report` | open |
| Clock-tree cells | <= 1,400 | 1,369 | 1,387 | `make implementation-report` | closed |
| Hold cells | <= 1,300 | 1,252 | 1,251 | `make implementation-report` | closed |
| Clock power, workload, typical | <= 15.0 mW | 10.8 mW | 11.25 mW | sign-off, `make clock-power` | closed |
| Workload power | release 1.4: at most 1.0 mW over run 18 | 31.32 mW | 32.41 mW (+1.09) | sign-off | missed |
| Clock-pin slew at typical | <= 150 ps | 78 ps | 83 ps | sign-off | closed |
| Spare cells | >= 1,000, <= 3% of the cell area | - | 1,716 cells, 24,255 um2, 2.67% | `make spare-report` | closed |
| Spare reach, Manhattan | every kind of gate within 150 um, a flop group within 400 um | - | 136.9 um and 387.5 um | `make spare-report` | closed |

The other targets are given in the following table.

| Target | Required | Measured (run 20) | Source | State |
|---|---|---|---|---|
| ring_clk, 25 MHz | met | met | sign-off | closed |
| Throughput | >= 333 rays per 1,000 cycles | 333 | bench, workload run | closed |
| Latency | one value, <= 52 cycles | 45 for every ray | bench | closed |
| Port budgets, drivers, loads | the specification's | sdc, constrained, exceptions pass | sign-off | closed |
| Slew, capacitance, fanout | Liberty and SDC limits | electrical passes | sign-off | closed |
| Outline | die 4,025,000 to 4,026,000 um2, aspect 1.9 to 2.1 | 2,824.80 x 1,425.06 um, 4,025,509 um2, 1.98 | sign-off goals | closed |
| Pins, macros, keep-outs, layers, chains | the plan's | all pass | `scripts/check_floorplan.tcl` | closed |
| Static IR drop | <= 3% per rail | 0.048% (0.575 mV) | sign-off | closed |
| DRC, LVS, antennas | no marker | no marker: 0 DRC markers (862 rules), LVS clean, antennas clean | sign-off | closed |
| RTL against netlist, equivalence, gate-level bench, crossings | pass | pass | sign-off | closed |
| ECO after routing | logic, placement, ports and outline kept | no logic, placement, port, pin or outline change; 78 cells added | sign-off frozen | closed |
| Size | about 50,000 placed cells (first planned at 32,000; limit 64,000) | 51,486 placed (1,716 of them spares), 54,120 routed | flow reports | closed |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, lines 97.4% and branches 96.8%, mutants 90.0% | sign-off | closed |
| Scan | 8 chains, 0-6 within 5% | 8 chains of 6,347 flops, every chain shifted on the final netlist, 120 spare flops off the chains | `make check-scan` | closed |
| Stage margins | each checkpoint meets its margin | every checkpoint meets the margins seeded from run 20 | `make stage-margins` | closed |
| Final and GDS stages repeat | same bytes from the routed database | 4 files equal (GDS c5ea2428...) | `make repeat-check` | closed |
| Block Liberty against sign-off | each interface within 50 ps at each corner and mode | within 7.3 to 37.9 ps, but ring_in_* setup +102.0 ps at slow (listed residual) | `make views-timing` | listed |
| RC correlation, nets over 100 um | 95% within 5% | 45.5% of 8,117 nets | `make rc-correlation` | open |
| RC correlation, worst 1,000 endpoints | all within 150 ps | 911 within 150 ps, largest gap -344 ps | `make rc-correlation` | open |

## Status

Run 20 took the spare cells through the whole flow from a clean checkout: 96 gate groups
of 13 gates (inverter, NAND2, NOR2, AOI21, OAI21, XOR2, XNOR2, MUX2, two buffers, a delay
cell, two antenna diodes) and 15 groups of eight spare scan flops, each on a register-tree
leaf of its own, with 348 tie cells of their own (`runs/20_release.rst`). The whole
sign-off run with `--record` gave SIGNOFF PASS with 30 checks; setup and hold pass with the
kit's Liberty at every corner and in both modes; `make spare-report` passes its 15 checks;
the scan chains shift on the final netlist; the final and GDS stages repeat byte for byte.
The tree holds 1,387 cells and the hold cells number 1,251, within the release's budgets,
and the clock draws 11.25 mW.

Open, each in `signoff/pending` with its figure and cause, unless said otherwise:

- SRAM clock advance: calib3 0.192 and calib4 0.179 ns at slow against 0.25 to 0.55 ns, a
  regression from run 18 (0.256 ns at least). Both SRAMs hang on one buffer 461 and 641 um
  from their clock pins, whose wire takes 0.163 ns on extraction; the tree stage chose the
  tap on placement estimates, on which both read 0.47 to 0.49 ns. calib3's read path is
  the block's worst setup path with sign-off's Liberty. The ECO stage now retaps an SRAM
  on extracted timing (commit 2e10b76): trial 20c, its ECO and final stages on run 20's
  routed database, put every SRAM at 0.319 to 0.496 ns and setup at +0.364 ns, on
  sign-off's timing checks alone (`runs/20_release.rst`, section 11). The release run with
  that flow has not been made, so the item stays open.
- Workload power: 32.41 mW, 1.09 mW over run 18 against the release's budget of 1.0 mW.
  The spares' own power is 0.824 mW (spare flops 0.616, their leaf buffers 0.208); 15
  groups clocked on the ungated tree is what the plan's 400 um reach needs on this
  floorplan. Not a sign-off item, so it has no pending row.
- Clock skew: 0.567 ns at slow over all registers against 0.25 ns (run 18: 0.654 ns), after
  four attempts in release 1.3.
- RC correlation: 45.5% of 8,117 nets and 911 of the worst 1,000 endpoints. No per-layer
  table moves the nets' deviation below about 12% (`runs/11_trials.rst`).

`make signoff` from a clean checkout of commit fbb57a1, which holds run 20's
`runs/signoff.csv`, with `build/` on run 20's folder, rebuilt no stage and gave SIGNOFF
PASS with 31 checks, the record's 18 figures equal; every own step passed but the RC
correlation (open) and the implementation report, which failed on the SRAM advance and
left the skew open, so it exits non-zero (`runs/20_release.rst`, section 10). The flow on
main differs from run 20's in the ECO stage (commit 2e10b76), so a build of main rebuilds
from that stage on.

Not checked by sign-off: the kit's density rules, which apply after fill. The block holds
no metal or Activ fill, and the kit's density deck run on its own on run 18's GDS fails
every minimum; the chip's assembly fills over the block (`runs/17_release.rst`, section 11).

The hand-off views were timed in both modes on run 20: the block Liberty, written at
stated conditions, lies within 7.3 to 37.9 ps of sign-off at every interface, corner and
mode, apart from `ring_in_*` setup, 102.0 ps over it at slow because the model is written
with the kit's Liberty (a listed residual of `make views-timing`).

Listed weaknesses that fail no check: hold at fast is +0.032 ns with the kit's Liberty;
three surviving mutants, each in a state that the design cannot reach
(`runs/10_closing.rst`), and two whose equivalence proofs need the configuration's
`patience = 3` (`runs/14_release.rst`); 2 of the equivalence check's 21,957 compare points
rest on 20,000 random cycles on run 20, not a full proof; the eco stage's setup repair is
limited to sizes that fit in place; the global-route table's Metal1 and Metal2 resistance
stands in for the global route's layer errors, and is used only from global route on.

## Release

Release 1.3 (`doc/release_1.3.rst`, commit 67c5b33, run 18) is the release. Release 1.4
(`doc/release_1.4.rst`) is a draft until its open items close. Release 1.2 (commit
eb6d0dc, run 14) and release 1.1 (commit 30176de, run 10) are superseded.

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
| `make spare-report` | the spares of the final database by kind, group and place, their tie-off, the reach of each kind and any spare that a stage touched, with a listing of every spare (`make spare-report-cases`: its checks against a removed group and a loaded spare output) |
| `make layout-picture` | `runs/layout.png` from the final GDS, with the spare groups marked |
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
| `flow/` | technology set-up, synthesis, floorplan, grid, scan, placement, spare cells, clock tree, routing, ECO, fill, GDS |
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state reset, RC fits, attempts and correlation, stage margins, implementation report, clock power by part, hold cells by class, timing of the hand-off views, spare report, repeat check, layout picture |
| `signoff/` | sign-off configuration, locked limits and the open items (`pending`) |
| `doc/` | specification, interface, design review, integration notes, SG13G2 baseline, release note |
| `runs/` | run table, run records, layout picture |
