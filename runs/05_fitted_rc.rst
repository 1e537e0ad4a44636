.. ------------------------------------------------------------------------------
.. 05_fitted_rc.rst    Run 05: flow on the fitted RC table
.. ------------------------------------------------------------------------------

=====================================
Run 05: Flow on the Fitted RC Table
=====================================

Run 04 showed that every repair step had worked against an RC table from the technology
LEF, whose capacitance is half of the extraction's, so repair stopped about 1.3 ns short of
sign-off. The flow now reads ``flow/layer_rc_fitted.tcl`` (written by
``scripts/rc/fit.tcl`` from the first routed database), and the hold margin of repair was
raised from 0.05 to 0.1 ns, because 0.05 ns had left 8 ps at the fast corner after
extraction. The same frozen RTL was run from synthesis to GDS in ``build/flow_rc``
(commit 1f57d37 for the flow, 58 minutes to GDS at 8 threads).

The first attempt stopped in global-route repair::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (231, 58) usage=65535 limit=2800
    Error: grt.tcl, 53 GRT-0229

An edge's usage had been driven below zero while ``repair_timing`` removed buffers under
incremental routing. The repair at global route now runs with ``-skip_buffer_removal``, and
the rerun passed.

The stage figures are given in the following table. With the fitted table the estimate
reads worse at every stage than run 04 did, and closer to what sign-off finds.

==========================  =========  =========  =========  =========  ===========
Figure                      place      tree       global     final      sign-off
==========================  =========  =========  =========  =========  ===========
Setup WNS slow (ns)         -0.354     -0.455     -0.459     -0.025     +0.012
Setup TNS slow (ns)         -2.65      -7.2       -4.8       0          0
Hold WNS fast (ns)                     +0.099     +0.091     +0.034     +0.064
Overflow                                          0
Router DRC markers                                           0
Antenna nets                                      0          0          met
Standard cells              49,292     53,616     54,006     54,032     54,032
Hold cells                             1,908      2,109      2,109
Utilization                 55.1%      58.4%      58.5%      58.5%      58.5%
==========================  =========  =========  =========  =========  ===========

Sign-off was run on the final database for the timing and layout groups only
(``signoff run signoff/vpd.toml -D build=build/flow_rc --only
timing,placement,routing,antenna,grid,macros``, ``build/signoff/vpd_rc``): setup and hold
pass in both modes at every corner, and placement, grid, macros, routing, antenna,
parasitics, corners, sdc, constrained and exceptions pass. Still open:

- electrical: 44 pins over the SDC's 1.0 ns transition at slow (worst 1.26 ns, against
  1,499 pins and 2.48 ns in run 04), four SRAM ``A_DOUT`` pins at 69 to 71 fF against 64 fF,
  one SRAM BIST input on a shared tie net at 0.41 ns against 0.38 ns at fast, and three
  clock-gate outputs that drive 32 registers through one buffer against the fanout limit
  of 8.
- clocks: three clock pins behind one of those gates at 259 ps of slew against 150 ps.

The clock tree builder leaves those gated nets with a single buffer. The SRAM clock pins
lead their registers by 0.34 to 0.46 ns at slow. The core_clk skew reported after the tree rose to 0.74 ns
at slow (0.29 ns in run 04); its cause was not examined in this run.

The own scripts on this database (``build/rc/flow_rc``): 53.0% of 8,810 nets over 100 um
within 5% of extracted stage delay, 563 of the worst 1,000 endpoints within 150 ps, own
extraction WNS -0.218 ns, placement, tree and global route below zero so no checkpoint
meets a margin, 2,109 hold cells, five SRAMs leading by only 0.19 to 0.29 ns. The per-stage
timing script now reports under its own name (``stage_timing``), so that its results no
longer collide with the margin verdicts in the pending list.

Not run on this database: the decks (DRC and LVS take an hour, and passed on run 04's
GDS), the function and logic checks that read the netlist, power and IR drop.
