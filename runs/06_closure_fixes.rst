.. ------------------------------------------------------------------------------
.. 06_closure_fixes.rst    Runs 06 and 07: electrical and clock fixes
.. ------------------------------------------------------------------------------

==========================================
Runs 06 and 07: Electrical and Clock Fixes
==========================================

Run 05 was rebuilt first (``build/flow``, flow of commit 3a8e2f0) and gave the same
sign-off figures to the last digit, so it served as the reference for the diagnosis below.
Run 06 (``build/run06``, commit 8d4e1f4) carried the RTL change of commit ec4b18c and the
first set of fixes from synthesis to GDS. Run 07 (``build/run07``, commit 32f990f) started
from run 06's placement and added the second set.

Causes found on the reference
-----------------------------

The three clock nets with a fanout of 32 were built by the tree builder. Their sinks lie
closer together than the buffer distance of 200 um, so the H-tree's inner levels received
no buffer and the root drove every leaf buffer directly::

    [INFO CTS-0098] Clock net "ring_node.snapshot_clk"
    [INFO CTS-0099]  Sinks 160
    [INFO CTS-0102]  Path depth 2 - 2

The core_clk skew of 0.74 ns at slow came from a handful of clock gates, each balanced by
the tree builder as one sink: the registers of ``seed.s1.unit[0].core.phase_register[0]``
arrived at 2.97 ns and those of ``calib_store.control[3].capture_gate`` at 2.24 ns, against
a mean of 2.57 ns. The worst placement path held 27 ``rebuffer`` cells in a row within
25 um, 3 ns of delay that repair had added and then failed on. The four SRAM read-data pins
over 64 fF and the BIST input over its slew limit were long routes from the macro to the
logic and a tie net shared with logic cells.

Fixes
-----

Run 06: each SRAM read-data pin drives its own buffer in the first row beside the macro,
and SRAM tie-offs have their own tie cells there; the short trees are split into groups of
eight; gates whose registers sit more than 0.1 ns off the register mean are moved to a tap
that brings them back; chains of three or more ``rebuffer`` cells are removed after each
setup repair. Run 07 added slew and capacitance margins to the repair at the tree (20% and
10%) and at global route (25% and 15%), and three rounds of SRAM tap exchange.

Results
-------

The figures of the reference and run 06 are given in the following table. Sign-off was run
with ``--only timing,electrical,clocks,placement,routing,antenna,macros,grid``
(``build/so_base_timing`` and ``build/so_run06``).

==================================  =============  =============
Figure                              Reference      Run 06
==================================  =============  =============
Setup WNS at placement (ns)         -0.354         -0.039
Setup WNS after the tree (ns)       -0.455         -0.092
Setup WNS at global route (ns)      -0.459         -0.140
core_clk skew after the tree, slow  0.740          0.377
Sign-off setup WNS (ns)             +0.012         -0.056
Sign-off hold WNS, fast (ns)        +0.064         +0.052
Pins over 1.0 ns slew, slow         44             57
SRAM pins over 64 fF                4              0
Fanout over 8                       3              0
Slew over the fast BIST limit       1              0
Clock pins over 150 ps, typical     3 (259 ps)     14 (280 ps)
Standard cells, final               54,032         54,434
==================================  =============  =============

Run 06 missed setup by 0.056 ns on three endpoints, all on ``calib_store.calib3``'s read
path (``A_DOUT[57]`` to ``calib3_word[57]``), whose SRAM led its registers by only 0.15 ns
at sign-off. The implementation report on sign-off's own parasitics
(``build/impl_run06b``) read SRAM advances of 0.08 to 0.37 ns, against 0.28 to 0.44 ns on
the tree's placement estimates: the loss was largest on taps that also drive leaf buffers.
The clock slew miss moved to ``calib3_word``, whose leaf buffers had been legalized up to
500 um from their registers; 209 of 1,095 leaf buffers stood over 60 um away. Those became
the fixes of commit 0f06102 (leaf buffers moved to their registers' centre, SRAM advance
aimed at 0.5 ns), which a trial from run 06's placement (``build/exp3``) took to 13 far
leaves, all SRAM taps.

Run 07 reached -0.092 ns after the tree and -0.094 ns at global route. Sign-off on it
(``--only timing,electrical,clocks``, ``build/so_run07``) read setup +0.296 ns and hold
+0.089 ns, and found no pin over its slew, capacitance or fanout limit at any corner: the
repair margins closed the 57 slew pins of run 06. The only miss left was the clock slew on
the same 14 ``calib3_word`` pins (232 ps), since run 07 did not yet move the leaf buffers::

    fail slew/func/typ_1p20V_25C: 232.38 ps (at most 150), calib3_word[47]$_DFF_P_/CLK; 14 of 6347 pins over
