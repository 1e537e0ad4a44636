.. ------------------------------------------------------------------------------
.. 14_release.rst    Runs 13b and 14: the antenna fix and the release run of 1.2
.. ------------------------------------------------------------------------------

=========================================================
Runs 13b and 14: Antenna Fix and Release Run of 1.2
=========================================================

Run 14 took commit 23a8b0f from a clean checkout (``/work/fresh``, its ``build/`` on
``/var/cache/vpd-run14``) through every stage to GDS and the hand-off views at 8 threads,
and the whole sign-off run with ``--record`` followed on its final database. Run 13b is
the trial of the same eco stage on run 13's routed database, which came first.

1 The antenna net
=================

Run 13 left one net over the antenna rule, ``resampler.product[17]``, at the scan input
``resampler.late_a[1]/SCD`` (Metal2 ratio 228.7 against 200). Its wires, read from the
final database, were the following:

- a 258 um Metal2 run up from y = 828 um to the scan input at y = 1,086 um;
- at its lower end a Metal3 jog to the driver ``resampler.product[17]`` and to a second
  Metal2 piece down to the inverter ``_52209_``;
- at its upper end a Metal4 run to six diodes at y = 1,138 to 1,170 um, the nearest place
  with room.

The Metal2 run joins the driver's diffusion only through Metal3, and the diodes only
through Metal4, so for the Metal2 piece neither counts, and the gate area of the scan input
alone carries it. Each diode round of the route and eco stages added a diode on Metal4,
which changed nothing, and jumpers and a fresh route of the net gave the same Metal2 run.

Commit 23a8b0f gives such a pin a driver of its own. At its start the eco stage runs
``check_antennas`` on the routed database, and each scan input (SCD or SDI) that is over a
ratio gets an ``sg13g2_buf_2`` beside the driver of its net, which drives that pin alone.
The wire to the pin then starts at the buffer's output diffusion. The buffer is placed and
routed with the stage's other new cells. Only scan inputs are taken, because their paths
are timed in shift mode alone, where setup has 19 ns to spare and the buffer's delay adds
to hold. A pin of another kind is left to the diodes, with a line in the log.

2 Run 13b
=========

Run 13b rebuilt the eco, final and GDS stages of run 13 at commit 23a8b0f in the same
folder (``/work/closing``), every earlier stage being kept by its stamp. The eco stage
added ``antenna_buf_0`` for ``resampler.late_a[1]/SCD`` and ended with no antenna violation
and no diode round (11 minutes). A whole sign-off run with ``--record`` on that database
(``/var/cache/vpd-run13/signoff/record``) passed every check but ``antenna``, which failed
only on the pending row ``vpd:antenna:nets`` that then had nothing left under it. Commit
fa3b782 removed the row.

3 Run 14
========

Run 14 started from a clean clone of commit 23a8b0f, with ``build/`` a new, empty folder,
and ran every stage at 8 threads, in 90 minutes to GDS (13:37 to 15:07 UTC): synthesis 1
minute, placement 3, clock tree 4, global route 10, detailed route 57 with three antenna
rounds, eco 12, final and GDS 2. The synthesis netlist and the floorplan, grid, placement,
tree and routed databases equal run 13's byte for byte; the global-route database differs
in its bytes, and every stage report equals run 13's to the last digit. The eco stage then buffered the same scan input as in run 13b and ended with no
antenna violation. Its database and those after it differ from run 13b's in their bytes
(run 13b's eco stage read the same inputs), while every figure of their stage reports and
of sign-off's layout and timing checks is the same. The views were built with ``make views``.

The whole sign-off run followed with ``signoff run signoff/vpd.toml --record -j 10 --out
build/signoff/record`` (64 minutes, DRC alone 61), and wrote
``runs/signoff.csv``. Then ``make kit-liberty``, ``make rc-correlation`` and
``make stage-margins`` were run on it. The commit that holds the record, eb6d0dc, was
taken from a clean checkout through ``make signoff`` with ``build/`` on run 14's folder,
to rebuild what had changed, which was nothing, and to run sign-off and every own script
again (section 4).

4 Results
=========

The figures of run 14's final database are given in the following table. Sign-off's
column is the whole run with ``--record``, and the kit's is ``make kit-liberty`` on the
same database.

================================  ====================  ==============
Figure                            Sign-off              Kit's Liberty
================================  ====================  ==============
Verdict                           SIGNOFF PASS, 30
Setup WNS func slow (ns)          +0.296                +0.138
Setup WNS func typ (ns)           +2.793                +2.794
Setup WNS func fast (ns)          +3.194                +3.194
Setup WNS shift slow (ns)         +19.214               +19.127
Hold WNS fast, both modes (ns)    +0.094                +0.069
Clock-pin slew, typ (ps)          80
Clock skew core_clk, slow (ns)    0.534
Port skew core_clk, slow (ns)     0.092
Cells added / resized / moved     72 / 2 / 0
Antenna nets over the ratio       0
DRC markers, LVS faults           0, 0
Static IR drop, worst rail        0.069% (VSS)
Workload power (mW)               40.0 (clock 19.3)
================================  ====================  ==============

The figures of the flow against release 1.1 (run 10) are given in the following table,
each from the run's own stage reports and sign-off record.

=======================  ===========  ===========
Figure                   Run 10       Run 14
=======================  ===========  ===========
Standard cells, routed   54,424       54,078
Hold cells               2,043        2,048
Clock tree cells (tree)  2,274        2,274
Idle buffers removed     0            310
Wire length (um)         3,468,096    3,469,125
Workload power (mW)      40.0         40.0
Clock power (mW)         19.3         19.3
=======================  ===========  ===========

The routed cells fell by 346, mostly from the idle buffers and the smaller repair at global
route. The hold cells rose by 5 and the wire length by 1,029 um (0.03%). Both moved with
the tree, whose gates now keep to their own taps, and with the repair at global route to
+0.15 ns. They were not traced cell by cell or net by net.

``make stage-margins`` on run 14's record gave the following table, in ns. Every
checkpoint meets the margin seeded from run 13, and equals run 13's figure.

==========  =======  =======  =======
Checkpoint  WNS      Loss     Margin
==========  =======  =======  =======
1_synth     +1.139   +0.843   +0.95
4_place     -0.039   -0.335   -0.23
5_cts       -0.093   -0.389   -0.28
6_grt       +0.158   -0.138   -0.03
sign-off    +0.296
==========  =======  =======  =======

``make rc-correlation`` gave 47.2% of 8,175 nets within 5% (mean stage-delay error -1.6%,
deviation 12.6%) and 905 of 1,000 endpoints within 150 ps (mean gap -3 ps, deviation
90 ps, largest +394 ps). Both targets stay open in ``signoff/pending``. ``make
implementation-report`` passed its eight items: SRAM clock advance 0.291 to 0.513 ns at
slow, core_clk skew 0.533 ns over 6,263 registers at slow, and 2,048 hold cells. ``make
check-scan`` on the final database traced eight chains of 894 to 895 flops and 84, and
shifted each without an error.

The mutant draw of the record caught 26 of 30 mutants (86.7%, at least 85%). Mutant 16, a
stuck-at-0 on bit 9 of ``seed.s1.unit[1].core.phase_register[0].held.q``, survived there,
while the record of run 13b and the clean-checkout ``make signoff`` found it equivalent
(27 of 30, 90%). The RTL, the bench and the draw were the same in the three runs, so the
verdict on that mutant varies between runs of the sign-off command; why was not found.

``make signoff`` from a clean checkout of commit eb6d0dc (``/work/release``, ``build/`` on
run 14's folder) ran from 16:47 to 18:07 UTC. It rebuilt no stage, every stamp matching,
and its sign-off run gave SIGNOFF PASS with 31 checks passed, the record among them
(``runs/signoff.csv`` compared), and rebuilt, levels and faults not applicable. Its summary
is the following:

::

    step                   exit  result   detail
    signoff                0     PASS     SIGNOFF PASS in build/signoff/vpd/report.json
    kit-liberty            0     PASS
    check-scan             0     PASS
    check-four-state       0     PASS
    rc-correlation         0     OPEN     open on the pending list: 2
    stage-margins          0     PASS
    implementation-report  0     PASS
    make signoff: not signed off, 1 of 7 steps short of PASS

Its kit-Liberty step (+0.138 ns setup, +0.069 ns hold), stage-margin table and RC
correlation gave the figures above to the last digit. Its mutant draw caught 27 of 30.

The continuous-integration run of the documentation commit that followed (``.ci/run``
from a clean clone of commit bada47f) failed on the mutant draw: 25 of 30 (83.3%, at least
85%), with mutants 16 and 25 left without a verdict. Their proofs, which end in 1.3 to
2.5 s in other runs, stopped after the bounded check under the sign-off command's CPU
limit of 20 s a proof. Commit 0c5eed5 sets ``patience = 3`` in ``signoff/vpd.toml``, which
multiplies every tool's time-out, as the command offers for a large design; a mutant run
with it gave 27 of 30. The release commit eb6d0dc was signed off without it.

5 Not run
=========

The views' own setup WNS was not measured. DRC density rules were not checked (sign-off
notes it). ``make signoff`` was run with ``build/`` on run 14's folder, so it rebuilt no
stage; a ``make signoff`` on an empty folder, which would run the flow again, was not run,
and run 14 itself stands for it. Why run 14's eco database differs in its bytes from run
13b's was not looked into.
