.. ------------------------------------------------------------------------------
.. release_1.1.rst    Release note of vpd 1.1
.. ------------------------------------------------------------------------------

=====================
VPD 1.1 Release Note
=====================

1 Contents
==========

Release 1.1 of the VPD block is commit 30176de: the RTL of commit ec4b18c with the flow of
commit ba50bae, taken to a routed, DRC- and LVS-clean database by run 10
(``runs/10_closing.rst``), and ``runs/signoff.csv`` recorded from that run. It replaces
release 1.0 (commit 785e7c9) and contains the following:

- The RTL (``rtl/``), the reference model and its cases, and the self-checking testbench.
- The constraints of the func and shift modes (``constraints/``).
- The flow from synthesis to GDS (``flow/``, ``make gds``), now with the ``eco`` stage
  after routing, whose stages rebuild the database from a clean checkout, and the hand-off
  views (``make views``): GDS, LEF abstract, Liberty and SPEF for the slow, typical and fast
  corners, the netlist with and without physical-only cells, the SDC of each mode, and the
  pin order.
- The flow's technology set-up, cell lists, RC table and stage margins as the baseline for
  other SG13G2 blocks (``doc/baseline.rst``), with the specification, interface,
  integration notes and review table (``doc/``) and the run records (``runs/``).

Views and databases are built, never committed.

2 Changes from release 1.0
==========================

The changes are the following:

- The ``eco`` stage splits every leaf clock net whose registers span more than 150 um,
  which brings the worst clock-pin slew at typical from 163 ps to 84 ps. Sign-off's
  ``[frozen]`` check confirms that it moves no cell and changes no logic, port or outline.
- The stage margins are the losses measured on run 08 plus 0.1 ns (specification, section
  8.4), in place of margins with a floor of zero.
- The SRAM clock advance window is 0.25 to 0.55 ns at slow, from the read-path slack
  (specification, section 8.2), in place of 0.4 +- 0.1 ns.

3 Sign-off
==========

Run 10 was judged by a whole sign-off run with ``--record``. A ``make signoff`` from a
clean checkout of commit 30176de then rebuilt nothing (every stage's inputs were unchanged),
ran the sign-off command again with its record check against ``runs/signoff.csv``, and ran
the own scripts on the same database. The results are given in the following table.

======================  ===========================================================
Item                    Run 10
======================  ===========================================================
Sign-off verdict        SIGNOFF PASS, 31 checks passed, record check 18 of 18
Setup WNS, slow         +0.254 ns
Hold WNS, fast          +0.092 ns
Clock-pin slew, typ     84 ps (at most 150 ps)
Static IR drop          0.063% (VSS, 0.76 mV), 0.050% (VDD)
Workload power          40.0 mW at typical (clock 19.3 mW)
Own scripts             check-scan, four-state, stage margins, implementation pass
RC correlation          open, 54.2% of nets and 521 of 1,000 endpoints
======================  ===========================================================

``signoff run signoff/vpd.toml --release`` on the same checkout and database also gave
SIGNOFF PASS, with 31 checks passed. ``make signoff`` exits non-zero, because the RC
correlation script is open. The block is
therefore **not signed off at the specification's targets**, although the sign-off command
passes.

4 Open items
============

The open items are listed in ``signoff/pending`` with their figures. They are the
following:

- RC correlation: 54.2% of nets over 100 um within 5% (95% required) and 521 of the worst
  1,000 endpoints within 150 ps (all required). A per-layer table cannot follow the
  coupling or the global route's over-length on short nets. The best of five fits reaches
  934 endpoints and 47.8% of nets on run 05's database, and is not in the flow.

Listed weaknesses that do not fail a check: 49,769 placed cells against a plan of about
32,000 (limit 64,000), 2,043 hold cells against an estimate of about 1,300, three mutants
that survive in states the design cannot reach, DRC density rules not checked, and the
flow timing the slow corner with the kit's Liberty revision 0.1.4 while sign-off reads the
ORFS platform's 0.1.3.
