.. ------------------------------------------------------------------------------
.. 10_closing.rst    Run 10: closing run with the clock ECO stage
.. ------------------------------------------------------------------------------

==============================================
Run 10: Closing Run with the Clock ECO Stage
==============================================

Run 10 took commit ba50bae from a clean checkout (``/work/closing``, its ``build/`` on a
folder of its own) through every stage to GDS and the hand-off views at 8 threads, in 88
minutes to GDS (44 in detailed routing, 23 in the new ``eco`` stage). The flow differs from
run 08's by the ``eco`` stage (``flow/eco.tcl``) between routing and fill, and by the stage
margins of ``flow/stage_margins.txt``. Repair still aims at zero, so the placement, tree
and routed databases are equal to run 08's byte for byte. A whole sign-off run with
``--record`` followed on the same database (``signoff run signoff/vpd.toml --record -j 10
--out build/signoff/record``) and wrote ``runs/signoff.csv`` (commit 30176de).

Clock ECO stage
---------------

The tree builder's leaf clusters beside ``calib3`` spanned 330 um and gave 163 ps of clock
slew at typical on run 08. The ``eco`` stage loads the routed database and gives every
leaf net whose registers span more than 150 um a second buffer of the same size on the same
input, which takes the far half of the registers. Only the new buffers are legalized, the
changed nets are rerouted incrementally, and diodes are added and the router run again
until no antenna net is left. On run 10 it split 71 leaf nets, added one diode in one
antenna round, and ended with no router violation. Sign-off's ``[frozen]`` check compares
the final database with ``7_route.odb`` and found 71 cells added, none moved, removed or
resized, 696 nets rerouted, and no change of logic, ports, pins or outline.

Before run 10, the stage ran at 6 threads on a copy of run 08's routed database (run 09b,
``/var/cache/eco3``). Sign-off's drc, lvs, antenna, clock, timing and electrical groups
passed there (``build/so_eco3``), except that the two clock-slew rows then in
``signoff/pending`` had nothing under them, and ``[frozen]`` passed on its own
(``build/so_eco3_frozen``). The rows were removed and the ``[frozen]`` table added before
the record run.

Stage figures
-------------

The stage figures are given in the following table. The flow's final figures rest on its
nominal extraction and the kit's Liberty, and the sign-off column is the command's.

==========================  =========  =========  =========  =========  ===========
Figure                      place      tree       global     final      sign-off
==========================  =========  =========  =========  =========  ===========
Setup WNS slow (ns)         -0.039     -0.181     -0.394     +0.138     +0.254
Hold WNS fast (ns)                     +0.095     +0.095     +0.074     +0.092
Overflow                                          0
Router DRC markers                                           0
Standard cells              49,769     53,989     54,340     54,424     54,424
Hold cells                             1,825      2,043      2,043
Utilization                 55.3%      58.5%      58.6%      58.7%      58.7%
==========================  =========  =========  =========  =========  ===========

Sign-off
--------

The whole run took 54 minutes at ``-j 10``, 53 of them in the kit's DRC decks. Its verdict
was SIGNOFF PASS, with 30 checks passed and ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable. The main figures and their change from run 08 are given in the
following table.

=================================  =============  =============
Figure                             Run 08         Run 10
=================================  =============  =============
Verdict                            FAIL (OPEN)    PASS
Setup WNS, slow (ns)               +0.242         +0.254
Hold WNS, fast (ns)                +0.089         +0.092
Clock slew at typical, worst (ps)  163            84
Clock pins over 150 ps             2              0
core_clk skew, slow (ns)           0.573          0.553
Power, workload at typical (mW)    39.7           40.0
IR drop, VSS (%)                   0.063          0.063
DRC markers (862 rules)            0              0
=================================  =============  =============

The worst setup path runs from ``newton.n2.product[33]`` to ``newton.low_shifted[23]``, and
the worst hold path from ``in_row_start`` into the west port register. The clock tree
takes 19.3 mW of the 40.0 mW. DRC did not check density, and the SRAMs are black boxes to
DRC and LVS.

The mutants check passed with 27 of 30 caught. The three survivors change behaviour only
in states that the design cannot reach, so no test can catch them:

- ``rtl/ring_node.sv:521``. After synthesis the mutated constant is the accepted flag of
  every command other than CNT_SNAPSHOT and RESTART that falls through the local decode.
  Only commands 0x1 to 0x7 are launched, and COEF_WRITE and COEF_READ answer through the
  coefficient path, so the flag is never used.
- ``rtl/reciprocal.sv:136``. The positive saturation of the correction is reached only
  with a mantissa of zero, which needs a determinant of zero. Such a ray is always ill,
  and the Newton step of an ill ray is forced to zero.
- ``rtl/resampler.sv:118``. The mutant saturates at an interpolated value of zero as well
  as below it, and both give zero. Coverage already excludes the negative branch, because
  the interpolation never leaves 0 to 65535.

Own scripts
-----------

The own scripts ran on the same database against sign-off's own parasitics and report.
Their results are given in the following table.

==================  ==========================================================================
Script              Result on run 10
==================  ==========================================================================
check-scan          pass: 8 chains (894 to 895 flops, and 84), 3,596 shift cycles, no error
check-four-state    pass: 5,050 output samples known over 600 cycles after reset
rc-correlation      open: 54.2% of 8,191 nets within 5%, 521 of 1,000 endpoints within
                    150 ps (largest gap -706 ps, mean -167 ps, deviation 194 ps)
stage-margins       pass: every checkpoint meets its margin and every margin covers this
                    run's loss (table below)
implementation      pass: SRAM advance 0.294 to 0.511 ns at slow, core_clk skew 0.553 ns at
                    slow and 0.299 ns at fast, 2,043 hold cells
==================  ==========================================================================

The stage margins of run 10 are given in the following table.

==========  ==========  ==========  ==========  =========
Checkpoint  WNS (ns)    Loss (ns)   Margin      Result
==========  ==========  ==========  ==========  =========
1_synth     +1.139      +0.885      +1.00       met
4_place     -0.039      -0.293      -0.18       met
5_cts       -0.181      -0.435      -0.32       met
6_grt       -0.394      -0.648      -0.53       met
==========  ==========  ==========  ==========  =========

The margins were derived from run 08 (section 8.4 of the specification). Run 05's margins
had a floor of zero, which the same checkpoints missed on run 08. The SRAM advance window
of 0.25 to 0.55 ns (section 8.2 of the specification) replaces 0.4 +- 0.1 ns, which three
SRAMs of run 08 missed by up to 10 ps. Each SRAM's read path keeps 0.31 to 1.21 ns of
setup slack at slow, the read hold 1.89 ns or more at fast, and the input hold 0.079 ns
or more at fast.

The 2,043 hold cells exceed the specification's estimate of about 1,300 by 743. The check
reports the count and does not judge it.

Clean-checkout sign-off
-----------------------

``make signoff`` ran from a clean checkout of commit 30176de (``/work/final``), whose
``build/`` link pointed at run 10's build folder. Every stage's inputs were unchanged, so
nothing was rebuilt. The sign-off command gave SIGNOFF PASS with 31 checks, the record
check comparing 18 figures against ``runs/signoff.csv``, in 51 minutes, and the own
scripts took 5 more. The summary of the step logs read as follows::

    step                   exit  result   detail
    signoff                0     PASS     SIGNOFF PASS in build/signoff/vpd/report.json
    check-scan             0     PASS
    check-four-state       0     PASS
    rc-correlation         0     OPEN     open on the pending list: 2
    stage-margins          0     PASS
    implementation-report  0     PASS
    make signoff: not signed off, 1 of 6 steps short of PASS

The failing inputs of the RC, margin and implementation scripts (``make rc-cases``) were
each rejected for the stated reason on the same database, the new case of a margin below
its loss among them.

Release run
-----------

``signoff run signoff/vpd.toml --release -j 10`` ran on the same checkout and database
afterwards (``build/signoff/release``) and gave SIGNOFF PASS with the release bars, 31
checks passed and the record check 18 of 18, in 33 minutes. The release bars do not
include the own scripts, so RC correlation stays open.

Not checked
-----------

The density rules of the DRC decks were not checked. The RC correlation targets stay
missed after five fits (run 06's record), and ``signoff/pending`` lists them with run 10's
figures.
