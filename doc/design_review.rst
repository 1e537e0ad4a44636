.. ------------------------------------------------------------------------------
.. design_review.rst    Review findings on the plan and their fixes
.. ------------------------------------------------------------------------------

==================
VPD Design Review
==================

The plan was reviewed before any design work by reviewers who had only the requirements
and the plan. They worked concrete cases through it (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's hazards), recomputed its budgets, and reported only faults they could show.
The plan was then fixed. The bench runs named below are those of the top-level testbench
(workload, spacing, scans, core_reset, ring_reset, views, conditioning and ring). Runs of
the flow that have not happened yet are marked as such. The spare-cell plan of release 1.4
(DR-15 to DR-19) was reviewed in the same way against the flow of release 1.3 and the
figures of its run 18.


1 Review findings
=================

The findings, their fixes and the test or run that covers each are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The reciprocal's two dependent products share a multiplier. A second ray four
       cycles behind the first claims it in the same cycle and corrupts both rays.
     - Serious
     - A multiplier serves one step of one ray within CPR cycles of that ray's input bank,
       and dependent products do not share one (19 multipliers at CPR = 3).
     - Bench run spacing, with spacing of CPR to CPR + 3 cycles and every ray compared
       with the model.
   * - DR-2
     - The first view of a scan pairs with the last view of the previous scan, and a kV
       change at the boundary overwrites the newer view (8,192 wrong rays per scan). A
       coefficient write between a ray's seed and Newton reads mixes coefficients.
     - Serious
     - ``RESTART`` command. Coefficient requests are refused while a ray is in flight.
     - Bench run scans, with and without ``RESTART``, a write refused during streaming and
       one accepted between scans.
   * - DR-3
     - With a toggle handshake, a reset of either side alone executes a cleared or stale
       request, and the ring cannot tell that the core is in reset.
     - Serious
     - Four-phase level handshake, payload registers without reset, and each domain's
       reset state synchronized into the other.
     - Bench runs core_reset and ring_reset (each reset alone with a request pending,
       after odd and even request counts, a request in the first cycle after each reset)
       and ring.
   * - DR-4
     - For views L H L L H L, view 4 overwrites view 3, view 2 is sent twice and view 3
       not at all.
     - Serious
     - A kV repeat clears both received states and is counted. Output resumes two views
       later.
     - Bench run views.
   * - DR-5
     - A view cut at 2,000 samples sends 2 x 2,096 stale rays unflagged, sample 4,097
       wraps onto channel 0, and a dropped sample leaves a stale channel.
     - Serious
     - Positions saturate and advance over dropped samples. A view that is short, long or
       has a dropped sample is faulty, which flags all rays that use it.
     - Bench runs views and spacing.
   * - DR-6
     - The Newton step (about 0.25 mm\ :sup:`2`) fills 0.325 mm\ :sup:`2` of channel B
       east of column C to 80% at synthesis and about 94% after repair, while channel A
       is 8% full.
     - Serious
     - The view buffer moves into a narrow channel A (about 180 um), the solver takes
       channel B (about 560 um), and the Newton step spans columns C and E. Region
       densities are checked before the outline is frozen.
     - Run 02: channel A 33%, channel B 41%, middle-row gaps 41% and 46%, worst paths
       through the gaps at +1.7 and +0.9 ns.
   * - DR-7
     - A placed WNS of -0.30 ns passes the 5% placement gate, yet every checkpoint must
       carry a margin no smaller than its slack loss to sign-off.
     - Serious
     - The 5% gate applies to the trial netlist only. Each checkpoint then carries a
       margin no smaller than its loss, met in the sign-off run.
     - Stage-margin script on run 14 against sign-off's own WNS (+0.296 ns): every
       checkpoint meets its margin (synthesis +1.139 against +0.95 ns, placement -0.039
       against -0.23, tree -0.093 against -0.28, global route +0.158 against -0.03), and
       every margin covers the run's loss. Run 08 missed the earlier floor of zero.
   * - DR-8
     - The latency table gave 35 cycles, leaving out phase spreading and the two product
       stages.
     - Minor
     - Schedule written phase by phase, L = 45 at CPR = 3.
     - All bench runs check L on each ray, and workload reports the latency figure.
   * - DR-9
     - SRAM input hold understated (A_ADDR up to 1.38 ns at slow), the clock advance
       described backwards, and no hold cells budgeted.
     - Minor
     - Figures taken from the kit's Liberty, the advance eases input hold, and about 1,300
       hold cells are budgeted.
     - Runs 03 and 04: hold met at both corners after the tree and at sign-off
       (+0.029 ns), with 525 hold cells. Run 14: hold +0.094 ns at sign-off
       (+0.069 ns with the kit's Liberty) with 2,048 hold cells (748 over the budget), SRAM
       advance 0.291 to 0.513 ns at slow, input hold at the SRAM pins 0.075 ns or more at
       fast. Run 18 (release 1.3 tree, hold repaired to 0.05 ns): hold +0.035 ns at
       sign-off (+0.010 ns with the kit's Liberty) with 1,252 hold cells (within the
       budget, 396 of them at SRAM inputs and 657 on scan shift paths), SRAM advance 0.256
       to 0.463 ns at slow, input hold at the SRAM pins 0.051 ns or more at fast.
   * - DR-10
     - An asynchronous clear of the registers that drive A_MEN and A_WEN can land in the
       SRAM's setup and hold window and corrupt a word.
     - Minor
     - Those registers have no reset input and are cleared from the synchronized reset.
     - Bench run core_reset, with a reset in mid-stream and during a coefficient load and
       the SRAMs read back.
   * - DR-11
     - In ``shift`` the synchronizer bypass sends the raw resets to all registers, so the
       reset crossing check cannot pass there.
     - Minor
     - The reset crossing entry applies in ``func``, and ``shift`` has a separate entry with
       its reason.
     - Run 04: sign-off crossing check passes in both modes; the scan shift simulation
       passes through the bypass on the final database.
   * - DR-12
     - The determinant is negative for every ray with water and iodine ordered against
       low and high kV.
     - Minor
     - The reciprocal and the ill test use the magnitude and keep the sign.
     - Bench run conditioning, with realistic coefficients and near-zero determinants of
       either sign.
   * - DR-13
     - The traffic between the channels left out high-kV writes, coefficient writes,
       configuration values and status events.
     - Minor
     - Each crossing is listed with direction and width.
     - Run 02: 59 nets cross the C-E gap, 40 the W-C gap, and 60 span no gap and cross a
       middle-row SRAM on Metal5.
   * - DR-14
     - The placed count is near 34,000 to 35,000 at CPR = 3 once multipliers, fanout
       buffers and hold cells are counted.
     - Minor
     - CPR is chosen on placed counts.
     - Runs 01 and 04: 47,053 cells at synthesis, 47,057 placed at CPR = 3 (the nearer
       to 32,000; CPR = 2 gives 53,598 at synthesis).
   * - DR-15
     - Spare flops fail the scan checks either way. On a chain, stitching connects a
       spare's output and its tied scan enable loads data in shift. Off the chains, both
       chain checks fail every scan flop on no chain, and a spare with a tied clock stops
       the stitching.
     - Serious
     - Spare flops are made after stitching and stay off the chains. ``trace_chains.py``
       and ``scripts/check_floorplan.tcl`` pass over them by name, print their count and
       fail a spare that a chain takes.
     - ``make check-scan-off-chain`` and ``make check-floorplan-off-chain``, each failing
       on a functional flop bypassed on its chain; both checks pass on the trial and the
       release run with 120 spare flops off the chains.
   * - DR-16
     - ``dont_touch`` is the wrong guard at three stages. ``global_connect`` passes over
       kept cells, ``remove_idle_clock_buffers`` deletes every unloaded
       ``sg13g2_buf_4/8/16``, and ``share_ties`` destroys and regroups every tie cell.
     - Serious
     - Supplies are connected first, the spares' own ties are made after ``share_ties``,
       which also skips ``spare_*``, and the tree's idle-buffer removal and the ECO split
       skip spares by name.
     - ``make spare-report`` on the trial's tree database and on the release run's final
       database.
   * - DR-17
     - The 150 um coverage cannot be met in the regions first named. The south gaps hold
       the scan ports and their buffers 189 um from channel B, and a pin zone read as a
       whole gap leaves no legal site.
     - Serious
     - Gate groups stand in every region that ``floorplan_regions`` names, with a pin strip
       of 20 um along the core edge.
     - The spare report's coverage on the release run.
   * - DR-18
     - Spare flops scattered on the register tree break the tree and power budgets.
       Coverage of every kind at 150 um needs 50 to 100 flop sites, each an isolated leaf,
       against 31 tree cells of headroom; each flop's clock pin costs about 2.6 uW and each
       leaf buffer about 17 uW.
     - Serious
     - Flops in groups of eight on leaves of their own, at least 12 groups, within 400 um of
       every cell. A tree trial from run 18's placement gives the costs before the release
       run.
     - Trial run 20a (``runs/20_release.rst``): 15 flop groups, 1,366 tree cells and 859 hold
       cells at the tree against run 18's 1,345 and 926. Release run 20: 1,387 tree cells
       and 1,251 hold cells (budgets 1,400 and 1,300, met), clock power 11.25 mW; the
       spares' own power is 0.824 mW and the workload rose 1.09 mW over run 18 against the
       release's budget of 1.0 mW, which was missed. Release run 23
       (``runs/21_release.rst``), with the tree's root and delay buffers of
       ``sg13g2_buf_8`` and the ECO stage's removal of unneeded hold cells: 1,371 tree
       cells, 1,134 hold cells, clock power 10.02 mW, spares' own power 0.828 mW, and the
       workload 0.20 mW below run 18 (``make clock-power``, item ``workload_rise``).
   * - DR-19
     - A metal-only change could repair neither hold nor antennas, because the delay cells
       and the antenna diode are on the don't-use list and the flow adds them only as new
       cells.
     - Minor
     - Each gate group holds a delay cell and two diodes under a spare-only exception to
       the don't-use list.
     - The spare report lists them by group.


2 Further cases
===============

A second reading of the plan found five further cases, which the design now handles. They
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC-1
     - A core reset during a calibration write can corrupt another column. The SRAM address
       and WEN registers have no reset, but their sources do and clear at different times
       across the reset tree.
     - Serious
     - The core reset is synchronized for assertion too. A_MEN is blocked first and the
       domain is reset one cycle later.
     - Bench run core_reset, with a reset during a coefficient load and all other columns
       read back unchanged.
   * - RC-2
     - After a core reset in mid-view, the rest of that view can be paired as a valid view.
     - Serious
     - All samples are discarded until one with ``in_view_start`` arrives, and only a view
       whose start was seen can be received.
     - Bench run core_reset.
   * - RC-3
     - A view of 4,097 samples rewrites channel (7, 511) and sends a second ray, and a row
       of 511 samples leaves a stale channel, both without a flag.
     - Serious
     - Samples beyond column 511 or row 7 are counted but neither stored nor sent. A row
       or view of the wrong length makes the view faulty, which flags all rays that use
       it.
     - Bench run views.
   * - RC-4
     - Dropping the first sample of a view removes the view boundary from the east stream.
     - Serious
     - The markers of a dropped sample act on the position and view state and are carried
       to the next accepted sample, whose ray shows them and is flagged stale.
     - Bench runs spacing and views.
   * - RC-5
     - After a short core reset, a request answered as not accepted can still be carried
       out.
     - Serious
     - The core shows its reset to the ring until the ring has seen it: each core reset
       takes a tag that only an echo made by the ring after it has seen this reset, with
       its request line low, can match, and the core takes no request before then
       (specification, section 5.5).
     - The core_reset run's short-reset check (48 core resets of two to four cycles around
       the B5 of a CFG_WRITE); the node bench ``make check-ring-reset`` (CFG_WRITE,
       COEF_WRITE and RESTART, resets close together, synchronizers that resolve at random).
