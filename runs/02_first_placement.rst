.. ------------------------------------------------------------------------------
.. 02_first_placement.rst    Run 02: first placement, adders and crossing bounds
.. ------------------------------------------------------------------------------

=====================================================
Run 02: First Placement, Adders and Crossing Bounds
=====================================================

The first three placements of the full design (slow corner, scan flops, clock gates, 5%
derate, 250 ps setup uncertainty, ideal clocks) decided two fixes in synthesis and
constraints and one in placement. The figures come from ``reports/4_place.groups.txt``
of each build.

Cause 1. The worst path ran from ``newton.step_bank`` through 30 alternating
``nor2``/``inv`` stages into ``newton.out_water``. ABC had turned the update adder into a
ripple chain::

    newton.step_bank.q[33]$_SDFF_PP0_/Q   0.369
    _42484_/Y (sg13g2_nor2_1) ... _42526_/Y (sg13g2_nor2_1)   7.329
    newton.out_water[7]$_DFF_P_/D   11.769    slack -4.049

Fix: synthesis maps the adder carry chains with Kogge-Stone prefix trees before ABC. Cell
count rose by 4%.

Cause 2. About 7,100 endpoints (SCE, RESET_B and some D pins) failed by up to 4.4 ns in the
path-delay group. ``scan_en`` and ``test_mode`` carried a second input delay on
``ring_clk``, so the bound ``set_max_delay -from ring_clk -to core_clk`` also covered the
mode ports. Fix: the ring-to-core bound now starts at the ``ring_clk`` registers only, and
the mode ports have one budget on ``core_clk``.

Cause 3. With the constraints fixed, repair left -1.1 ns in the Newton tail. Fix:
timing-driven global placement at a target density of 0.65.

The before-and-after figures are given in the following table.

======================  ==============  ==============  ==============  ==============
Figure                  first           Kogge-Stone     bounds fixed    timing-driven
======================  ==============  ==============  ==============  ==============
Build folder            build/flow      build/flow_ks   build/flow_p1   build/flow
core_clk WNS (ns)       -4.049          -2.259          -1.115          -0.051
core_clk TNS (ns)       -234.7          -81.2           -31.2           -0.19
Path-delay WNS (ns)     -4.43           -4.43           +2.83           +3.44
Violating endpoints     7,440           7,202           64              7
Placed cells            45,702          47,460          47,966          47,966
Utilization             54.3%           54.4%           54.3%           54.3%
======================  ==============  ==============  ==============  ==============

The last column is commit 300a729 with the RTL of the working tree. From a clean clone of
that commit the placed WNS is -0.004 ns (one endpoint), inside the gate of -0.42 ns.

The densities of the floorplan regions at placement (``reports/4_place.regions.txt``)
are given in the following table. Channel B holds the solver and stays below 42%.

===================  =======
Region               Density
===================  =======
Channel A            30.5%
Channel B            41.7%
Middle gap W-C       40.5%
Middle gap C-E       44.2%
North gaps           0.0 to 0.7%
South gaps           2.2 to 4.2%
===================  =======

The worst paths through the middle row's gaps (DR-6, DR-13) have positive slack: a
``test_mode`` buffer path to ``view_buffer.address`` through the W-C gap at +1.7 ns, and
the ``calib3`` capture through the C-E gap at +0.92 ns. ``reports/4_place.channel_nets.txt``
lists 59 nets between the channels through the C-E gap and 40 through the W-C gap, and 60
more that span no gap and must cross a middle-row SRAM on Metal5 or detour.

Not checked at this stage: hold, clock tree, routing.
