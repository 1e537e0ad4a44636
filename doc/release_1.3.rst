.. ------------------------------------------------------------------------------
.. release_1.3.rst    Release note of vpd 1.3
.. ------------------------------------------------------------------------------

=====================
VPD 1.3 Release Note
=====================

1 Contents
==========

Release 1.3 of the VPD block is commit 67c5b33, the commit that adds run 18's
``runs/signoff.csv`` (``runs/17_release.rst``). It is the RTL of commit ec4b18c,
unchanged, with the flow of commit 7396e95, taken by run 18 from a clean checkout to GDS and
the hand-off views. The sign-off command gave SIGNOFF PASS on its final database; the clock
skew and the RC correlation stayed open, so the block was not signed off. It replaces
release 1.2 (commit eb6d0dc) and contains the same kinds of files: the RTL, the reference
model and its cases, the locked testbench, the constraints, the flow from synthesis to GDS
and the hand-off views, the baseline of the flow's set-up for other SG13G2 blocks
(``doc/baseline.rst``), and the documents and run records. Views and databases are built,
never committed.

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
  SRAM taps are checked again after. No gate is moved onto a tap driven by an
  ``sg13g2_buf_4``.
- An SRAM still more than 0.55 ns ahead of its registers after the last retap gets an
  ``sg13g2_buf_4`` of its own at its clock pin.
- Hold is repaired to 0.05 ns at the tree and at global route, and again on extracted
  parasitics in the ECO stage.
- The ECO stage frees rerouted wires in net id order, so that it gives the same database
  bytes from the same inputs, and its clock split counts the loads that it adds to each
  input net against the fanout limit of 8.
- ``make signoff`` also runs ``make clock-power`` (clock power by part, against sign-off's
  figure and the 15 mW target) and ``make hold-cells`` (hold cells by endpoint class), and
  the implementation report checks the skew, tree-cell and hold-cell targets.
  ``make views-timing`` times the hand-off views against sign-off.
- The stage margins are seeded again from run 18's losses (``flow/stage_margins.txt``).
- The specification's planned size is about 50,000 placed cells (first planned at 32,000),
  with the limit of 64,000 kept.

3 Sign-off
==========

The results of run 18 are given in the following table, with run 14 (release 1.2).

======================  =========================  ===========================
Item                    Run 14                     Run 18
======================  =========================  ===========================
Sign-off verdict        SIGNOFF PASS, 30 checks    SIGNOFF PASS
Setup WNS, slow         +0.296 ns (kit +0.138)     +0.192 ns (kit +0.141)
Hold WNS, fast          +0.094 ns (kit +0.069)     +0.035 ns (kit +0.010)
Clock skew, slow        0.533 ns                   0.654 ns
Clock-tree cells        2,345                      1,369
Hold cells              2,048                      1,252
Clock power             19.3 mW                    10.8 mW
Workload power          40.0 mW                    31.3 mW
Clock-pin slew, typ     80 ps                      78 ps
SRAM clock advance      0.291 to 0.513 ns          0.256 to 0.463 ns
DRC, LVS, antennas      no marker                  no marker
======================  =========================  ===========================

The figures are those of the whole sign-off run with ``--record`` on run 18's final
database, of ``make kit-liberty`` and ``make check-scan``, and of the own scripts run on it
(implementation report, clock power, hold cells, stage margins, RC correlation).
``make signoff`` from a clean checkout of commit 67c5b33 gave SIGNOFF PASS (31 checks, the
record's 18 figures equal), and every own step passed but the RC correlation and the
implementation report's skew, both listed; it exits non-zero for those two
(``runs/17_release.rst``, section 12).

4 Open items
============

The open items are listed in ``signoff/pending`` with their figures. They are the
following:

- Clock skew: 0.654 ns at slow over all registers, against 0.25 ns, after four attempts
  (``runs/15_clock_tree.rst``, section 4, and ``runs/17_release.rst``, section 5). The
  middle 90% of the registers spread over 0.262 ns.
- RC correlation: 45.6% of 8,075 nets over 100 um within 5% (95% required) and 891 of the
  worst 1,000 endpoints within 150 ps (all required; largest gap -462 ps).

Not checked by sign-off: the kit's density rules, which apply after fill. The block holds
no fill, and every minimum density rule fails on its GDS when the kit's density deck is run
on its own (``runs/17_release.rst``, section 11); the chip's assembly fills over the block.
