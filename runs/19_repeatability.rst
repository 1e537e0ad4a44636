.. ------------------------------------------------------------------------------
.. 19_repeatability.rst    Run 19: repeatability of the final and GDS stages
.. ------------------------------------------------------------------------------

=====================================================
Run 19: Repeatability of the Final and GDS Stages
=====================================================

The final stage places the filler cells on the routed database and writes the final
database, DEF and netlist, and the GDS stage merges the DEF with the kit's cell layouts.
Run 19 built both stages twice from run 18's routed database, ``7_1_eco.odb`` of the
release run of 1.3 (commit 7396e95, sha256 25230709...), and compared the bytes of
``8_final.odb``, ``8_final.def``, ``8_final.v`` and ``8_final.gds``. The frozen check of a
later release compares with these files, so each must repeat exactly.

1 Procedure
===========

``make repeat-check`` copies the routed database and the technology set-up of
``FLOW_BUILD`` into ``build/repeat/first`` and ``build/repeat/second``, and runs the flow's
own ``final`` and ``gds`` rules in each folder, one after the other, at 8 threads. The
sub-make marks the copied database as old (``-o``), so no stage before ``final`` can be
remade. ``scripts/repeat_check.py`` then compares the sha256 of the four files and fails
on any difference or on a missing or empty file. The flow's own files are reported beside
them and fail nothing.

Every stage input of the final stage (scripts, constraints, RC tables, technology set-up,
``NUM_CORES=8``) had the same digest as in run 18's stamp. The six builds of the check
took 49 to 60 s each, of which the final stage took about 40 s (filler placement, writing
and the flow's own extraction) and the GDS stage about 11 s. One check took 1 min 44 s
to 1 min 54 s.

2 Cause
=======

Before the fix (commit d487772, folder ``build/before``) the database, DEF and netlist
were equal in both builds and equal to run 18's, and the GDS differed, as in the following
lines of the check:

.. code-block:: text

   8_final.gds    first      64753924           19  b5078f9aa7c8050054b2ab1679659c2b...  DIFFERS   differs
                  second     64753924           19  8b506fc1b26526ae764e0460b31c144c...
                  844 of 64753924 bytes differ, sizes 64753924 and 64753924
   FAIL  repeat  1 of 4 files differ between build/before/first and build/before/second

A GDSII library header (BGNLIB) and every cell header (BGNSTR) hold a modification and an
access date, and KLayout writes the time of writing into both by default. The GDS holds
210 cells, so 211 records differed. The builds were a minute apart, so only the low bytes
of the minute and second fields of both dates changed (4 bytes a record, 844 bytes).
A record-by-record reading of both files found the other 6,814,541 records equal.

3 Fix
=====

``flow/gds.py`` writes the GDS with ``gds2_write_timestamps`` off, which gives every date
field the value zero (commit 460bb1c). The layout is not changed. The new GDS has the same
size as run 18's and the same 6,814,752 records, and differs from it only in the 211 date
records, which are now zero. KLayout's layout compare (``pya.LayoutDiff``) of run 18's GDS
against the new one found both with 210 cells and equal in every cell, instance and shape
(459,468 shapes).

The final stage needed no change. Filler placement, ``write_db``, ``write_def`` and
``write_verilog`` gave the same bytes in every build.

4 Result
========

The two builds after the fix are given in the following table, with run 18's own file
for comparison.

.. list-table::
   :header-rows: 1
   :widths: 12 10 66 8 8

   * - File
     - Bytes
     - sha256, first and second build
     - Builds
     - Run 18
   * - ``8_final.odb``
     - 97,594,076
     - afe62118ba1804896442d46120b2e47cfa6f42a39c0d790eed9bb6409c059cf4
       afe62118ba1804896442d46120b2e47cfa6f42a39c0d790eed9bb6409c059cf4
     - same
     - same
   * - ``8_final.def``
     - 64,963,593
     - 8102b8244c223f5cef1f94f45a365558901de49cf547866399234b7747180d9d
       8102b8244c223f5cef1f94f45a365558901de49cf547866399234b7747180d9d
     - same
     - same
   * - ``8_final.v``
     - 6,557,732
     - 5508727ffb4c5b56d7ef506aad04882c0653bca9b15a8486ea617e0f54afc50f
       5508727ffb4c5b56d7ef506aad04882c0653bca9b15a8486ea617e0f54afc50f
     - same
     - same
   * - ``8_final.gds``
     - 64,753,924
     - c3dd9329d8feb28a0d299b898dc56d91e639507202dea69d274e6795444c493f
       c3dd9329d8feb28a0d299b898dc56d91e639507202dea69d274e6795444c493f
     - same
     - dates only

The change is summarized in the following table.

=============  ==============================  ==============
File           Before the fix                  After the fix
=============  ==============================  ==============
8_final.odb    same                            same
8_final.def    same                            same
8_final.v      same                            same
8_final.gds    844 bytes differ (dates)        same
=============  ==============================  ==============

Two further builds gave the same four files as the first: one at ``NUM_CORES=4``
(``build/repeat/threads4``) and one at 8 threads held to four CPUs with ``taskset -c 0-3``
(``build/repeat/pinned``). The filler placement (113,012 cells) therefore does not depend
on the thread count. ``NUM_CORES`` stays a stage input, so a make with another count still
reruns every stage.

``make repeat-check-case`` must reject a DEF with one byte changed
(``tests/cases/repeat_def_byte.sed`` makes the die 1 nm taller). It did:

.. code-block:: text

   8_final.def    first      64963593          126  8102b8244c223f5cef1f94f45a365558...  DIFFERS   -
                  second     64963593          126  1fdc4dd35885c3af6e2f302a3d82b871...
                  1 of 64963593 bytes differ, sizes 64963593 and 64963593
   FAIL  repeat  1 of 4 files differ between build/repeat/first and build/repeat/case
   repeat check rejects a DEF with one byte changed

5 Open points
=============

The final stage's three SPEF files (``8_final.nom.spef``, ``.slow.spef`` and
``.fast.spef``) are not in the check. They differ between builds only in the ``*DATE``
line that ``write_spef`` writes. They serve the flow's own timing report and are not a
hand-off view, so the date was left. Note that it must not be removed in
``flow/extraction.tcl``, which is an input of every physical stage's stamp, because a
change there reruns the whole flow. The timing,
electrical and stage reports of the final stage and the layout picture were equal in both
builds.

Not run: the hand-off views (``make views``), whose SPEF, Liberty and LEF were not built
twice, and sign-off, which was not needed since the final database equals run 18's byte
for byte. The flow folder's own ``8_final.gds`` is still run 18's, with its dates. The next
``make gds`` there reruns the GDS stage alone, since ``flow/gds.py`` changed, and gives the
file c3dd9329... above, and the views' ``vpd.gds`` follows it.
