.. ------------------------------------------------------------------------------
.. 20_release.rst    Runs 20a and 20: spare cells, release 1.4
.. ------------------------------------------------------------------------------

=========================================
Runs 20a and 20: Spare Cells, Release 1.4
=========================================

Release 1.4 puts spare gates and flip-flops into the base layers, so that a later
functional change can be made in the metal layers alone (specification, section 6.5).
The spares are made by the placement stage after scan stitching and global placement
(``flow/spares.tcl``), tied through tie cells of their own, legalized and fixed. Run 20a
tried them from run 18's floorplan through the clock tree and global route. Run 20 is the
release run, from a clean checkout.

1 Trial
=======

Run 20a ran the placement stage of commit 37a59d4 on run 18's ``3_pdn.odb``, then the tree
and global-route stages, by hand in ``/var/cache/vpd-trial`` (8 threads to the tree, 4 for
global route). Its global placement equals run 18's, since the spares come after it. The
placement stage reported the following.

.. code-block:: text

   spares: 91 gate groups, 15 flop groups, 1636 cells with their ties

The first version counted the cells of the global placement where they stood, and cells
that global placement had left in the halos and over the SRAMs then asked for 18 flop
groups. Such a cell now counts at the nearest place where legalization can put it, which
gave 15. The trial's figures against run 18 are given in the following table. Clock power
is OpenSTA's estimate at the typical corner with placement parasitics and default
activity, not the workload's, and serves only to compare the two.

===================================  ===============  ===============
Figure                               Run 18           Run 20a
===================================  ===============  ===============
placed cells                         49,769           51,405
placed cell area um2                 822,634          846,046
setup WNS at placement ns            -0.039           -0.039
clock tree cells at the tree         1,345            1,366
hold cells at the tree               926              859
skew at the tree, slow ns            0.491            0.470
setup WNS at the tree ns             -0.030           -0.018
hold WNS at the tree, fast ns        +0.049           +0.043
clock power estimate mW              19.0             19.4
setup WNS at global route ns         +0.060           +0.127
hold WNS at global route, fast ns    +0.039           -0.025
hold cells at global route           1,213            1,231
global route wire m                  4.398            4.431
global route overflow                0                0
===================================  ===============  ===============

The placement density of each region is given in the following table (cell area over
row area).

================  ==========  ==========
Region            Run 18      Run 20a
================  ==========  ==========
channel A         34.7%       36.4%
channel B         43.4%       44.4%
north gap W-C     0.7%        1.9%
north gap C-E     0.0%        1.2%
middle gap W-C    39.5%       40.7%
middle gap C-E    41.3%       42.5%
south gap W-C     5.8%        9.0%
south gap C-E     3.5%        4.7%
================  ==========  ==========

The 15 new leaf buffers account for most of the 21 added tree cells. Hold cells at the
tree fell by 67 and rose by 18 at global route, where one endpoint
(``stream_in.position_column[9]``) was left at -0.025 ns with RSZ-0064, to be repaired by
the ECO stage on extracted parasitics. The spares' own instance power at default activity
was 0.21 mW in the leaf buffers and 0.64 mW in the spare flops. With every budget of the
release in reach (at most 1,400 tree cells, 1,300 hold cells and 15 mW of clock power),
the release run was started. The logic checks of sign-off (``structure`` and ``equiv``) passed
on the trial's tree database with the spares in, and the scan check and
``scripts/check_floorplan.tcl`` passed on its placement with 120 spare flops off the chains.

2 First release run
===================

Run 20b took commit 37a59d4 from a clean checkout, with an empty build folder, to the
hand-off views at 8 threads. Its spares had been placed at their groups' places and
legalized by the first detailed placement, and ``make spare-report`` on its final database
failed on the pin strip:

.. code-block:: text

   FAIL  keep_out               0 spares within 40 um of an SRAM, 12 within 20 um of the core edge
   spare_report: 14 passed, 1 failed

The groups had been kept 8 um inside the strip, half a group's width, and legalization
moved twelve cells of the six groups at the west and east ends by up to 7.5 um towards the
edge (``spare_g088_tielo0`` ended 12.5 um from it). Since commit 4b3c129 each group is
placed on sites and rows, wholly inside the legal part and clear of the other groups, and
fixed before any legalization, so that the logic is legalized around it. The gate reach was
lowered from 135 to 130 um at the same time for margin, which gave 96 gate groups in place of
91. No sign-off run was made on run 20b.
