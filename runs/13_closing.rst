.. ------------------------------------------------------------------------------
.. 13_closing.rst    Runs 12 and 13: closing runs of release 1.2
.. ------------------------------------------------------------------------------

============================================
Runs 12 and 13: Closing Runs of Release 1.2
============================================

Run 13 took commit 7f918da from a clean checkout (``/work/closing``, its ``build/`` on
``/var/cache/vpd-run13``) through every stage to GDS and the hand-off views at 8 threads,
in 117 minutes to GDS. The whole sign-off run with ``--record`` on the rebuilt database was
not completed, so ``runs/signoff.csv`` is still run 10's. The flow differs from run 10's in the clock tree, the
global-route estimate, the routed extraction and the ``eco`` stage, as tried in run 11
(``runs/11_trials.rst``).

1 Run 12
========

Run 12 took commit 57fe13e, in which the table of attempt B replaced the first fit in every
stage. Placement repair takes its wire limits from the table, so the placement changed
(-0.106 ns against -0.039 ns on run 10). At the tree, the worst path ended at -0.230 ns
after the first repair and at -0.357 ns after the buffer-chain step took 211 buffers out of
15 chains, and global route left it at -0.103 ns on an estimate that reads endpoint slack
without bias. The run was stopped in detailed routing, since sign-off with the kit's
Liberty would have failed. Commit 7f918da keeps the first fit for placement and the tree,
and reads the fitted table from global route on, as trials 11c and 11e did.

2 Changes in the flow
=====================

The changes are given in the following table, with the trial of run 11 that judged each.

==============  ===============================================================  =====
File            Change                                                           Trial
==============  ===============================================================  =====
``cts.tcl``     a clock gate keeps to taps of its own tree                       11c
``cts.tcl``     placement buffers that drive one load beside their driver are    11b
                removed before the tree's repair
``grt.tcl``     global route reads ``layer_rc_routed.tcl`` and repairs to        11e
                +0.15 ns
``route.tcl``   the route stage extracts after writing its checkpoint            11f
``eco.tcl``     in-place sizing on each corner's extraction ahead of the clock   11f
                split, diodes ignored when a leaf net is judged for the split,
                jumpers and a fresh route for a net that diodes do not mend
``final.tcl``   each corner timed on its own RC, as sign-off does                11f
==============  ===============================================================  =====

3 Build
=======

Run 13 started from a clean clone of commit 7f918da and ran every stage at 8 threads. The
placement database equals run 10's byte for byte, and the tree and global-route databases
equal those of trials 11c and 11e. Detailed routing took 58 minutes with three antenna
rounds, and left one net over the antenna limit. The first whole sign-off run on it
failed two checks:

::

    FAIL  antenna  0 of 1 items passed
          fail nets: 1 nets break an antenna rule: resampler.product[17] on Metal2 at
          resampler.late_a[1]$_DFF_P_/SCD (ratio 229.41, at most 200.00)
    FAIL  clocks   14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 186.01 ps (at most 150), calib3_word[32]$_DFF_P_/CLK

The antenna repair of the route stage had put four diodes on the leaf clock net of
``calib3_word[32]``, and the eco stage judged a leaf net for its split only when every load
was a register, so that net (330 um tall) was not split. The antenna net had a long Metal2
run to a scan input, where each round added a diode that did not lower the ratio. That
sign-off run was stopped, and commit 782b516 changed the eco stage. The eco, final and GDS
stages were rebuilt at that commit in the same folder, while every earlier stage, whose
inputs were unchanged, was kept.

While that sign-off run was going, a ``make views NUM_CORES=4`` in the same folder started
the flow again from the floorplan, because the thread count is a stage input, and a
``make stage-margins`` then did the same at 8 threads. Both were stopped within six minutes,
before any database after the placement was written. The floorplan, grid and placement
databases that they wrote equal the original ones byte for byte (and run 10's), and the
stamps were written again from the 8-thread inputs.

4 Results
=========

The figures of the rebuilt database are given in the following table. Sign-off's column is
``signoff run --only slack,clocks,antenna,frozen,electrical``, and the kit's is
``make kit-liberty``. The flow's final stage, which now times each corner on its own RC,
read +0.138 ns at slow, as the kit-Liberty step does.

================================  ==============  ==============
Figure                            Sign-off        Kit's Liberty
================================  ==============  ==============
Setup WNS func slow (ns)          +0.296          +0.138
Setup WNS func typ (ns)           +2.792          +2.791
Setup WNS func fast (ns)          +3.193          +3.194
Setup WNS shift slow (ns)         +19.214         +19.127
Hold WNS fast, both modes (ns)    +0.094          +0.068
Clock-pin slew, typ (ps)          82
Clock skew core_clk (ns)          0.531
Cells added / resized / moved     71 / 2 / 0
Antenna nets over the ratio       1 (228.66)
================================  ==============  ==============

The figures of the flow against run 10 are given in the following table. The run 13 row of
power and wire length is missing because those checks were not run on it.

=======================  ===========  ===========
Figure                   Run 10       Run 13
=======================  ===========  ===========
Standard cells, routed   54,424       54,080
Hold cells               2,043        2,048
Clock tree cells (tree)  2,274        2,274
Idle buffers removed     0            310
Wire length (um)         3,468,096    not run
Workload power           40.0 mW      not run
=======================  ===========  ===========

The hold cells rose by 5 and the routed cells fell by 344, mostly from the idle buffers and
the smaller repair at global route.

5 Stage margins and correlation
===============================

``make stage-margins`` against sign-off's slack check of run 13's first database (+0.296 ns)
gave the following table, in ns. Run 10's margins were still in the flow, and global route
was below its loss with them. The new margins, the losses plus 0.1 ns, are committed in
``flow/stage_margins.txt``, and every checkpoint of run 13 meets them. Each new margin of a
placed stage is negative, so the repair target and every stage stay as they are.

==========  =======  =======  ==========  ==========
Checkpoint  WNS      Loss     Old margin  New margin
==========  =======  =======  ==========  ==========
1_synth     +1.139   +0.843   +1.00       +0.95
4_place     -0.039   -0.335   -0.18       -0.23
5_cts       -0.093   -0.389   -0.32       -0.28
6_grt       +0.158   -0.138   -0.53       -0.03
==========  =======  =======  ==========  ==========

``make rc-correlation`` on the same database gave 47.2% of 8,173 nets within 5% and 905 of
1,000 endpoints within 150 ps, with a mean endpoint gap of -3 ps, a deviation of 90 ps and
a largest gap of +394 ps. Both targets stay open.

6 Not run
=========

On the rebuilt database the whole sign-off run with ``--record`` (DRC, LVS, IR drop, power,
netlist checks and the record), the scan check, the implementation report and
``make signoff`` from a clean checkout were not run. The views were built for the first
database and not rebuilt. The logs of the floorplan, grid, placement and tree stages were
overwritten by the stopped reruns, and trial 11c's tree log stands in for the tree's.

The antenna net was mended at commit 23a8b0f, tried on this run's routed database as run
13b, and the release run 14 took the flow from a clean checkout through the whole sign-off
run with ``--record`` (``runs/14_release.rst``).
