.. ------------------------------------------------------------------------------
.. 08_closing.rst    Run 08: closing run, and the clock ECO trial
.. ------------------------------------------------------------------------------

============================================
Run 08: Closing Run, and the Clock ECO Trial
============================================

Run 08 took commit b8096ca from a clean checkout (``/work/closing``, its ``build/`` on a
folder of its own) through every stage to GDS and the hand-off views at 8 threads, in 67
minutes to GDS. Its placement equals run 06's to the last digit, since the placement
inputs did not change. A whole sign-off run with ``--record`` followed on the same database
(``signoff run signoff/vpd.toml --record --out build/signoff/record -j 6``), and wrote
``runs/signoff.csv``.

Stage figures
-------------

The stage figures are given in the following table. The flow's own final figures rest on
its nominal extraction and the kit's Liberty; the sign-off column is the command's.

==========================  =========  =========  =========  =========  ===========
Figure                      place      tree       global     final      sign-off
==========================  =========  =========  =========  =========  ===========
Setup WNS slow (ns)         -0.039     -0.181     -0.394     +0.131     +0.242
Hold WNS fast (ns)                     +0.095     +0.095     +0.067     +0.089
Overflow                                          0
Router DRC markers                                           0
Standard cells              49,769     53,989     54,340     54,352     54,352
Hold cells                             1,825      2,043      2,043
Utilization                 55.3%      58.5%      58.6%      58.6%      58.6%
==========================  =========  =========  =========  =========  ===========

After the tree the core_clk registers spread over 0.375 ns at slow and 0.174 ns at fast
(run 05: 0.740 and 0.268), and the SRAM clock pins led their registers by 0.45 to 0.56 ns
on the tree's estimates. The flow split 6 short trees behind 16 buffers, moved 405 leaf
buffers to their registers, moved 35 clock gates to other taps, removed 13 chains of
``rebuffer`` cells (185 cells), and placed 576 SRAM read buffers and 171 SRAM tie cells.

Sign-off
--------

The whole run took 61 minutes at ``-j 6``, 59 of them in the kit's extra DRC rules. Every
check passed but clocks: lock, design, size, bench, structure, placement, antenna,
crossings, grid, coverage, equiv, macros, parasitics, electrical (no pin over any limit),
slack (setup +0.242 ns at slow, hold +0.089 ns at fast, in both modes), corners,
constrained, exceptions, sdc, gatesim, routing, power (39.7 mW on the workload run at
typical), ir (0.063% on VSS and 0.050% on VDD, fed at every TopMetal2 pin), rtl (every
register and macro input proved), lvs, mutants, drc (862 rules, no marker, density not
checked) and goals (die 4,025,509 um2, aspect 1.98). Its verdict was FAIL, since the run
started before the two clock rows stood in ``signoff/pending``; with them it is OPEN.

The one miss of the command is the clock slew at typical on two pins::

    fail slew/func/typ_1p20V_25C: 163.32 ps (at most 150), calib3_word[32]$_DFF_P_/CLK; 2 of 6347 pins over

The leaf net ``clknet_4_11__leaf_calib_store.control[3].capture_clk`` drives two capture
registers of ``calib3_word`` at y = 760 to 800 um and two at y = 1,089 um, from a
``buf_16`` at y = 801 um. The tree builder's cluster spans both rows of capture registers
beside the SRAM, and moving the leaf buffer to the centre of its registers (run 08's fix)
cannot shorten such a net. The row stands in ``signoff/pending``.

The own scripts on the same database, against sign-off's own parasitics and report
(``build/check_scan_closing.log``, ``build/rc_closing``, ``build/margins_closing``,
``build/impl_closing``) gave the following results.

==================  ==========================================================================
Script              Result on run 08
==================  ==========================================================================
check-scan          pass: 8 chains (894 to 895 flops, and 84), 3,596 shift cycles, no error
check-four-state    pass: 5,050 output samples known over 600 cycles after reset
rc-correlation      open: 53.8% of 8,176 nets within 5%, 523 of 1,000 endpoints within 150 ps
stage-margins       synthesis met (+1.139 ns against 1.127 ns); placement -0.039, tree
                    -0.181 and global route -0.394 ns against margins of 0, with sign-off at
                    +0.242 ns
implementation      SRAM advance 0.290 to 0.509 ns at slow, three SRAMs just outside 0.4 +-
                    0.1 ns; core_clk skew 0.573 ns at slow and 0.310 ns at fast; 2,043 hold
                    cells
==================  ==========================================================================

The stage losses after synthesis are negative (-0.281, -0.423 and -0.636 ns): the flow's
estimates, with the kit's slower Liberty and the global route's over-length on short nets,
read worse than sign-off, so the repairs stop short of the margins of zero that the
specification sets as a floor, while the database they leave passes sign-off.

Clock ECO trial (run 09)
------------------------

``flow/eco_clock.tcl`` (``make eco-clock``) splits every leaf clock net whose registers
span more than 150 um: a second buffer of the same size on the same input takes the far
half of the registers, only the new cells are legalized, the changed nets are rerouted
incrementally and fill is placed again. On a copy of run 08's final database
(``/var/cache/eco``) it split 71 leaf nets, and detailed routing ended with no violation in
11 minutes. Sign-off's timing, electrical and clock groups (``build/so_eco``) then read:

=================================  =========  ===========
Figure                             Run 08     ECO trial
=================================  =========  ===========
Clock slew at typical, worst (ps)  163        84
Clock pins over 150 ps             2          0
Setup WNS (ns)                     +0.242     +0.254
Hold WNS (ns)                      +0.089     +0.092
Pins over slew, cap, fanout        0          0
=================================  =========  ===========

The first trial left one net over the antenna ratio (``check_antennas``). The ECO now
adds diodes and routes again until no antenna net is left, as the route stage does, and a
second trial (``/var/cache/eco2``, ``build/so_eco2``) ended with none; sign-off's antenna,
timing, electrical and clock groups then passed with setup +0.254 ns and hold +0.092 ns,
and only the two clock-slew rows of ``signoff/pending`` stood with nothing under them. The
trial was not taken through DRC, LVS, the netlist checks, power or IR drop, so it does not
replace run 08. The ECO has since become the ``eco`` stage of the flow (``flow/eco.tcl``),
with a ``[frozen]`` table in the sign-off configuration, and run 10 took it through a whole
sign-off run.
