.. ------------------------------------------------------------------------------
.. release_1.6.rst    Release note of vpd 1.6
.. ------------------------------------------------------------------------------

=====================
VPD 1.6 Release Note
=====================

1 Contents
==========

Release 1.6 of the VPD block is the commit that adds trial 25d's ``runs/signoff.csv``
(``runs/25_release.rst``). It holds the RTL of commit ee5492c, unchanged from release 1.5,
with the flow of commit 68419ad, taken by run 24 to detailed route from an empty folder and
by trial 25d from the ECO stage on, to GDS and the hand-off views. The sign-off command
gave SIGNOFF PASS (30 checks) on its final database. The block is not signed off: the
clock skew and the RC correlation stay open in ``signoff/pending`` (section 4). It replaces
release 1.5 (commit 370c4ab), whose ECO stage fell back from release 1.4 on the SRAM clock
advance, the hold cells and the skew, and contains the same kinds of files. Views and
databases are built, never committed.

2 Changes from release 1.5
==========================

The changes are the following:

- ECO stage (``flow/eco.tcl``; ``doc/spec.rst``, section 5.8). For an endpoint under
  0.20 ns of setup slack, each register that launches such a path first moves its clock
  pin, or its leaf buffer's input, up its own branch of the tree, never onto its clock
  gate's output; only then does the endpoint's bank move to a later tap. Each move is
  weighed: a register keeps 0.25 ns at its own inputs and breaks no more hold paths than
  it mends endpoints; a bank that meets setup moves only at no hold cost, a failing bank
  by the least shift; no move loads a net on an SRAM's clock path, takes a register past
  the earliest or latest core_clk register, or leaves a net without a load. The SRAM
  clock check runs again in the second round on the stage's own extraction. The leaf
  splits keep the tree within 1,400 cells. In the second round a register-tree leaf more
  than 0.55 ns after the earliest register moves to a tap within 500 um that brings it
  forward. No clock move adds a cell. The stage of release 1.5 is kept as
  ``flow/superseded/eco_892468c.tcl``, outside the build and CI.
- ``make views-timing`` compares a port's Liberty figure with sign-off only where
  sign-off lists the same endpoint for the port, and times sign-off's own database with
  sign-off's cell Liberty and with the kit's; a known residual passes only within 50 ps of
  what the kit's cell Liberty alone gives. ``make views-timing-swap-case`` shows the check
  rejecting a residual that the Liberty does not give.
- The RTL, constraints, floorplan and the stages up to detailed route are unchanged.

3 Sign-off
==========

The results of trial 25d are given in the following table, with trial 24k (release 1.5) and
run 23 (release 1.4).

======================  =========================  =========================  ========================
Item                    Run 23                     Trial 24k                  Trial 25d
======================  =========================  =========================  ========================
Sign-off verdict        SIGNOFF PASS, 30 checks    SIGNOFF PASS, 30 checks    SIGNOFF PASS, 30 checks
Setup WNS, slow         +0.361 ns (kit +0.054)     +0.280 ns (kit +0.152)     +0.389 ns (kit +0.095)
Hold WNS, fast          +0.029 ns (kit +0.004)     +0.061 ns (kit +0.034)     +0.044 ns (kit +0.016)
Clock skew, slow        0.580 ns                   0.742 ns                   0.541 ns
Clock-tree cells        1,371                      1,397                      1,398
Hold cells              1,134                      1,541                      1,287
SRAM clock advance      0.271 to 0.489 ns          0.173 to 0.526 ns          0.324 to 0.449 ns
Clock power             10.02 mW                   10.11 mW                   10.14 mW
Workload power          31.12 mW                   31.28 mW                   31.30 mW
Clock-pin slew, typ     85 ps                      124 ps                     81 ps
Spare cells             1,716, 2.69%               1,716, 2.66%               1,716, 2.67%
DRC, LVS, antennas      no marker                  no marker                  no marker
ring_in_* residual      +92.1, +66.4, +53.4 ps     +103.5, +74.2, +332.1 ps   +103.5, +74.1, +58.7 ps
======================  =========================  =========================  ========================

The ``ring_in_*`` row gives the block Liberty's setup residual against sign-off at slow,
typical and fast; on trial 25d the kit's cell Liberty alone gives +117.2, +84.4 and
+66.2 ps of it on sign-off's own database. Trial 24k's fast figure compared two different
paths (``runs/25_release.rst``, section 4).

The figures are those of the whole sign-off run with ``--record`` on trial 25d's final
database, and of ``make kit-liberty``, ``make check-scan``, ``make spare-report`` and the
own scripts run against that sign-off run (implementation report, clock power, hold cells,
stage margins, RC correlation, views timing). ``make repeat-check`` passes
(four files equal byte for byte). ``make signoff`` from a clean checkout of this commit gave
SIGNOFF PASS with 31 checks and the record's figures equal; every own step passed but the
clock skew and the RC correlation (``runs/25_release.rst``, section 3).

4 Open items
============

The open items are listed in ``signoff/pending`` with their figures and causes. They are
the following:

- Clock skew: 0.541 ns at slow against 0.25 ns (release 1.4: 0.580 ns).
- RC correlation: 45.7% of 8,215 nets over 100 um within 5% (95% required) and 902 of the
  worst 1,000 endpoints within 150 ps (all required; largest gap +512 ps).

Listed: ``ring_in_*`` setup of the block Liberty lies 103.5, 74.1 and 58.7 ps over
sign-off at slow, typical and fast, known residuals of ``make views-timing``, which the
kit's cell Liberty gives. Hold at fast with the kit's Liberty is +0.016 ns, on calib1's
read enable.

Not checked by sign-off: the kit's density rules, which apply after fill; the block holds
no fill, and the chip's assembly fills over it (``runs/17_release.rst``, section 11).
