.. ------------------------------------------------------------------------------
.. release_1.5.rst    Release note of vpd 1.5
.. ------------------------------------------------------------------------------

=====================
VPD 1.5 Release Note
=====================

1 Contents
==========

Release 1.5 of the VPD block is the commit that adds trial 24k's ``runs/signoff.csv``
(``runs/24_release.rst``). It holds the RTL of commit ee5492c, whose
ring node shows a core reset to the ring until the ring has seen it, with the flow of
commit 892468c, taken by run 24 to detailed route from an empty folder and by trial 24k
from the ECO stage on, to GDS and the hand-off views. The sign-off command gave SIGNOFF
PASS (30 checks) on its final database, but the block is not signed off: the
implementation report fails on the SRAM clock advance and the hold cells, and the clock
skew and the RC correlation stay open (section 4). It replaces release 1.4 (commit
5c2f4e0) and contains the same kinds of files. Views and databases are built, never
committed. Release 1.6 replaces it.

2 Changes from release 1.4
==========================

The changes are the following:

- Ring node (``rtl/ring_node.sv``). Each core reset takes a one-bit tag, the inverse of the
  ring's echo as the core sees it when the reset ends. The ring copies the tag to its echo
  only at edges at which it sees the core in reset, where its request line is low, and the
  core shows itself out of reset, and takes requests, only once the echo matches the tag
  with the request line low. A request that the ring reports not accepted after a short
  core reset is therefore never carried out, for every command, and resets close together
  are seen as one (``doc/spec.rst``, section 5.5). Two crossings more, declared in
  ``signoff/vpd.toml``. Latency (45 cycles) and throughput (333 rays per 1,000 cycles) are
  unchanged.
- Interface: section 6.2 gives the bound after the mend: at the rated clocks a frame whose
  B1 is taken at the tenth ring_clk rising edge after the rise of ``core_rst_n``, or later,
  no longer shows ``core reset``. Sections 2.3, 2.4, 4.5 and 7 state five behaviours that a
  reader had to guess; the design is unchanged there.
- Bench: the lock's ``core_reset`` run ends with 48 core resets of two to four cycles near
  the B5 of a ``CFG_WRITE``. The node bench ``make check-ring-reset`` runs 40,000 requests
  against core resets near their B5, with synchronizers that resolve at random, and
  ``make check-ring-reset-case`` shows it rejecting two faulty nodes; both are in
  ``make test``.
- ECO stage (``flow/eco.tcl``): a clock gate whose bank holds a register with less than
  0.20 ns of setup slack moves to a later tap, where the bank's launched paths keep
  0.25 ns; an SRAM behind a buffer of its own moves that buffer's input to an earlier tap;
  a second round extracts the block in a session of its own (``flow/extract_db.tcl``) and
  moves gates, sizes and repairs hold again; a scan input over 0.8 ns of slew gets a buffer
  beside its driver; a hold cell is removed only where its joined net spans 200 um or less.
  None of the clock moves adds a cell (``doc/spec.rst``, section 5.8).

3 Sign-off
==========

The results of trial 24k are given in the following table, with run 23 (release 1.4).

======================  =========================  =================================
Item                    Run 23                     Trial 24k
======================  =========================  =================================
Sign-off verdict        SIGNOFF PASS, 30 checks    SIGNOFF PASS, 30 checks
Setup WNS, slow         +0.361 ns (kit +0.054)     +0.280 ns (kit +0.152)
Hold WNS, fast          +0.029 ns (kit +0.004)     +0.061 ns (kit +0.034)
Clock skew, slow        0.580 ns                   0.742 ns
Clock-tree cells        1,371                      1,397
Hold cells              1,134                      1,541 (target 1,300, missed)
Clock power             10.02 mW                   10.11 mW
Workload power          31.12 mW                   31.28 mW
Clock-pin slew, typ     85 ps                      124 ps
SRAM clock advance      0.271 to 0.489 ns          0.173 to 0.526 ns (calib1, calib2
                                                   under 0.25 ns, missed)
Spare cells             1,716, 2.69%               1,716, 24,255 um2, 2.66%
DRC, LVS, antennas      no marker                  no marker
======================  =========================  =================================

The figures are those of the whole sign-off run with ``--record`` on trial 24k's final
database, of ``make kit-liberty``, ``make check-scan`` and ``make spare-report``, and of
the own scripts run on it (implementation report, clock power, hold cells, stage margins,
RC correlation, views timing). ``make repeat-check`` and ``make signoff`` from a clean
checkout were not run on this release.

4 Open items
============

The open items are listed in ``signoff/pending`` with their figures and causes. They are
the following:

- SRAM clock advance: calib1 0.173 ns and calib2 0.245 ns against 0.25 to 0.55 ns, a
  regression against release 1.4. The ECO stage's gate move put a bank's gate on calib1's
  tap; calib2's drop was not examined.
- Hold cells: 1,541 against 1,300, a regression against release 1.4 (1,134), from the hold
  repair on the paths into the twelve banks that the gate move put later.
- Clock skew: 0.742 ns at slow against 0.25 ns (release 1.4: 0.580 ns).
- RC correlation: 45.6% of 8,210 nets over 100 um within 5% (95% required) and 870 of the
  worst 1,000 endpoints within 150 ps (all required; largest gap +515 ps).

Listed: the stage margins of run 23 were missed at the tree and global route, and are
seeded again from trial 24k; ``ring_in_*`` setup of the block Liberty lies 103.5, 74.2 and
332.1 ps over sign-off at slow, typical and fast, listed residuals of ``make views-timing``.

Not checked by sign-off: the kit's density rules, which apply after fill; the block holds
no fill, and the chip's assembly fills over it (``runs/17_release.rst``, section 11).
