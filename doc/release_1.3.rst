.. ------------------------------------------------------------------------------
.. release_1.3.rst    Release note of vpd 1.3
.. ------------------------------------------------------------------------------

=====================
VPD 1.3 Release Note
=====================

1 Contents
==========

Release 1.3 of the VPD block is the commit that holds ``runs/signoff.csv`` of run 16
(``runs/15_clock_tree.rst``), the commit that adds that file. It is the RTL of commit ec4b18c,
unchanged, with the flow of commit 0528af8, taken by run 16 from a clean checkout to a
routed database whose sign-off gave SIGNOFF FAIL on the electrical check alone (two register-tree leaf nets with a fanout of 9). It replaces release 1.2 (commit eb6d0dc) and contains the
same kinds of files: the RTL, the reference model and its cases, the locked testbench, the
constraints, the flow from synthesis to GDS and the hand-off views, the baseline of the
flow's set-up for other SG13G2 blocks (``doc/baseline.rst``), and the documents and run
records. Views and databases are built, never committed.

2 Changes from release 1.2
==========================

The changes are the following:

- The clock tree's sink buffers are the weakest that the capacitance limit allows, and the
  tree builder adds no dummy loads.
- Each gated bank is rebuilt by place after the tree builder: up to eight registers within
  150 um behind an ``sg13g2_buf_8``, up to eight such buffers behind an ``sg13g2_buf_16``,
  the root beside the gate.
- The gates and the leaf buffers of the register tree are balanced to the ungated
  registers' mean by moving them to taps of their own tree and by one size step, and the
  SRAM taps are checked again after.
- Hold is repaired to 0.05 ns at the tree and at global route, and again on extracted
  parasitics in the ECO stage.
- The ECO stage frees rerouted wires in net id order, so that it gives the same database
  bytes from the same inputs.
- ``make signoff`` also runs ``make clock-power`` (clock power by part, against sign-off's
  figure and the 15 mW target) and ``make hold-cells`` (hold cells by endpoint class), and
  the implementation report checks the skew, tree-cell and hold-cell targets.
  ``make views-timing`` times the hand-off views against sign-off.
- The specification's planned size is about 50,000 placed cells (first planned at 32,000),
  with the limit of 64,000 kept.

3 Sign-off
==========

The results of run 16 are given in the following table, with run 14 (release 1.2).

======================  =========================  ===========================
Item                    Run 14                     Run 16
======================  =========================  ===========================
Sign-off verdict        SIGNOFF PASS, 30 checks    SIGNOFF FAIL
Setup WNS, slow         +0.296 ns (kit +0.138)     +0.195 ns (kit +0.092)
Hold WNS, fast          +0.094 ns (kit +0.069)     +0.061 ns (kit +0.029)
Clock skew, slow        0.533 ns                   0.644 ns
Clock-tree cells        2,345                      1,357
Hold cells              2,048                      1,371
Clock power             19.3 mW                    10.6 mW
Workload power          40.0 mW                    31.2 mW
Clock-pin slew, typ     80 ps                      80 ps
DRC, LVS, antennas      no marker                  no marker: 0 DRC markers
======================  =========================  ===========================

The figures are those of the whole sign-off run with ``--record`` on run 16's final database, of ``make kit-liberty`` and ``make check-scan``, and of the own scripts run on it (implementation report, clock power, hold cells, stage margins, RC correlation). ``make signoff`` from a clean checkout of the release commit was not run for this release.

4 Open items
============

The open items are listed in ``signoff/pending`` with their figures. They are the
following:

- Fanout: two register-tree leaf nets drive 9 loads against 8 (sign-off electrical check), so the
  release is not signed off.
- Clock skew: 0.644 ns at slow over all registers, against 0.25 ns, after three attempts
  (``runs/15_clock_tree.rst``, section 4).
- Hold cells: 1,371 against 1,300, after three attempts.
- SRAM clock advance: calib3 0.245 ns and calib4 0.200 ns at slow, under 0.25 ns.
- RC correlation: 46.0% of nets over 100 um within 5% (95% required) and 857 of 1,000
  endpoints within 150 ps (all required).
- Not done: ``make signoff`` from a clean checkout of the release commit, the timing of
  run 16's own views, and DRC density.
