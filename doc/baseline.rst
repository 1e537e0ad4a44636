.. ------------------------------------------------------------------------------
.. baseline.rst    SG13G2 flow baseline for the chip's other blocks
.. ------------------------------------------------------------------------------

======================
SG13G2 Flow Baseline
======================

The VPD block is the first block of the chip taken through the production flow on IHP
SG13G2, and its flow set-up is the baseline for the chip's other SG13G2 blocks. The
technology set-up and the four cell lists are generated from the installed kit at build
time, the per-layer RC table is fitted to extraction on the block's routed nets, and the
stage margins are measured from a full run against extracted sign-off. The set-up only
restricts what the kit allows. It never adds a cell, a layer or a value that the kit does
not hold.

Figures that come from a run name that run. Run 18 is the release run of 1.3. It took the
flow of commit 7396e95 from a clean checkout to GDS, with a whole sign-off run on its final
database. Its flow differs from that of run 14 (commit 23a8b0f, release 1.2) in the clock
tree (section 6), the hold repair margin (section 5) and the ECO stage's clock split,
which counts every new load against the fanout limit (``runs/17_release.rst``), and run
14's differs from run 10's
(commit ba50bae, release 1.1) in the clock tree, the global-route estimate (section 3.3),
the routed extraction and the ``eco`` stage (``runs/13_closing.rst``,
``runs/14_release.rst``, ``runs/15_clock_tree.rst``).


1 Technology set-up
===================

1.1 Kit files
-------------

``flow/tech.py`` reads the kit under ``$PDK_ROOT/ihp-sg13g2/libs.ref`` and stops when a
file is missing. The files it reads are given in the following table.

=================================================================  ==========================================
Kit file                                                           Use
=================================================================  ==========================================
``sg13g2_stdcell/lef/sg13g2_tech.lef``                             layers, sites, vias, the first RC table,
                                                                   cut resistance for extraction
``sg13g2_stdcell/lef/sg13g2_stdcell.lef``                          cell abstracts
``sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef``            SRAM abstract
``sg13g2_stdcell/gds/sg13g2_stdcell.gds``, SRAM GDS                cell layouts for the final GDS
``sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib``          slow corner, cells
``sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib``            typical corner, cells
``sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib``          fast corner, cells
``sg13g2_sram/lib/``, the SRAM's Liberty of each corner            SRAM at ``slow_1p08V_125C``,
                                                                   ``typ_1p20V_25C`` and ``fast_1p32V_m55C``
``sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib``                  pad cell names, for the don't-use list
=================================================================  ==========================================

The kit has no SRAM view at -40 C, so the fast corner pairs the cells at -40 C with the
SRAM at -55 C. The flow also takes two files from ``libs.tech``: the OpenRCX rules
``librelane/openrcx/IHP_rcx_patterns.rules`` for extraction, and the KLayout technology
``klayout/tech/sg13g2.lyt`` with its layer map for the GDS.

1.2 Generated files
-------------------

``make tech`` runs the generator into ``FLOW_BUILD/tech``. Every stage reads these files,
and none of them is committed. They are given in the following table.

======================  =========================================================================
File                    Contents
======================  =========================================================================
``tech.tcl``            paths of the kit views, the Liberty files of each corner, the four cell
                        lists as Tcl lists, the tie cells with their pins, the scan swap table
                        (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``), the site ``CoreSite``
                        and the kit root
``layer_rc.tcl``        first per-layer RC table, from the technology LEF (section 3.1)
``dont_use.txt``        don't-use cells with their reasons
``clock_cells.txt``     clock tree cells with their reasons
``hold_cells.txt``      hold repair cells with their reasons
``tie_fill_cells.txt``  tie, filler and antenna cells with their kind and reasons
======================  =========================================================================

Each list entry in the generator is a pattern with one reason. The generator expands it
over the cells of the kit, so the written lists name every cell.

1.3 Checks
----------

The generator stops, with the entry or file named, in each case of the following table.

=================================================  ==============================================
Case                                               Reason
=================================================  ==============================================
a kit file is missing                              a stage would read a view of another kit
a list entry matches no cell of the kit            a renamed or removed cell would pass unnoticed
the typical or fast Liberty lacks a slow cell      repair at one corner could pick a cell that
                                                   another corner cannot time
a scan twin is missing from the kit                the scan swap would fail after placement
a clock or tie cell is also on the don't-use list  the tree or the tie insertion would have no cell
fewer than seven routing layers carry R and C      the first RC table would be incomplete
=================================================  ==============================================


2 Cell lists
============

2.1 Don't-use cells
-------------------

No tool may place or resize to the cells in the following table. Hold repair frees its
own cells (section 2.3) for its own step only, and the filler and antenna steps place
theirs directly.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Cells
     - Reason
   * - ``sg13g2_lgcp_1``
     - clock gate without test enable, so a gated bank would stay stopped in shift
   * - ``sg13g2_slgcp_1``
     - clock gate placed by hand in the ``clock_gate`` wrapper, never added or resized by a
       tool
   * - ``sg13g2_sighold``
     - bus keeper, the block has no floating nets to hold
   * - ``sg13g2_dfrbp_1``, ``sg13g2_dfrbp_2``
     - Q_N is never used, and the Q-only flop is smaller with a direct scan twin
   * - ``sg13g2_sdfrbp_1``, ``sg13g2_sdfrbp_2``
     - scan twin of a barred flop, scan uses ``sg13g2_sdfrbpq_1``
   * - ``sg13g2_sdfbbp_1``
     - set and reset scan flop, outside the scan swap table
   * - ``sg13g2_dfrbpq_2``
     - drive strength of a flop is left to buffers, so every flop has one scan twin
   * - ``sg13g2_sdfrbpq_2``
     - scan twin of a barred flop
   * - ``sg13g2_dlhq_1``, ``sg13g2_dlhr_1``, ``sg13g2_dlhrq_1``, ``sg13g2_dllr_1``,
       ``sg13g2_dllrq_1``
     - latch, the design is edge triggered and a latch marks an RTL fault
   * - ``sg13g2_ebufn_2``, ``sg13g2_ebufn_4``, ``sg13g2_ebufn_8``
     - tristate driver, the block has no shared bus
   * - ``sg13g2_einvn_2``, ``sg13g2_einvn_4``, ``sg13g2_einvn_8``
     - tristate inverter, the block has no shared bus
   * - ``sg13g2_antennanp``
     - antenna diode, inserted only by antenna repair
   * - ``sg13g2_decap_4``, ``sg13g2_decap_8``
     - decap cells break rule M1.b next to routed Metal1
   * - ``sg13g2_fill_1``, ``sg13g2_fill_2``, ``sg13g2_fill_4``, ``sg13g2_fill_8``
     - filler without logic, inserted only by the filler step
   * - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``
     - delay cell, kept for hold repair so that setup repair never slows a path
   * - ``sg13g2_buf_1``
     - weak buffer, fanout trees built of it cost 0.3 to 0.6 ns a level, so it serves hold
       repair only
   * - ``sg13g2_IOPad*`` (15 cells)
     - pad cell, the block has no pad ring and synthesis would use inputs as buffers

2.2 Clock cells
---------------

The clock tree is built from the cells in the following table.

=================  =============================================
Cell               Reason
=================  =============================================
``sg13g2_buf_4``   tree leaf driver, eight sinks within the slew limit
``sg13g2_buf_8``   tree branch driver, and the tree builder's root and delay buffers
``sg13g2_buf_16``  trunk driver over long runs
=================  =============================================

2.3 Hold cells
--------------

Hold repair uses the cells in the following table. They are on the don't-use list for
every other step, and are freed only around ``repair_timing -hold``.

========================  ===================================================
Cell                      Reason
========================  ===================================================
``sg13g2_dlygate4sd1_1``  shortest delay cell, first choice for small hold misses
``sg13g2_dlygate4sd2_1``  medium delay cell
``sg13g2_dlygate4sd3_1``  longest delay cell, for SRAM address and data hold
``sg13g2_buf_1``          small buffer for the last few picoseconds
========================  ===================================================

2.4 Tie, filler and antenna cells
---------------------------------

The cells in the following table are placed by their own steps. The kit has no tap cell,
and no decap cell is placed.

====================  =======  ======================================================
Cell                  Kind     Reason
====================  =======  ======================================================
``sg13g2_tiehi``      tie      constant one, also RESET_B of flops without a reset
``sg13g2_tielo``      tie      constant zero
``sg13g2_fill_8``     fill     filler, no decap because decap cells break rule M1.b
``sg13g2_fill_4``     fill     filler
``sg13g2_fill_2``     fill     filler
``sg13g2_fill_1``     fill     filler, one site
``sg13g2_antennanp``  antenna  diode for antenna repair
====================  =======  ======================================================

Every flop of the kit has a reset pin, so a register without reset holds a tie cell on
RESET_B. Synthesis gives each constant pin its own tie cell, and placement shares them in
groups of eight, the kit's fanout limit.

2.5 Spare cells
---------------

From release 1.4 each gate group of spares holds the cells in the following table, listed
as ``SPARE`` in ``flow/tech.py`` and written to ``spare_cells.txt``. The spare flops are the
scan twin of the design's flop, ``sg13g2_sdfrbpq_1``, in groups of eight.

=========================  =======  =====  ==================================================
Cell                       Kind     Count  Reason
=========================  =======  =====  ==================================================
``sg13g2_inv_2``           inv      1      inversion and polarity fixes, and a small driver
``sg13g2_nand2_1``         nand2    1      general logic
``sg13g2_nor2_1``          nor2     1      general logic
``sg13g2_a21oi_1``         aoi21    1      AND-OR term in one stage
``sg13g2_o21ai_1``         oai21    1      OR-AND term in one stage
``sg13g2_xor2_1``          xor2     1      compare, parity and counter bits
``sg13g2_xnor2_1``         xnor2    1      equality compare bits
``sg13g2_mux2_1``          mux2     1      hold or load path of a register
``sg13g2_buf_2``           buffer   1      repeater
``sg13g2_buf_8``           drive    1      new branch of the reset or scan-enable tree
``sg13g2_dlygate4sd3_1``   delay    1      hold repair (spare only)
``sg13g2_antennanp``       antenna  2      antenna repair (spare only)
=========================  =======  =====  ==================================================

The delay cell and the diode stay on the don't-use list. ``SPARE_ONLY`` gives each a
spare-only exception with its reason, and the generator fails on a spare cell that is on the
don't-use list without one. The placement, guards and coverage rules are those of the
VPD specification, section 6.5. The group places follow from the floorplan's regions, so
another block keeps the reaches (130 um for gate groups, 385 um to a spare flop) and the
strip and halo widths, and gets its own count.


3 Layer RC
==========

3.1 First table
---------------

Before any routed database exists, each routing layer takes the unit resistance RPERSQ /
WIDTH and the unit capacitance CPERSQDIST x WIDTH + 2 x EDGECAPACITANCE of the technology
LEF, and each cut its RESISTANCE. The values are given in the following table, in the
units of the table's own header converted to ohm and fF.

==========  =============  =============
Layer       R (ohm/um)     C (fF/um)
==========  =============  =============
Metal1      0.844          0.0688
Metal2      0.515          0.0930
Metal3      0.515          0.0920
Metal4      0.515          0.0918
Metal5      0.515          0.0888
TopMetal1   0.0128         0.1109
TopMetal2   0.00725        0.0901
Via1-Via4   20 ohm a cut
TopVia1     4.0 ohm a cut
TopVia2     2.2 ohm a cut
==========  =============  =============

Placement estimates take Metal3 for signal nets and Metal4 for clock nets. Extraction gives
about twice this capacitance on the block's routed nets, so repair against the first table
stops short of what sign-off finds (run 04 in ``runs/``). A block uses the first table only
until its own first routed database exists.

3.2 Fitted table
----------------

``scripts/rc/fit.tcl`` fits the table on one routed database to the slow-corner parasitics
that sign-off extracted from it (``make rc-fit``, with ``SIGNOFF_OUT`` naming the sign-off
run's folder). For every routed net it takes the length on each of Metal1 to Metal5 and the
vias on each cut, from the detailed route or, with ``FIT_ROUTE=global``, from the global
route, and the Steiner length. These are set against the net's total capacitance and
resistance in the SPEF, with the SPEF's capacitance unit divided out. Least squares give one
unit C per layer and one unit R per layer and cut. ``FIT_WEIGHT`` chooses the measure of
the error (absolute, relative to the net's wire, or relative to the load that its driver
sees), and ``FIT_MIN_LENGTH`` leaves nets with a shorter global route out of the fit. A
layer that carries under 0.5% of the total at its kit value, or whose fitted value comes
out at zero or below, keeps the kit value, and the rest are fitted again. Units fitted on
the detailed route are carried over to the global route by the ratio of detailed to global
length on each layer. Unless ``FIT_CALIBRATE`` is 0, the C of Metal1 and Metal2 and the C
of the upper layers are then scaled, on the timer, by the factors that best meet the
correlation targets below. The placement estimate gets one unit R and C for signal nets
and one for clock nets over the Steiner length. TopMetal1 and TopMetal2 carry no signal and
keep the kit values.

Sign-off scales the nominal extraction's capacitance by 1.12 at the slow corner and 0.88 at
the fast one, and R is the same at every corner. The table therefore writes the slow values
as its default lines and the fast values under ``-corner fast``. The flow reads the table
from ``flow/layer_rc_fitted.tcl`` after the first one, so that the fitted values win. The
header of that file names the database and the SPEF that it was fitted on, and the fit's
report (``layer_rc_fitted.txt`` in ``RC_BUILD``) gives the route length and share of each
layer.

Runs 08, 10 and 13 used the table that is committed in ``flow/layer_rc_fitted.tcl``, and
from run 13 on it serves placement and the clock tree only (section 3.3). It was fitted on
run 04's final database, to the flow's own nominal OpenRCX extraction of it, by an earlier
form of the script that took the global route and had no timing calibration. Its values are
given in the following table at the nominal corner, with C taken from the file's slow lines
divided by 1.12.

==========  ================  ================  =========================================
Layer       R (ohm/um)        C (fF/um)         Note
==========  ================  ================  =========================================
Metal1      0.650             0.1368            table of run 10, fitted on run 04
Metal2      0.693             0.1004
Metal3      0.383             0.1607
Metal4      0.472             0.1568
Metal5      0.445             0.1708
Via1        27.6 ohm a cut
Via2        19.1 ohm a cut
Via3        17.2 ohm a cut
Via4        15.7 ohm a cut
Signal      1.163             0.1816            over the Steiner length
Clock       1.651             0.1710            over the Steiner length
==========  ================  ================  =========================================

``make rc-correlation`` sets the global-route estimate with the table against sign-off's
slow-corner parasitics of the same database. The specification's targets, and the figures
of the recorded runs, are given in the following table. All three runs used the table
above.

================================================  ==============  ==============  ==============  ==============
Figure                                            Target          Run 05          Run 08          Run 10
================================================  ==============  ==============  ==============  ==============
nets over 100 um within 5% of extracted delay     95%             53.0% of 8,810  53.8% of 8,176  54.2% of 8,191
worst 1,000 setup endpoints within 150 ps         1,000           563             523             521
================================================  ==============  ==============  ==============  ==============

On run 10 the largest gap among those endpoints is -706 ps, and the estimate is
pessimistic by 167 ps on average, with a deviation of 194 ps. The table misses both targets
on every recorded run.

A per-layer table cannot follow the coupling capacitance, whose value per um on Metal5
spans 0.10 to 0.23 fF from the 10th to the 90th percentile of nets (run 05).

3.3 Global-route table
----------------------

From global route on, the flow reads a second table, ``flow/layer_rc_routed.tcl``, after the
first. ``scripts/rc/fit_objective.tcl`` fits it on one routed database against sign-off's
slow parasitics of the same database. It times the block with ``estimate_parasitics
-global_routing``, as the flow's global-route repair does, and chooses eight factors on the
first table (C of each of Metal1 to Metal5, R of Metal1 and Metal2, R of Metal3 to Metal5,
and via R) by coordinate descent. The objective is the share of stages over 100 um outside
5% of the extracted delay and of the worst 1,000 endpoints outside 150 ps of the extracted
slack, each through a smooth step. It fits on the even-ranked nets and endpoints and
reports the odd ones. The cached extracted figures make each of its 135 evaluations take
12 to 17 s. The table that it gave on run 10 is given below at the nominal corner.

==========  ================  ================  =========================================
Layer       R (ohm/um)        C (fF/um)         Factor on the first table (R, C)
==========  ================  ================  =========================================
Metal1      1.194             0.0922            1.84, 0.67
Metal2      1.272             0.0801            1.84, 0.80
Metal3      0.434             0.1413            1.13, 0.88
Metal4      0.535             0.1758            1.13, 1.12
Metal5      0.505             0.1742            1.13, 1.02
Via1        22.7 ohm a cut                      0.82
Via2        15.7 ohm a cut                      0.82
Via3        14.1 ohm a cut                      0.82
Via4        12.9 ohm a cut                      0.82
==========  ================  ================  =========================================

The R of Metal1 and Metal2 stands in for the global route's layer assignment and is not a
physical value. Placement repair takes its wire limits from the table, and on run 12 this
table in every stage moved the placement repair and left the worst path 0.1 ns short at
global route, so placement and the tree keep the first table. Global route repairs to
+0.15 ns on it, twice the deviation of its endpoint error. On run 14, ``make rc-correlation`` with this
table against sign-off's slow parasitics gave 47.2% of nets over 100 um within 5% and
905 of the worst 1,000 setup endpoints within 150 ps (mean gap -3 ps, deviation
90 ps, largest gap +394 ps), against 930 and 47.3% when it was fitted on run 10.

Three other estimates were judged on run 10 (``runs/11_trials.rst``): global route with
GCells of 4.8 um instead of 7.2 um (620 endpoints, 51.6% of nets), short nets taken from
the placement estimate (880 and 52.7%, which ``estimate_parasitics`` cannot give the
flow's repair, since it takes one source for every net), and a table at the routing
density that sets the coupling (517 and 53.2%). None meets either target.


4 Stage margins
===============

The margins are derived in the VPD Block Specification, section 8.4. Each checkpoint
(synthesis, placement, clock tree, global route) carries a setup margin no smaller than the
setup slack lost from that checkpoint to extracted sign-off, at the slow corner in the
functional mode. In the sign-off run every checkpoint's WNS must meet its margin, and every
margin must cover that run's own loss.

``make stage-margins`` times each checkpoint in a session of its own
(``scripts/stage_margins.tcl``), with the same RC tables as the flow and placement or
global-route estimates, and counts each loss to the setup WNS of the sign-off run on the
same final database (``SIGNOFF_OUT``). It writes the table and a seed file of this run's
losses plus a guard of 0.1 ns, rounded up to 10 ps. The seed, once committed as
``flow/stage_margins.txt``, holds the margins of later runs. The figures are given in the
following table, in ns. Runs 04 and 05 counted the loss to the flow's own extraction, whose
WNS is the last row. Runs 08 and 10 counted it to sign-off's setup WNS. Run 08 held margins
with a floor of zero, measured on run 05's flow rebuilt at commit 3a8e2f0. Run 10 held the
margins seeded from run 08.

==============  ================  ================  ================  ================
Checkpoint      Run 04 loss       Run 05 margin     Run 08 loss       Run 10 margin
==============  ================  ================  ================  ================
synthesis       2.26              1.357             +0.897            +1.00
placement       1.86              0                 -0.281            -0.18
clock tree      1.77              0                 -0.423            -0.32
global route    1.31              0                 -0.636            -0.53
reference WNS   -1.119            -0.218            +0.242            +0.254
==============  ================  ================  ================  ================

Run 04 repaired against the first RC table, and runs 05, 08 and 10 against the fitted one.
On run 08 the placement, clock tree and global route checkpoints ended at -0.039, -0.181
and -0.394 ns, below the floor of zero, while sign-off passed. The flow's estimates with
the kit's Liberty read worse than sign-off, so these losses are negative. On run 10 the
same checkpoints met the margins seeded from run 08, with losses of -0.293, -0.435 and
-0.648 ns, and synthesis met +1.00 ns with +1.139 ns. The flow repairs to zero wherever a
margin is negative, so a change of that bias between runs is still repaired. Another block
should seed its own margins from a full run of its own.

The global-route table of release 1.2 changed the estimates, so the margins were seeded
again from run 13's losses, against sign-off's setup WNS of +0.296 ns on its first final
database, and committed in ``flow/stage_margins.txt``. Run 14, the release run, was held to
them. The figures are given in the following table, in ns.

==============  ================  ================  ================  ================
Checkpoint      Run 13 WNS        Run 13 loss       Margin            Run 14 loss
==============  ================  ================  ================  ================
synthesis       +1.139            +0.843            +0.95             +0.843
placement       -0.039            -0.335            -0.23             -0.335
clock tree      -0.093            -0.389            -0.28             -0.389
global route    +0.158            -0.138            -0.03             -0.138
reference WNS   +0.296                                                +0.296
==============  ================  ================  ================  ================

Run 14's checkpoints and sign-off's WNS equal run 13's, so its losses equal the seeds'
losses, and every checkpoint meets its margin with 0.1 ns to spare (``make stage-margins``
on run 14's record). Release 1.1's margins, in the table above, no longer apply.

The tree of release 1.3 changed the losses again. On run 18, against sign-off's setup WNS
of +0.192 ns, the tree checkpoint lost -0.222 ns, above run 13's margin of -0.28 ns, which
the check fails. The margins were seeded again from run 18's losses and committed in
``flow/stage_margins.txt``. The figures are given in the following table, in ns.

==============  ================  ================  ================  ================
Checkpoint      Run 18 WNS        Run 18 loss       Run 13 margin     Run 18 margin
==============  ================  ================  ================  ================
synthesis       +1.139            +0.947            +0.95             +1.05
placement       -0.039            -0.231            -0.23             -0.13
clock tree      -0.030            -0.222            -0.28             -0.12
global route    +0.060            -0.132            -0.03             -0.03
reference WNS   +0.192                                                +0.192
==============  ================  ================  ================  ================

Every checkpoint of run 18 meets its new margin (``make stage-margins`` on run 18's
record). The physical margins stay negative, so the flow still repairs to zero at those
checkpoints, and seeding them changed no stage input.


5 Kit settings in the stage scripts
===================================

Besides the generated files, the stage scripts hold a few settings that follow from the
kit rather than from this block. They are given in the following table.

=============================  ==============================================================
Setting                        Value and reason
=============================  ==============================================================
Tracks                         0.48 um in x and 0.42 um in y on Metal1 to Metal5, on the
                               cells' own grid, and the kit's tracks on TopMetal1 and
                               TopMetal2
Routing layers                 signals on Metal1 to Metal5, clocks on Metal2 to Metal5, the
                               grid on Metal1, Metal5, TopMetal1 and TopMetal2
Global route adjustment        0.80, 0.65, 0.50, 0.15 and 0.15 on Metal1 to Metal5, because a
                               crowded Metal2 slows detailed routing most
Fanout limit                   8 from the kit's Liberty, on clock nets too, so the tree
                               clusters eight sinks
Hold repair margin             0.05 ns at the tree and global route and again on the ECO
                               stage's extraction, because 0.1 ns put hold cells on
                               endpoints that never needed them (``runs/15_clock_tree.rst``)
Derates                        5% early and late on cells and nets
Fill                           plain filler only, because the decap cells break rule M1.b
SRAM grid                      Metal5 straps across each SRAM's Metal4 supply pins, joined
                               to TopMetal1, because the core grid does not reach the pins
Scan swap                      before the power grid, because the kit's scan replacement
                               fails once the grid is built
Antennas                       ``sg13g2_antennanp`` by ``repair_antennas`` at global route
                               and after detailed route
=============================  ==============================================================


6 Clock tree
============

The tree stage (``flow/cts.tcl``) builds on OpenROAD's tree builder and changes what lies
below and around its trees. Its settings are given in the following table.

================================  ==========================================================
Setting                           Value and reason
================================  ==========================================================
Sink clusters                     eight sinks within 100 um, for the kit's fanout limit of 8
Buffer distance                   200 um on the trunks, which gave 0.5 ns less insertion
                                  delay than 100 um at the same spread (run 06)
Sink buffers                      the weakest that the capacitance limit allows
                                  (``-sink_buffer_max_cap_derate 1.0``), because internal
                                  power of ``sg13g2_buf_16`` at the full rate was two thirds
                                  of the clock power (run 14)
Dummy loads                       none (``-dont_use_dummy_load``)
Clock gates                       sinks with their banks' insertion delay, so the builder
                                  gives them a tree of their own and delays the register
                                  tree to match
Gated banks                       rebuilt by place after the builder: up to eight
                                  registers within 150 um behind an ``sg13g2_buf_8``, up to
                                  eight such buffers behind an ``sg13g2_buf_16``, the root
                                  beside the gate
Balance                           gates and leaf buffers moved to taps of their own tree
                                  within 150, 300 or 600 um, then one size step, to 0.04 ns
                                  of the ungated registers' mean at slow; no gate on a tap
                                  driven by ``sg13g2_buf_4``, whose delay rises most under
                                  the new load (run 16)
SRAM clock pins                   taken off before the tree, hung on taps 0.5 ns ahead of
                                  their registers' mean, the leaves balanced again after;
                                  an SRAM still over 0.55 ns ahead after the last retap gets
                                  an ``sg13g2_buf_4`` of its own at its clock pin (run 17)
Root and delay buffers            ``sg13g2_buf_8`` (``-root_buf``): the builder makes its
                                  delay buffers of the root cell, and with
                                  ``sg13g2_buf_16`` they took 2.4 of 11.25 mW (run 20);
                                  ``sg13g2_buf_8`` took the clock to 10.02 mW (run 23)
After routing                     the ECO stage retaps an SRAM outside 0.30 to 0.52 ns of
                                  advance on the route extraction, through a buffer or a
                                  copy of a full tap's driver where needed, and removes hold
                                  cells that keep 0.10 ns of hold slack without their delay
                                  ahead of its hold repair (run 23: 178 removed, 1,134 hold
                                  cells)
================================  ==========================================================

Another block takes the stage as it is. The fanout limit, the gate cell's name
(``sg13g2_slgcp_1``), the leaf and root cells, the span of 150 um and the SRAM advance are
set at the top of their steps. A block without SRAMs drops the SRAM steps, and a block
without clock gates drops the rebuild and keeps the balance of the register tree's
leaves. The figures of the tree are checked by ``make implementation-report`` (skew, tree
cells, hold cells) and ``make clock-power`` (clock power by part, against sign-off's clock
figure).


7 Use by another block
======================

Another SG13G2 block takes over the generator and the scripts and regenerates each item
from the installed kit and its own runs. How, and what it must not change, is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Item
     - Regenerated by
     - Must not change
   * - Technology set-up
     - ``make tech`` with ``PDK_ROOT`` set, after the SRAM name in ``flow/tech.py`` is set
       to the block's own macro (or removed).
     - The kit paths, the corner names and their Liberty pairs (fast cells at -40 C with
       the SRAM at -55 C), and the generator's checks.
   * - Cell lists
     - The same run, from the patterns and reasons in ``flow/tech.py``. A block may add
       entries, each with its reason.
     - The entries that guard the kit: decap cells (M1.b), the clock gate without test
       enable, the pad cells, the delay cells and ``sg13g2_buf_1`` kept for hold repair,
       and filler and antenna cells kept for their own steps. No entry may name a cell
       outside the kit.
   * - First RC table
     - The same run, from the technology LEF.
     - The units (kohm/um, pF/um and kohm a cut, as the kit's Liberty expects).
   * - Fitted RC table
     - ``make rc-fit`` on the block's own first routed database and its sign-off run, then
       the generated table copied to ``flow/layer_rc_fitted.tcl`` and checked with ``make
       rc-correlation``.
     - The values by hand, the corner spread of 1.12 and 0.88 while sign-off's rules stay
       as they are, and the kit values on TopMetal1 and TopMetal2. This block's table is a
       starting point only, because the fit follows the block's own mix of layers.
   * - Stage margins
     - ``make stage-margins`` after the block's first full run, with the seed committed as
       ``flow/stage_margins.txt``.
     - No margin below zero or below the loss measured on the block's own run.
   * - Spare cells
     - ``flow/spares.tcl`` with the stage scripts, on the block's own ``floorplan_regions``;
       ``make spare-report`` on its final database.
     - The naming from ``spare_``, by which every stage passes over the spares, the
       spare-only exceptions, the supplies before ``dont_touch``, and the flops free until
       the tree is built.
   * - Kit settings
     - Taken over with the stage scripts.
     - Tracks, fanout limit, fill without decap and the scan swap ahead of the grid,
       which follow from the kit.
