.. ------------------------------------------------------------------------------
.. release_1.4.rst    Release note of vpd 1.4
.. ------------------------------------------------------------------------------

=============================
VPD 1.4 Release Note (Draft)
=============================

1 Contents
==========

Release 1.4 is not cut. Its release run, run 20 (``runs/20_release.rst``), took the flow
of commit 88af9a2 from a clean checkout to GDS and the hand-off views and was signed off on
its final database with SIGNOFF PASS; commit fbb57a1 adds its ``runs/signoff.csv``. It
misses the SRAM clock advance, which release 1.3 met, and the release's power budget
(section 4), so release 1.3 (commit 67c5b33) stays the release. When cut, release 1.4 is
the RTL of commit ec4b18c, unchanged, with the flow of its release run, and contains the
same kinds of files as release 1.3; the block then carries spare gates and flip-flops in its
base layers, so that a later functional change can be made in the metal layers alone
(``doc/spec.rst``, section 6.5, and ``doc/integration.rst``, section 9). Views and
databases are built, never committed.

2 Changes from release 1.3
==========================

The changes are the following:

- Spare cells. The placement stage makes 96 gate groups of 13 gates (inverter, NAND2,
  NOR2, AOI21, OAI21, XOR2, XNOR2, MUX2, two buffers, one able to drive a new branch of the
  reset or scan-enable tree, a delay cell and two antenna diodes) on a lattice over every
  standard-cell region, and 15 groups of eight spare scan flops with asynchronous reset,
  after scan stitching and global placement (``flow/spares.tcl``). Each group is placed on
  sites and rows, fixed before any legalization, and tied through tie cells of its own. The
  delay cell and the diode stay on the don't-use list for the flow, with a spare-only
  exception (``flow/tech.py``).
- Each spare flop group has a register-tree leaf of its own (``clkspare_f*``), added and
  balanced after the tree, so that a flop taken into use is already clocked.
- Every stage keeps the spares: supplies are connected before they are made
  ``dont_touch``, the tie sharing, the idle clock-buffer removal, the ECO stage's clock
  split and the hold-cell count pass them by name, and the scan checks
  (``make check-scan``, ``scripts/check_floorplan.tcl``) exclude spare flops by name, count
  them and fail a spare on a chain (``make check-scan-off-chain``,
  ``make check-floorplan-off-chain``).
- ``make spare-report`` reads the final database and gives the spares by kind, group and
  place, their tie-off, the reach of each kind and any spare that a stage touched, with a
  listing of every spare beside the report; ``make spare-report-cases`` shows it failing on
  a database with one group removed and one with a spare output connected. ``make
  signoff`` runs it.
- The GDS is written with zero time stamps, and ``make repeat-check`` builds the final and
  GDS stages twice from the routed database and compares their bytes
  (``runs/19_repeatability.rst``).
- The block Liberty is written at stated conditions (the SDC's drivers' transitions, read
  as the chip reads it) with each setup, hold and clock-to-output arc set to the block's
  own timing, and ``make views-timing`` compares the views and the Liberty with sign-off in
  both modes; ``make signoff`` runs it (``runs/19_views.rst``).
- ``make clock-power`` gives the spares' own power.
- ``make layout-picture`` makes the README's picture from the final GDS with the spare
  groups marked.

3 Sign-off of run 20
====================

The results of run 20 are given in the following table, with run 18 (release 1.3).

======================  =========================  ===========================
Item                    Run 18                     Run 20
======================  =========================  ===========================
Sign-off verdict        SIGNOFF PASS, 30 checks    SIGNOFF PASS, 30 checks
Setup WNS, slow         +0.192 ns (kit +0.141)     +0.153 ns (kit +0.108)
Hold WNS, fast          +0.035 ns (kit +0.010)     +0.057 ns (kit +0.032)
Clock skew, slow        0.654 ns                   0.567 ns
Clock-tree cells        1,369                      1,387
Hold cells              1,252                      1,251
Clock power             10.8 mW                    11.25 mW
Workload power          31.32 mW                   32.41 mW
Clock-pin slew, typ     78 ps                      83 ps
SRAM clock advance      0.256 to 0.463 ns          0.179 to 0.496 ns
Spare cells             none                       1,716, 24,255 um2, 2.67%
DRC, LVS, antennas      no marker                  no marker
======================  =========================  ===========================

The figures are those of the whole sign-off run with ``--record`` on run 20's final
database, of ``make kit-liberty``, ``make check-scan``, ``make spare-report`` and
``make repeat-check``, and of the own scripts run on it (implementation report, clock
power, hold cells, stage margins, RC correlation, views timing).

4 Open items
============

The following items are open. All but the power budget are listed in ``signoff/pending``
with their figures.

- SRAM clock advance: calib3 0.192 and calib4 0.179 ns at slow against 0.25 to 0.55 ns, on
  one tap 461 and 641 um from their clock pins (``runs/20_release.rst``, section 7). The
  ECO stage's retap on extracted timing (commit 2e10b76) put every SRAM at 0.319 to
  0.496 ns in trial 20c (section 11 there); the release run with it is still to be made.
- Workload power: +1.09 mW over run 18 against the release's budget of 1.0 mW, 0.824 mW of
  it the spares' own (``runs/20_release.rst``, section 6).
- Clock skew: 0.567 ns at slow over all registers against 0.25 ns.
- RC correlation: 45.5% of 8,117 nets over 100 um within 5% (95% required) and 911 of the
  worst 1,000 endpoints within 150 ps (all required; largest gap -344 ps).

Not checked by sign-off: the kit's density rules, which apply after fill; the block holds
no fill, and the chip's assembly fills over it (``runs/17_release.rst``, section 11).
