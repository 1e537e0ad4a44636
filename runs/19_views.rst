.. ------------------------------------------------------------------------------
.. 19_views.rst    Run 18v: hand-off views of run 18, both modes
.. ------------------------------------------------------------------------------

=================================================
Run 18v: Timing of the Hand-off Views of Run 18
=================================================

Run 18v rebuilt the hand-off views of run 18's final database (``8_final.odb``, sha256
afe62118...) with ``make views`` at 4 threads, and timed them against run 18's sign-off
record with ``make views-timing``. No stage of the flow before the views was run, and
sign-off was not run again. The views came from commit c072d41, whose ``flow/views.tcl``
writes the block Liberty at the conditions of section 2, and a rebuild after a change of
comments in ``flow/model_reading.tcl`` gave the same models byte for byte. The LEF, both netlists, the pin
order and both mode SDC files are byte for byte those of run 18, and the SPEF differ from
run 18's in their date line only, so the views' own port timing repeats section 10 of the
run 17 and 18 record to 0.1 ps.


1 Views in shift mode
=====================

``make views-timing`` now times the views in both modes. For each corner and mode one
OpenROAD session reads the kit's Liberty of that corner alone, ``vpd.v``, the corner's SPEF
and ``vpd_func.sdc`` or ``vpd_shift.sdc``, and a second session measures the early and late
clock arrival at sign-off's reference registers with sign-off's own Liberty, parasitics
and constraints of that mode. The shift mode is compared with ``timing/shift/<corner>_*``
of the record. Sign-off's shift record holds every item that the comparison reads (the
periods, the uncertainties, the port delays, the reference registers and the slacks), and
the reference arrivals measured again in shift give its recorded midpoints within 0.5 ps
(2.1883 ns at ``newton.n1.product[435]`` and 0.9578 ns at ``ring_node.readback[3]`` at
slow, as in ``func``).

The largest difference between the views and sign-off at any port of each interface is
given in the following table (ps, views minus sign-off, over the paths that sign-off lists).

======  =====  =========  ==========  =============  ==============  ==========
Corner  Mode   ``in_*``   ``out_*``   ``ring_in_*``  ``ring_out_*``  ``scan_*``
======  =====  =========  ==========  =============  ==============  ==========
slow    func   +25.9      -38.7       +99.9          -17.0           +35.6
slow    shift  +25.9      -38.7       +99.9          -17.1           +35.5
typ     func   +20.8      -29.8       +71.0          -12.0           -27.6
typ     shift  +20.8      -29.8       +71.0          -12.0           -27.6
fast    func   +17.8      -24.6       +54.4          -9.1            -22.1
fast    shift  +17.8      -24.5       +54.4          -9.1            -22.1
======  =====  =========  ==========  =============  ==============  ==========

Shift gives the func figures within 0.1 ps at every interface and corner. The port paths
and their reference registers are the same in both modes, and the figures count from the
clock edge, so the shift periods and scan budgets do not enter them. The views lie above
sign-off on late paths and below it on early ones because they are timed with the kit's
Liberty, whose pin capacitance ranges OpenSTA takes at the upper bound on late paths and at
the lower bound on early ones. At ``ring_in_data[0]`` the path runs through a chain of small
gates with short nets, where the pin capacitance is most of the load (section 3).


2 Block Liberty
===============

2.1 Cause
---------

Run 18's block Liberty read its port arcs up to 312.6 ps below sign-off at slow
(``scan_out[5]`` late). Three causes were measured on the slow corner, on the paths of
``in_kv``, ``out_valid`` and ``ring_out_data[7]``:

- ``write_timing_model`` leaves the SDC's derate out. A model written with the 5% derates
  set equals one written with them unset in every line but the library's name. The chip derates a delay arc
  itself, but its cell-delay derate does not reach a setup or hold arc, so ``in_*`` hold
  missed 164.8 ps at slow.
- The model was written without driving cells, because the writer counts a driving cell's
  delay into every arc of its port, and a clock port's into every arc. The clock pins
  were then at a zero transition. The first buffer of core_clk
  (``delaybuf_108_core_clk``, ``sg13g2_buf_16``) takes 0.096 ns there and 0.162 ns at the
  0.148 ns that ``sg13g2_buf_8`` gives at the pin.
- A chip reads a clock pin as a lumped capacitance (core_clk 0.1675 pF, most of it the
  wire from the pin to the first buffer). ``sg13g2_buf_8`` into it takes 0.102 ns, against
  0.086 ns into the block's extracted net, whose resistance shields part of the wire. With
  the wire's own delay counted inside the arcs as well, the chip's clock arrives 0.036 ns
  late at slow after derating.

The chip's reading of a model was measured in a session of its own
(``flow/model_reading.tcl``): the model in a wrapper with the block's ports, the SDC's
clocks, driving cells and loads on the wrapper's ports, and the SDC's 5% derate on cell
and net delays. Run 18's slow model, read so, was still up to 171.6 ps below sign-off
(``in_row_start`` hold).

2.2 Fix
-------

Each corner's session of ``make views`` now measures the transition that the SDC's
driving cell gives at every input, removes the driving cells and sets those transitions,
and writes the model. It then reads the model as the chip does, and moves every setup,
hold and late clock-to-output arc by what that reading misses against the block's own
timing under its SDC (the kit's Liberty and the corner's extraction). The clock-to-output
tables are moved at the nominal scale, which the chip derates. The model is read again
after the move, and ``vpd_CORNER.port_timing.txt`` gives both readings against the block.
At slow the largest moves were +0.203 ns on ``in_*`` setup, +0.132 ns on its hold and
-0.034 ns on ``out_*`` clock-to-output.

The conditions that the model assumes are stated in its header and in section 3.2 of the
VPD Integration Notes. They are given in the following table.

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

2.3 Before and after
--------------------

The largest difference between the block Liberty and sign-off at any port of each
interface is given in the following table (ps, model minus sign-off). "Arcs" is run 18's
model read at the SDC's loads without drivers or derate, as section 10 of the run 17 and
18 record compared it, in ``func`` only. "Read" is the same model read as the chip reads
it. "After" is run 18v's model read so, in ``func`` and in ``shift``.

======  =========  =========  ==========  =============  ==============  ==========
Corner  Model      ``in_*``   ``out_*``   ``ring_in_*``  ``ring_out_*``  ``scan_*``
======  =========  =========  ==========  =============  ==============  ==========
slow    arcs       -275.7     -306.4      -174.6         -250.9          -312.6
slow    read       -171.6     -11.4       -65.8          -29.7           -141.4
slow    after      +25.9      +36.8       +100.0         +16.0           +35.7
slow    shift      +25.9      +36.8       +100.0         +15.9           +35.6
typ     arcs       -154.5     -172.1      -90.1          -134.3          -174.6
typ     read       -92.4      +19.8       -40.1          -1.7            -81.9
typ     after      +20.8      +28.2       +71.0          +11.3           +27.1
typ     shift      +20.8      +28.2       +71.0          +11.2           +27.1
fast    arcs       -87.9      -99.9       -48.6          -70.0           -98.2
fast    read       -65.1      +21.2       -27.9          +14.7           -54.2
fast    after      +17.8      +22.9       +54.3          +8.4            +21.4
fast    shift      +17.8      +22.9       +54.3          +8.4            +21.4
======  =========  =========  ==========  =============  ==============  ==========

Every interface but ``ring_in_*`` now lies within 50 ps of sign-off at every corner and in
both modes. The remaining differences are those of the views (section 1), since the model
reads the views' own figures within 0.1 ps on every setup, hold and late clock-to-output
arc.


3 Residuals
===========

``ring_in_*`` setup stays 100.0, 71.0 and 54.3 ps above sign-off (slow, typ, fast) at
``ring_in_data[0]``, and is listed as a known residual in the check. The model is written
with the kit's Liberty, which binds, and follows the views there. The path to
``ring_out_data[7]`` was timed on the views with both Liberty files at slow. With sign-off's
Liberty its slack is 19.769 ns, sign-off's own 19.770 ns, and with the kit's 19.660 ns. The
first gates of the chain give most of the difference, as the following lines of the two
reports show (load in pF, delay in ns, the kit's first).

================  ===================  ===============  ===============
Pin               Cell                 Load             Delay
================  ===================  ===============  ===============
``_49071_/Y``     ``sg13g2_nor2_1``    0.0104 / 0.0094  0.2851 / 0.2704
``_49073_/Y``     ``sg13g2_nand2_1``   0.0203 / 0.0190  0.2896 / 0.2723
``_49074_/Y``     ``sg13g2_nor2_1``    0.0183 / 0.0171  0.3189 / 0.2987
``_49075_/Y``     ``sg13g2_inv_1``     0.0082 / 0.0078  0.1482 / 0.1401
``_49076_/Y``     ``sg13g2_nor2_1``    0.0119 / 0.0110  0.1936 / 0.1825
================  ===================  ===============  ===============

The loads are 5 to 11% higher with the kit's pin capacitance ranges, and these five gates
give 71 ps of the 109 ps. The check lets this residual pass only while the model stays
within 50 ps of the views at the same port.

The model holds one clock-to-output table for each output, taken from the latest path, so
its early clock-to-output lies later than the block's own earliest paths. On run 18v that is
up to 70.6 ps at ``out_iodine[10]``, 65.6 ps at ``scan_out[3]`` and 30.7 ps at
``ring_out_data[5]`` at slow (53.9, 50.3 and 21.3 ps at typ, 44.7, 40.4 and 16.2 ps at
fast). Against sign-off, whose early paths are later than the views', the largest is
+31.9 ps at slow, within the limit. The chip's hold checks at the receivers take 0.07 ns
off the model's early clock-to-output, as the integration notes state.


4 Checks and what was not run
=============================

``make views-timing`` ended with ``liberty: 72 checks, 0 failed, 6 known residuals, limit
50 ps`` and exit 0. ``make views-timing-case`` writes a slow model whose ``out_valid``
clock-to-output tables are 0.1 ns late (``tests/cases/liberty_out_valid_late.awk``) and
expects the check to fail on it. It did, with the following lines.

.. code-block:: text

   FAIL  liberty      func slow out_* late             +139.5 ps at out_valid, over 50 ps
   FAIL  liberty      func slow out_* early            +124.6 ps at out_valid, over 50 ps

Not run: the flow's physical stages, sign-off, ``make kit-liberty`` and a flat chip-level
timing with the model in a real chip netlist. The model was read only with the SDC's
drivers, and was not characterized for weaker ones. The reset arcs and the ring_clk arcs
of ``scan_en`` and ``test_mode``, which the block bounds with ``set_max_delay``, are left as
written and are not compared.
