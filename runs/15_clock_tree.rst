.. ------------------------------------------------------------------------------
.. 15_clock_tree.rst    Run 15: clock tree and hold repair of release 1.3
.. ------------------------------------------------------------------------------

====================================================
Run 15: Clock Tree and Hold Repair of Release 1.3
====================================================

Release 1.2 (run 14) spent 19.3 of its 40.0 mW of workload power in the clock tree, held
2,274 tree cells for 6,263 registers, 136 clock gates and nine SRAM clock pins, and 2,048
hold cells against the specification's estimate of 1,300. This record first measures
where that power and those cells go on run 14's databases, then lists the tree trials made
from run 14's placement, and ends with the closing run 15.

1 Clock power of run 14 by part
===============================

``scripts/clock_power.tcl`` walks the clock nets from ``core_clk`` and ``ring_clk``
through buffers, inverters and gates (``sg13g2_slgcp_1``, CLK to GCLK) and sums each tree
cell's power from OpenSTA, with the Liberty, typical parasitics and per-pin workload
activity that sign-off's power check used. The switching power of each net is divided
between wire and load pins by capacitance. On run 14's final database it gives 19.316 mW
against sign-off's clock figure of 19.314 mW; the 0.002 mW lies above the gates, where the
script toggles at the SDC's 8.333 ns and sign-off at the workload's 8.334 ns.

The split by part is given in the following table (mW, typical corner).

=======================  =====  ========  =====  =========  =============  ======  =====
Part                     Cells  Internal  Wire   Cell pins  Register pins  Total   Share
=======================  =====  ========  =====  =========  =============  ======  =====
trunk and delay cells       99     1.730  0.461      0.339          0.000   2.535  13.1%
register tree              390     6.822  1.555      1.407          0.769  10.555  54.6%
gates' tree                 40     0.700  0.214      0.167          0.000   1.081   5.6%
clock gates                136     0.375  0.003      0.039          0.000   0.417   2.2%
below the gates          1,499     2.665  0.526      0.432          0.250   3.875  20.1%
dummy loads, dead ends     279     0.729  0.010      0.012          0.000   0.751   3.9%
ring_clk tree               39     0.065  0.020      0.011          0.006   0.102   0.5%
total                    2,482    13.087  2.788      2.407          1.025  19.316   100%
=======================  =====  ========  =====  =========  =============  ======  =====

The SRAM clock pins draw 0.006 mW and leakage 0.003 mW. Internal power of the tree's own
cells is 68% of the figure, because nearly every tree cell above the gates is an
``sg13g2_buf_16`` toggling at the full rate. The clocked cells' own internal power lies
outside the clock figure: 8.17 mW in the 1,494 ungated registers, 4.04 mW in the 4,769
gated ones and 1.61 mW in the SRAMs.

The workload's activity reaches past the gates. Sign-off's activity is counted pin by pin
in a gate-level simulation of the workload, and the gates' outputs toggle at 0.114 of
``core_clk`` (median; 0 to 0.191, ten gates never open). The cells below the gates are 60%
of the tree but draw 20% of its power; clocked every cycle they would draw about 36.8 mW
(scaled by hand from the listing). Every clock power figure in this record is therefore
with the gates' activity carried through, as sign-off computes it.

2 Hold cells of run 14 by endpoint class
========================================

``scripts/hold_cells_report.tcl`` follows each hold cell forward to the pins it serves and
classes it by the worst hold path through them at the fast corner, with sign-off's
extraction, in ``func`` and for the scan inputs in ``shift``. Skew is the capture clock's
arrival less the launch clock's, and "bare" the slack less the delay of the hold cells.

The classes are given in the following table (ns).

=========================  =====  =========  =========  ========  =====  ==========
Class                      Cells  Endpoints  Skew mean  Skew max  CRPR   Bare, min
=========================  =====  =========  =========  ========  =====  ==========
SRAM inputs                  375      1,249     -0.073     0.013  0.046      -0.310
scan inputs (shift)        1,046      3,626      0.138     0.295  0.028      -0.100
between the two trees        228        297      0.112     0.204  0.000       0.001
between gated banks          378        450      0.154     0.250  0.045      -0.010
ring_clk                       2         12          -         -      -       0.066
core_clk input ports          19         19          -         -      -      -0.019
resets, within one bank        0          0          -         -      -           -
total                      2,048      5,660
=========================  =====  =========  =========  ========  =====  ==========

Of the 1,646 cells on paths between registers, scan paths included, 1,632 lie between two
branches of the tree: 950 between gated banks and 682 between the gates' tree and the
register tree. Paths between the two trees get no reconvergence credit, because the trees
share no buffer below the port, so the 5% derates act on about 0.9 ns of unshared insertion
delay at fast. The SRAM inputs are set by the macro's hold time (0.354 ns on ``A_BM``), the
SRAM clock leading its registers. Many cells end with more slack than the repair asked
for: the scan paths' mean bare slack is +0.073 ns, under the repair margin of 0.1 ns.

The report reads the kit's Liberty, as the implementation report does, and its slacks lie
a median 29 ps under sign-off's, which reads the platform copy. Shift is timed by putting
its case analysis on the functional constraints, because this OpenSTA holds one mode per
session; sign-off's func and shift records agree within 0.1 ps on every scan input.

3 The tree of run 14 by level
=============================

Counted from the sinks up on run 14's tree database, the tree held the cells in the
following table.

=====================  ==========  ==============  ===========  ===========  ======
Part                   Leaf level  Second level    Higher       Delay cells  Dummy
=====================  ==========  ==============  ===========  ===========  ======
above the gates               224              64          133          107     114
below the gates             1,088             282           77            0     161
ring_clk                        8               2            4            3       6
=====================  ==========  ==============  ===========  ===========  ======

The fanout limit of 8 sets a floor of about 190 leaves for the 1,494 ungated registers and
600 for the 4,803 gated ones, with about 120 cells above them: about 900 in all. Below the
gates the tree builder built an H-tree for each bank, whose leaves held 4.4 registers on
average, because a bank's registers spread over a median of 246 by 53 um (up to 975 um)
and the clusters were limited to 60 um. The delay cells, 107 ``sg13g2_buf_16``, delay the
register tree by about 0.7 ns to match the gates' tree, whose sinks carry their banks'
insertion delay. The dummy loads, 281, balance load between branches.

The cluster diameter of 60 um was set in run 06 against clock slew, when leaf buffers
stood up to 500 um from their registers and read 280 ps at typical; the leaf pull-in of
the flow has since held every leaf within 30 um of its registers' centre, and the clock
slew of run 14 was 80 ps. The buffer distance of 200 um was set by insertion delay: it gave
0.5 ns less than 100 um at the same spread, and so less derate.

4 Tree trials
=============

Each trial ran the tree stage on run 14's placement database (byte-identical to run 15's)
with the flow's scripts changed as stated, at 4 to 8 threads. Skew is the spread of the
registers' slow-corner arrival on placement estimates; the trials marked "balance" stopped
after the balance, before the SRAM taps and repair. Run 14's stage figures are given first.

=====  ===========================================================  =====  =======  =====  ======
Trial  Change                                                       Cells  Skew     Hold   Setup
=====  ===========================================================  =====  =======  =====  ======
14     run 14 (clusters 60 um, dummy loads, strongest buffers)      2,274    0.375  1,776  -0.093
t1     weakest sink buffers, no dummy loads                         1,997    0.528  1,787  -0.060
t2     t1, gates as plain sinks (one tree, no delay cells)          1,854    1.068  2,275  -0.205
t3     t2, clusters 150 um                                          1,742    1.482  3,148  -0.318
t4     t2, clusters 100 um                                          1,824    1.232  2,765  -0.197
t5     t2, gates and leaves moved to taps at any distance               -  balance      -       -
t6     t5, taps within 150 um                                           -  balance      -       -
t7     t6, banks rebuilt by place                                   1,161    1.600      -       -
t8     t7, taps up to 1,200 um                                          -    1.531      -       -
t9     two trees (builder's default), banks rebuilt, gate moves         -    0.624      -       -
t10    one tree, taps within 300 um, two new loads per tap              -    1.331      -       -
t11    two trees, banks rebuilt, gates and leaves balanced              -    0.481      -       -
t13    t11, taps to 600 um, eight rounds, size trim                 1,214    0.495  1,630  -0.032
t14    t13, second balance after the SRAM taps                      1,213    0.421  1,571  -0.032
16     t14, leaf span 150 um, root beside the gate, hold to 0.05    1,331    0.742  1,059  -0.018
t16    16, no gate on a tap driven by ``sg13g2_buf_4``              1,344    0.491    929  -0.030
=====  ===========================================================  =====  =======  =====  ======

Trials t5 and t6 also lost the clock to some registers: a leaf buffer that drove clock
gates could be moved onto its own output net. Leaf drivers are since limited to buffers
that drive registers only, and taps to nets that drive tree cells and gates only.

The weakest sink buffers and no dummy loads took 277 cells off at once. Taking the gates
as plain sinks (t2 to t4) removed the delay cells but put each bank 0.45 to 0.8 ns after
the ungated registers, and moving the gates to earlier taps of one tree did not converge:
the taps at those arrivals stand 300 um and more from most gates, and each long wire slowed
a trunk and every register below it (t5 to t10). With the builder's two trees the gates'
own tree offers taps near every gate at every arrival, and the balance then converged
(t11 to t14). The bank rebuild halved the cells below the gates, and cells and power then
lay well within the targets; skew stayed near 0.42 ns, set by a few banks and leaves that
found no tap in the window within reach.

Row 16 is run 16's own tree stage (section 6), after the leaf span and the root beside the
gate of section 5, and with hold repaired to 0.05 ns (trials t1 to t14 repaired to 0.1 ns).
Its skew rose to 0.742 ns. The balance had moved 14 small banks (``stream_out.tag_bank``)
and ``calib_store.hold_third_gate`` onto ``clknet_leaf_2_core_clk``, a leaf net of the
gates' tree driven by an ``sg13g2_buf_4``, one of them 480 um away, and that wire left those
banks 0.44 ns late: the tap's arrival is read before the move, and a weak driver slows most
under the new load. Trial t16 barred gates from taps driven by ``sg13g2_buf_4`` and gave
0.491 ns with 929 hold cells. It ran after run 16 had started; it is in release 1.3 as
commit b4c359c, and runs 17 and 18 (``runs/17_release.rst``) repeat its tree stage's figures.

At global route, t13 held 1,958 hold cells (run 14: 2,048) and a setup WNS of +0.140 ns
(run 14: +0.158), with a clock power estimate of 10.12 mW against 19.05 mW for run 14's
global-route database (``clock_power.tcl``, estimate mode, on run 14's activity).

5 The tree of release 1.3
=========================

The tree stage of release 1.3 (commits f747824 and 5d960a1) keeps the tree builder's two
trees and its delay cells, and changes what lies below and around them:

- the sink buffers are the weakest the capacitance limit allows, and no dummy loads are
  added;
- each gated bank is rebuilt by place: groups of up to eight registers behind an
  ``sg13g2_buf_8`` at their centre, groups of up to eight such buffers behind an
  ``sg13g2_buf_16``, up to one root buffer on the gate;
- each gate, and each leaf buffer of the register tree, whose registers stand more than
  0.04 ns from the ungated registers' mean, moves to the tap of its own tree that brings
  them back, looked for within 150, 300 and then 600 um, with at most three new loads on
  a tap, for eight rounds; tree buffers left without loads are removed;
- the SRAM clock pins are tapped as before, the leaves balanced again around them, and
  what is left is trimmed by one size step of the leaf or root buffer, before the SRAM
  taps are checked once more;
- hold is repaired to 0.05 ns at the tree and at global route, not 0.1 ns. On run 14 the
  fast hold WNS read 0.071 ns at global route, 0.055 ns on the ECO stage's extraction and
  0.094 ns at sign-off, and the ECO stage repairs hold again on extracted parasitics;
- since run 16, a leaf group spans at most 150 um and a bank's root buffer stands beside
  its gate (commits 97624fd and 0528af8).

Run 15 took commit f747824 from a clean checkout, and was brought to commit 5d960a1 (the
hold margin) before its tree stage; the stages before it read the same inputs. Its tree
stage gave 1,213 tree cells, 785 hold cells and a skew of 0.420 ns on placement estimates.
At global route, 360 endpoints missed hold by up to 0.449 ns and the repair left the fast
hold WNS at -0.092 ns. The worst of them were scan inputs of ``calib3_word``, whose bank
behind ``calib_store.control[3].capture_gate`` arrived 0.57 ns after its launch registers
at fast: a leaf group of that bank held registers on both sides of an SRAM, 290 um apart,
and its wires, routed round the macro, made the bank late on global-route estimates. Run
15 was stopped in detailed routing. The bank rebuild then kept each leaf group within a
span (80 um gave 1,003 leaves for the gated registers on run 14's placement, 150 um gave
750) and put each root beside its gate, so that the weak gate drives no long wire.

6 Run 16
========

Run 16 took commit 97624fd from a clean checkout, with ``build/`` a new, empty folder, and
was brought to commit 0528af8 (the leaf span of 150 um) before its tree stage; the stages
before it read the same inputs. Every stage ran at 8 threads, in 130 minutes to GDS, with
other runs beside it: detailed route took 69 minutes and the ECO stage 31. Its placement
database equals run 14's byte for byte. The stage figures are given in the following table
(the kit's Liberty on the flow's estimates, ns).

==============  ========  ========  =========  ==========  ==========
Stage           Cells     Setup     Hold fast  Tree cells  Hold cells
==============  ========  ========  =========  ==========  ==========
placement       49,769    -0.039
clock tree      51,977    -0.018    +0.042     1,331       1,059
global route    52,398    +0.084    +0.006                 1,325
detailed route  52,459    +0.084    +0.006
ECO             52,532    +0.151    +0.050     1,357       1,371
final           52,532    +0.092    +0.029
==============  ========  ========  =========  ==========  ==========

The ECO stage read a fast hold WNS of -0.010 ns on its extraction and repaired it to
+0.050 ns with 46 hold cells, and split 26 leaf clock nets. The whole sign-off run with
``--record`` followed on the final database (``signoff run signoff/vpd.toml --record -j 10
--out build/signoff/record``) and wrote ``runs/signoff.csv``; ``make kit-liberty``,
``make check-scan`` and the own scripts were run on it.

The whole sign-off run gave SIGNOFF FAIL with 34 checks (electrical failed on the fanout of two register-tree leaf nets, 9 against 8; rebuilt, levels, faults and record not applicable): setup +0.195 ns at slow (+2.770 and +3.172 ns at typical and fast, +19.764 ns in shift), hold +0.061 ns, clock-pin slew 80 ps, 0 DRC markers, static IR drop 0.049% (0.585 mV), and 31.2 mW of workload power, of which 10.6 mW in the clock. With the kit's Liberty setup reads +0.092 ns and hold +0.029 ns (``make kit-liberty``).

The implementation report (``scripts/implementation_report.tcl`` on sign-off's
parasitics) reads a core_clk skew of 0.644 ns at slow over all registers, against
0.420 ns on the tree stage's estimates, and two SRAMs whose clocks lead their registers by
less than 0.25 ns: ``calib3`` by 0.245 ns and ``calib4`` by 0.200 ns, against 0.492 and
0.506 ns on the tree's estimates. Their read paths keep 0.146 and 0.617 ns of setup slack
with the kit's Liberty. Both misses are listed in ``signoff/pending``; their cause, beyond
the loss from the tree's estimates to extraction, was not found in this run.

The hold cells of run 16 by class are given in the following table (ns).

=========================  =====  =========  =========  ========  =====
Class                      Cells  Endpoints  Skew mean  Skew max  CRPR
=========================  =====  =========  =========  ========  =====
SRAM inputs                  391      1,243     -0.021     0.164  0.030
scan inputs (shift)          656        719      0.156     0.322  0.016
between the two trees        171        198      0.093     0.258  0.000
between gated banks          133        155      0.178     0.301  0.028
core_clk input ports          20         20          -         -      -
total                      1,371      2,339
=========================  =====  =========  =========  ========  =====

The repair margin of 0.05 ns took 390 scan cells and 300 cells between branches off
run 14's counts. The cells between branches still see 0.09 to 0.18 ns of skew on average,
and the paths between the two trees still get no reconvergence credit.

7 Before and after
==================

The figures of run 14 and run 16 are given in the following table, each from the run's own
final database, sign-off record and own scripts. Insertion delay is the mean register
arrival.

=================================  ===========  ===========
Figure                             Run 14       Run 16
=================================  ===========  ===========
Standard cells, routed             54,078       52,532
Hold cells                         2,048        1,371
Clock-tree cells                   2,345        1,357
Skew, slow (ns)                    0.533        0.644
Skew, fast (ns)                    0.290        0.273
Insertion delay, slow (ns)         2.054        2.167
Insertion delay, fast (ns)         0.908        0.948
Wire length (um)                   3,469,125    3,417,081
Workload power (mW)                40.0         31.2
of which clock                     19.3         10.6
of which registers                 12.7         12.7
of which logic                     6.3          6.2
of which SRAMs                     1.6          1.6
=================================  ===========  ===========

The clock power by part was not run on run 16.

8 Repeatability of the ECO stage
================================

Run 13b and run 14 built their ECO databases from the same routed database bytes and the
same scripts, and the two differed in their bytes though every report and the DEF written
from each were the same. The difference was the numbering of the wire records of 96 nets.
The ECO stage freed the wires of the nets it reroutes in the order of ``lsort -unique`` on
their object handles, whose text follows heap addresses that change from run to run, and
the router reuses freed wire records last first. Commit 8bacf72 frees them in net id order.

The ECO stage was run four times, one at a time at 8 threads, each on a fresh copy of run
14's routed database. The results are given in the following table.

=========  ==================  ======================  ========
Run        ECO script          7_1_eco.odb sha256      Time
=========  ==================  ======================  ========
1          before 8bacf72      90c013bd...             893 s
2          before 8bacf72      a748dc7b...             906 s
3          commit 8bacf72      4095d9b5...             896 s
4          commit 8bacf72      4095d9b5...             871 s
=========  ==================  ======================  ========

Every report of the four runs is the same (setup 0.078 ns extracted and 0.137 ns repaired,
hold 0.055 ns, 71 clock nets split, 72 cells added, 221 nets rerouted, no antenna net), and
the DEFs of runs 1 to 3 equal those of runs 13b and 14. The detailed router at 8 threads
gave the same routing in every run. Not checked: whether the final and GDS stages repeat
byte for byte (run 13's and run 14's ``8_final.odb`` and GDS differ in their bytes, their
DEF and netlist do not), and why run 13's and run 14's global-route databases differ.

9 Timing of the hand-off views
==============================

``scripts/views_timing.tcl`` (``make views-timing``) times the hand-off views of a run at
each corner in a session of its own. It reads the kit's Liberty, the view netlist, the
view's own SPEF and ``vpd_func.sdc``, and reads the block Liberty's port arcs, and compares
both with sign-off's port timing (converted from sign-off's endpoint slacks with the early
and late arrival at its reference register). On run 14's views the largest differences
per interface and corner are given in the following table (ps).

==========  ==============  ==============  ==============  ==============  ==============
Corner      ``in_*``        ``out_*``       ``ring_in_*``   ``ring_out_*``  ``scan_*``
==========  ==============  ==============  ==============  ==============  ==============
Views against sign-off
------------------------------------------------------------------------------------------
slow        +24.3           -39.3           +97.8           -17.6           -35.7
typ         +19.2           -31.3           +69.3           -12.3           -27.5
fast        +16.4           -26.5           +54.8            -9.1           -22.9
Block Liberty against sign-off
------------------------------------------------------------------------------------------
slow        -260.6          -308.0          -209.4          -253.8          -300.0
typ         -145.0          -173.9          -113.6          -138.1          -169.0
fast        -81.5           -98.1           -61.4           -72.2           -96.1
==========  ==============  ==============  ==============  ==============  ==============

The views differ from sign-off through the kit Liberty's pin capacitance ranges: the kit's
0.1.4 Liberty gives input pins a range, and OpenSTA takes the upper bound on late paths and
the lower one on early paths, where sign-off's 0.1.3 copy gives one value. The delay and
constraint tables of the cells on the port paths are the same in both. With the range lines
taken out of a copy of the kit's slow Liberty, the views matched sign-off within 0.1 ps, and
against the kit-Liberty sign-off run they agree within 0.1 ps on every port.
``ring_in_frame`` setup differs most because its worst path has eleven logic stages.

The block Liberty leaves out the 5% derate and the port drivers (``sg13g2_buf_8`` on the
clock ports), which make nearly all of its difference. Its tables interpolate between
1 fF and 46.8 fF, which puts the delay at 20 fF up to 21 ps under the block's own on
``ring_out_*`` and ``scan_out*`` at slow. Its early clock-to-output comes from the late
tables and sits 45 to 74 ps above sign-off on ``out_*`` and up to 79 ps below on
``ring_out_*``. Only ``func`` was compared; ``shift``, ``scan_en``, ``test_mode`` and the
resets were not.
