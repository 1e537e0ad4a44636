.. ------------------------------------------------------------------------------
.. 21_release.rst    Runs 21 to 23: SRAM retap, clock power and hold cells, release 1.4
.. ------------------------------------------------------------------------------

==================================================================
Runs 21 to 23: SRAM Retap, Clock Power and Hold Cells, Release 1.4
==================================================================

Run 20 (``runs/20_release.rst``) missed two of release 1.4's figures: the SRAM clock
advance of calib3 and calib4, and the workload power's rise over run 18 (+1.09 mW against
1.0 mW). Run 21 took the ECO stage's SRAM retap (commit 2e10b76) through a whole run; the
three power attempts of section 2 followed, run 22 took the one chosen through the whole
flow, and run 23, the release run, adds the ECO stage's fixes of sections 4 and 5.

1 Run 21
========

Run 21 took commit fd6cb2b from a clean checkout, with an empty build folder
(``/var/cache/vpd-run21``), to GDS and the hand-off views at 8 threads. Every stage up to
detailed route gave the same database bytes as run 20 (``4_place.odb`` sha256
``aa51bab3...``, ``5_cts.odb`` ``3369036d...``, ``6_grt.odb`` ``1fb1e7e8...``,
``7_route.odb`` ``1d647a3a...``), and its ``8_final.odb`` (``7b8e7bf8...``) equals trial
20c's, on which section 11 of run 20's record gives sign-off's timing: setup +0.364 ns,
hold +0.061 ns, every SRAM at 0.319 to 0.496 ns of advance. The ECO stage read setup
+0.101 ns and hold -0.013 ns on its extraction, repaired hold to +0.050 ns, split 20 leaf
nets, moved four SRAM clock pins and added 79 cells; the final stage read +0.108 and
+0.020 ns on 54,121 cells.

Sign-off's power check on trial 20c's final database gave a workload power of 32.342 mW
(clock 11.186 mW), 1.025 mW over run 18's 31.317 mW, so that the release's power budget
of 1.0 mW was still missed. A whole sign-off run with ``--record`` was started on run 21
and had passed every check up to LVS when the machine was replaced during its DRC; its
record was lost, and none of run 21's figures above comes from a completed record.

2 Clock power
=============

``make clock-power`` on run 20 split its 11.25 mW of clock power by part (section 6 of run
20's record). The trunk and delay cells took 2.36 mW. The tree builder makes its root
buffers and the delay buffers that balance the register tree against the gates' tree
(``delaybuf_*``) of the cell given as the root buffer, which was ``sg13g2_buf_16``; run 20
held 84 of them, most in chains where each drives the next, and they took 2.4 mW. An
``sg13g2_buf_16`` draws 17.6 uW of internal power at the full clock rate and presents
17 fF at its input; an ``sg13g2_buf_8`` 8.9 uW and 8.6 fF. A delay buffer is there for its
delay, not its drive. Three attempts were made, each judged at the tree stage on run 20's
placement (``/var/cache/vpd-ptrial``, 8 threads) with ``make clock-power MODE=estimate``,
which applies run 20's workload activity to the tree's estimated parasitics.

===============================  ==========  ==========  ==========
Figure at the tree stage         Run 20      Trial p1    Trial p2
===============================  ==========  ==========  ==========
clock power estimate (mW)        11.348      10.510      10.231
setup WNS before repair (ns)     -0.484      -0.526      -0.375
setup WNS after repair (ns)      -0.042      -0.225      -0.037
hold cells                       942         1,076       982
clock-tree cells                 1,366       1,355       1,343
skew estimate, slow (ns)         0.438       0.573       0.639
===============================  ==========  ==========  ==========

- Trial p1 swapped every delay buffer from ``sg13g2_buf_16`` to ``sg13g2_buf_8`` after the
  tree builder had balanced its branches with the larger cell. It saved 0.84 mW, but the
  branches it had balanced came out of balance: 134 more hold cells and a setup WNS of
  -0.225 ns after repair. It was not taken.
- Trial p2 gave the tree builder ``-root_buf sg13g2_buf_8``, so that it balances with the
  cells that stay. It saved 1.12 mW at 40 more hold cells and 23 fewer tree cells. Its
  skew estimate rose to 0.639 ns, by the late tail of one wide gated bank
  (``calib_store.control[2].capture_gate``, about 3.0 ns against a mean of 2.73 ns); the
  middle 90% of the registers spread over 0.240 ns against 0.169 ns. It was taken
  (commit 0236fdf, ``flow/cts.tcl``).
- The ECO stage was given a pass that sizes a spare flop leaf from ``sg13g2_buf_4`` down to
  ``sg13g2_buf_2`` where its clock slew stays within 0.15 ns at slow. On run 20's routed
  database only two of the 15 leaves could shrink (the others read about 0.10 ns of slew
  with ``sg13g2_buf_4``, and four are ``sg13g2_buf_8``), for about 5 uW. It was dropped and
  is not in the flow.

3 Run 22
========

Run 22 took commit 0236fdf, which carries trial p2's tree, from a clean checkout, with an
empty build folder (``/var/cache/vpd-run22``), to GDS and the hand-off views at 8 threads.
Its placement equals run 20's byte for byte (``4_place.odb`` sha256 ``aa51bab3...``), and
its tree database equals trial p2's (``5_cts.odb`` ``1493e749...``). Detailed route took
34 minutes. The stage figures are given in the following table (the kit's Liberty on the
flow's estimates, and on the flow's extraction from the ECO stage on, ns).

==============  ========  ========  ========  =========  =========  ==========  ==========
Stage           Run 20    Run 22    Run 20    Run 22     Run 22     Run 22      Run 22
                cells     cells     setup     setup      hold fast  tree cells  hold cells
==============  ========  ========  ========  =========  =========  ==========  ==========
placement       51,486    51,486    -0.013    -0.013
clock tree      53,614    53,635    -0.042    -0.037     +0.045     1,343       982
global route    53,987    53,944    +0.140    +0.146     +0.017                 1,186
detailed route  54,039    54,012    +0.140    +0.146     +0.017
ECO             54,120    54,166    +0.101    -0.007     -0.018
final           54,120    54,166    +0.108    +0.028     +0.003
==============  ========  ========  ========  =========  =========  ==========  ==========

The ECO stage row gives the figures read on the route stage's extraction before its
repairs, which brought setup to +0.138 ns and hold to +0.050 ns. On that extraction the
stage read the SRAM advances at slow given below, and moved calib2 from
``clksram_net_0`` to ``clknet_4_10_0_core_clk_regs``.

.. code-block:: text

   eco: calib_store.calib0.macro advance 0.304 ns at slow on extraction, tap clknet_4_0_0_core_clk_regs
   eco: calib_store.calib1.macro advance 0.469 ns at slow on extraction, tap clknet_leaf_29_core_clk
   eco: calib_store.calib2.macro advance 0.296 ns at slow on extraction, tap clksram_net_0
   eco: calib_store.calib3.macro advance 0.473 ns at slow on extraction, tap delaynet_11_core_clk
   eco: calib_store.calib4.macro advance 0.344 ns at slow on extraction, tap clksram_net_1
   eco: view_buffer.view_h0.macro advance 0.358 ns at slow on extraction, tap delaynet_67_core_clk
   eco: view_buffer.view_h1.macro advance 0.379 ns at slow on extraction, tap delaynet_67_core_clk
   eco: view_buffer.view_l0.macro advance 0.270 ns at slow on extraction, tap clknet_4_5_0_core_clk_regs
   eco: view_buffer.view_l1.macro advance 0.268 ns at slow on extraction, tap clknet_4_5_0_core_clk_regs
   eco: no tap within 400.0 um brings 2 SRAM(s) on clknet_4_5_0_core_clk_regs to 0.30 to 0.54 ns (nearest: delaynet_81_core_clk at 0.865 0.865 ns)
   eco: no buffered tap brings view_buffer.view_l0.macro to 0.30 to 0.54 ns
   eco: no buffered tap brings view_buffer.view_l1.macro to 0.30 to 0.54 ns

``view_l0`` and ``view_l1`` hang on ``clkbuf_4_5_0_core_clk_regs``, an ``sg13g2_buf_16``
at (564, 735) um, 654 and 475 um from their clock pins at (397, 1223) and (397, 1042) um.
Of the taps within 400 um, the trunk's ``delaynet_81`` (1.472 ns) gives 0.865 ns directly
and 0.695 ns through a buffer, too early either way; the next one along the chain,
``delaynet_82`` (1.701 ns, 84 and 100 um away), would give 0.465 and 0.468 ns through a
buffer, but it drives eight registers, the fanout limit. No SRAM was moved, and the two
were left at about 0.27 ns, which at sign-off lies at or below the window's 0.25 ns (run
20's SRAMs lost 0.03 to 0.06 ns from this extraction to sign-off's).

4 Trial 22a: a tap copied for the SRAMs
=======================================

Commit 265d956 lets the ECO stage's buffered retap use a tap without spare fanout through a
copy of its driver, on the driver's own input net and beside it, which then drives the SRAM
buffers alone (``flow/eco.tcl``; specification, section 5.8). Trial 22a ran the ECO and
final stages of that flow on a copy of run 22's folder (``/var/cache/vpd-etrial``, 8
threads), which made the following moves.

.. code-block:: text

   eco: delaynet_82_core_clk has no spare fanout; clksram_tap_0 copies its driver delaybuf_82_core_clk on delaynet_81_core_clk
   eco: view_buffer.view_l0.macro moved from clknet_4_5_0_core_clk_regs to clksram_tap_net_0 through clksram_eco_0 (estimate 0.468 ns)
   eco: view_buffer.view_l1.macro moved from clknet_4_5_0_core_clk_regs to clksram_tap_net_0 through clksram_eco_1 (estimate 0.465 ns)

Sign-off's parasitics, slack, clocks, electrical and power checks alone
(``signoff run --only``) passed on the trial's final database, with setup +0.336 ns at
slow, hold +0.030 ns at fast and a workload power of 31.169 mW, 0.148 mW below run 18's.
The implementation report on that run put every SRAM inside 0.25 to 0.55 ns and counted
1,371 tree cells, but 1,312 hold cells against the budget of 1,300 (section 5).

The whole sign-off run with ``--record`` was started on the trial's folder and failed its
frozen check:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 228 s
           fail placement: 1 changes: _40443_ (was 1866.24 593.46 R0, is 1866.24 593.46 MX)

The ECO stage's setup repair had resized ``_40443_``; the legalizer left it in place but
turned it, and the stage gives a resized cell its old size back only where its place had
changed. Since commit 831e655 a resized cell that was moved or turned takes back its size,
place and orientation. The record run was stopped there.

5 Hold cells
============

Trial 22a counted 1,312 hold cells against the release's budget of 1,300 (run 20: 1,251).
Run 22's tree and global-route stages left 1,186, 8 fewer than run 20's, but its ECO stage
added 126 on the route stage's extraction against run 20's 57. The 126 endpoints that the
ECO stage's hold repair took are 68 scan data inputs, 51 data inputs and 7 others; 23 of
them are the registers of ``newton.tail_delay``, which take ``newton.n3_sum_bank`` with no
logic between. On the extraction their capture clock arrived a mean of 49 ps after the
launch clock at fast, against the repair's margin of 0.05 ns, so that each needed a cell.

The same extraction showed hold cells of the earlier stages that were no longer needed:
of the 1,186 added on the tree's and the global route's estimated parasitics, 181 kept at
least 0.10 ns of hold slack at fast with their own delay taken off (0.23 to 0.35 ns a
cell), and 72 at least 0.15 ns. Since commit 46e70bb the ECO stage removes such cells
ahead of its hold repair (``flow/eco.tcl``, "Setup repair"): a hold cell is taken where its
path, without the cell's delay, keeps at least 0.10 ns of hold slack at fast and at slow
(the repair's margin of 0.05 ns and as much again for the changed wire) and 0.5 ns of
setup slack, and where no cell already taken lies in its fanout cone up to the registers,
nor it in theirs, so that no two removed cells share a path. Its loads join its input
net, which the stage routes again with the other changed nets. A removed cell is a
placement change to sign-off's frozen check, which names the cells removed; the frozen
table excepts ``hold*``, the hold repair's names, with that reason
(``signoff/vpd.toml``). The hold repair that follows then adds what the extraction needs.

On run 22's routed database the stage removed 178 of 181 candidates (3 fell to the slow
corner's rule or to a shared path). The hold repair that followed found 129 endpoints
under its margin and added 126 cells, as it had without the removal (run 22, trial 22a),
so that the removal brought no endpoint under the margin by that count. The trial's figures from sign-off's
timing checks and the own scripts are given in section 6 under run 23, which is that trial
made the release run.

6 Run 23, the release run
=========================

Run 23 is the flow of commit 46e70bb (the tree of trial p2, the tap copy, the restored
orientation of section 4 and the hold-cell removal of section 5) on run 22's routed
database. Its folder (``/var/cache/vpd-htrial``) is a copy of run 22's, whose stages
through detailed route were built from an empty folder by the same scripts; make rebuilt
the ECO and final stages there, since only ``flow/eco.tcl`` had changed, and the GDS and
the hand-off views after the checkout was brought to commit ffed949, which adds only the
pending list's change, so that their stamps held. Every stage ran at 8 threads. The ECO
stage read setup -0.007 ns and hold -0.018 ns on the route stage's extraction, removed 178
hold cells, repaired setup to +0.138 ns and hold to +0.050 ns, moved three SRAM clock pins
(calib2 directly, ``view_l0`` and ``view_l1`` through the tap copy), split 25 leaf clock
nets, added 154 cells and rerouted 518 nets; the final stage read +0.054 ns and +0.004 ns
on 53,993 cells.

The whole sign-off run with ``--record`` followed on the final database (``signoff run
signoff/vpd.toml --record -j 6 --out build/signoff/record``) and wrote
``runs/signoff.csv``. It took 38 minutes in DRC and gave SIGNOFF PASS with 30 checks
(rebuilt, levels, faults and record not applicable).

The figures of sign-off are the following:

- setup +0.361 ns at slow, +2.678 ns at typical and +3.118 ns at fast in ``func``, and
  +19.704 ns at slow in ``shift``; hold +0.029 ns at fast (+0.085 ns at typical, +0.168 ns
  at slow);
- clock-pin slew 84.6 ps at typical; core_clk port-register skew 0.162 ns at slow against
  0.5 ns;
- electrical: no slew, capacitance or fanout miss;
- DRC: 862 KLayout rules, no marker (density not checked); LVS clean (165,553 instances,
  54,271 nets, 102 ports); antenna clean;
- static IR drop 0.043% (0.513 mV);
- mutants 90% (27 of 30 caught, the same three survivors as before), control mutants 100%;
  lines 97.4% and branches 96.8% covered;
- workload power 31.116 mW: clock 10.02, registers 13.30, logic 6.18 and SRAMs 1.62 mW;
- frozen against the routed database: no logic, port, pin or outline change, and no
  placement change but the 178 removed hold cells that ``except`` names; 154 cells added,
  3 resized;
- bench 333 rays per 1,000 cycles at a latency of 45 cycles.

The equivalence check noted, as on run 20, that 2 of its 21,957 compare points
(``newton.in_water[15]``, ``newton.determinant_inverse.magnitude_bank.q[33]``) rest on
20,000 random cycles, not a full proof.

``make kit-liberty`` read setup +0.054 ns at slow and hold +0.004 ns at fast, every corner
and mode passing. The worst hold path with the kit's Liberty is a scan path between two
gated banks (``resampler.weight_low[12]`` to ``resampler.weight_high[12]``, SCD), on which
no hold cell stood or was removed; the next, +0.004 ns, is ``view_h0``'s data input, which
read +0.031 ns on trial 22a. The flow's own final stage read the same +0.004 ns, on run 22
without the removal +0.003 ns: the ECO stage repairs hold to 0.05 ns before it splits the
wide leaf nets, and a split brings its registers' clock forward. Setup with the kit's
Liberty fell from +0.108 ns on run 20 to +0.054 ns (the flow's final stage on run 22
without the removal: +0.028 ns). ``make check-scan`` traced eight chains of 6,347 flops on
the final database, with 120 spare flops off the chains, and shifted each chain.

The flow's stage figures of run 23 are those of run 22 up to detailed route (section 3);
from the ECO stage on they are the following.

==============  ========  =========  =========  ==========  ==========
Stage           Cells     Setup      Hold fast  Tree cells  Hold cells
==============  ========  =========  =========  ==========  ==========
ECO, extracted  54,012    -0.007     -0.018
ECO, repaired             +0.138     +0.050
final           53,993    +0.054     +0.004     1,371       1,134
==============  ========  =========  =========  ==========  ==========

7 Spare report
==============

``make spare-report`` on run 23's final database against its placement passed its 15
checks. Its summary by kind is the following excerpt (``build/rc/spare_report_8_final.txt``).

.. code-block:: text

   kind        cells  master                   area um2    share
   inv            96  sg13g2_inv_2                696.7    0.08%
   nand2          96  sg13g2_nand2_1              696.7    0.08%
   nor2           96  sg13g2_nor2_1               696.7    0.08%
   aoi21          96  sg13g2_a21oi_1              870.9    0.10%
   oai21          96  sg13g2_o21ai_1              870.9    0.10%
   xor2           96  sg13g2_xor2_1              1393.5    0.15%
   xnor2          96  sg13g2_xnor2_1             1393.5    0.15%
   mux2           96  sg13g2_mux2_1              1741.8    0.19%
   buffer         96  sg13g2_buf_2                870.9    0.10%
   drive          96  sg13g2_buf_8               2264.4    0.25%
   delay          96  sg13g2_dlygate4sd3_1       1567.6    0.17%
   antenna       192  sg13g2_antennanp           1045.1    0.12%
   flop          120  sg13g2_sdfrbpq_1           7620.5    0.84%
   tielo         333  sg13g2_tielo               2416.8    0.27%
   tiehi          15  sg13g2_tiehi                108.9    0.01%
   total        1716                            24254.9    2.69%
   leaves         15  clkspare_*                  266.7    0.03%  (clock tree cells, not counted above)

   PASS  gate_reach             largest 137.0 um (inv, at hold22243), limit 150 um
   PASS  flop_reach             largest 387.5 um (at resampler.late_bank.gate.icg), limit 400 um
   PASS  missing                0 of 1716 spares of the reference missing
   PASS  resized                0 spares resized
   PASS  moved                  0 spares moved or turned
   PASS  keep_out               0 spares within 40 um of an SRAM, 0 within 20 um of the core edge
   spare_report: 15 passed, 0 failed

The ECO stage's hold-cell removal passes over the spare delay cells by name, and the
report shows none of them touched. The 15 spare leaves are 12 ``sg13g2_buf_4``, 2
``sg13g2_buf_8`` and 1 ``sg13g2_buf_16``, as the tree stage's balancing sized them on the
new tree, 266.7 um2 against run 20's 254.0 um2.

8 Before and after
==================

The figures of run 18, run 20 and run 23 are given in the following table, each from the
run's own final database, sign-off record and own scripts. Insertion delay is the mean
register arrival. Run 18's worst setup path was not kept in its record, only its slack.

=================================  ===========  ===========  ===========
Figure                             Run 18       Run 20       Run 23
=================================  ===========  ===========  ===========
Placed cells                       49,769       51,486       51,486
Placed cell area (um2)             822,634      846,902      846,902
Standard cells, routed             52,394       54,120       53,993
of them spares and spare ties      0            1,716        1,716
Cell area (um2)                    882,575      908,027      902,746
of it spares and spare ties        0            24,255       24,255
Hold cells                         1,252        1,251        1,134
Clock-tree cells                   1,369        1,387        1,371
Skew, slow (ns)                    0.654        0.567        0.580
Skew, fast (ns)                    0.301        0.253        0.309
Insertion delay, slow (ns)         2.187        2.184        2.205
Insertion delay, fast (ns)         0.961        0.958        0.935
SRAM advance, slow (ns)            0.256-0.463  0.179-0.496  0.271-0.489
Wire length (um)                   3,419,188    3,449,584    3,440,396
Setup WNS, slow (ns)               +0.192       +0.153       +0.361
Setup WNS, slow, kit (ns)          +0.141       +0.108       +0.054
Hold WNS, fast (ns)                +0.035       +0.057       +0.029
Hold WNS, fast, kit (ns)           +0.010       +0.032       +0.004
Workload power (mW)                31.32        32.41        31.12
of which clock                     10.81        11.25        10.02
of which registers                 12.67        13.29        13.30
of which logic                     6.21         6.24         6.18
of which SRAMs                     1.62         1.62         1.62
=================================  ===========  ===========  ===========

The placement equals run 20's, so its density by region is run 20's (section 5 of run 20's
record). Against run 20, the tree's root and delay buffers of ``sg13g2_buf_8`` took the
clock from 11.25 to 10.02 mW and the workload 0.20 mW below run 18, with the spares' own
0.828 mW in it. The hold cells fell by 117 with the removal of section 5; the tree lost 16
cells. Setup with sign-off's Liberty rose to +0.361 ns, the worst path no longer an SRAM
read, while with the kit's Liberty it fell to +0.054 ns, on a path that run 20 also held
(section 6); hold is thinner at fast with both Liberty views. The skew rose by 13 ps at
slow and 56 ps at fast, still above the specification's 0.25 ns at slow; on the tree's
estimates of trial p2 one wide gated bank ended later than the rest (section 2), and the
sign-off figure was not broken down by bank.

9 Power and the SRAM clocks
===========================

``make clock-power`` on run 23's final database, sign-off's typical parasitics and its
workload activity gives 10.020 mW against sign-off's clock figure of 10.019 mW, within the
budget of 15.0 mW, and passes the workload's rise over run 18: 31.116 mW, -0.201 mW over
31.317 mW, against +1.0 mW. The split by part is given in the following table (mW).

=======================  =====  ========  =====  =========  =============  ======  ======
Part                     Cells  Internal  Wire   Cell pins  Register pins  Total   Run 20
=======================  =====  ========  =====  =========  =============  ======  ======
trunk and delay cells       65     0.582  0.532      0.162          0.000   1.278   2.362
register tree              335     2.821  1.776      0.471          0.831   5.902   5.769
gates' tree                 35     0.337  0.279      0.097          0.000   0.714   0.968
clock gates                136     0.370  0.004      0.034          0.000   0.408   0.413
below the gates            910     0.939  0.312      0.126          0.250   1.628   1.641
dead end                     1     0.004  0.000      0.000          0.000   0.004
ring_clk tree               26     0.053  0.018      0.009          0.006   0.085   0.102
total                    1,508     5.106  2.921      0.898          1.087  10.020  11.255
=======================  =====  ========  =====  =========  =============  ======  ======

The spares' own power is the following: the 15 leaf buffers 0.213 mW, the 120 spare
flops' clock pins and internal power 0.616 mW, and the leakage of all 1,716 spares and
ties under 0.001 mW at typical, 0.828 mW in all. The dead end is ``clksram_0``, the tree
stage's own buffer for calib2, left without a load when the ECO stage moved calib2 to
``clknet_4_10_0_core_clk_regs``; it stays in place (4.3 uW), since the ECO stage removes
no clock cell.

The implementation report read the SRAM clock advances of the following table at slow
(ns), against the specification's 0.25 to 0.55 ns, every SRAM inside it.

====================  ==============  ============  ============
SRAM                  ECO, extracted  Run 23        Run 20
====================  ==============  ============  ============
calib0                0.304           0.271         0.296
calib1                0.469           0.467         0.496
calib2                0.296           0.373         0.319
calib3                0.473           0.460         0.192
calib4                0.344           0.317         0.179
view_h0               0.358           0.323         0.354
view_h1               0.379           0.359         0.267
view_l0               0.270           0.458         0.441
view_l1               0.268           0.489         0.341
====================  ==============  ============  ============

calib0, inside the ECO stage's window of 0.30 to 0.52 ns on the route extraction at 0.304
ns, lost 0.033 ns to sign-off, 21 ps inside the specification's lower bound. The window's
lower edge of 0.30 ns was set from run 20's losses of 0.03 to 0.06 ns; calib0's is within
it.

10 Stage margins, repeatability and views
=========================================

``make stage-margins`` timed run 23's checkpoints against sign-off's setup WNS of
+0.361 ns. Every checkpoint met the margins seeded from run 20.

==============  ==========  ==========  ============  ============  ===========
Checkpoint      Run 23 WNS  Loss        Old margin    New margin    Verdict
==============  ==========  ==========  ============  ============  ===========
synthesis       +1.139      +0.778      +1.09         +0.88         met
placement       -0.013      -0.374      -0.06         -0.27         met
clock tree      -0.037      -0.398      -0.09         -0.29         met
global route    +0.146      -0.215      +0.09         -0.11         met
==============  ==========  ==========  ============  ============  ===========

The margins were seeded again from run 23's losses plus the guard of 0.1 ns
(``flow/stage_margins.txt``). The global-route margin turns negative, so that stage's
repair margin input changes from 0.09 to 0 ns; the stage repairs setup to the larger of its
margin and 0.15 ns, so its target stays 0.15 ns. The stage built again with the new
margins on a copy of run 23's tree database (``/var/cache/vpd-gtest``) gave a
``6_grt.odb`` equal byte for byte to run 22's (sha256 ``f1c5ca9f...``), so no later stage
changes. The other stages' inputs did not change (synthesis takes no margin, and placement
and the tree repair to zero with a negative margin).

``make repeat-check`` built the final and GDS stages twice from run 23's ECO database: the
final database, DEF, netlist and GDS were equal byte for byte in both builds and to run
23's own (GDS sha256 ``6d9433b2...``).

``make views-timing`` compared the hand-off views and the block Liberty of run 23 with
sign-off in both modes and at every corner: 72 checks, none failed, every interface within
6.6 to 36.6 ps, apart from the known residual of ``ring_in_*`` setup, 92.1 ps over
sign-off at slow (66.4 at typical, 53.4 at fast), because the model is written with the
kit's Liberty, whose pin-capacitance ranges load the ring input's gate chain 5 to 11% more.

11 Open items
=============

- Clock skew: 0.580 ns at slow over all registers against 0.25 ns (run 20: 0.567 ns, run
  18: 0.654 ns), listed since release 1.3.
- RC correlation: 45.5% of 8,124 nets over 100 um within 5% of extraction, and 842 of the
  worst 1,000 endpoints within 150 ps (largest gap -577 ps, run 20: -344 ps; the endpoint
  behind the larger gap was not examined), listed since release 1.1.

Weaknesses that fail no check: hold at fast +0.004 ns and setup at slow +0.054 ns with the
kit's Liberty (section 6); the hold-cell removal rests on the route stage's extraction and a
guard of 0.10 ns, not on a proof, and its cells are excepted from sign-off's frozen check by
name; ``clksram_0`` stays without a load (section 9).

12 make signoff
===============

``make signoff`` ran from a clean checkout of commit 5c2f4e0, which holds run 23's
``runs/signoff.csv`` and the stage margins seeded from run 23, with ``build/`` linked to run
23's folder. Make rebuilt the global-route stage, whose repair-margin input had changed,
and its ``6_grt.odb`` came out the same bytes (sha256 ``f1c5ca9f...``), so no later stage
was rebuilt. It gave the following summary.

.. code-block:: text

   step                   exit  result   detail
   signoff                0     PASS     SIGNOFF PASS in build/signoff/vpd/report.json
   kit-liberty            0     PASS
   check-scan             0     PASS
   check-four-state       0     PASS
   rc-correlation         0     OPEN     open on the pending list: 2
   stage-margins          0     PASS
   implementation-report  0     OPEN     open on the pending list: 1
   clock-power            0     PASS
   hold-cells             0     PASS
   spare-report           0     PASS
   views-timing           0     PASS
   make signoff: not signed off, 2 of 11 steps short of PASS

Sign-off gave SIGNOFF PASS with 31 checks, its 18 recorded figures equal to the record's.
Every own step passed but the RC correlation and the implementation report's skew, both
on the pending list, for which make exits non-zero. This meets release 1.4's bar, and
release 1.4 is commit 5c2f4e0 (``doc/release_1.4.rst``).
