.. ------------------------------------------------------------------------------
.. 01_size.rst    Run 01: first synthesis and the size decision
.. ------------------------------------------------------------------------------

=========================================
Run 01: First Synthesis and Size Decision
=========================================

The full-size RTL was synthesized flat at the slow corner with both values of
``CYCLES_PER_RAY`` (``make synth``, commit 2b6ddee, build folders ``build/flow`` and
``build/flow_cpr2``). The counts below are taken from ``reports/synth_stat.txt``.

The synthesized counts are given in the following table.

=============================  ===============  ===============
Figure                         CPR = 3          CPR = 2
=============================  ===============  ===============
Cells, all                     47,053           53,598
Tie cells                      6,787            7,277
Flip-flops                     6,125            6,583
Clock gates                    134              143
Multipliers                    19               25
Standard-cell area             0.679 mm2        0.761 mm2
=============================  ===============  ===============

The tie cells hold the reset pin of every register without a reset (the kit's flip-flops
all have one) and the SRAMs' BIST inputs. The placed estimate follows the method of the review (DR-14). Ties are shared in groups
of eight at placement (6,787 become about 850), the clock and reset trees for a fanout
of 8 add about 800 buffers, and hold repair about 1,300 delay cells. This gives about
43,000 placed cells at 3 and about 49,000 at 2. Both lie above the planned 32,000, so 3
is kept, being the nearer. The excess comes from the multipliers, which need 1,200 to
1,500 cells each because the kit has no full-adder cell, and from about 4,400 pipeline
registers in the solver. The specification's limit is 64,000 cells.

The first placement of the CPR 3 netlist held 47,460 cells (run 02), against the estimate
of 43,000. The difference is repair buffering, which the estimate did not count.

Not checked here: timing, which run 02 reads.
