.. ------------------------------------------------------------------------------
.. release_1.4.rst    Release note of vpd 1.4
.. ------------------------------------------------------------------------------

=====================
VPD 1.4 Release Note
=====================

1 Contents
==========

Release 1.4 of the VPD block is commit 5c2f4e0, the commit that adds run 23's
``runs/signoff.csv`` (``runs/21_release.rst``). It is the RTL of commit ec4b18c, unchanged,
with the flow of commit 46e70bb, taken by run 23 to GDS and the hand-off views (through
detailed route from an empty folder as run 22, from the ECO stage on in a copy of that
folder). The sign-off command gave SIGNOFF PASS on its final database; the clock skew and
the RC correlation stayed open, so the block was not signed off. It replaces release 1.3
(commit 67c5b33) and contains the same kinds of files. The block now carries spare gates
and flip-flops in its base layers, so that a later functional change can be made in the
metal layers alone (``doc/spec.rst``, section 6.5, and ``doc/integration.rst``, section
9). Views and databases are built, never committed.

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
- The tree builder's root and delay buffers are ``sg13g2_buf_8`` (``flow/cts.tcl``).
- The ECO stage measures each SRAM's clock advance on the route stage's extraction and
  moves an SRAM outside 0.30 to 0.52 ns to a better tap of the ungated tree, through a
  buffer of its own where needed, and through a copy of a full tap's driver where that tap
  is the best.
- The ECO stage removes hold cells of the earlier stages that keep 0.10 ns of hold slack at
  fast and at slow without their own delay, ahead of its hold repair; sign-off's frozen
  check excepts them by name (``hold*``).
- A resized cell that the ECO stage's legalizer moved or turned takes back its size, place
  and orientation.
- ``make clock-power`` checks the workload's rise over release 1.3 (at most 1.0 mW).
- The stage margins are seeded again from run 23's losses (``flow/stage_margins.txt``).

3 Sign-off
==========

The results of run 23 are given in the following table, with run 18 (release 1.3).

======================  =========================  ===========================
Item                    Run 18                     Run 23
======================  =========================  ===========================
Sign-off verdict        SIGNOFF PASS, 30 checks    SIGNOFF PASS, 30 checks
Setup WNS, slow         +0.192 ns (kit +0.141)     +0.361 ns (kit +0.054)
Hold WNS, fast          +0.035 ns (kit +0.010)     +0.029 ns (kit +0.004)
Clock skew, slow        0.654 ns                   0.580 ns
Clock-tree cells        1,369                      1,371
Hold cells              1,252                      1,134
Clock power             10.8 mW                    10.02 mW
Workload power          31.32 mW                   31.12 mW
Clock-pin slew, typ     78 ps                      85 ps
SRAM clock advance      0.256 to 0.463 ns          0.271 to 0.489 ns
Spare cells             none                       1,716, 24,255 um2, 2.69%
DRC, LVS, antennas      no marker                  no marker
======================  =========================  ===========================

The figures are those of the whole sign-off run with ``--record`` on run 23's final
database, of ``make kit-liberty``, ``make check-scan``, ``make spare-report`` and
``make repeat-check``, and of the own scripts run on it (implementation report, clock
power, hold cells, stage margins, RC correlation, views timing).
``make signoff`` from a clean checkout of commit 5c2f4e0 gave SIGNOFF PASS (31 checks, the
record's 18 figures equal), and every own step passed but the RC correlation and the
implementation report's skew, both listed; it exits non-zero for those two
(``runs/21_release.rst``, section 12).

4 Open items
============

The open items are listed in ``signoff/pending`` with their figures. They are the
following:

- Clock skew: 0.580 ns at slow over all registers against 0.25 ns (run 18: 0.654 ns).
- RC correlation: 45.5% of 8,124 nets over 100 um within 5% (95% required) and 842 of the
  worst 1,000 endpoints within 150 ps (all required; largest gap -577 ps).

Listed weaknesses: hold at fast +0.004 ns and setup at slow +0.054 ns with the kit's
Liberty; the hold-cell removal rests on extraction and a 0.10 ns guard, not on a proof.

Not checked by sign-off: the kit's density rules, which apply after fill; the block holds
no fill, and the chip's assembly fills over it (``runs/17_release.rst``, section 11).
