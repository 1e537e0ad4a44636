.. ------------------------------------------------------------------------------
.. interface.rst    Ports, stream rules, ring commands and registers
.. ------------------------------------------------------------------------------

=======================
VPD Block Interface
=======================

The VPD block takes one sample per ray slot on its west port and sends one ray per
accepted sample on its east port, a fixed number of core cycles later. Configuration,
calibration and status pass through a ring node on a separate clock. This document gives
all that can be seen at the ports and registers. Function, formats and timing are
given in the VPD Block Specification.

``CYCLES_PER_RAY`` (written CPR) is the parameter of module ``vpd``, 2 or 3, with 3 as the
default. L is the fixed latency, 45 core cycles at CPR = 3 and 41 at CPR = 2.


1 Ports
=======

The ports of module ``vpd`` are given in the following table. All outputs are driven by
registers. Scan chains are stitched by the flow, so ``scan_in`` is unread and ``scan_out`` is
tied to 0 in the RTL.

==================  ===  =====  ========  =====  ==================================================
Port                Dir  Width  Clock     Edge   Description
==================  ===  =====  ========  =====  ==================================================
core_clk            in   1                north  core clock, 120 MHz
ring_clk            in   1                north  ring clock, 25 MHz, asynchronous to core_clk
core_rst_n          in   1                north  core reset, active low
ring_rst_n          in   1                north  ring reset, active low
in_valid            in   1      core_clk  west   sample present
in_sample           in   16     core_clk  west   line integral, unsigned Q4.12
in_view_start       in   1      core_clk  west   first sample of a view
in_row_start        in   1      core_clk  west   first sample of a row, also set on the first sample of a view
in_kv               in   1      core_clk  west   tube voltage of the view (0 low, 1 high)
out_valid           out  1      core_clk  east   ray present
out_water           out  16     core_clk  east   water line integral, signed Q4.11
out_iodine          out  16     core_clk  east   iodine line integral, signed Q4.11
out_flags           out  4      core_clk  east   {range, clamp, ill, stale} in bits 3 to 0
out_view_start      out  1      core_clk  east   view start marker of the ray
out_row_start       out  1      core_clk  east   row start marker of the ray
out_kv              out  1      core_clk  east   tube voltage of the ray's view
ring_in_data        in   8      ring_clk  north  ring byte from the previous node
ring_in_frame       in   1      ring_clk  north  byte belongs to a frame
ring_out_data       out  8      ring_clk  north  ring byte to the next node
ring_out_frame      out  1      ring_clk  north  byte belongs to a frame
scan_in             in   8                south  scan chain inputs (chains 0 to 6 core_clk, 7 ring_clk)
scan_out            out  8                south  scan chain outputs
scan_en             in   1                south  scan enable, also the clock gate test enable
test_mode           in   1                south  bypasses the reset synchronizers
==================  ===  =====  ========  =====  ==================================================

In functional operation ``scan_en`` and ``test_mode`` are held at 0.


2 West stream
=============

2.1 Normal operation
--------------------

A sample is transferred in each core_clk cycle in which ``in_valid`` is 1. The other
``in_*`` ports are ignored while ``in_valid`` is 0. The source sends one view after another,
each view row by row from row 0 to row 7 and each row column by column from column 0 to
column 511, so a view holds 4,096 samples. ``in_view_start`` is 1 on the first sample of a
view and ``in_row_start`` on the first sample of each row. Views alternate between low and
high kV, and ``in_kv`` is read only on the first sample of a view. Samples may come any
number of cycles apart from CPR upwards. There is no back-pressure.

Each accepted sample of view n+1 is stored at its channel, in place of view n-1. Once views
n-1 and n have both been received, the same sample also produces the ray of view n at that
channel, which leaves the east port L cycles later. The first view after a start or
restart therefore produces no rays, and the rays of the last view of a scan are produced
only by the samples of a following view.

2.2 Position
------------

The block keeps the row and column of each sample it takes, including a dropped one. The
position of a sample follows from its markers as given in the following table.

==============================  ==============================================
Markers on the sample           Position
==============================  ==============================================
``in_view_start`` = 1           row 0, column 0
``in_row_start`` = 1 only       previous row + 1 (held at 8), column 0
neither                         previous column + 1 (held at 512), same row
==============================  ==============================================

A sample at row 8 or column 512 is out of range. It passes the slot rule like any other
sample, but it is not stored and produces no ray, and it marks its view faulty for length.
Because the position saturates, a long view does not wrap onto channel 0 or rewrite
channel (7, 511).

2.3 Slot rule
-------------

A sample is accepted only if at least CPR cycles have passed since the last accepted sample.
A sample that comes sooner is dropped and counted in ``DROPPED``. A dropped sample writes
nothing and produces no ray, but it still moves the position, its markers still act on the
view state of section 2.5, and its view is marked faulty. Its ``in_view_start`` and
``in_row_start`` are carried to the next accepted sample, whose ray shows them on
``out_view_start`` and ``out_row_start`` and is flagged stale. Markers of several dropped
samples in a row are combined. If the next accepted sample is out of range or sends no ray,
the carried markers are lost with it.

Samples that are on the west pins while a broadcast coefficient write runs (section 4.5) are
dropped in the same way.

2.4 Length checks
-----------------

A view is faulty for length when any of the checks in the following table fails.
``LENGTH_ERRORS`` counts each such view once, however many checks it fails. It is counted
at the first sample whose check fails.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Faulty view
   * - ``in_row_start`` without ``in_view_start`` after a column other than 511
     - the view in progress
   * - ``in_view_start`` when the previous sample was not at (7, 511)
     - the previous view, if one was in progress
   * - a sample out of range
     - the view in progress

A row of 511 samples therefore makes its view faulty, and so does a view of 4,097 samples,
whose last sample falls at column 512 and is not stored.

2.5 View state and release
--------------------------

The two stored views are kept in pair L (the latest low-kV view) and pair H (the latest
high-kV view). Each pair has two bits, ``recv`` (the view it holds was received complete
since the last restart) and ``bad`` (that view is faulty). The view in progress collects its
faulty mark, ``cur_bad``. At each view start with kV k, whether its sample is accepted
or dropped, the block takes the following steps in order.

1. If a view was in progress, it completes. The pair of its kV gets ``recv`` = 1 and
   ``bad`` = ``cur_bad``.
2. If a restart is pending, both ``recv`` bits are cleared and the restart is no longer
   pending.
3. Otherwise, if a view completed in step 1 and its kV equals k, both ``recv`` bits are
   cleared and ``KV_REPEATS`` is counted.
4. The new view starts in pair k with ``cur_bad`` = 0, or 1 if its first sample was
   dropped.

The rays of view n are sent while the samples of view n+1 arrive, and only when ``recv`` is
1 for both pairs. Pair k then holds view n-1 and the other pair holds view n. A ray is
flagged stale when ``bad`` is set for either pair or when its sample carries markers from a
dropped sample.

Each accepted sample in range writes its lane of pair k at its channel, whether or not its
ray is sent. Samples that are dropped, out of range or discarded write nothing.

2.6 After a core reset
----------------------

After a core reset the block discards all samples until one with ``in_view_start`` arrives,
accepted or dropped. Discarded samples are not counted and move nothing. Only a view whose
start was seen can become received, so a view cut by the reset is not paired. The first
sample that the core can take after its reset is given in section 6.2.

2.7 Corner cases
----------------

The outcome of each irregular stream is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Samples closer than CPR cycles in mid-row
     - The later sample is dropped and counted. Its channel keeps the older view, and its
       view is faulty, so all rays that later use that view are flagged stale.
   * - First sample of a view dropped
     - The view starts as usual and is faulty. The next accepted sample carries the view
       start marker to the east port, and its ray is flagged stale.
   * - Row shorter than 512 samples
     - The view is faulty and counted in ``LENGTH_ERRORS``. The remaining channels of the
       row keep the older view.
   * - Row longer than 512 samples
     - Samples beyond column 511 are counted as out of range, neither stored nor sent, and
       the view is faulty.
   * - View with fewer than 8 rows, or cut short
     - The view is faulty and counted in ``LENGTH_ERRORS`` at the next view start.
   * - View longer than 4,096 samples
     - Samples beyond (7, 511) are neither stored nor sent, and the view is faulty.
   * - Two views in a row with the same kV
     - Both ``recv`` bits are cleared and ``KV_REPEATS`` is counted. The rays of the view
       before the repeat and of the repeating view are not sent. For views 0 to 5 in the kV order L H L L H L,
       the rays of view 1 are sent during view 2, nothing is sent during views 3 and 4, and
       sending resumes with the rays of view 4 during view 5.
   * - ``RESTART`` request
     - At the next view start the view in progress completes but is not received, both
       ``recv`` bits are cleared, and no kV repeat is counted.
   * - ``in_view_start`` without ``in_row_start``
     - Accepted as the start of row 0. ``out_row_start`` of its ray is 0.
   * - ``in_kv`` changes within a view
     - Ignored. The kV of a view is ``in_kv`` of its first sample.
   * - Markers with ``in_valid`` = 0
     - Ignored.
   * - Samples after a core reset before the first view start
     - Discarded without effect.


3 East stream
=============

3.1 Timing
----------

``out_valid`` is 1 for exactly one cycle per ray. A ray leaves L cycles after the sample
that produced it. If the sample is on the west pins in the cycle that ends at core_clk edge
E, its ray is on the east pins in the cycle that ends at edge E + L. Rays leave in the order
of their samples and at least CPR cycles apart. While ``out_valid`` is 0 all ``out_*``
ports hold their last value, and all are 0 after a core reset.

3.2 Fields
----------

The fields of a ray are given in the following table. Formats and arithmetic are given in
the VPD Block Specification.

================  ===========================================================
Port              Value
================  ===========================================================
out_water         water line integral after clamping, signed Q4.11
out_iodine        iodine line integral after clamping, signed Q4.11
out_flags         flags of the ray (section 3.3)
out_view_start    ``in_view_start`` of its sample, or a carried view start
out_row_start     ``in_row_start`` of its sample, or a carried row start
out_kv            kV of view n, the inverse of the kV of the sample's view
================  ===========================================================

3.3 Flags
---------

The bits of ``out_flags`` are given in the following table.

===  ======  ====================================================================
Bit  Name    Set when
===  ======  ====================================================================
0    stale   a stored view that the ray uses is faulty, or its sample carries
             markers from a dropped sample
1    ill     the magnitude of the Jacobian determinant is below ``DET_THRESHOLD``,
             and the seed is sent without the Newton step
2    clamp   the water or iodine result was changed by its clamp limits
3    range   a residual or a step numerator saturated (not set with ill)
===  ======  ====================================================================


4 Ring
======

4.1 Forwarding
--------------

The node passes ``ring_in_data`` and ``ring_in_frame`` to ``ring_out_data`` and
``ring_out_frame`` through one register stage, one ring_clk cycle later. Bytes with
``ring_in_frame`` = 0 pass unchanged. Frames are changed as described below.

4.2 Frames
----------

A frame is six consecutive bytes with ``ring_in_frame`` = 1. It begins with the first such
byte after a byte with ``ring_in_frame`` = 0, or with the first byte taken after a ring
reset. Frames are separated by at least one byte with ``ring_in_frame`` = 0. The bytes of a
frame are given in the following table.

====  ==============  ====================================================
Byte  Name            Use
====  ==============  ====================================================
B0    hop             number of nodes still to pass before the target
B1    command         command in bits 3:0, bits 7:4 must be 0
B2    address high    coefficient address bits 15:8
B3    address low     register, counter or coefficient address bits 7:0
B4    data high       data bits 15:8
B5    data low        data bits 7:0
====  ==============  ====================================================

A frame with B0 other than 0 is forwarded with B0 decremented by one and has no other
effect. A frame with B0 = 0 is executed by this node and forwarded with B0 = 0xFF and with
B1 replaced by the status byte (section 4.4). For ``READBACK``, B4 and B5 are also replaced
by the read-back data. The other bytes pass unchanged. A frame that ends before B5 is not
executed, and its bytes are forwarded with the changes that apply to the bytes it has.
Bytes after B5 pass unchanged.

4.3 Commands
------------

The commands are given in the following table. Commands 0x1 to 0x7 are requests, which are
carried out by the core through the clock domain crossing. ``NOP`` and ``READBACK`` are
answered by the node alone. A frame whose B1 bits 7:4 are not 0, or whose command is 0x9 or
above, is a bad command. It is forwarded with the status byte and has no other effect.

====  ============  ==========================  ==========================================
Code  Name          Address and data            Effect
====  ============  ==========================  ==========================================
0x0   NOP                                       returns the status byte
0x1   CFG_WRITE     B3 register, B4:B5 data     writes a configuration register
0x2   CFG_READ      B3 register                 reads a configuration register
0x3   COEF_WRITE    B2:B3 coefficient address,  writes one coefficient, or one index in
                    B4:B5 data                  all 512 columns
0x4   COEF_READ     B2:B3 coefficient address   reads one coefficient
0x5   CNT_SNAPSHOT                              copies all counters into the snapshot
0x6   CNT_READ      B3 counter index            reads a counter from the snapshot
0x7   RESTART                                   restarts pairing at the next view start
0x8   READBACK                                  returns the status byte and the data of the
                                                last completed request in B4:B5
====  ============  ==========================  ==========================================

Fields not listed for a command are ignored. The coefficient address {B2, B3} is laid out
as in the following table.

=======  ===========================================================
Bits     Field
=======  ===========================================================
15       ignored
14       broadcast (``COEF_WRITE`` only, a ``COEF_READ`` with this bit is refused)
13:5     column, 0 to 511
4:0      coefficient index, 0 to 19
=======  ===========================================================

4.4 Status byte
---------------

Each executed frame returns the status byte in B1. Its bits are given in the following
table.

====  ============  ======================================================================
Bit   Name          Meaning
====  ============  ======================================================================
7     executed      always 1
3     core reset    the ring sees the core in reset
2     busy          this frame's request was refused because another request is pending
1     done          the last request has completed
0     accepted      the last completed request was accepted
====  ============  ======================================================================

Bits 6:4 are 0. Bits 1 and 0 and the read-back data are 0 after a ring reset, until the
first request completes.

4.5 Requests
------------

A request frame starts its request when B5 is taken, and ``done`` is cleared. Only one
request can be pending. A request frame whose B1 is taken while another request is pending
is refused with ``busy`` in its status byte and has no effect, and the pending request is
not changed. When a request completes, ``done`` is set, ``accepted`` shows whether it was
carried out, and the read-back data holds the value read, or 0 for any other request and
for a refused read. While ``done`` is 0, ``accepted`` and the read-back data are not specified. The host
learns the outcome by sending ``READBACK`` frames until ``done`` is 1.

A request completes as not accepted, and has no effect, in each case of the following
table.

==========================================  ==========================================
Request                                     Refused when
==========================================  ==========================================
any request                                 the ring sees the core in reset at any time
                                            from its start until the core answers it
``COEF_WRITE``, ``COEF_READ``               a ray is in flight
``COEF_WRITE``, ``COEF_READ``               coefficient index above 19
``COEF_READ``                               broadcast bit set
``CFG_WRITE``, ``CFG_READ``                 register address above 0x07
``CFG_WRITE``                               register 0x07, which is read-only
``CNT_READ``                                counter index above 8
==========================================  ==========================================

A ray is in flight from the cycle after its sample is on the west pins to the cycle before
it is on the east pins. An accepted sample in range whose ray is not sent holds off coefficient
requests until its view SRAM accesses are done, four cycles after it is on the west pins.
Whether a dropped, discarded or out-of-range sample holds them off is not specified.

A single ``COEF_WRITE`` is carried out in one core cycle, and all samples that reach the
west port after it use the new value. A broadcast ``COEF_WRITE`` writes the coefficient
index into all 512 columns, one column per core cycle, and completes as accepted after the
last column. While it runs, samples are dropped, and further request frames are refused
with ``busy`` because the broadcast is pending. If a ring reset cuts a broadcast, the core
still finishes it, and a request made after the ring reset waits until it has ended.


5 Registers
===========

5.1 Configuration registers
---------------------------

The configuration registers are written by ``CFG_WRITE`` and read by ``CFG_READ`` at address
B3. They are given in the following table with their reset values, which a core reset
restores. Unused bits read 0 and are ignored on write.

=======  =============  ====  ======  ======  ====================================
Address  Name           Bits  Reset   Access  Use
=======  =============  ====  ======  ======  ====================================
0x00     WEIGHT_LOW     15    0x4000  rw      resampler weight for a low-kV view n,
                                              unsigned Q0.15
0x01     WEIGHT_HIGH    15    0x4000  rw      resampler weight for a high-kV view n,
                                              unsigned Q0.15
0x02     DET_THRESHOLD  16    0x0100  rw      ill-conditioning threshold, unsigned
0x03     WATER_MIN      16    0xF800  rw      lower water clamp, signed Q4.11
0x04     WATER_MAX      16    0x7FFF  rw      upper water clamp, signed Q4.11
0x05     IODINE_MIN     16    0xC000  rw      lower iodine clamp, signed Q4.11
0x06     IODINE_MAX     16    0x3FFF  rw      upper iodine clamp, signed Q4.11
0x07     STATE          4     0x8     r       view state (following table)
=======  =============  ====  ======  ======  ====================================

The bits of ``STATE`` are given in the following table.

===  ===============================================
Bit  Meaning
===  ===============================================
0    ``recv`` of pair L
1    ``recv`` of pair H
2    restart pending
3    waiting for a view start after a core reset
===  ===============================================

A configuration write takes effect at once. A ray in flight at that moment uses either the
old or the new value of the register.

5.2 Status counters
-------------------

``CNT_SNAPSHOT`` copies all counters into the snapshot in one core cycle, and ``CNT_READ``
returns the snapshot value at index B3. The counters are given in the following table. A
core reset clears the counters and the snapshot. The 16-bit counters stop at 0xFFFF, and
``RAYS_OUT`` wraps at 2\ :sup:`32`.

=====  ===============  ======  ===========================================================
Index  Name             Reset   Counts
=====  ===============  ======  ===========================================================
0      RAYS_OUT[15:0]   0x0000  rays sent on the east port, low half
1      RAYS_OUT[31:16]  0x0000  rays sent on the east port, high half
2      DROPPED          0x0000  samples dropped by the slot rule or during a broadcast
3      KV_REPEATS       0x0000  view starts with the same kV as the view just completed
4      LENGTH_ERRORS    0x0000  views faulty for length, once per view
5      STALE_RAYS       0x0000  rays sent with the stale flag
6      ILL_RAYS         0x0000  rays sent with the ill flag
7      CLAMPED_RAYS     0x0000  rays sent with the clamp flag
8      RANGE_RAYS       0x0000  rays sent with the range flag
=====  ===============  ======  ===========================================================

Both halves of ``RAYS_OUT`` come from the same snapshot.


6 Resets
========

6.1 Reset of one domain alone
-----------------------------

Each reset can be asserted alone, in the middle of traffic. What each does is given in the
following table. SRAM contents, which include the calibration, survive both.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Core reset alone
     - Ring reset alone
   * - West stream
     - Samples are ignored. Rays in flight are lost.
     - Runs on.
   * - View state
     - ``recv``, ``bad``, ``cur_bad``, positions, carried markers and restart pending are
       cleared, and the block waits for a view start.
     - Kept.
   * - Configuration
     - Reset values restored.
     - Kept.
   * - Counters and snapshot
     - Cleared.
     - Kept.
   * - Ring forwarding
     - Runs on.
     - Stops. ``ring_out_data`` and ``ring_out_frame`` are 0, and frames passing during the
       reset are lost.
   * - Requests
     - Refused with ``core reset`` set in the status byte.
     - Not taken. A request pending at the reset may or may not take effect.
   * - Status and read-back data
     - Kept by the ring, which completes a pending request as not accepted.
     - Cleared.

6.2 Core reset
--------------

``core_rst_n`` must change between core_clk edges, and core_clk must run while it is low.
E1 is the first core_clk rising edge after the change, E2 the next, and so on. A low time
of at least two core_clk cycles always resets the core. A shorter pulse either resets the
core completely or has no effect.

When ``core_rst_n`` falls, the last SRAM access is made at E3, and ``out_valid`` and the
other ``out_*`` ports are 0 from the cycle that begins at E3. A coefficient write that is
being carried out at the fall may be completed or not, and a broadcast may stop after any
number of columns. No other SRAM word changes.

When ``core_rst_n`` rises, samples on the west pins in the cycles that end at E1, E2 and E3
are ignored. The sample in the cycle that ends at E4 is the first that the core can take,
and it is subject to section 2.6.

The core shows its reset to the ring through a synchronizer and keeps showing it until the
ring has seen it and has no request raised, so that a request cannot be refused and then
carried out after a short core reset. A low pulse that the core sees, however short, is
therefore seen by the ring too, and resets that follow each other before the ring has seen
the core out of reset are seen as one. After the core reset ends, the ring reports ``core
reset`` for a few more ring cycles, and requests in that time are refused. At the rated
clocks, with the ring out of reset and no further core reset, a frame whose B1 is taken at
the tenth ring_clk rising edge after the rise of ``core_rst_n``, or later, no longer shows
``core reset``.

6.3 Ring reset
--------------

``ring_rst_n`` acts at once when it falls. When it rises mid-cycle, the first ring byte
taken is the one on the pins in the ring cycle that ends at the third ring_clk rising edge
after the rise. Earlier bytes are ignored. If that byte has ``ring_in_frame`` = 1, it is
taken as B0 of a frame, so a frame should not cross the end of a ring reset.


7 Requests that meet
====================

The outcome where two requests meet on one address or resource is given in the following
table. Where the order is free, either outcome may occur, and the testbench must accept
both. A ring request is carried out, or a broadcast is started, in one core cycle between
the ring_clk edge that takes its B5 and the first ``READBACK`` that shows it done.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests that meet
     - Outcome
   * - Read and write of a view pair in one slot
     - The sample's read of both pairs is issued from the stage 2 registers and its write
       of its pair from the stage 3 registers, one edge later, at the same address. The
       read returns view n-1 before the write replaces it. The next sample's read comes
       after this write.
   * - Coefficient write and stream reads
     - Do not meet. A coefficient request is refused while a ray is in flight, and a sample
       that arrives after an accepted single write reads the new value.
   * - Coefficient write and rays in flight
     - The write is refused and has no effect. Other refusals aside, a coefficient request
       is accepted when no sample is on the west pins from L + 1 core cycles before its B5
       until its completion, and refused when rays are in flight over that whole interval.
       In between, the order is free.
   * - Broadcast and stream
     - Samples on the west pins while the broadcast runs are dropped. For samples near
       its start or end the order is free.
   * - Configuration write in mid-view
     - Takes effect at once. Each ray in flight uses either the old or the new value of the
       register (order free).
   * - Counter read while the counter counts
     - ``CNT_READ`` returns the snapshot, which does not change while counting goes on. An
       event in the interval in which ``CNT_SNAPSHOT`` is carried out may or may not be
       included (order free), for each counter separately, since each counter takes its
       events at its own pipeline stage.
   * - Two requests
     - The second is refused with ``busy`` while the first is pending.
   * - ``RESTART`` and a kV repeat at one view start
     - The restart clears both ``recv`` bits, and no kV repeat is counted.
   * - Request while the core is in reset
     - Not accepted and no effect.
   * - Sample while the core is in reset
     - Ignored, no effect.
   * - Ring byte while the ring is in reset
     - Not taken or forwarded.
   * - Core reset while a request is carried out
     - A request reported accepted has taken effect. A request reported not accepted may
       have taken effect only if the core reset fell while it was being carried out.
   * - Ring reset while a request is pending
     - The core finishes a request it has taken. The request may or may not take effect,
       and its outcome is not reported.
   * - Access in the first cycle after the core reset ends
     - The sample in the cycle that ends at E4 is taken, and it starts a view only if it
       has ``in_view_start``. Ring requests are refused until the ring sees the core out
       of reset.
   * - Access in the first cycle after the ring reset ends
     - The byte in the cycle that ends at the third ring_clk edge is taken and can begin a
       frame.


8 Test-case files
=================

The reference model writes the test cases that the testbench reads, in ``tests/cases/``.
Each file begins with a comment line that names its generator, followed by one 64-bit word
per line as 16 hexadecimal digits. The generator describes the same format at its top.

8.1 Stimulus
------------

``NAME.stim.hex`` lists stimulus events in order, with the opcode in bits 63:56. Unless the
following table says otherwise, bits 55:32 give the gap in core cycles from the cycle of
the previous event to the cycle of this one, and bits 31:0 hold the payload. The first
event counts from the end of the testbench's reset and set-up, with both domains out of
reset. Only SYNC and END hold up the stimulus.

======  ============  ===========================================================
Code    Event         Payload
======  ============  ===========================================================
0x01    SAMPLE        bits 15:0 sample, bit 16 view start, bit 17 row start, bit 18
                      kV. ``in_valid`` is 1 for the cycle of the event only.
0x02    RING          bits 55:48 gap, bits 47:0 the frame with B0 in bits 47:40.
                      The frame is queued for the ring. After a request frame the
                      ring thread sends ``READBACK`` until done before it takes
                      the next frame.
0x03    CORE_RESET    low time in core cycles. ``core_rst_n`` falls in the middle
                      of the event's cycle T and rises in the middle of cycle
                      T + low time.
0x04    RING_RESET    low time in ring cycles. ``ring_rst_n`` falls in the middle
                      of the ring cycle that contains the start of core cycle T.
                      Frames queued meanwhile are sent from the first ring cycle
                      that can be taken after the release.
0x05    WAIT          gap only
0x06    SYNC          waits until the ring queue is empty and the last request is
                      done, then the gap
0x07    WINDOW_START  marks where rays may begin to carry ALT words
0x08    WINDOW_END    marks the end of that stretch
0x09    RING_NOPOLL   as RING, but the ring thread does not poll and takes the next
                      frame at once, so that a request can meet a pending one
0xFF    END           as SYNC, then runs on for the gap before the run ends
======  ============  ===========================================================

A request frame is a RING or RING_NOPOLL frame with B0 = 0x00 and B1 from 0x01 to 0x07.
Every other frame (``NOP``, ``READBACK``, a hop other than 0, a bad command) is local.
The cases are laid out so that any execution of a request between 20 and 200 core cycles
after its event gives the same expected words, and the testbench must keep its ring
timing within these bounds.

8.2 Expected results
--------------------

``NAME.exp.hex`` lists the expected results, with the word type in bits 63:60. The word
types are given in the following table.

=====  ========  ================================================================
Type   Name      Fields
=====  ========  ================================================================
1      RAY       bits 59:40 index of the triggering SAMPLE event (from 0, counting
                 every SAMPLE event), 39 optional, 38 view start, 37 row start,
                 36 kV, 35:32 flags, 31:16 water, 15:0 iodine
3      ALT       as RAY, an alternative for the RAY word just before it
2      READBACK  one per request frame. Bits 59:48 request frame index (from 0),
                 47:32 alternative data, 21 data may also equal the alternative,
                 20 accepted is free and data is compared only when accepted,
                 19 nothing is compared, 17 the frame's own status byte has
                 ``busy`` set (only that bit is then compared), 16 accepted,
                 15:0 data (compared for reads)
4      FRAME     one per local frame. Bits 59:48 frame index (from 0, counting
                 every frame of the stimulus), 47:0 the frame expected on
                 ``ring_out``
=====  ========  ================================================================

A request frame that is not marked with bit 17 or 19 must return ``busy`` clear. The
accepted bit and data of a READBACK word are those of the first ``READBACK`` that shows the
request done. RAY words are in the order in which the rays leave the east port, and
READBACK and FRAME words follow the rays whose samples precede their frame. The two
sequences are checked separately, because a ring result and a ray can be seen in either
order. A ray is optional only when its east port cycle lies from one cycle before to four
cycles after the cycle in which ``core_rst_n`` falls. It may then be missing, but must
match if present. Rays that would leave later are lost and have no word.
