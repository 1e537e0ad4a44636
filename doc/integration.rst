.. ------------------------------------------------------------------------------
.. integration.rst    Notes for integrating the VPD block into the chip
.. ------------------------------------------------------------------------------

========================
VPD Integration Notes
========================

The VPD block is a hard macro, module ``vpd``, with nine SRAMs inside. The chip places one
block per sector, four per chip, and joins them on its configuration ring. The die is
2,824.80 um by 1,425.06 um (4.026 mm\ :sup:`2`) with its long side west to east, fixed at
RTL freeze, and the core inside it is 2,804.64 um by 1,402.38 um. Samples enter on the
west edge and rays leave on the east edge. The ring, clocks and resets are on the north
edge and the scan pins on the south edge. The function, ports and registers are given in
the VPD Block Specification and the VPD Block Interface.

Figures that come from a run name that run. Trial 25d is the release run of 1.6: the RTL
of commit ee5492c (the ring node's reset tag, release 1.5) with the flow of commit
68419ad, through detailed route from an empty folder (run 24, ``runs/24_release.rst``) and
from the ECO stage on in a copy of that folder, to GDS and the hand-off views, and a whole
sign-off run on its final database (``signoff run signoff/vpd.toml --record``) with the
verdict SIGNOFF PASS (``runs/25_release.rst``). Run 23 is the release run of 1.4, with the
spare cells of section 9 (``runs/21_release.rst``). Run 18 closed release 1.3 from commit
7396e95. The ports, pins and outline are unchanged since release 1.0. Figures come from sign-off's
report and from the placement report. Run 18v rebuilt the hand-off views of run 18's
database with the block Liberty of section 3.2. The rows of the insertion-delay and
port-timing tables, apart from sign-off's, are printed by
``scripts/doc/integration_tables.py`` from a run's ``vpd.port_timing.txt`` (``make
views``), trial 25d's for release 1.6; run 23's rows stand in the notes of commit 370c4ab. Release 1.2's rows (run 14) stand in
the notes of commit 0dbbf2b, read at a zero transition on the clock pins.


1 Pins
======

All signal pins lie on the die edge, 0.72 um deep, in the gaps between the SRAM columns
and within the height of the channels. Their groups are given in the following table. The
order along each edge is not the order of the bus bits, so the chip takes every position
from the pin order file among the hand-off views (section 8). Pin positions are set by the
floorplan script and do not change between runs of the frozen floorplan.

=====  ============================================  ====  ======  ==========================
Edge   Pins                                          Pins  Layer   Span along the edge (um)
=====  ============================================  ====  ======  ==========================
west   ``in_*``                                      20    Metal3  y 1,085.28 to 1,165.08
east   ``out_*``                                     40    Metal3  y 631.68 to 795.48
north  ``core_clk``, ``ring_clk``, ``core_rst_n``,   22    Metal4  x 917.76 to 1,008.48
       ``ring_rst_n``, ``ring_*``
south  ``scan_*``, ``test_mode``                     18    Metal4  x 805.44 to 1,008.48
=====  ============================================  ====  ======  ==========================

West and east pins stand 4.2 um apart, and north pins 4.32 um. The supply pins are the
TopMetal2 straps of the block's grid (section 5).


2 Clocks
========

The chip must supply the clocks given in the following table. The uncertainties are those
the block is closed with, so the chip's jitter and skew at the block's clock pins must fit
within them. Each clock pin must be driven at least as strongly as ``sg13g2_buf_8``.

=========  ==========  ==========  ==================  ================  ===============================
Clock      ``func``    ``shift``   Setup uncertainty   Hold uncertainty  Notes
=========  ==========  ==========  ==================  ================  ===============================
core_clk   120 MHz     25 MHz      0.25 ns             0.05 ns           must run during a core reset
ring_clk   25 MHz      25 MHz      1.0 ns              0.05 ns           shared with the other units,
                                                                         asynchronous to core_clk
=========  ==========  ==========  ==================  ================  ===============================

The port budgets of section 3 count from the mean arrival of each clock at the block's
registers. The chip's tree must therefore deliver the clock to the block's clock pin
earlier than to the link receiver, the output framer and the neighbouring ring nodes, by
the block's insertion delay, so that their registers and the block's see the same edge.
The insertion delays at each corner are given in the following table. The model's figures
are the earliest and latest clock tree paths of the Liberty model, from the clock pin at
the transition that ``sg13g2_buf_8`` gives there, and include the clock gates and the SRAM
clock pins. The mean register arrival is the reference of the port budgets, once from the
clock pin as the model counts it ("pin", at that transition and without derate), and once
as the block is closed ("block", with ``sg13g2_buf_8`` at the pin and 5% derate). The
"sign-off" row is the mean register arrival that sign-off reports with its own parasitics
and Liberty, in either mode. The chip's tree balances against the "pin" row, to which the
chip adds its own driver and derate.

==================================  =============  ======  ======  ======
Figure (ns)                         Run            slow    typ     fast
==================================  =============  ======  ======  ======
core_clk, model, earliest pin       trial 25d      1.745   1.108   0.760
core_clk, model, latest pin         trial 25d      2.560   1.609   1.086
core_clk, mean register, pin        trial 25d      2.234   1.417   0.961
core_clk, mean register, block      trial 25d      2.291   1.447   0.980
core_clk, mean register, sign-off   trial 25d      2.292   1.448   0.980
ring_clk, model, earliest pin       trial 25d      0.825   0.530   0.351
ring_clk, model, latest pin         trial 25d      0.987   0.619   0.411
ring_clk, mean register, pin        trial 25d      0.878   0.561   0.378
ring_clk, mean register, block      trial 25d      0.930   0.587   0.395
ring_clk, mean register, sign-off   trial 25d      0.931   0.587   0.395
==================================  =============  ======  ======  ======

Inside its own tree the block clocks its SRAMs ahead of the surrounding registers, by 0.40
to 0.55 ns at the slow corner on the tree's own estimates, and on trial 25d by 0.324 to
0.449 ns with sign-off's parasitics, after the ECO stage's retap on extracted timing (``make implementation-report``). Nothing of this is seen
at the pins.


3 Port timing
=============

3.1 Budgets
-----------

All outputs of the block are driven by registers, and all data inputs go straight into
registers beside their pins. The budgets that the block is closed against, and that the
chip must meet on its side, are given in the following table.

======================  =====  ========  ====================================================
Ports                   Edge   Clock     Budget on the chip's side
======================  =====  ========  ====================================================
``in_*``                west   core_clk  data at the pin by 3.3 ns after the clock edge,
                                         driven like ``sg13g2_buf_4`` (the link receiver
                                         abuts)
``out_*``               east   core_clk  4.2 ns before the clock edge for the wire and the
                                         framer's setup, at most 50 fF on each pin
``ring_in_*``           north  ring_clk  data at the pin by 16 ns after the clock edge
``ring_out_*``          north  ring_clk  16 ns before the clock edge, at most 20 fF
``scan_in*``,           south  core_clk  25% of the period on each side, 20 fF on outputs,
``scan_out*``                  ring_clk  chain 7 on ring_clk and the others on core_clk
``core_rst_n``,         north            driven like ``sg13g2_buf_4``, asynchronous
``ring_rst_n``
``scan_en``,            south            driven like ``sg13g2_buf_4``, static in each mode
``test_mode``
======================  =====  ========  ====================================================

3.2 Liberty model
-----------------

The Liberty model of each corner is written in a session of its own with only that corner
loaded. Setup and hold of an input count from the clock edge at the block's clock pin, and
clock-to-output runs from that edge to the output pin. The setup, hold and late
clock-to-output arcs give the block's own timing under its SDC, with the kit's Liberty and
the block's extraction, when the chip reads the model under the conditions of the
following table. The model's header repeats them.

=====================  ================================================================
Item                   Condition
=====================  ================================================================
Clock pins             driven by ``sg13g2_buf_8``, at 0.148, 0.085 and 0.045 ns of
                       transition (core_clk, slow, typ and fast)
Other inputs           driven by ``sg13g2_buf_4``, 0.011 to 0.043 ns of transition
Drivers and wires      timed by the chip into the model's pin capacitances
Clocks                 propagated to the pins, arcs counted from the clock pin
Setup and hold         include the block's 5% OCV derate, no check derate at the chip
Clock to output        nominal over the load, 1 fF to 0.6 pF, derated 5% by the chip
Clock tree paths       nominal, from the clock pin at its transition
Uncertainty            none in the arcs, the chip's own
=====================  ================================================================

A chip that drives the pins with weaker cells must add the slower transition's cost
itself, since every arc is written at the transition given. The block's clock input nets
are mostly wire, and a lumped pin capacitance would read the clock up to 0.04 ns late at
slow, so the arcs are set from the chip's own reading of the model (``make views``).

The worst figure of each interface on trial 25d is given in the following table, the model
as the chip reads it first and the block under its SDC second. ``make views-timing``
compares both with sign-off at every port, in both modes.

=====================================  =============  ===============  ===============  ===============
Figure (ns), model / block             Run            slow             typ              fast
=====================================  =============  ===============  ===============  ===============
``in_*`` setup                         trial 25d      -0.519 / -0.519  -0.365 / -0.365  -0.286 / -0.286
``in_*`` hold                          trial 25d      1.815 / 1.815    1.161 / 1.161    0.808 / 0.808
``out_*`` clock-to-output, late        trial 25d      4.389 / 4.389    2.710 / 2.710    1.784 / 1.784
``out_*`` clock-to-output, early       trial 25d      2.915 / 2.852    1.851 / 1.802    1.254 / 1.214
``ring_in_*`` setup                    trial 25d      2.498 / 2.498    1.538 / 1.538    0.959 / 0.959
``ring_in_*`` hold                     trial 25d      0.340 / 0.340    0.239 / 0.239    0.177 / 0.177
``ring_out_*`` clock-to-output, late   trial 25d      1.794 / 1.795    1.107 / 1.107    0.723 / 0.723
``ring_out_*`` clock-to-output, early  trial 25d      1.512 / 1.495    0.929 / 0.914    0.606 / 0.594
``scan_in[6:0]`` setup                 trial 25d      -0.763 / -0.763  -0.509 / -0.510  -0.357 / -0.357
``scan_in[6:0]`` hold                  trial 25d      1.794 / 1.794    1.155 / 1.155    0.807 / 0.807
``scan_in[7]`` setup                   trial 25d      -0.073 / -0.073  -0.047 / -0.047  -0.028 / -0.028
``scan_in[7]`` hold                    trial 25d      0.374 / 0.374    0.225 / 0.225    0.155 / 0.155
``scan_out[6:0]`` late                 trial 25d      3.853 / 3.853    2.422 / 2.422    1.630 / 1.630
``scan_out[6:0]`` early                trial 25d      2.999 / 2.946    1.875 / 1.833    1.243 / 1.210
``scan_out[7]`` late                   trial 25d      2.724 / 2.724    1.704 / 1.705    1.123 / 1.123
``scan_out[7]`` early                  trial 25d      2.404 / 2.358    1.503 / 1.468    1.000 / 0.971
``scan_en``, ``test_mode`` setup       trial 25d      2.143 / 2.142    1.357 / 1.357    0.815 / 0.815
``scan_en``, ``test_mode`` hold        trial 25d      1.792 / 1.792    1.153 / 1.153    0.797 / 0.797
=====================================  =============  ===============  ===============  ===============

The model holds one clock-to-output table for each output, taken from the latest path. Its
early clock-to-output lies up to 68 ps later than the block's own earliest paths at slow
(``out_valid``), 50 ps at typ and 40 ps at fast (trial 25d). The chip's hold checks at the output
framer, at the next ring node and at the scan receiver therefore take 0.07 ns off the
model's early clock-to-output.

Against sign-off the model lies within 36 ps at every interface, corner and mode on trial
25d (6.6 to 35.9 ps), apart from ``ring_in_*`` setup, which reads 103.5 ps more than
sign-off at slow (74.1 ps at typ, 58.7 ps at fast; run 23: 92.1, 66.4 and 53.4 ps). That is
the difference between the kit's cell Liberty, which binds, and the Liberty that sign-off
reads, on the chain of small gates from ``ring_in_frame`` to ``ring_node.readback``:
timed on sign-off's own database, parasitics and constraints, the kit's cell Liberty alone
takes 117.2, 84.4 and 66.2 ps off that interface's setup slack (section 8).

The model also carries arcs that the block's own timing does not check. Each reset port has
a setup arc to its own clock (at the slow corner in trial 25d's model, core_rst_n
1.607 ns rising and 1.386 ns falling, ring_rst_n 1.062 ns rising), while the block bounds
the resets with ``set_max_delay`` of one core period and treats them as asynchronous. ``scan_en`` and ``test_mode`` have arcs to
ring_clk, which the block bounds in the same way because they are static in each mode. The
chip bounds these ports as the block does and need not meet those arcs. These arcs are left
as the model writer gives them, without the derate.

4 Ring and resets
=================

4.1 Ring position
-----------------

The block is one node of the chip's ring and adds one ring_clk cycle of delay to each byte,
from ``ring_in_*`` to ``ring_out_*``. It holds no address, so its position is set only by
the order of the ring. With nodes numbered from 0 after the ring source, a frame for node i
carries B0 = i. On a ring of N nodes it returns with B0 = 0xFF - (N - 1 - i), or with B0
reduced by N if no node executed it. A frame passes the whole ring in N ring_clk cycles plus
the wire delay. The north pins of neighbouring blocks must be joined within the ring's
budget of 16 ns on each side.

4.2 Reset requirements
----------------------

Both resets are active low and can be asserted alone, in any order and in the middle of
traffic. Their requirements are given in the following table.

============  ==================================================================================
Reset         Requirement
============  ==================================================================================
core_rst_n    synchronized for assertion and release inside the block, so core_clk must run
              while it is low, and a low time of at least two core_clk cycles always resets
              the core
ring_rst_n    asserted at once and released through two ring_clk stages, so ring_clk must run
              for the release
============  ==================================================================================

A ring reset stops the node's forwarding, with ``ring_out_*`` at 0, so frames passing
during it are lost for every node after it. The first byte that the node takes is the one
in the ring cycle that ends at the third ring_clk edge after ``ring_rst_n`` rises, and a
frame must not cross the end of a ring reset.

4.3 Reset sequence
------------------

At power-up and after a chip reset, the chip brings up the ring and the blocks in the
following order.

1. Start both clocks, with ``core_rst_n`` and ``ring_rst_n`` of every node low,
   ``scan_en`` and ``test_mode`` at 0 and ``in_valid`` at 0.
2. Hold both resets low for at least two core_clk cycles.
3. Release ``ring_rst_n`` of every node, and send no frame until three ring_clk cycles
   later.
4. Release ``core_rst_n``. The ring reports ``core reset`` in the status byte for a few ring
   cycles after the release, and refuses requests meanwhile, so the host polls with ``NOP``
   until the bit clears.
5. Load the calibration with ``COEF_WRITE`` (a broadcast writes one index into all 512
   columns) and the configuration with ``CFG_WRITE``, with no stream running.
6. Start the stream. After a core reset the block takes samples only from the first
   ``in_view_start`` on.

The SRAM contents survive either reset, so the calibration must be loaded after power-up
but not after a reset.


5 Supplies and power
====================

The VDD and VSS pins are the horizontal TopMetal2 straps of the block's grid, 3 um wide,
50 um apart for each net, across the core from x = 10.08 um to 2,814.72 um. Their
positions are listed in the pin order file. The chip joins them on TopMetal2, with straps
that lie on the block's own or continue them, and routes nothing else over the block.

The chip's limit on static IR drop is 3% of the supply on each rail, from the pads to the
cells. The levels add, so the chip's grid and package may lose only what the block's own
drop leaves. The block's drop is measured from its TopMetal2 pins, with every strap taken
as a feed, at the power of the sustained workload (sign-off's workload run at the typical
corner). The figures are given in the following table.

===================================  ==============  ============================================
Figure                               Run             Value
===================================  ==============  ============================================
Block drop, worst rail               trial 25d       0.071% (VDD, 0.848 mV; VSS 0.056%, 0.669 mV)
                                     run 18          0.053% (VSS, 0.639 mV)
                                     run 14          0.069% (VSS, 0.826 mV)
Share of 3% left to the chip         trial 25d       2.93%
                                     run 18          2.95%
                                     run 14          2.93%
Power of the sustained workload      trial 25d       31.3 mW (clock 10.1 mW)
                                     run 23          31.1 mW (clock 10.0 mW)
                                     run 18          31.3 mW (clock 10.8 mW)
                                     run 14          40.0 mW (clock 19.3 mW)
===================================  ==============  ============================================

The block's drop takes the chip's straps as ideal along the whole length of the block's
pins. A chip whose straps reach only some of them must count the extra drop on its side.


6 Test
======

6.1 Scan chains
---------------

The flow stitches eight chains by location. Chains 0 to 6 hold the core_clk registers and
chain 7 the ring_clk registers, so no chain crosses between the clocks, and no chain ends
on a synchronizer's first stage. ``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it.
The chain lengths are given in the following table.

=============  ====================================  ==============  ==============
Run            Source                                Chains 0 to 6   Chain 7
=============  ====================================  ==============  ==============
trial 25d      placement report (run 24)             895 to 896      87
run 23         placement report                      894 to 895      84
run 18         placement report                      894 to 895      84
run 14         placement report                      894 to 895      84
3a8e2f0        ``build/flow`` placement report       894 to 895      88
run 04         run record                            862 to 895
=============  ====================================  ==============  ==============

On run 18, run 23 and trial 25d, ``make check-scan`` on the final database shifted every
chain without an error (6,347 flops on runs 18 and 23, 6,354 on trial 25d, whose ring node
holds seven flops more); the 120 spare flops stay off the chains.

6.2 Shift protocol
------------------

A test sets ``test_mode`` to 1, which bypasses both reset synchronizers, and holds it there
for the whole test. Shifting sets ``scan_en`` to 1 and runs both clocks at 25 MHz. A full
load or unload takes as many core_clk cycles as the longest core chain, and chain 7 as
many ring_clk cycles as its own length. Since no chain crosses between the clocks, both may
come from one tester clock. ``scan_in`` may change from a rising edge on and must be valid
25% of the period after it. ``scan_out`` changes after a rising edge and is valid from 25%
of the period before the next one. ``scan_en`` also opens every clock gate through its
test enable, so every register shifts.

The ``shift`` mode is signed off. Capture cycles (``scan_en`` at 0 with ``test_mode`` at 1)
are not a mode of their own. The functional mode times the same register paths at 120 MHz,
except the resets, which reach the registers directly while ``test_mode`` is 1.

6.3 Tie-offs
------------

In functional operation the test pins are held as given in the following table.

==================  ============================================================
Pin                 Functional operation
==================  ============================================================
``scan_en``         0
``test_mode``       0
``scan_in[7:0]``    unread, tied to 0
``scan_out[7:0]``   toggles with the chains' last registers, may be left open
==================  ============================================================

The SRAMs' BIST ports are tied inside the block: ``sram_512x64`` holds every A_BIST input
at 0 and A_DLY at 1, and no BIST pin reaches the block's edge. The calibration SRAMs
(``calib0`` to ``calib4``) can be written and read back over the ring with ``COEF_WRITE`` and
``COEF_READ``. The view SRAMs are reached only through the stream.


7 Placement and routing around the block
========================================

The LEF abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole block, and holds
only the supply pins on TopMetal2. The chip must route no signal over the block, and
routes its grid over it only on TopMetal2, on the block's straps. The chip keeps a
placement halo of 10 um on the north, east and south edges, so that each pin can be
reached straight from outside. On the west edge the link receiver abuts, as the input
budget assumes.

The abstract carries no antenna areas, so the chip's antenna check cannot see the gates
and drivers behind the block's pins. Every input pin drives one buffer beside it and every
output is driven by one, and the chip puts an ``sg13g2_antennanp`` beside each input of the
block and beside each gate that the block drives.


8 Hand-off views
================

``make views`` builds the hand-off views from the final database into
``build/flow/views``, one OpenROAD session for each corner, each mode and the abstract. They
are given in the following table.

=========================  =========================================================  ======================
File                       Content                                                    Corner or mode
=========================  =========================================================  ======================
``vpd.gds``                full layout, SRAMs included, copied from the GDS stage
``vpd.lef``                abstract: signal pins, supply pins on TopMetal2,
                           obstructions on Metal1 to Metal5 and TopMetal1
``vpd_slow.lib``           timing model of the ports, at the conditions of 3.2        slow_1p08V_125C
``vpd_typ.lib``            same                                                       typ_1p20V_25C
``vpd_fast.lib``           same, with the kit's SRAM view at -55 C                    fast_1p32V_m40C
``vpd.v``                  logical netlist with the scan chains, tie cells and
                           antenna diodes, without filler
``vpd.physical.v``         every instance, filler included, with supply pins
``vpd_slow.spef``          parasitics extracted by OpenRCX, capacitance scaled        slow (1.12)
``vpd_typ.spef``           same                                                       nominal
``vpd_fast.spef``          same                                                       fast (0.88)
``vpd_func.sdc``           the block's constraints as read, with the reference        ``func``
                           registers of the port budgets resolved
``vpd_shift.sdc``          same                                                       ``shift``
``vpd.pins``               every pin with its edge, order, direction, layer and
                           position, then the supply straps
``vpd.port_timing.txt``    model against the block's own timing, every interface      slow, typ, fast
``vpd.sha256``             checksums of the views and of the database they came from
=========================  =========================================================  ======================

The kit has no tap cell and the flow places no decap, so filler is the only cell left out of
the logical netlist. The SPEF is the flow's own extraction with the kit's nominal rules,
not sign-off's. The views' own port timing is measured by ``make views-timing``, each
corner and mode in a session of its own with the kit's Liberty, ``vpd.v``, the view's SPEF
and ``vpd_func.sdc`` or ``vpd_shift.sdc``. On trial 25d it lies within 104 ps of
sign-off's port timing in both modes, at the worst figure of every port group and at every
port where sign-off lists the same endpoint; where sign-off lists another endpoint for a
port, the two figures belong to different paths and are not compared (eight of the 18
``ring_in_*`` port checks in each corner and mode). The difference comes from the kit's
Liberty, which gives input pins a capacitance range, whose upper bound OpenSTA takes on
late paths and lower bound on early ones, while the Liberty that sign-off reads gives one
value. The largest difference is on ``ring_in_*`` setup, 103.5 ps at slow, 74.1 ps at
typical and 58.7 ps at fast, whose chain of small gates the kit's Liberty loaded 5 to 11%
more on run 18v; on trial 25d the kit's cell Liberty alone, on sign-off's own database,
takes 117.2, 84.4 and 66.2 ps off that setup slack (section 3).
The Liberty model follows the views within 0.1 ps on every setup, hold and late
clock-to-output arc. Inside the block the kit's Liberty reads less setup slack than
sign-off's (trial 25d: +0.095 against +0.389 ns with sign-off's own parasitics; run 23:
+0.054 against +0.361 ns), so a chip
that times the views flat should expect that much less.

The SDC files are resolved copies without comments. The commented sources, with the reason
of every exception, are the mode files in ``constraints/``. The flow's technology set-up,
cell lists, RC table and stage margins are handed over with the views, as the baseline for
the chip's other SG13G2 blocks. They are described in the SG13G2 Flow Baseline.


9 Spare cells and metal-only changes
====================================

From release 1.4 the block carries 96 groups of spare gates and 15 groups of eight spare
flip-flops in its base layers, placed and fixed by the placement stage (specification,
section 6.5). Every spare is named ``spare_gNNN_<kind>`` or ``spare_fNN_flop<k>``, with its
group's tie cells ``spare_gNNN_tielo<k>``, ``spare_fNN_tielo<k>`` and ``spare_fNN_tiehi0``. The
leaf buffer of each flop group is ``clkspare_fNN``. ``make spare-report`` lists every spare by
kind, name and place, its tie-off and the coverage, from the final database.

A functional change after release 1.4 is made in the metal layers alone, as a release of
its own on this release's database, in outline as follows. On trial 25d, the release run
of 1.6, the final database's sha256 is
``15e8507a2511e477ae0f78816303db8618b888b756c728c6239607bdb156d00e`` and the GDS's
``b468816c72b7222ed1abe28fd31b14f4cdf52b8b46ff9e688f5dc8ead2201a9a``
(``runs/25_release.rst``, section 3); ``make spare-report`` on it writes the listing of
every spare by group, kind, name, cell, place and orientation
(``build/rc/spare_report_8_final.cells.txt``).

1. Rebuild the final database and GDS from the release commit (``make gds``) and check
   that ``8_final.odb`` and ``8_final.gds`` have the sha256 that the release record gives
   (``make repeat-check`` shows that the final and GDS stages repeat byte for byte).
2. Put any RTL or test change as a patch in ``eco/``, synthesize the patched RTL, and list
   the changed registers' fan-in cones.
3. In a script on ``8_final.odb``, pick for each new gate the nearest spare of its kind
   from the spare report, disconnect its inputs from its group's tie net and connect them
   and its output to the functional nets. A spare flop is already clocked and balanced on
   its own leaf; it is taken off its ties, connected, and stitched into a scan chain.
4. Route the changed nets incrementally (``global_route -start_incremental``, the edits,
   ``odb::dbWire_destroy`` on each touched net, ``global_route -end_incremental``,
   ``detailed_route``), with no placement step and no filler removal.
5. Sign the change off under its own configuration with the same limits and a
   ``[frozen]`` table that keeps placement, ports, pins and outline, so that only Metal1 to
   Metal5 and Via1 to Via4 may differ from this release's GDS. Standard-cell fillers, the
   spares' places, the power grid and every base layer stay as they are.

Hold and antenna misses that the change brings are repaired with the group's delay cell and
diodes, since no new cell can be placed.
