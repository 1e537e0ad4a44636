.. ------------------------------------------------------------------------------
.. 03_first_clock_tree.rst    Run 03: clock tree and global route, Newton tail
.. ------------------------------------------------------------------------------

================================================
Run 03: Clock Tree, Global Route and Newton Tail
================================================

The placed netlist of commit 300a729 (placed WNS -0.05 ns) was taken through the clock
tree, post-tree repair at the slow and fast corners together, and global route in
``build/flow_back``. Setup fell apart after the tree. The worst path was the Newton update
and clamp, and repair had strung 24 ``rebuffer`` cells in a row on it::

    newton.iodine_step[0]$_SDFF_PP0_/CLK   2.713 (clock network delay)
    rebuffer5034/X (sg13g2_buf_2) ... rebuffer4962/X (sg13g2_buf_2)   5.079 .. 7.134
    newton.out_iodine[1]$_DFF_P_/D   12.610    slack -2.573

Cause: the last Newton stage held the 34-bit update W0 + dW, the compares against the four
clamp limits and the select, about 7.2 ns of logic at the slow corner after placement. The
tree then added 0.4 ns of skew between launch and capture, and estimated wires another
0.6 ns at global route. Fix (commit f7b37ca): the update and the clamp take a cycle each,
and the N2 residual sum is split from its shift and saturation, which costs no latency.
L rises from 44 to 45 core cycles. The bench, mutants and coverage pass unchanged.

The stage figures before and after are given in the following table (slow corner for
setup, both corners for hold; ``reports/5_cts.stage.txt`` and ``reports/6_grt.stage.txt``).

==========================  ===============  ===============
Figure                      300a729          f7b37ca
==========================  ===============  ===============
Build folder                build/flow_back  build/flow
Placed WNS (ns)             -0.051           +0.737
Tree WNS setup (ns)         -1.976           +0.646
Tree hold WNS slow/fast     +0.085 / +0.050  +0.119 / +0.048
Global route WNS (ns)       -2.573           +0.195
Global route hold fast      -0.070           +0.031
Global route overflow       0                0
Hold cells                  841              525
Clock tree cells            2,743            2,230
core_clk skew slow (ns)     0.743            0.286
Standard cells at route     50,312           50,142
Utilization                 57.9%            56.9%
==========================  ===============  ===============

The nine SRAM clock pins arrive 0.31 to 0.45 ns ahead of the registers around them at the
slow corner (``reports/5_cts.sram_clocks.txt``), against the plan's 0.4 ns.

Open: the first RC table comes from the technology LEF and gives about half the
capacitance of the extraction rules, so the estimated slack at global route is optimistic
until the table is fitted to extraction (run 04).
