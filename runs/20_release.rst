.. ------------------------------------------------------------------------------
.. 20_release.rst    Runs 20a and 20: spare cells, release 1.4
.. ------------------------------------------------------------------------------

=========================================
Runs 20a and 20: Spare Cells, Release 1.4
=========================================

Release 1.4 puts spare gates and flip-flops into the base layers, so that a later
functional change can be made in the metal layers alone (specification, section 6.5).
The spares are made by the placement stage after scan stitching and global placement
(``flow/spares.tcl``), tied through tie cells of their own, legalized and fixed. Run 20a
tried them from run 18's floorplan through the clock tree and global route. Run 20 is the
release run, from a clean checkout.

1 Trial
=======

Run 20a ran the placement stage of commit 37a59d4 on run 18's ``3_pdn.odb``, then the tree
and global-route stages, by hand in ``/var/cache/vpd-trial`` (8 threads to the tree, 4 for
global route). Its global placement equals run 18's, since the spares come after it. The
placement stage reported the following.

.. code-block:: text

   spares: 91 gate groups, 15 flop groups, 1636 cells with their ties

The first version counted the cells of the global placement where they stood, and cells
that global placement had left in the halos and over the SRAMs then asked for 18 flop
groups. Such a cell now counts at the nearest place where legalization can put it, which
gave 15. The trial's figures against run 18 are given in the following table. Clock power
is OpenSTA's estimate at the typical corner with placement parasitics and default
activity, not the workload's, and serves only to compare the two.

===================================  ===============  ===============
Figure                               Run 18           Run 20a
===================================  ===============  ===============
placed cells                         49,769           51,405
placed cell area um2                 822,634          846,046
setup WNS at placement ns            -0.039           -0.039
clock tree cells at the tree         1,345            1,366
hold cells at the tree               926              859
skew at the tree, slow ns            0.491            0.470
setup WNS at the tree ns             -0.030           -0.018
hold WNS at the tree, fast ns        +0.049           +0.043
clock power estimate mW              19.0             19.4
setup WNS at global route ns         +0.060           +0.127
hold WNS at global route, fast ns    +0.039           -0.025
hold cells at global route           1,213            1,231
global route wire m                  4.398            4.431
global route overflow                0                0
===================================  ===============  ===============

The placement density of each region is given in the following table (cell area over
row area).

================  ==========  ==========
Region            Run 18      Run 20a
================  ==========  ==========
channel A         34.7%       36.4%
channel B         43.4%       44.4%
north gap W-C     0.7%        1.9%
north gap C-E     0.0%        1.2%
middle gap W-C    39.5%       40.7%
middle gap C-E    41.3%       42.5%
south gap W-C     5.8%        9.0%
south gap C-E     3.5%        4.7%
================  ==========  ==========

The 15 new leaf buffers account for most of the 21 added tree cells. Hold cells at the
tree fell by 67 and rose by 18 at global route, where one endpoint
(``stream_in.position_column[9]``) was left at -0.025 ns with RSZ-0064, to be repaired by
the ECO stage on extracted parasitics. The spares' own instance power at default activity
was 0.21 mW in the leaf buffers and 0.64 mW in the spare flops. With every budget of the
release in reach (at most 1,400 tree cells, 1,300 hold cells and 15 mW of clock power),
the release run was started. The logic checks of sign-off (``structure`` and ``equiv``) passed
on the trial's tree database with the spares in, and the scan check and
``scripts/check_floorplan.tcl`` passed on its placement with 120 spare flops off the chains.

2 First release run
===================

Run 20b took commit 37a59d4 from a clean checkout, with an empty build folder, to the
hand-off views at 8 threads. Its spares had been placed at their groups' places and
legalized by the first detailed placement, and ``make spare-report`` on its final database
failed on the pin strip:

.. code-block:: text

   FAIL  keep_out               0 spares within 40 um of an SRAM, 12 within 20 um of the core edge
   spare_report: 14 passed, 1 failed

The groups had been kept 8 um inside the strip, half a group's width, and legalization
moved twelve cells of the six groups at the west and east ends by up to 7.5 um towards the
edge (``spare_g088_tielo0`` ended 12.5 um from it). Since commit 4b3c129 each group is
placed on sites and rows, wholly inside the legal part and clear of the other groups, and
fixed before any legalization, so that the logic is legalized around it. The gate reach was
lowered from 135 to 130 um at the same time for margin, which gave 96 gate groups in place of
91. No sign-off run was made on run 20b.

3 Run 20, the release run
=========================

Run 20 took commit 88af9a2 from a clean checkout, with ``build/`` a new, empty folder
(``/var/cache/vpd-run20``), to GDS and the hand-off views at 8 threads. Detailed route took
53 minutes (run 18: 30). Its placement stage reported the spares as planned.

.. code-block:: text

   spares: 96 gate groups, 15 flop groups, 1716 cells with their ties

The stage figures are given in the following table, with run 18's (the kit's Liberty on the
flow's estimates, and on the flow's extraction from the ECO stage on, ns).

==============  ========  ========  ========  =========  =========  ==========  ==========
Stage           Run 18    Run 20    Run 18    Run 20     Run 20     Run 20      Run 20
                cells     cells     setup     setup      hold fast  tree cells  hold cells
==============  ========  ========  ========  =========  =========  ==========  ==========
placement       49,769    51,486    -0.039    -0.013
clock tree      51,860    53,614    -0.030    -0.042     +0.046     1,366       942
global route    52,250    53,987    +0.060    +0.140     +0.034                 1,194
detailed route  52,331    54,039    +0.060    +0.140     +0.034
ECO             52,394    54,120    +0.156    +0.101     +0.050     1,387       1,251
final           52,394    54,120    +0.141    +0.108     +0.020
==============  ========  ========  ========  =========  =========  ==========  ==========

The ECO stage read a fast hold WNS of -0.013 ns on its extraction and repaired it to
+0.050 ns, split 21 leaf clock nets and added 78 cells (4 resized, 3 of them restored). A
first build of the same commit before a machine change gave the same figures and the same
GDS (sha256 ``c5ea2428...``).

The whole sign-off run with ``--record`` followed on the final database (``signoff run
signoff/vpd.toml --record -j 7 --out build/signoff/record``, 74 minutes, 69 of them in
DRC) and wrote ``runs/signoff.csv``. It gave SIGNOFF PASS with 30 checks (rebuilt, levels,
faults and record not applicable). Its figures are the following:

- setup +0.153 ns at slow (``calib_store.calib3.macro/A_DOUT[54]`` to
  ``calib3_word[54]``), +3.338 ns at typical and +4.109 ns at fast in ``func``, and
  +19.721 ns at slow in ``shift``; hold +0.057 ns at fast;
- clock-pin slew 82.8 ps at typical; core_clk port-register skew 0.189 ns at slow against
  0.5 ns;
- electrical: no slew, capacitance or fanout miss;
- DRC: 862 KLayout rules, no marker (density not checked); LVS clean (165,270 instances,
  54,411 nets); antenna clean;
- static IR drop 0.048% (0.575 mV, VDD);
- workload power 32.41 mW: clock 11.25, registers 13.29, logic 6.24 and SRAMs 1.62 mW;
- frozen against the routed database: no logic, placement, port, pin or outline change;
- bench 333 rays per 1,000 cycles at a latency of 45 cycles.

The equivalence check noted that 2 of its 21,957 compare points
(``newton.in_water[15]``, ``newton.determinant_inverse.magnitude_bank.q[33]``) rest on
20,000 random cycles, not a full proof.

``make kit-liberty`` read setup +0.108 ns at slow and hold +0.032 ns at fast, every corner
and mode passing. ``make check-scan`` traced eight chains of 6,347 flops on the final
database, with 120 spare flops off the chains, and shifted each chain. The stage margins
were seeded again from run 20 (section 8), which changed the global-route stage's input;
that stage was built again in the same folder and gave a ``6_grt.odb`` equal byte for
byte to the first (sha256 ``1fb1e7e8...``), so no later stage was rebuilt.

4 Spare report
==============

``make spare-report`` on run 20's final database against its placement passed its 15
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
   total        1716                            24254.9    2.67%
   leaves         15  clkspare_*                  254.0    0.03%  (clock tree cells, not counted above)

   PASS  inputs                 2688 spare inputs on ties of their own group
   PASS  outputs                1176 spare outputs unloaded
   PASS  ties                   every tie loads 1 to 8 inputs of its own group
   PASS  gate_reach             largest 136.9 um (nor2, at place18114), limit 150 um
   PASS  flop_reach             largest 387.5 um (at resampler.late_bank.gate.icg), limit 400 um
   PASS  missing                0 of 1716 spares of the reference missing
   PASS  resized                0 spares resized
   PASS  moved                  0 spares moved or turned
   PASS  keep_out               0 spares within 40 um of an SRAM, 0 within 20 um of the core edge
   spare_report: 15 passed, 0 failed

The nearest spare stands 68.5 um from an SRAM and 20.2 um from the core edge. The listing
of every spare by group, kind, name, cell, place and orientation is written beside the
report (``spare_report_8_final.cells.txt``). ``make spare-report-cases`` passed on the same
database (a removed gate group fails ``missing``, a spare driving logic fails ``outputs``).

5 Before and after
==================

The figures of run 18 and run 20 are given in the following table, each from the run's own
final database, sign-off record and own scripts. Insertion delay is the mean register
arrival. Run 18's worst setup path was not kept in its record, only its slack.

=================================  ===========  ===========
Figure                             Run 18       Run 20
=================================  ===========  ===========
Placed cells                       49,769       51,486
Placed cell area (um2)             822,634      846,902
Standard cells, routed             52,394       54,120
of them spares and spare ties      0            1,716
Cell area (um2)                    882,575      908,027
of it spares and spare ties        0            24,255
Hold cells                         1,252        1,251
Clock-tree cells                   1,369        1,387
Skew, slow (ns)                    0.654        0.567
Skew, fast (ns)                    0.301        0.253
Insertion delay, slow (ns)         2.187        2.184
Insertion delay, fast (ns)         0.961        0.958
SRAM advance, slow (ns)            0.256-0.463  0.179-0.496
Wire length (um)                   3,419,188    3,449,584
Setup WNS, slow (ns)               +0.192       +0.153
Hold WNS, fast (ns)                +0.035       +0.057
Workload power (mW)                31.32        32.41
of which clock                     10.81        11.25
of which registers                 12.67        13.29
of which logic                     6.21         6.24
of which SRAMs                     1.62         1.62
=================================  ===========  ===========

The placement density of each region at the placement stage is given in the following
table (cell area over row area, ``4_place.regions.txt``).

================  ==========  ==========
Region            Run 18      Run 20
================  ==========  ==========
channel A         34.7%       36.4%
channel B         43.4%       44.5%
north gap W-C     0.7%        1.9%
north gap C-E     0.0%        1.2%
middle gap W-C    39.5%       40.7%
middle gap C-E    41.3%       42.5%
south gap W-C     5.8%        9.0%
south gap C-E     3.5%        4.7%
================  ==========  ==========

The routed cells rose by 1,726: the 1,716 spares and ties and ten more functional cells.
The tree gained the 15 spare leaves and three cells more (1,387 against 1,369), within the
budget of 1,400, and the hold cells stayed within one of run 18's (1,251 against 1,252,
budget 1,300). The skew fell from 0.654 to 0.567 ns, still above the specification's 0.25 ns
(section 9). Wire length rose by 0.9%.

6 Power
=======

``make clock-power`` on run 20's final database, sign-off's typical parasitics and its
workload activity gives 11.255 mW against sign-off's clock figure of 11.253 mW, within the
budget of 15.0 mW. The split by part is given in the following table (mW), with run 18's
totals.

=======================  =====  ========  =====  =========  =============  ======  ======
Part                     Cells  Internal  Wire   Cell pins  Register pins  Total   Run 18
=======================  =====  ========  =====  =========  =============  ======  ======
trunk and delay cells       81     1.423  0.649      0.288          0.000   2.362   2.225
register tree              324     2.720  1.754      0.460          0.831   5.769   5.419
gates' tree                 46     0.558  0.266      0.144          0.000   0.968   1.044
clock gates                136     0.372  0.004      0.037          0.000   0.413   0.408
below the gates            910     0.953  0.310      0.126          0.250   1.641   1.611
ring_clk tree               27     0.067  0.019      0.010          0.006   0.102   0.101
total                    1,524     6.093  3.002      1.065          1.087  11.255  10.808
=======================  =====  ========  =====  =========  =============  ======  ======

The spares' own power, from the same script, is the following: the 15 leaf buffers
0.208 mW (their internal power and the switching of their nets, with the spare flops'
clock pins), the 120 spare flops' internal power 0.616 mW, and the leakage of all 1,716
spares and ties under 0.001 mW at typical. Their 0.824 mW is most of the workload's rise of
1.09 mW over run 18 (31.32 to 32.41 mW), which misses the release's budget of 1.0 mW by
0.09 mW. The rest is the tree: the trunk +0.137 mW and the register tree +0.142 mW apart
from the spare leaves, less 0.076 mW in the gates' tree, and the logic +0.03 mW. The
registers' part rose by the spare flops' 0.62 mW alone. The spare flops are clocked on
every cycle on the ungated tree, as the plan requires, and 15 groups is the least that the
400 um reach allows on this floorplan (the reach was 387.5 um), so that the cost stands
with the plan as written; it is listed in the README.

7 SRAM clock advance
====================

The implementation report read the SRAM clock advances of the following table at slow
(``make implementation-report``, ns), against the specification's 0.25 to 0.55 ns, with the
tree stage's figures on placement estimates.

====================  ============  ============  ======  ======================================
SRAM                  Tree stage    Sign-off      Run 18  Tap at the tree stage
====================  ============  ============  ======  ======================================
calib0                0.459         0.296                 ``clknet_4_0_0_core_clk_regs``
calib1                0.520         0.496                 ``delaynet_82_core_clk``
calib2                0.528         0.319                 ``clknet_3_5_1_core_clk_regs``
calib3                0.488         0.192         0.256   ``clknet_3_7_1_core_clk_regs``
calib4                0.470         0.179                 ``clknet_3_7_1_core_clk_regs``
view_h0               0.424         0.354                 ``delaynet_57_core_clk``
view_h1               0.439         0.267                 ``clknet_4_6_0_core_clk_regs``
view_l0               0.520         0.441                 ``delaynet_75_core_clk``
view_l1               0.416         0.341         0.463   ``clksram_net_0``
====================  ============  ============  ======  ======================================

Run 18's record gave only its smallest and largest advance (calib3 and view_l1), which the
table names. calib3 and calib4 miss the window at 0.192 and 0.179 ns, so
``implementation-report`` fails its ``sram_advance`` item. calib3's read path is the
block's worst setup path with sign-off's Liberty (+0.153 ns) and within 1 ps of the worst
with the kit's (+0.109 against +0.108 ns on a Newton path). Both SRAMs hang on ``clknet_3_7_1_core_clk_regs``, an ``sg13g2_buf_16`` at (2388,
610) um, 461 and 641 um from their clock pins, whose wire takes 0.163 ns to the pins on
sign-off's slow extraction; calib4's clock pin has the worst slew of any SRAM clock pin
at typical, 0.363 ns (limit 0.476 ns). The tree stage chose the tap on placement
estimates, on which both read 0.47 to 0.49 ns, so that the two SRAMs lost 0.29 to 0.30 ns
from the tree stage to sign-off; the other SRAMs lost 0.02 to 0.21 ns. The window was met
on run 18 with calib3 at 0.256 ns, 6 ps inside it. Run 18's taps were not kept, so whether
the spare leaves moved calib3 and calib4 onto this tap was not established.

The fix is a measure on extracted timing: the ECO stage, which already times the routed
block on its extraction, is to move any SRAM outside 0.30 to 0.50 ns there onto a tap of
the ungated tree near its clock pin (on run 20, ``delaynet_5`` and ``delaynet_6`` of the
trunk stand 190 to 245 um from both pins at 1.61 and 1.73 ns against the present tap's
1.92 ns), and reroute the changed nets. It was not in this run's flow; the item is listed in
``signoff/pending``, and trial 20c (section 11) tried the fix.

8 Stage margins
===============

``make stage-margins`` timed run 20's checkpoints and compared them with sign-off's setup
WNS of +0.153 ns. The figures are given in the following table (ns).

==============  ==========  ==========  ============  ============  ===========
Checkpoint      Run 20 WNS  Loss        Old margin    New margin    Verdict
==============  ==========  ==========  ============  ============  ===========
synthesis       +1.139      +0.986      +1.05         +1.09         met
placement       -0.013      -0.166      -0.13         -0.06         met
clock tree      -0.042      -0.195      -0.12         -0.09         met
global route    +0.140      -0.013      -0.03         +0.09         below loss
==============  ==========  ==========  ============  ============  ===========

The global-route loss (-0.013 ns) lay above its margin of -0.03 ns, which the check fails,
so the margins were seeded again from run 20's losses plus the guard of 0.1 ns
(``flow/stage_margins.txt``). The global-route margin is now positive (+0.09 ns) and so an
input of that stage; the stage repairs setup to the larger of its margin and 0.15 ns, so
its repair target did not change, and the stage built again gave the same database bytes.
No other stage's input changed (placement and tree margins stay negative and repair to
zero).

9 Open items
============

- SRAM clock advance: calib3 0.192 and calib4 0.179 ns at slow, against 0.25 to 0.55 ns
  (section 7). A regression from run 18, listed in ``signoff/pending`` with its cause.
- Workload power: +1.09 mW over run 18 against the release's budget of 1.0 mW (section 6),
  0.824 mW of it the spares' own.
- Clock skew: 0.567 ns at slow over all registers against 0.25 ns (run 18: 0.654 ns),
  listed since release 1.3.
- RC correlation: 45.5% of 8,117 nets over 100 um within 5% of extraction, and 911 of the
  worst 1,000 endpoints within 150 ps (largest gap -344 ps), listed since release 1.1.

10 make signoff
===============

``make signoff`` ran from a clean checkout of commit fbb57a1, which holds run 20's
``runs/signoff.csv`` and the stage margins seeded from run 20, with ``build/`` linked to run
20's folder. It rebuilt no stage and gave the following summary.

.. code-block:: text

   step                   exit  result   detail
   signoff                0     PASS     SIGNOFF PASS in build/signoff/vpd/report.json
   kit-liberty            0     PASS
   check-scan             0     PASS
   check-four-state       0     PASS
   rc-correlation         0     OPEN     open on the pending list: 2
   stage-margins          0     PASS
   implementation-report  2     FAIL     see build/signoff/steps/implementation-report.log
   clock-power            0     PASS
   hold-cells             0     PASS
   spare-report           0     PASS
   views-timing           0     PASS
   make signoff: not signed off, 2 of 11 steps short of PASS

Sign-off gave SIGNOFF PASS with 31 checks, its 18 figures equal to the record's. The
implementation report failed on the SRAM advance (calib3 0.192, calib4 0.179 ns), which
was not on the pending list at that commit, and left the skew open; the stage margins
passed with the new margins. The block is therefore not signed off at release 1.4's bar.

11 Trial 20c: SRAM retap on extracted timing
============================================

Commit 2e10b76 gives the ECO stage the fix of section 7 (``flow/eco.tcl``, "SRAM clock
advance"; specification, section 5.8). Trial 20c ran the ECO and final stages of that
commit on a copy of run 20's folder (``/var/cache/vpd-trial21``, 8 threads; the earlier
stages' stamps were unchanged, so make rebuilt only those two). On the route stage's
extraction the stage read the following and made these moves.

.. code-block:: text

   eco: calib_store.calib0.macro advance 0.295 ns at slow on extraction, tap clknet_4_0_0_core_clk_regs
   eco: calib_store.calib3.macro advance 0.219 ns at slow on extraction, tap clknet_3_7_1_core_clk_regs
   eco: calib_store.calib4.macro advance 0.235 ns at slow on extraction, tap clknet_3_7_1_core_clk_regs
   eco: view_buffer.view_h1.macro advance 0.297 ns at slow on extraction, tap clknet_4_6_0_core_clk_regs
   eco: calib_store.calib0.macro moved from clknet_4_0_0_core_clk_regs to clknet_3_0_1_core_clk_regs
   eco: no tap within 400.0 um brings 2 SRAM(s) on clknet_3_7_1_core_clk_regs to 0.30 to 0.54 ns (nearest: delaynet_6_core_clk at 0.555 0.569 ns)
   eco: calib_store.calib3.macro moved from clknet_3_7_1_core_clk_regs to delaynet_6_core_clk through clksram_eco_0 (estimate 0.385 ns)
   eco: calib_store.calib4.macro moved from clknet_3_7_1_core_clk_regs to delaynet_6_core_clk through clksram_eco_1 (estimate 0.399 ns)
   eco: view_buffer.view_h1.macro moved from clknet_4_6_0_core_clk_regs to delaynet_57_core_clk

The stage split 20 leaf nets (run 20: 21), added 79 cells and rerouted 201 nets, with no
antenna violation left; its detailed routing took two rounds. Sign-off's timing, clock and
electrical checks alone (``signoff run --only parasitics,slack,clocks,electrical``, no
sign-off) and the implementation report on the trial's final database gave the following,
against run 20.

==============================  ============  ============
Figure                          Run 20        Trial 20c
==============================  ============  ============
setup WNS, slow (ns)            +0.153        +0.364
hold WNS, fast (ns)             +0.057        +0.061
setup WNS, slow, kit (ns)       +0.108        +0.108
hold WNS, fast, kit (ns)        +0.032        +0.035
clock-pin slew, typ (ps)        82.8          82.8
electrical                      pass          pass
calib0 advance (ns)             0.296         0.420
calib3 advance (ns)             0.192         0.360
calib4 advance (ns)             0.179         0.368
view_h1 advance (ns)            0.267         0.359
SRAM advance, all (ns)          0.179-0.496   0.319-0.496
calib3 read setup, kit (ns)     0.109         0.485
skew, slow (ns)                 0.567         0.464
clock-tree cells                1,387         1,388
hold cells                      1,251         1,251
==============================  ============  ============

Every SRAM is within the window, and the worst setup path with sign-off's Liberty is no
longer an SRAM read (``newton.n3.unit[1].core.partial_sum[4]`` to
``newton.n3.product[123]``); with the kit's Liberty (``make kit-liberty``) the worst stays
the Newton path of run 20 at +0.108 ns. The
implementation report's ``sram_advance`` item now fails only because its row stands in
``signoff/pending``, which stays while run 20, the recorded run, misses it. The trial is
not a release: no whole sign-off, power, DRC or LVS run was made on it, and the release
run with this commit's flow is still to be made from a clean checkout.
