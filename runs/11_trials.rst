.. ------------------------------------------------------------------------------
.. 11_trials.rst    Run 11: trials on run 10's checkpoints
.. ------------------------------------------------------------------------------

======================================================
Run 11: Trials on Run 10's Checkpoints for Release 1.2
======================================================

Run 10 passed sign-off, but with the kit's own Liberty (standard cells 0.1.4) on sign-off's
parasitics its functional mode read -0.030 ns of setup at the slow corner. Run 11 tried the
fixes of the clock tree, the RC estimate and the routed block on copies of run 10's
checkpoints before they went into the flow of run 12. Each trial restarted from the
checkpoint that its change touches, and was judged at the stage that it changes or at
global route. The trials ran from the working tree under ``/var/cache/s4`` and are not
reproducible from a commit by themselves. Their changes are in commits 4cf4327, 69a0b0a,
57fe13e and 7f918da.

1 Cause of the kit-Liberty miss
===============================

Sign-off's slack check with the kit's Liberty (``make kit-liberty`` on run 10's folder)
failed two endpoints:

::

    FAIL  slack  38 of 39 items passed, 127 s
          fail setup/func/slow_1p08V_125C: -0.030068 ns (at least 0), newton.n2.product[33]$_DFF_P_/Q
          to newton.low_shifted[23]$_DFF_P_/D; 2 of 14090 endpoints miss, by 0.0314 ns in all

Only three endpoints of run 10 lay below +0.15 ns, all from ``newton.n2.product[33]``. On
that path the launch clock arrives at 2.321 ns and the capture clock at 1.941 ns. The tree
log names the cause:

::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 136 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1494 sinks.
    [INFO CTS-0033] Balancing latency for clock core_clk

The tree builder puts the 136 clock gates on a tree of their own and the ungated registers
on a second one, delayed by four ``delaybuf`` cells (0.7 ns). The gated-branch step of
``flow/cts.tcl`` had moved the launch bank's gate to a tap of the register tree, while the
capture bank's gate stayed on the gates' tree. The two clock paths share only the port, so
the 5% derates act on both insertion delays (about 0.21 ns of the 0.38 ns), and the capture
bank's compact branch arrived early by the rest. The data path also carried three
placement buffers (``place14700``, ``place14129``, ``place13712``) that each drove one load
a few microns from their driver, at 0.12 to 0.19 ns each.

2 Trials
========

The trials and their figures are given in the following table. Setup is at the slow corner
on the flow's own estimates, and hold cells are counted after each stage's hold repair.
Trials 11a to 11c ran at 8 threads, 11d at 4 and 11e at 6.

=====  ==============================================  =====  ==========  ==========  =========
Trial  Change                                          Stage  Setup (ns)  Hold cells  Cells
=====  ==============================================  =====  ==========  ==========  =========
10     run 10 as recorded                              tree   -0.181      1,825       53,989
10     run 10 as recorded                              grt    -0.394      2,043       54,340
11a    one tree (``-no_insertion_delay``), gates       tree   -0.160      2,099       53,845
       moved to early taps
11b    idle placement buffers removed                  tree   -0.117      1,824       53,684
11b    idle placement buffers removed                  grt    -0.452      2,039       54,048
11c    11b, and each gate keeps to its own tree        tree   -0.093      1,776       53,619
11c    11b, and each gate keeps to its own tree        grt    -0.060      2,001       54,002
11d    11c, fitted RC table, repair to zero            grt    +0.019      2,048       53,965
11e    11c, fitted RC table, repair to +0.15 ns        grt    +0.158      2,048       53,975
=====  ==============================================  =====  ==========  ==========  =========

Trial 11a gave the whole tree one root, but the gates then sat at the leaves and their
banks arrived up to 0.7 ns late. Moving 136 gates to earlier taps in three rounds loaded
the trunk, so the ungated registers moved from 2.089 to 2.373 ns, and the only free taps at
the right arrival lay up to 1,686 um from their gates. The register skew rose from 0.375 to
0.946 ns at slow, and the trial was dropped.

Trial 11b removed 310 buffers and gained 0.064 ns at the tree, but global route ended worse
than run 10, after the buffer-chain step took out three buffers of a critical path. Trial
11c kept every gate on taps of the tree that the builder gave it, and gained 0.334 ns at
global route over run 10 with 42 fewer hold cells. Trials 11d and 11e ran global route on
11c's tree with the RC table of attempt B (section 3), which reads endpoint slack without
bias. With repair to zero only one endpoint needed repair, and with +0.15 ns, twice the
table's endpoint deviation, 16 endpoints were repaired.

3 RC correlation attempts
=========================

The earlier fits were per-layer tables chosen against the detailed route's length on run
05. Three attempts of other kinds were judged on run 10's routed database against
sign-off's slow parasitics, with the figures of ``make rc-correlation``. They are given in
the following table.

========================================  =========  =========  =========  ===============
Estimate                                  Nets       Stage      Endpoints  Endpoint gap,
                                          within 5%  error dev  in 150 ps  mean / dev (ps)
========================================  =========  =========  =========  ===============
Table in use (run 10)                     54.2%      11.9%      521        -167 / 194
A: global route at 4.8 um GCells          51.6%      13.5%      620        -115 / 146
A: placement estimate, all nets           39.8%      17.9%      727        -80 / 165
A: short nets from placement (merged)     52.7%      11.7%      880        -45 / 91
B: table fitted to stage delay and slack  47.3%      12.3%      930        -1 / 77
C: per-layer table at routing density     53.2%      11.8%      517        -257 / 280
C: per-net density factors (off line)     58.2%      10.8%      527        -153 / 183
C: per-net extracted C per um (limit)     66.6%      8.7%       521        -157 / 180
========================================  =========  =========  =========  ===============

Attempt A (``scripts/rc/attempt_gcell.tcl``) aimed at the short nets that global route makes
2.34 times too long. ``global_route`` has no GCell setting and sizes its cells at 15 track
pitches (7.2 um), so the trials set finer tracks on Metal1 to Metal3 and raised their
reserves to keep each edge's capacity. Smaller cells shortened the short nets (1.96 times
at 4.8 um) and improved the endpoints, but raised the long nets' delay, so the nets' share
fell. Taking short nets from the placement estimate did most for the endpoints (880), but
``estimate_parasitics`` takes one source for every net, so the flow's repair cannot use it.

Attempt B (``scripts/rc/fit_objective.tcl``) kept the per-layer form and chose eight
factors on it by coordinate descent against the measured figures themselves, with the
global route's lengths and layers as the estimate uses them. The fit used the even-ranked
nets and endpoints and reported the odd ones (nets 47.5% and 47.1%, endpoints 461 and 469
of 500), so it is not a memory of the data. It removed the endpoint bias, but no per-layer
table moved the nets' deviation out of 11.8 to 12.5% over 135 candidates. Its Metal1 and
Metal2 resistance of 1.84 times the earlier value compensates for the global route's
layer assignment and is not a physical value.

Attempt C (``scripts/rc/coupling_density.py``, ``scripts/rc/attempt_coupling.tcl``) split
each long net's extracted C into ground and coupling. Coupling is 44.5% of it, and rises
from 43 to 105 aF/um from the lowest to the highest fifth of same-layer track occupancy,
while ground stays at 97 to 106 aF/um. Density explains a fifth of the stage error's
variance, but ``estimate_parasitics`` and ``set_layer_rc`` take one C per layer, so the
only form that the flow can use is a table at the design's mean density, which did not
beat the table in use. Even the exact extracted C per um of each net leaves a deviation of
8.7%, which comes from route length and topology.

Attempt B is the best of the three on the endpoint target and the only one that the flow
can use without a change to OpenROAD, and it went into the flow of run 12. It misses the
nets target by more than the table that it replaced.

4 Routed setup repair
=====================

The ``eco`` stage now also repairs setup on each corner's extraction of the routed block.
Trial 11f ran it on copies of run 10's routed database, with these results:

- Pin swaps, sizes and buffers after the clock split: the first try stopped in detailed
  routing with DRT-1010 (a non-orthogonal wire on two SRAM input nets), because extraction
  in the same session drops the router's patches from the database. The route stage now
  extracts after writing its checkpoint, and the eco stage reads that SPEF. The second try
  read +0.152 ns after eleven pin swaps and two hold buffers, but the final stage's
  extraction gave -0.017 ns, and sign-off's slack check with the kit's Liberty gave
  -0.016689 ns on the same database. The extracted parasitics of a swapped pin's net no
  longer fit it, so the repair saw a gain that the layout did not have.
- Sizes and buffers ahead of the clock split: the buffer move stopped with RSZ-0074 (no
  tree from the global routes of ``newton.n2.product[33]``).
- Sizes only ahead of the clock split: one resize, which did not fit in place and was
  undone, and -0.030 ns at the end against -0.037 ns at the start of the stage.

The stage keeps the sizing repair, which changes nothing that does not fit, and its report
gives the extracted setup and hold before and after. The closure itself comes from the tree
and the global-route repair (trials 11c and 11e).

5 Not checked
=============

The trials were judged on the flow's own estimates and, for 11f, on the flow's
extraction. Only the second try of 11f went through sign-off, and only its slack check. The figures of 11d and 11e came from 4 and 6
threads, and a run at 8 threads can differ in the last repairs.
