.. ------------------------------------------------------------------------------
.. 04_first_signoff.rst    Run 04: first full pass to GDS and sign-off
.. ------------------------------------------------------------------------------

===========================================
Run 04: First Full Pass to GDS and Sign-off
===========================================

The frozen RTL (commit f7b37ca) was taken from synthesis to GDS in ``build/flow``
(``make gds NUM_CORES=6``, 63 minutes for route, final and GDS), and
``signoff run signoff/vpd.toml`` was run on the final database, GDS and netlist in both
modes at every corner (``build/signoff/vpd_f7b``). The own scripts ran on the same
database.

The stage figures are given in the following table. Up to detailed route, slack is
estimated with the first RC table (from the technology LEF). The last column is sign-off's.

==========================  =========  =========  =========  =========  ===========
Figure                      place      tree       global     detailed   sign-off
==========================  =========  =========  =========  =========  ===========
Setup WNS slow (ns)         +0.737     +0.646     +0.195     +0.195     -0.824
Setup TNS slow (ns)         0          0          0          0          -9.07
Hold WNS fast (ns)                     +0.048     +0.031     +0.031     +0.029
Overflow                                          0
Router DRC markers                                           0
Antenna nets                                      0          0          met
Standard cells              47,057     49,734     50,142     50,188     50,188
Utilization                 54.3%      56.9%      56.9%      56.9%      56.9%
==========================  =========  =========  =========  =========  ===========

Sign-off passed lock, design, bench, coverage, mutants, gatesim (bench on the synthesized
and final netlists from random and all-ones starts), size, equivalence (final against
synthesized), structure, crossings, placement, macros, grid, routing, antenna, power, IR
drop, DRC (the kit's deck with its extra rules, 60 minutes; density not checked), LVS,
corners, parasitics, sdc, constrained and exceptions. The static drop was
0.05% with every TopMetal2 strap taken as a feed, at 39 mW of workload power. It failed
these:

- slack: setup at the slow corner, -0.824 ns on 39 of 14,098 endpoints, all in the
  solver's product-sum stages (``newton.n1.product`` to ``n1_sum_bank``). Hold is met at
  both corners.
- electrical: 1,499 pins over the SDC's 1.0 ns transition at slow, SRAM ``A_DOUT`` pins up
  to 144 fF against the Liberty's 64 fF, four clock-gate outputs driving 32 registers
  against the fanout limit of 8.
- clocks: three clock pins behind one of those gates at 206 ps of slew against 150 ps.
- rtl: 1,184 RTL registers without a namesake in the final netlist, reported as different.

Cause of the setup and transition misses: every repair step saw the LEF-derived RC table,
whose capacitance is half of the extraction's. The fit of run 04 (``scripts/rc/fit.tcl``)
gives 0.09 to 0.18 fF/um per layer against 0.07 to 0.09 in the LEF table, and the
estimated WNS at global route with the fitted table lies within 17 ps of extraction. The
flow reads the fitted table from commit deebee4 on (run 05).

The own scripts gave these figures on the same database (``make rc-correlation``,
``stage-margins``, ``implementation-report``; all listed in ``signoff/pending``):

=======================================  ==========================  ================
Figure                                   Value                       Target
=======================================  ==========================  ================
Nets over 100 um within 5% of extracted  51.5% of 8,325 (fitted)     95%
Worst 1,000 endpoints within 150 ps      468 of 1,000                1,000
Stage margin loss: synth, place, tree,   2.26, 1.86, 1.77, 1.31 ns   margin >= loss
global route (own extraction -1.119 ns)
core_clk insertion delay and skew, slow  1.994 ns, 0.436 ns
SRAM clock advance, slow                 0.23 to 0.45 ns             about 0.4 ns
Hold cells                               525 delay cells             about 1,300 budgeted
Scan chains (``make check-scan``)        8, 862 to 895 flops         chains 0-6 within 5%
=======================================  ==========================  ================

The own extraction (-1.119 ns) reads 0.3 ns worse than sign-off's (-0.824 ns). The cause of
that difference was not found in this run, so the margins are taken from the own extraction
until the two agree.

The whole run took 60 minutes at 6 threads. Its verdict line read SIGNOFF FAIL, because the
pending rows of the time still named checks that had passed; with those rows removed the
open items are the ones above, and ``runs/signoff.csv`` has no recorded row yet.
