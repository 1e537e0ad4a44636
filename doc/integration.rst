.. ------------------------------------------------------------------------------
.. integration.rst    Notes for integrating the VPD block into the chip
.. ------------------------------------------------------------------------------

========================
VPD Integration Notes
========================

The VPD block is a hard macro, module ``vpd``, with nine SRAMs inside. The chip places one
block per sector, four per chip, and joins them on its configuration ring. The outline is a
rectangle of 2,824.80 um by 1,425.06 um (die, 4.026 mm2) with its long side west to east,
fixed at RTL freeze. The core is 2,804.64 um by 1,402.38 um. Pin positions are given by the
pin order file among the hand-off views. The function, ports and
registers are given in the VPD Block Specification and the VPD Block Interface.


1 Ports and budgets
===================

All outputs of the block are driven by registers, and all data inputs go straight into
registers beside their pins. The budgets that the block is closed against, and that
the chip must meet on its side, are given in the following table.

======================  =====  ========  ====================================================
Ports                   Edge   Clock     Budget on the chip's side
======================  =====  ========  ====================================================
in_*                    west   core_clk  data at the pin by 3.3 ns after the clock edge,
                                         driven like sg13g2_buf_4 (the link receiver abuts)
out_*                   east   core_clk  4.2 ns before the clock edge for the wire and the
                                         framer's setup, at most 50 fF on each pin
ring_in_*               north  ring_clk  data at the pin by 16 ns after the clock edge
ring_out_*              north  ring_clk  16 ns before the clock edge, at most 20 fF
scan_in*, scan_out*     south  core_clk  25% of the period on each side, 20 fF on outputs
                               ring_clk
core_clk, ring_clk      north            driven like sg13g2_buf_8
core_rst_n, ring_rst_n  north            driven like sg13g2_buf_4, asynchronous
scan_en, test_mode      south            driven like sg13g2_buf_4, static in each mode
======================  =====  ========  ====================================================

The Liberty model gives the block's clock insertion delay. The chip's clock tree must
balance it against the link receiver, the output framer and the neighbouring ring nodes.


2 Clocks
========

The chip must supply the clocks given in the following table. The uncertainties are those
the block is closed with, so the chip's jitter and skew at the block pins must fit within
them.

=========  ==========  ==========  ==================  ===============================
Clock      ``func``    ``shift``   Setup uncertainty   Notes
=========  ==========  ==========  ==================  ===============================
core_clk   120 MHz     25 MHz      0.25 ns             must run during a core reset
ring_clk   25 MHz      25 MHz      1.0 ns              shared with the other units,
                                                       asynchronous to core_clk
=========  ==========  ==========  ==================  ===============================

The block clocks its SRAMs about 0.4 ns ahead of the surrounding registers inside its clock
tree. Nothing of this is seen at the pins.


3 Resets and modes
==================

Both resets are active low and can be asserted alone, in any order and in the middle of
traffic. Their requirements are given in the following table.

============  ==================================================================================
Reset         Requirement
============  ==================================================================================
core_rst_n    synchronized for assertion and release inside the block, so core_clk must run
              while it is low, for at least two core_clk cycles
ring_rst_n    asserted at once, released through two ring_clk stages, so ring_clk must run for
              the release
============  ==================================================================================

At power-up both resets must be held low while both clocks run. The SRAM contents survive
either reset, so the calibration must be loaded after power-up but not after a reset.

The mode pins are static. ``scan_en`` and ``test_mode`` are tied to 0 for functional
operation and set to 1 for scan shift, in which both clocks run at 25 MHz and the reset
synchronizers are bypassed.


4 Ring position
===============

The block is one node of the chip's ring and adds one ring_clk cycle of delay to each
byte. It holds no address, so its position is set only by the order of the ring. With
nodes numbered from 0 after the ring source, a frame for node i carries B0 = i.
On a ring of N nodes it returns with B0 = 0xFF - (N - 1 - i), or with B0 reduced by N if no
node executed it. A frame passes the whole ring in N ring_clk cycles plus the wire delay.


5 Supplies
==========

The VDD and VSS pins are the horizontal TopMetal2 straps of the block's grid, and the chip
connects its grid to them on TopMetal2. The block uses all layers up to TopMetal2, so no
chip signal may be routed over it.

The static IR drop limit of the block is 3% of the supply on each rail, measured from its
TopMetal2 pins with the pins taken as ideal. In a hierarchy the IR-drop limit is shared
between the levels, because their drops add. The chip's grid, from the pads to the block's
pins, may therefore lose only the chip's limit less the block's 3%.


6 Hand-off views
================

The Makefile builds the hand-off views from the routed database of the block. They are
given in the following table.

================  ==============================================  =================================
View              Content                                         Corners or modes
================  ==============================================  =================================
GDS               full layout, SRAMs included
LEF               abstract with pins, supply straps and
                  obstructions on all layers
Liberty           timing model of the ports                       slow_1p08V_125C, fast_1p32V_m40C
Netlist           gate-level Verilog with the scan chains
SPEF              parasitics extracted by OpenRCX                 one per corner
SDC               constraints of the block                        ``func`` and ``shift``
Pin order         each pin with its edge, layer and position
================  ==============================================  =================================

The kit has no fast SRAM view at -40 C, so the fast Liberty of the block uses the kit's
SRAM view at -55 C. The flow's technology set-up, cell lists, RC table and stage margins
are handed over with the views, as the baseline for the chip's other SG13G2 blocks.
