.. ------------------------------------------------------------------------------
.. 24_release.rst    Run 24: the ring node's reset tag, ECO retaps, release 1.5
.. ------------------------------------------------------------------------------

=============================================================
Run 24: the Ring Node's Reset Tag, ECO Retaps, Release 1.5
=============================================================

Release 1.4's ring node could carry out a request that it reported not accepted after a
core reset shorter than about one ring cycle. Commit ee5492c mends the node: each core
reset takes a tag that only an echo made by the ring after it has seen this reset can
match, and the core takes no request before then (``doc/spec.rst``, section 5.5). The
lock's bench ends its ``core_reset`` run with 48 such resets near the B5 of a
``CFG_WRITE``; on release 1.4's RTL 27 of them were reported not accepted and carried out,
and on ee5492c none is. The node bench ``make check-ring-reset`` covers the other commands,
resets close together and synchronizers that resolve at random.

The change adds seven flip-flops and a few gates in both clock domains. It was taken through
a new run of the whole flow rather than by a metal-only change on release 1.4's spares:
the new flops sit in both domains and on two synchronizers, and release 1.4's routed
database was no longer on this machine. Run 24 is that run; the ECO stage then needed the
changes of section 2, made as trials 24b to 24k on run 24's routed database.

1 Run 24
========

Run 24 took commit ee5492c with an empty build folder (``/var/cache/vpd-main``) to GDS and
the hand-off views at 8 threads, in 55 minutes (detailed route 20.2 minutes). The stage
figures are given in the following table (the kit's Liberty on the flow's estimates up to
detailed route, on the flow's extraction at the final stage).

===========  =========  ========  =========  ========  ===========  ========================
Stage        WNS (ns)   TNS (ns)  Hold (ns)  Overflow  Cells        Note
===========  =========  ========  =========  ========  ===========  ========================
placement    -0.143     -0.69                          51,486       cell area 847,178 um2
tree         -0.500     -2.9      +0.046               53,616       1,376 tree cells, 981 hold
global       -0.302     -1.0      +0.050     0         53,977       1,198 hold cells
route        -0.302     -1.0      +0.050               54,032       0 router violations
final        -0.189     -0.4      +0.007               53,899       ECO of ee5492c
===========  =========  ========  =========  ========  ===========  ========================

Two of the release's figures were missed, each for a cause in the clock tree:

- Setup. Every failing path ran from ``newton.n2.product`` into ``newton.n2_sum_bank``
  (worst ``newton.high_shifted[24]``, -0.255 ns on the route stage's extraction). The
  capturing bank's gate hung on a chain of five delay buffers that reached it at
  1.620 ns, against a mean register arrival of about 2.47 ns at slow, and the launching
  bank arrived 0.35 ns after it. The ECO stage's sizing found nothing on the 50-level adder
  path, which the synthesis of ee5492c mapped differently from release 1.4's.
- SRAM clock advance. calib3 and calib4 read 0.123 and 0.061 ns on the route stage's
  extraction, against 0.25 to 0.55 ns. Their own buffers ``clksram_0`` and ``clksram_1``,
  beside their clock pins, were fed by ``clknet_3_7_1_core_clk_regs`` from 490 and 580 um;
  that wire took 0.093 ns and left 0.21 ns of slew at the buffers, whose delay rose to
  0.23 ns. The tree stage had read 0.342 and 0.288 ns on its estimates. The ECO stage found
  no tap within 400 um for the SRAM pin or for a new buffer beside it.

The tree held 1,400 cells, its budget, so neither fix could add a cell.

2 Trials 24b to 24k on run 24's routed database
===============================================

Each trial rebuilt the ECO stage and the stages after it from run 24's routed database,
at 8 threads. The following table gives the final stage's figures with the kit's Liberty.

=====  ======================================================  =========  =========
Trial  ECO stage                                               Setup      Hold
=====  ======================================================  =========  =========
24     ee5492c                                                 -0.189     +0.007
24b    gate retap within 300 um; SRAM own-buffer retap         stopped
24c    retap within 400 um, own-buffer retap within 500 um     +0.025     +0.005
24d    24c, hold-cell removal only where the net spans 200 um  -0.006     +0.006
24e    24d, retap target 0.20 ns                               -0.041     -0.005
24f    24e, retap ahead of the sizing                          -0.005     -0.015
24g    24f, second round on the stage's own extraction         -0.020     +0.045
24h    24g, 0.25 ns kept on launched paths, retap again in     +0.096     +0.038
       the second round
24i    24h, a new sg13g2_buf_4 for a scan input over 0.8 ns     stopped
24j    24i with sg13g2_buf_2                                   stopped
24k    24h, the scan input moved to an existing repeater       +0.099     +0.034
=====  ======================================================  =========  =========

- 24b moved ``newton.n2_sum_bank``'s gate 0.868 ns later, since no tap within 300 um lay
  between 0.33 and 0.87 ns, and the stage added 521 cells, most of them hold cells; it was
  stopped in its routing and the reach set to 400 um, the SRAM retap's.
- 24c moved that gate 0.438 ns later, and ``calib_store.control[3].capture_gate`` 0.247 ns,
  and fed ``clksram_0`` and ``clksram_1`` from ``delaynet_12`` and ``delaynet_11``
  (estimates 0.486 and 0.389 ns). Its whole sign-off run with ``--record`` passed every
  check but ``electrical``: 1.295 ns of slew at slow, against 1 ns, at
  ``calib_store.calib3.write_data[15]``'s scan input. Setup +0.337 ns and hold +0.038 ns
  with sign-off's Liberty, DRC clean (33 minutes), LVS clean, workload power 31.284 mW.
  The slew was first taken for the effect of a removed hold cell, and trial 24d added the
  span rule for hold-cell removal. It was not: scan stitching had joined
  ``calib3_word[29]``, south of calib3, to that scan input north of it, 437 um on one
  ``sg13g2_sdfrbpq_1``, from global route on (section 3).
- 24d read ``newton.n1.product[31]`` at +0.101 ns on the extraction and -0.006 ns at the
  final stage; the retap target of 0.10 ns had left its bank alone.
- 24e raised the target to 0.20 ns, but the step read the timing after the sizing, whose
  changes the stage later takes back where a resized cell no longer fits, and left the
  same bank alone: -0.041 ns.
- 24f moved the step ahead of the sizing and moved 12 gates. The final extraction read
  hold -0.015 ns at calib1's address and -0.011 ns into ``newton.determinant_inverse``,
  where the stage had repaired to +0.050 ns on the route stage's extraction, which does not
  hold the nets that the stage changes.
- 24g added a second round: the block is extracted again in a session of its own
  (``flow/extract_db.tcl``, since extraction drops the router's patches in the session
  that extracts), and the sizing and hold repair run again on that extraction. Hold came to
  +0.045 ns, but three ``seed.s2`` banks, moved 0.08 to 0.10 ns later with 0.15 ns kept on
  the paths that they launch, left those paths into ``newton.in_water`` at -0.020 ns.
- 24h keeps 0.25 ns on launched paths, the target and the guard, so that a move makes no
  new endpoint for the step, and runs the step again in the second round: 9 gates moved in
  the first round and 3 in the second, 184 cells added in the second round. Setup
  +0.096 ns and hold +0.038 ns at the final stage, and ``make kit-liberty`` read
  +0.152 ns and +0.038 ns on sign-off's extraction. Its sign-off run with ``--record`` was
  stopped after ``electrical`` failed on the same scan input.
- 24i and 24j gave that scan input a buffer of its own beside its net's driver, in the
  second round, an ``sg13g2_buf_4`` and then an ``sg13g2_buf_2``; both times the router
  stopped with DRT-0073, no access point for the new buffer's pins, next to calib3's
  keep-out.
- 24k moves the scan input, with the antenna diode beside it, to the output of
  ``place18226``, an ``sg13g2_buf_2`` that already repeats ``calib3_word[29]`` 15 um from
  its driver, so that no cell is added.

3 Trial 24k, the release run
============================

Trial 24k is the ECO stage of commit 892468c on run 24's routed database, in
``/var/cache/vpd-t3``, with the final, GDS and view stages after it, at 8 threads. Its
first round moved nine clock gates (``newton.n2_sum_bank`` 0.601 ns later by estimate, the
other eight 0.059 to 0.247 ns), fed ``clksram_0`` and ``clksram_1`` from ``delaynet_12``
and ``delaynet_11``, moved calib0 to ``clknet_3_1_1_core_clk_regs``, removed 183 hold cells,
split 21 leaf nets and added 363 cells. Its second round read setup +0.132 ns and hold
-0.015 ns on its own extraction, moved the scan input of section 2 to ``place18226``'s
output, moved three more gates, and added 184 cells, all hold cells, rerouting 374 nets.
The final stage read setup +0.099 ns and hold +0.034 ns with the kit's Liberty.

The whole sign-off run with ``--record`` followed on the final database (``signoff run
signoff/vpd.toml --record -j 12 --out build/signoff/record``, with ``build`` on
``/var/cache/vpd-t3``) and wrote ``runs/signoff.csv``. It took 35 minutes in DRC
and gave SIGNOFF PASS with 30 checks (rebuilt, levels, faults and record not applicable):

- setup +0.280 ns at slow (calib1's read path), +3.406 ns at typical and +4.033 ns at fast
  in ``func``, and +19.643 ns at slow in ``shift``; hold +0.061 ns at fast (+0.170 ns at
  slow);
- clock-pin slew 124.5 ps at typical against 150 ps;
- electrical: no slew, capacitance or fanout miss;
- DRC: 862 KLayout rules, no marker (density not checked); LVS clean (165,766 instances,
  54,700 nets, 102 ports); antenna clean;
- static IR drop 0.071% on VDD (0.849 mV) and 0.056% on VSS;
- frozen against the routed database: no logic, port, pin, outline or placement change
  but the 183 removed hold cells that ``except`` names; 547 cells added;
- mutants 90% (27 of 30 caught, the same three survivors as before), control mutants
  100%; lines 98.3% and branches 97.2% covered; the bench's twelve runs pass, the
  ``core_reset`` run with its 48 short resets among them;
- workload power 31.275 mW; bench 333 rays per 1,000 cycles at a latency of 45 cycles.

The equivalence check noted that 5 of its 21,978 compare points (``newton.in_iodine[13]``
to ``[15]`` and 2 more) rest on 20,000 random cycles, not a full proof (run 23: 2).

The own steps on trial 24k, each against a sign-off run of the timing, clock, power and
electrical checks (``build/signoff/vpd``) or the final database, gave the following:

- ``make kit-liberty``: setup +0.152 ns at slow, hold +0.034 ns at fast, every corner and
  mode passing; the worst setup path is ``newton.n1.unit[0].core.partial_carry[5]`` to
  ``newton.n1.product[191]``, the worst hold path ``newton.n3_late_bank`` to
  ``newton.n3_sum_bank``. With sign-off's Liberty the worst setup path is calib1's read
  path (+0.280 ns).
- ``make check-scan``: 8 chains shift on the final netlist.
- ``make implementation-report``: skew 0.742 ns at slow over 6,387 registers (mean
  insertion 2.301 ns); SRAM advance 0.173 (calib1) to 0.526 ns (calib3), calib1 and calib2
  (0.245 ns) under 0.25 ns; 1,397 tree cells; 1,541 hold cells, all
  ``sg13g2_dlygate4sd3_1``. calib1's tap ``clknet_4_9_0_core_clk_regs`` took
  ``newton.n2_sum_bank``'s gate in the first round, after the SRAM check had read calib1
  at 0.318 ns; calib2's tap took no gate, and its drop from 0.307 ns was not examined.
- ``make clock-power``: clock 10.11 mW, workload 31.275 mW, 0.042 mW under release 1.3's
  31.317 mW; the spares' own 0.809 mW.
- ``make hold-cells``: 1,541 hold cells traced to 9,012 endpoints, each in a class.
- ``make spare-report``: 15 checks pass; 1,716 spares, 24,255 um2, 2.66% of the cell area;
  no spare touched.
- ``make rc-correlation``: 45.6% of 8,210 nets over 100 um within 5%, and 870 of the worst
  1,000 endpoints within 150 ps (largest gap +515 ps), both open as before.
- ``make stage-margins``: with run 23's margins the tree (-0.500 against -0.290 ns) and
  global route (-0.302 against -0.110 ns) missed, since run 24 lost 0.780 and 0.582 ns
  from those checkpoints to sign-off's +0.280 ns where run 23 had lost about 0.39 and 0.21 ns;
  synthesis and placement met theirs. ``flow/stage_margins.txt`` is seeded again from
  trial 24k (tree -0.680, global route -0.480 ns); the negative margins change no stage's
  repair target, and ``make gds`` rebuilt nothing.
- ``make views-timing``: 72 checks in both modes, none failed; 66 within 6.6 to 35.8 ps
  of sign-off, and six known residuals, all ``ring_in_*`` setup: +103.5, +74.2 and
  +332.1 ps at slow, typical and fast in each mode, which the script gives to the kit's
  Liberty that the model is written with (run 23: +92.1 ps at slow only). The fast
  residual was not examined further.
- ``make layout-picture``: ``runs/layout.png``.

Not run on release 1.5, for want of time: ``make repeat-check``, and ``make signoff`` from
a clean checkout of the release commit.

4 Open items
============

Each open item is a row of ``signoff/pending`` with its figure and cause: the SRAM advance
of calib1 and calib2 and the hold cells, both regressions of the ECO stage's gate moves
against release 1.4, the clock skew (0.742 ns), and the RC correlation. A fix of the SRAM
advance would keep the SRAM taps out of the gate move; one of the hold cells would weigh
the hold paths into a bank before moving its gate. Neither was run.
