.. ------------------------------------------------------------------------------
.. 25_release.rst    Trials 25a to 25d: the ECO stage's clock moves mended, release 1.6
.. ------------------------------------------------------------------------------

======================================================================
Trials 25a to 25d: the ECO Stage's Clock Moves Mended, Release 1.6
======================================================================

Release 1.5 (trial 24k) met the sign-off command but fell back from release 1.4 on three
figures of the project's own reports: calib1's and calib2's SRAM clock advance (0.173 and
0.245 ns against 0.25 to 0.55 ns), the hold cells (1,541 against 1,300) and the core_clk
skew (0.742 ns against release 1.4's 0.580 ns). All three came from the ECO stage's gate
move of commit 892468c. This record gives their causes, the mend (commit 68419ad) and the
release run, trial 25d. Every trial rebuilt the ECO stage and the stages after it on run 24's
routed database (``runs/24_release.rst``, section 1), in ``/var/cache/vpd-r25``, a copy of
trial 24k's folder, at 8 threads; no stage up to detailed route changed.

1 Causes on trial 24k
=====================

The route stage's extraction of run 24 read setup -0.255 ns at slow. Every path under
0 ns ran from ``newton.n2.product[97]`` to ``[99]`` and ``[128]`` to ``[131]`` into
``newton.high_shifted[20]`` to ``[25]``, through a 50-level adder. The launching banks
were the latest of the tree: their gates hung on ``delaybuf_46_core_clk``, an
``sg13g2_buf_8`` with seven loads (0.257 pF, 0.28 ns), and the product registers' clock
reached them at 2.588 ns (late arrival). The capturing bank, ``newton.n2_sum_bank``, whose
gate also drives ``newton.high_shifted``, ``newton.low_shifted`` and
``newton.determinant_inverse.determinant``, was among the earliest (2.087 ns, early
arrival), 0.50 ns before the launch.

Release 1.5's rule moved the capturing bank's gate to the earliest tap that gave the lack,
the 0.20 ns target and a guard of 0.05 ns: 0.601 ns by estimate, about 0.70 ns on the final
extraction. It read no SRAM tap, no hold path and no skew:

- The tap that it took, ``clknet_4_9_0_core_clk_regs``, was calib1's. Its new load and
  wire came after the SRAM check had read calib1 at 0.318 ns; sign-off read 0.173 ns.
  calib2's tap ``clknet_4_11_0_core_clk_regs`` hangs below ``clknet_3_5_1_core_clk_regs``,
  which took ``newton.n1.unit[0].core.phase_register[2]``'s gate; calib2 fell from 0.307 to
  0.245 ns.
- The bank's 181 registers had 82 data inputs and 59 scan inputs under 0.15 ns of hold
  slack at fast; the first hold repair found 408 endpoints
  and added 342 cells, the second 184.
- The bank ended at 2.80 ns (sign-off's midpoint), 0.742 ns after the earliest register at
  2.062 ns; without it the latest registers lay near 2.66 ns.

2 Trials
========

The following table gives the final stage's figures with the kit's Liberty and the
implementation report's figures on the final stage's extraction.

=====  ==========================================================  ======  ======  =====  =====  =====  ============
Trial  ECO stage                                                   Setup   Hold    Hold   Tree   Skew   SRAM advance
                                                                   (ns)    (ns)    cells  cells  (ns)   (ns)
=====  ==========================================================  ======  ======  =====  =====  =====  ============
24k    892468c                                                     +0.099  +0.034  1,541  1,397  0.742  0.173-0.526
25a    launching registers up their branch, onto a gate's output   halted
25b    25a, not to a gate's output, no net left without a load     +0.111  +0.036  1,280  1,402  0.589  0.231-0.487
25c    25b, SRAM check in the second round, tree budget in the     +0.074  +0.027  1,293  1,398  0.693  0.324-0.471
       splits, late leaves (300 um) and early banks in the second
       round
25d    25c, late leaves within 500 um at a hold cost of one path   +0.095  +0.016  1,287  1,398  0.541  0.324-0.449
       a register, no early banks (commit 68419ad)
=====  ==========================================================  ======  ======  =====  =====  =====  ============

- 25a moves, for each endpoint under 0.20 ns, every register that launches a path under
  0.20 ns up its own branch of the tree, and weighs each move of a bank for hold, for
  skew and against the SRAMs' clock paths. It moved ``newton.n2.product[128]`` to ``[131]``
  onto their gate's own output; that ``sg13g2_slgcp_1`` then drove six loads, its slew rose
  from 0.14 to 0.52 ns and its delay from 0.32 to 0.53 ns, and the registers launched no
  earlier: the second round read -0.102 ns. Its router then stopped with DRT-0222 (a pin
  with no guide): a clone buffer of the leaf splits was left without a load by a move.
- 25b takes no gate output and leaves no net without a load. The product registers moved
  up one level (about 0.10 ns, the fanout limit binding), and
  ``newton.n2_sum_bank`` moved 0.348 ns by estimate with 151 hold endpoints; the second
  round read +0.108 ns. calib1 read 0.318 ns in the first round and 0.231 ns at the final
  extraction, after the hold repair, the leaf splits and the second round's moves. 26
  leaf splits took the tree to 1,402 cells. The latest registers, the eight of
  ``calib_store.control`` and calib3's and calib4's enable, read and write registers
  (2.643 ns), set the skew: their leaf buffer ``clkbuf_leaf_85_core_clk_regs`` stands
  366 um from the buffer that drives it, and that wire took 0.14 ns.
- 25c runs the SRAM check again in the second round, on its own extraction (calib1 moved
  from 0.249 to ``delaynet_99``, calib2 from 0.283 to ``clknet_3_5_1``), keeps the splits
  within 1,398 cells, and moves late leaves and early gated banks. No tap within 300 um
  fitted the late leaf; 25 early banks moved and raised the earliest register by 0.011 ns,
  while a late leaf moved 0.115 ns later, and skew rose to 0.693 ns.
- 25d drops the early banks and lets the late leaf take a tap within 500 um at a hold cost
  of at most one path a register: ``clkbuf_leaf_85`` moved to
  ``clknet_3_7_1_core_clk_regs`` (495 um, 0.479 ns earlier by estimate, 7 hold endpoints,
  into calib3's and calib4's control pins).

3 Trial 25d, the release run
============================

Trial 25d is the ECO stage of commit 68419ad on run 24's routed database, in
``/var/cache/vpd-r25``, with the final, GDS and view stages after it, at 8 threads. Its
first round advanced 29 launching registers (``newton.n2.product[128]`` to ``[131]`` and
``[96]`` to ``[100]`` by about 0.10 ns each, one level up their banks; two
register-tree leaves with their eight registers by 0.15 ns), moved three gates later
(``newton.n2_sum_bank`` 0.348 ns by estimate, with 151 hold endpoints, since it still
failed at -0.229 ns; ``calib_store.control[3].capture_gate`` and
``seed.s2.unit[0].core.phase_register[2]`` at no hold cost), removed 151 hold cells and
added 164, fed ``clksram_0`` and ``clksram_1`` from ``delaynet_11``, moved calib0 and split
22 leaf nets, 20 more being left for want of fanout or of the tree's budget. Its second
round read setup +0.110 ns and hold +0.008 ns on its own extraction, advanced one more
register, moved three gates at no hold cost, moved calib1 (0.249 ns) to ``delaynet_99``
and calib2 (0.283 ns) to ``clknet_3_5_1_core_clk_regs`` and fed ``clksram_0`` from
``delaynet_12`` (calib3 at 0.526 ns), moved ``clkbuf_leaf_85_core_clk_regs`` to
``clknet_3_7_1_core_clk_regs``, and added 76 hold cells. The final stage read setup
+0.095 ns and hold +0.016 ns with the kit's Liberty.

The whole sign-off run with ``--record`` followed on the final database (``signoff run
signoff/vpd.toml --record -j 12 --out build/signoff/record``, with ``build`` on
``/var/cache/vpd-r25``) and wrote ``runs/signoff.csv``. It took 31 minutes in DRC and gave
SIGNOFF PASS with 30 checks (rebuilt, levels, faults and record not applicable):

- setup +0.389 ns at slow (``seed.s2.unit[0].core.partial_carry[5]`` to
  ``seed.s2.product[31]``), +3.365 ns at typical and +4.053 ns at fast in ``func``, and
  +19.643 ns at slow in ``shift``; hold +0.044 ns at fast and +0.170 ns at slow, both on
  calib1's read enable;
- clock-pin slew 81.0 ps at typical against 150 ps; port skew 0.173 ns at slow;
- electrical: no slew, capacitance or fanout miss;
- DRC: 862 KLayout rules, no marker (density not checked); LVS clean (165,724 instances,
  54,447 nets, 102 ports); antenna clean;
- static IR drop 0.071% on VDD (0.848 mV) and 0.056% on VSS;
- frozen against the routed database: no logic, port, pin, outline or placement change
  but the 151 removed hold cells that ``except`` names; 262 cells added, 1 resized;
- mutants 90% (27 of 30 caught, the same three survivors), control mutants 100%; lines
  98.3% and branches 97.2% covered; the bench's twelve runs pass;
- workload power 31.300 mW, clock 10.14 mW; bench 333 rays per 1,000 cycles at a latency
  of 45 cycles.

The own steps on trial 25d, each against that sign-off run (``SIGNOFF_OUT`` set to
``build/signoff/record``) or the final database, gave the following:

- ``make kit-liberty``: setup +0.095 ns at slow, hold +0.016 ns at fast, every corner and
  mode passing; the worst setup path is the same as sign-off's, the worst hold path
  calib1's read enable.
- ``make check-scan``: 8 chains of 3,600 cycles shift on the final netlist.
- ``make implementation-report``: skew 0.541 ns at slow over 6,387 registers (mean
  insertion 2.291 ns); every SRAM at 0.324 (view_l0) to 0.449 ns (calib4); 1,398 tree
  cells; 1,287 hold cells, all ``sg13g2_dlygate4sd3_1``. The earliest registers are
  ``ring_node.stale_counter``'s (2.054 ns) and the latest ``newton.n2.unit``'s partial
  registers (2.556 to 2.595 ns); ``newton.n2_sum_bank`` ends at 2.55 to 2.56 ns.
- ``make clock-power``: clock 10.14 mW, workload 31.300 mW, 0.016 mW under release 1.3's
  31.317 mW; the spares' own 0.809 mW.
- ``make hold-cells``: 1,287 hold cells traced to 2,292 endpoints, each in a class.
- ``make spare-report``: 15 checks pass; 1,716 spares, 24,255 um2, 2.67% of the cell
  area; gate reach 137.0 um, flop reach 392.0 um; no spare touched.
- ``make rc-correlation``: 45.7% of 8,215 nets over 100 um within 5%, and 902 of the worst
  1,000 endpoints within 150 ps (largest gap +512 ps, not examined), both open as before.
- ``make stage-margins``: every checkpoint meets the margins seeded from trial 24k; the
  losses to sign-off's +0.389 ns are +0.750 (synthesis), -0.532 (placement), -0.889 (tree)
  and -0.691 ns (global route). ``flow/stage_margins.txt`` is unchanged.
- ``make views-timing``: 72 checks in both modes, none failed; 66 within 6.6 to 35.9 ps of
  sign-off, and six known residuals, all ``ring_in_*`` setup (section 4).
  ``make views-timing-case`` and ``make views-timing-swap-case`` reject their bad inputs.
- ``make layout-picture``: ``runs/layout.png``.

``make repeat-check`` built the final and GDS stages twice from trial 25d's ECO database:
the final database, DEF, netlist and GDS were equal byte for byte in both builds and to
the flow's own (GDS sha256 ``b468816c...``).

``make signoff`` from a clean checkout of the release commit, c0a159a (``/work/rel16``,
with ``build`` on ``/var/cache/vpd-r25``), rebuilt nothing, since every stage's inputs
had the same content, and ran the sign-off command and the own steps. Sign-off gave
SIGNOFF PASS with 31 checks, the record check finding its 18 figures equal to
``runs/signoff.csv``. Every own step passed but two, each open on the pending list:
``rc-correlation`` (two rows) and ``implementation-report`` (the clock skew). The
implementation report passed the SRAM advance (0.324 to 0.449 ns) and the hold cells
(1,287). The target exits non-zero for those two items: the block is not signed off.

4 The ``ring_in_*`` residual
============================

The ``ring_in_*`` setup residual of the block Liberty read +103.5, +74.2 and +332.1 ps at
slow, typical and fast on trial 24k, where release 1.4's record (``runs/21_release.rst``,
section 10) gives +92.1, +66.4 and +53.4 ps. Two causes were found.

- Typical and fast, and slow. The worst ``ring_in_*`` setup path on run 24 runs from
  ``ring_in_frame`` through twelve stages to ``ring_node.readback[4]``, through the
  status read-back that ee5492c changed. Timed on sign-off's own database, parasitics and
  constraints with the kit's cell Liberty in place of sign-off's, and nothing else
  changed, its slack falls by 117.2, 84.4 and 62.9 ps at slow, typical and fast on
  trial 24k (117.2, 84.4 and 66.2 ps on trial 25d). That is the cause that the residual's
  reason names: the model is written with the kit's cell Liberty. The residuals lie within
  these figures, and the model within 0.1 ps of the views. ``make views-timing`` now runs
  these swap sessions itself, prints the figures in the residual's line, and passes a
  known residual only within 50 ps of them.
- Fast, +332.1 ps at ``ring_in_data[2]``. Sign-off lists the worst path to each endpoint
  only. ``ring_in_data[2]``'s worst path ends at ``ring_out_data[6]$_DFF_PN0_/D``, where
  sign-off lists another input whose path lies within a few picoseconds, so sign-off's
  figure for ``ring_in_data[2]`` came from its path to ``ring_out_data[3]$_DFF_PN0_/D``,
  274 ps shorter. The check compared two different paths. It now compares a port only
  where sign-off lists the same endpoint for it as the views' worst path; at fast the
  residual is then +58.8 ps at ``ring_in_frame`` on trial 24k and +58.7 ps on trial 25d.

No residual is left that release 1.4 did not have; the typical and fast ones were there at
+66.4 and +53.4 ps.

5 Open items
============

Each open item is a row of ``signoff/pending`` with its figure and cause: the clock skew
(0.541 ns against 0.25 ns) and the RC correlation (45.7% of nets, 902 of 1,000 endpoints).
The rows for the SRAM clock advance and the hold cells are taken out, since the
implementation report passes both on trial 25d.

Weaknesses that fail no check: hold at fast with the kit's Liberty is +0.016 ns, on
calib1's read enable, whose SRAM moved to ``delaynet_99`` in the second round; the clock
moves rest on estimates that only the next extraction checks (on trial 25a five
registers moved onto a gate's output launched no earlier; on trial 25c a late leaf came
0.115 ns later after the second round's moves); early registers are not moved.
