.. ------------------------------------------------------------------------------
.. release_1.2.rst    Release note of vpd 1.2
.. ------------------------------------------------------------------------------

=====================
VPD 1.2 Release Note
=====================

1 Contents
==========

Release 1.2 of the VPD block is commit eb6d0dc, which holds ``runs/signoff.csv`` of run 14
(``runs/14_release.rst``). It is the RTL of commit ec4b18c, unchanged, with the flow of
commit 23a8b0f, taken by run 14 from a clean checkout to a routed, DRC- and LVS-clean
database with SIGNOFF PASS. It replaces release 1.1 (commit 30176de) and contains the same
kinds of files: the RTL, the reference model and its cases, the locked testbench, the
constraints, the flow from synthesis to GDS and the hand-off views (``make gds``,
``make views``), the baseline of the flow's set-up for other SG13G2 blocks
(``doc/baseline.rst``), and the documents and run records. Views and databases are built,
never committed.

2 Changes from release 1.1
==========================

The changes are the following:

- ``make signoff`` runs sign-off's slack check a second time with the kit's own standard
  cell and SRAM Liberty (standard cells 0.1.4) at every corner and in both modes
  (``make kit-liberty``). Run 10 fails it at -0.030 ns.
- A clock gate keeps to taps of the tree that the tree builder gave it, so that paths
  between gated banks keep a common clock path, and placement buffers that drive one load
  beside their driver are removed before the tree's repair.
- From global route on, the estimate takes a per-layer table fitted to the extracted stage
  delay and endpoint slack on the global route's lengths (``flow/layer_rc_routed.tcl``), and
  global route repairs to +0.15 ns on it.
- The route stage extracts after its checkpoint. The eco stage repairs setup by in-place
  sizing on each corner's extraction, splits wide leaf clock nets also where antenna diodes
  hang on them, and gives a scan input that the route stage leaves over the antenna ratio a
  buffer of its own beside its net's driver. The final stage times each corner on its own
  RC, as sign-off does.
- The stage margins are run 13's losses plus 0.1 ns, and the flow receives each stage's
  repair target from make, so that a new negative margin rebuilds no stage.

3 Sign-off
==========

The results of run 14 are given in the following table.

======================  ===========================================================
Item                    Run 14
======================  ===========================================================
Sign-off verdict        SIGNOFF PASS, 30 checks (``runs/signoff.csv``)
Setup WNS, slow         +0.296 ns (kit's Liberty +0.138 ns)
Hold WNS, fast          +0.094 ns (kit's Liberty +0.069 ns)
Clock-pin slew, typ     80 ps (at most 150 ps)
DRC, LVS, antennas      no marker
Static IR drop          0.069% (VSS)
Workload power          40.0 mW at typical (clock 19.3 mW)
Own scripts             kit-Liberty, scan, four-state, stage margins, implementation
                        report pass
RC correlation          open, 47.2% of nets and 905 of 1,000 endpoints
======================  ===========================================================

The figures are those of the whole sign-off run with ``--record`` on run 14's final
database and of the own scripts on it. ``make signoff`` from a clean checkout of commit
eb6d0dc, with ``build/`` on run 14's folder, rebuilt no stage and gave SIGNOFF PASS (31
checks, the record compared), with the kit-Liberty step, the scan, four-state, stage-margin
and implementation checks passing. It exits non-zero for the RC correlation alone, which
is listed below. Commit 0c5eed5, after the release, raises the sign-off command's
time-outs (``patience = 3``), because two mutants' equivalence proofs stopped without a
verdict in one continuous-integration run (``runs/14_release.rst``).

4 Open items
============

The open items are listed in ``signoff/pending`` with their figures. They are the
following:

- RC correlation: 47.2% of nets over 100 um within 5% (95% required) and
  905 of 1,000 endpoints within 150 ps (all required). Eight estimates of three kinds
  were judged on run 10 besides the earlier per-layer fits (``runs/11_trials.rst``), and
  the best of them is in the flow from global route on.

Listed weaknesses that do not fail a check: 49,769 placed cells against a plan of about
32,000 (limit 64,000), 2,048 hold cells against an estimate of about 1,300, three
mutants that survive in states the design cannot reach, two mutants whose proofs need
more than the default time-out in some runs, DRC density rules not checked, the
eco stage's setup repair limited to sizes that fit in place, and the global-route table's
Metal1 and Metal2 resistance, which stands in for the global route's layer errors.
