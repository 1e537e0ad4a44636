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
changes of sections 2 and 3, made as trials 24b to 24i on run 24's routed database.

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

2 Trials 24b to 24h on run 24's routed database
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

3 Trial 24i, the release run
============================

@24I@
