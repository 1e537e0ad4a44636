.. ------------------------------------------------------------------------------
.. release_1.0.rst    Release note of vpd 1.0
.. ------------------------------------------------------------------------------

=====================
VPD 1.0 Release Note
=====================

1 Contents
==========

Release 1.0 of the VPD block is commit 785e7c9: the RTL of commit ec4b18c with the flow of
commit b8096ca,
taken to a routed, DRC- and LVS-clean database by run 08 (``runs/08_closing.rst``). It
contains the following:

- The RTL (``rtl/``), the reference model and its cases, and the self-checking testbench.
- The constraints of the func and shift modes (``constraints/``).
- The flow from synthesis to GDS (``flow/``, ``make gds``), whose stages rebuild the
  database from a clean checkout, and the hand-off views (``make views``): GDS, LEF
  abstract, Liberty and SPEF for the slow, typical and fast corners, the netlist with and
  without physical-only cells, the SDC of each mode, and the pin order.
- The specification, interface, integration notes, baseline for other SG13G2 blocks and
  the review table (``doc/``), and the run records (``runs/``).

Views and databases are built, never committed.

2 Sign-off
==========

Run 08 was judged by a whole sign-off run (``signoff run signoff/vpd.toml --record``),
whose figures stand in ``runs/signoff.csv``. Its verdict is given in the following table.

===============  ===============================================================================================================
Item             Run 08
===============  ===============================================================================================================
Verdict          FAIL as run (the clock-slew rows were added to signoff/pending afterwards, which makes it OPEN); 28 checks pass
Setup WNS, slow  +0.242 ns
Hold WNS         +0.089 ns
Static IR drop   0.063% (VSS, 0.76 mV), 0.050% (VDD), every TopMetal2 pin as a feed
Workload power   39.7 mW at typical (clock 19.0 mW)
===============  ===============================================================================================================

The block is **not signed off**, and ``signoff run signoff/vpd.toml --release`` cannot pass
while the items below stand open.

3 Open items
============

The open items are listed in ``signoff/pending`` with their figures. They are the
following:

- Clock-pin slew at typical: 163 ps against 150 ps on two pins of ``calib3_word``. The
  ECO ``flow/eco_clock.tcl`` clears it on a copy of run 08 (84 ps worst, antennas clean)
  and still needs a whole sign-off run.
- RC correlation: 53.8% of nets over 100 um within 5% (95% required) and 523 of the worst
  1,000 endpoints within 150 ps (all required). The best of five fits reaches 934
  endpoints and 47.8% of nets on run 05's database, and is not yet in the flow.
- The clean-checkout ``make signoff`` of the commit that holds ``runs/signoff.csv`` has not
  been run yet.

Listed weaknesses that do not fail a check: the block has 49,769 placed cells against a
plan of about 32,000 (limit 64,000), and the flow times the slow corner with the kit's
Liberty revision 0.1.4 while sign-off reads the ORFS platform's 0.1.3.
