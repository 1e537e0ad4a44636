#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py    Testbench case files from the reference model
# ------------------------------------------------------------------------------
"""
Writes the stimulus and expected results of every top-level testbench case.
Run ``python3 model/gen_cases.py --out tests/cases`` from the repository root;
the seeds are fixed, so the files come out byte-identical on every run.
``--case NAME`` writes one case only. Each case is generated under four
different assumptions about ring timing, and generation fails unless the
expected words agree, so no expected word depends on when the testbench
happens to deliver a ring frame.

File format
===========

Both files of a case (NAME.stim.hex, NAME.exp.hex) start with one comment
line naming this generator, followed by one 64-bit word per line as 16
lower-case hex digits, readable with $readmemh.

Stimulus words, in order of execution. Bits [63:56] hold the opcode. Unless
noted, bits [55:32] hold the gap, which is the number of core_clk cycles from
the previous event's cycle to this event's cycle. A gap of 0 puts the event in
the same cycle as the previous one. The first event counts from the end of the
testbench's own reset and set-up, with both domains out of reset. Events never
block the stimulus thread, except SYNC.

    0x01 SAMPLE        [15:0] in_sample, [16] in_view_start, [17] in_row_start,
                       [18] in_kv. in_valid is high for the event's cycle only.
    0x02 RING          [55:48] gap (8 bits), [47:0] frame, B0 in [47:40] down
                       to B5 in [7:0]. The frame is queued to the ring thread.
                       After a request frame the thread polls with READBACK
                       until done before it takes the next queued frame.
    0x03 CORE_RESET    [31:0] low time in core cycles. core_rst_n falls in the
                       middle of the event's cycle T and rises in the middle of
                       cycle T + low time.
    0x04 RING_RESET    [31:0] low time in ring cycles. ring_rst_n falls in the
                       middle of the ring cycle that contains the start of core
                       cycle T. Frames queued meanwhile are sent from the first
                       ring cycle that can be taken after the release.
    0x05 WAIT          gap only.
    0x06 SYNC          waits until the ring queue is empty and the last request
                       is done, then counts the gap.
    0x07 WINDOW_START  marks where rays may start to carry ALT words.
    0x08 WINDOW_END    marks the end of that stretch. Both are informational.
    0x09 RING_NOPOLL   as RING, but the thread does not poll after the frame
                       and takes the next queued frame at once. Used to make a
                       request arrive while another is still pending.
    0xFF END           as SYNC, then the gap is the time to run on before the
                       run ends.

A request frame is a RING or RING_NOPOLL frame with B0 = 0x00 and B1 in
0x01..0x07. Request frames are numbered from 0 in stimulus order. Every other
frame (NOP, READBACK, a nonzero hop, a bad command) is local and gets a FRAME
word instead. Frames of either kind are numbered from 0 in stimulus order for
FRAME words.

Ring timing that the testbench must keep: a request frame queued while the ring
thread is idle is executed by the core between 20 and 200 core cycles after its
event. Every case is laid out so that any timing inside these bounds gives the
same expected words.

Expected words, bits [63:60] select the kind:

    1 RAY       [59:40] index of the triggering SAMPLE event (0-based, every
                SAMPLE event counts, including ignored and dropped ones),
                [39] optional, [38] out_view_start, [37] out_row_start,
                [36] out_kv, [35:32] out_flags {range, clamp, ill, stale},
                [31:16] out_water, [15:0] out_iodine.
    3 ALT       same layout, an alternative for the RAY word just before it.
                The ray must match one of the two.
    2 READBACK  one per request frame. [59:48] request frame index,
                [47:32] alternative data, [21] data may also equal [47:32],
                [20] accepted is free (data compared only when accepted),
                [19] nothing is compared, [17] the frame's own returned status
                byte has bit 2 set (refused because another request was
                pending, and then only that bit is compared), [16] accepted,
                [15:0] data, compared for CFG_READ, COEF_READ and CNT_READ.
                Every request frame not marked [17] or [19] must return bit 2
                clear. Accepted and data are those of the READBACK poll that
                first shows done after the frame. For a RING_NOPOLL frame only
                bit 2 is compared.
    4 FRAME     one per local frame. [59:48] frame index, [47:0] the frame
                expected back on ring_out, B0 in [47:40].

RAY words come in the order in which the rays leave the east port. READBACK
and FRAME words are placed after the rays whose triggering samples precede
their frame in the stimulus. The two sequences must be checked separately,
because a ring result and a ray can be seen in either order.

A RAY word marked optional may be missing, and must match if present. Rays are
optional for one reason only: their east-port cycle lies from one cycle before
to four cycles after the cycle in which core_rst_n falls. Rays that would leave
later than that are lost and have no word, so a ray that appears there fails.
The expected value of every ray comes from the bit-exact solver arithmetic on
the view and coefficient contents that the model tracks. Generation stops if a
ray would read a view word or coefficient that was never written, or one whose
write a reset may have cut.

Ring results are relaxed in three places only. A request sent just before a
ring reset may be cut or may complete, so its READBACK word compares nothing
([19]); these requests are reads, which change no state. A request sent in the
cycle in which a core reset ends may find the ring still seeing the core in
reset, so its accepted bit is free ([20]). A coefficient read after a core
reset cut a broadcast may return the old or the new value of every column
([21]), while the other coefficients of the same SRAM word must be unchanged. A configuration write sent in the middle of a view gives
ALT words for the rays that may see either value, from 47 cycles before its
earliest execution to its latest.
"""

import argparse
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from arith import CONFIG_DEFAULTS, solve_ray                            # noqa: E402
from calibration import Column, nominal_calibration                   # noqa: E402
from vpd_model import (CMD_CFG_READ, CMD_CFG_WRITE, CMD_CNT_READ,       # noqa: E402
                       CMD_CNT_SNAPSHOT, CMD_COEF_READ, CMD_COEF_WRITE, CMD_NOP,
                       CMD_READBACK, CMD_RESTART, COLUMNS, FREE_ACCEPTED, FREE_ALL,
                       FREE_NONE, OP_CORE_RESET, OP_END, OP_RING, OP_RING_NOPOLL,
                       OP_RING_RESET, OP_SAMPLE, OP_SYNC, OP_WAIT, OP_WINDOW_END,
                       OP_WINDOW_START, ROWS, Event, ModelError, Timing, VpdModel)

GENERATOR = "model/gen_cases.py"
CALIBRATION_SEED = 7
KV_LOW = 0
KV_HIGH = 1

TIMINGS = [Timing(delay=20, poll_tail=40, sync_slack=0),
           Timing(delay=45, poll_tail=70, sync_slack=10),
           Timing(delay=110, poll_tail=150, sync_slack=100),
           Timing(delay=200, poll_tail=300, sync_slack=400)]


# ------------------------------------------------------------------------------
# Scene
# ------------------------------------------------------------------------------

class Scene:
    """Calibrated columns and a slowly rotating water phantom with iodine vessels."""

    def __init__(self, seed):
        self.calibration = nominal_calibration(COLUMNS, CALIBRATION_SEED)
        self.nominal = Column(-1, 0.0, 1.0)
        self.rng = np.random.default_rng(seed)

    def basis(self, view):
        column = np.arange(COLUMNS, dtype=float)
        row = np.arange(ROWS, dtype=float)[:, None]
        shift = 3.0 * math.sin(0.05 * view)
        body = np.clip(1.0 - ((column - 256.0 - shift) / 236.0) ** 2, 0.0, None)
        water = 7.6 * np.sqrt(body) * (1.0 - 0.01 * row)
        iodine = (2.6 * np.exp(-((column - 190.0 - shift) / 9.0) ** 2)
                  + 1.1 * np.exp(-((column - 320.0 + shift) / 22.0) ** 2) * (1.0 + 0.05 * row))
        return water, iodine

    def view(self, kv, view):
        water, iodine = self.basis(view)
        values = np.zeros((ROWS, COLUMNS), dtype=int)
        for column in range(COLUMNS):
            p_low, p_high = self.calibration.columns[column].forward(water[:, column], iodine[:, column])
            line = p_high if kv == KV_HIGH else p_low
            noise = self.rng.normal(0.0, 0.004, ROWS)
            values[:, column] = np.clip(np.rint((line + noise) * 4096.0), 0, 65535)
        return values


def full_view(values, kv):
    """Sample list (value, view_start, row_start, kv) of one complete view."""
    samples = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            samples.append([int(values[row][column]), int(row == 0 and column == 0),
                            int(column == 0), kv])
    return samples


# ------------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------------

def frame(command, address=0, data=0, hop=0):
    return bytes([hop, command, (address >> 8) & 0xFF, address & 0xFF, (data >> 8) & 0xFF, data & 0xFF])


def coef_address(column, index, broadcast=False):
    return (int(broadcast) << 14) | (column << 5) | index


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.events = []
        self.requests = 0

    def add(self, op, gap, **fields):
        limit = 255 if op in (OP_RING, OP_RING_NOPOLL) else (1 << 24) - 1
        while gap > limit:
            step = min(gap - limit, (1 << 24) - 1)
            self.events.append(Event(OP_WAIT, step))
            gap -= step
        self.events.append(Event(op, gap, **fields))

    # stream
    def sample(self, gap, value, view_start=0, row_start=0, kv=0):
        payload = (value & 0xFFFF) | (view_start << 16) | (row_start << 17) | (kv << 18)
        self.add(OP_SAMPLE, gap, payload=payload)

    def stream(self, samples, gaps=3):
        for position, (value, view_start, row_start, kv) in enumerate(samples):
            gap = gaps if isinstance(gaps, int) else gaps[position]
            self.sample(gap, value, view_start, row_start, kv)

    # ring
    def ring(self, command, address=0, data=0, hop=0, gap=1, poll=True, free=FREE_NONE):
        op = OP_RING if poll else OP_RING_NOPOLL
        if hop == 0 and CMD_CFG_WRITE <= command <= CMD_RESTART:
            self.requests += 1
        self.add(op, gap, frame=frame(command, address, data, hop), free=free)

    def cfg_write(self, register, value, **options):
        self.ring(CMD_CFG_WRITE, register, value & 0xFFFF, **options)

    def cfg_read(self, register, **options):
        self.ring(CMD_CFG_READ, register, **options)

    def coef_write(self, column, index, value, broadcast=False, **options):
        self.ring(CMD_COEF_WRITE, coef_address(column, index, broadcast), value & 0xFFFF, **options)

    def coef_read(self, column, index, **options):
        self.ring(CMD_COEF_READ, coef_address(column, index), **options)

    def snapshot(self, **options):
        self.ring(CMD_CNT_SNAPSHOT, **options)

    def counter_read(self, index, **options):
        self.ring(CMD_CNT_READ, index, **options)

    def restart(self, **options):
        self.ring(CMD_RESTART, **options)

    def expect_parity(self, parity):
        if self.requests % 2 != parity:
            raise ModelError(f"case {self.name}: {self.requests} earlier requests, wanted parity {parity}")

    # control
    def wait(self, gap):
        self.add(OP_WAIT, gap)

    def sync(self, gap=0):
        self.add(OP_SYNC, gap)

    def quiet(self):
        """Ring settled and the pipeline empty for long enough that coefficient writes are taken."""
        self.sync()
        self.wait(200)

    def core_reset(self, gap, low):
        self.add(OP_CORE_RESET, gap, payload=low)

    def ring_reset(self, gap, low):
        self.add(OP_RING_RESET, gap, payload=low)

    def end(self, gap=1000):
        self.add(OP_END, gap)

    # common set-up
    def load_coefficients(self, scene, columns=(), indices=range(20)):
        for index, value in enumerate(scene.nominal.coefficients):
            self.coef_write(0, index, value, broadcast=True)
        for column in columns:
            own = scene.calibration.columns[column].coefficients
            for index in indices:
                if own[index] != scene.nominal.coefficients[index]:
                    self.coef_write(column, index, own[index])


# ------------------------------------------------------------------------------
# Model runs
# ------------------------------------------------------------------------------

def mark_windows(case):
    """Put WINDOW_START and WINDOW_END around the samples that a configuration window covers."""
    model = VpdModel(TIMINGS[1]).run(case.events)
    if not model.windows:
        return
    sample_positions = [position for position, event in enumerate(case.events) if event.op == OP_SAMPLE]
    inserts = []
    for window in model.windows:
        inside = [number for number, cycle in enumerate(model.sample_cycles) if window.first <= cycle <= window.last]
        if not inside:
            continue
        inserts.append((sample_positions[inside[0]], OP_WINDOW_START))
        inserts.append((sample_positions[inside[-1]] + 1, OP_WINDOW_END))
    for position, op in sorted(inserts, reverse=True):
        case.events.insert(position, Event(op, 0))


def expected(case):
    """Expected words, checked to be the same under every ring timing in TIMINGS."""
    mark_windows(case)
    models = [VpdModel(timing).run(case.events) for timing in TIMINGS]
    words = [model.expected_words() for model in models]
    for timing, other in zip(TIMINGS[1:], words[1:]):
        if other != words[0]:
            differ = next((i for i, pair in enumerate(zip(words[0], other)) if pair[0] != pair[1]),
                          min(len(other), len(words[0])))
            raise ModelError(f"case {case.name}: word {differ} changes with ring delay {timing.delay}")
    return words[0], models[1]


def encode_event(event):
    if event.op in (OP_RING, OP_RING_NOPOLL):
        return (event.op << 56) | (event.gap << 48) | int.from_bytes(event.frame, "big")
    return (event.op << 56) | (event.gap << 32) | event.payload


def write_case(case, out_dir):
    words, model = expected(case)
    header = f"// generated by {GENERATOR}, case {case.name}\n"
    with open(os.path.join(out_dir, f"{case.name}.stim.hex"), "w") as stim:
        stim.write(header)
        for event in case.events:
            stim.write(f"{encode_event(event):016x}\n")
    with open(os.path.join(out_dir, f"{case.name}.exp.hex"), "w") as exp:
        exp.write(header)
        for word in words:
            exp.write(f"{word:016x}\n")
    rays = sum(1 for word in words if word >> 60 == 1)
    optional = sum(1 for word in words if word >> 60 == 1 and (word >> 39) & 1)
    alternatives = sum(1 for word in words if word >> 60 == 3)
    return {"samples": model.sample_count, "rays": rays, "optional": optional, "alt": alternatives,
            "requests": len(model.requests), "cycles": model.end_cycle}


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def case_workload():
    scene = Scene(11)
    case = Case("workload", 11)
    case.quiet()
    own_columns = [16 + 31 * k for k in range(16)]
    case.load_coefficients(scene, own_columns)
    case.cfg_write(0x00, 0x3A00)
    case.cfg_write(0x01, 0x4600)
    case.cfg_write(0x03, 0xFC00)
    case.cfg_write(0x06, 0x2000)
    case.quiet()

    for view, kv in enumerate([KV_LOW, KV_HIGH, KV_LOW, KV_HIGH, KV_LOW]):
        case.stream(full_view(scene.view(kv, view), kv), gaps=3)
    case.end(200)
    return case


def case_spacing():
    scene = Scene(12)
    case = Case("spacing", 12)
    case.quiet()
    own_columns = list(range(3, COLUMNS, 13))
    case.load_coefficients(scene, own_columns, indices=(10, 11, 15, 16))
    case.cfg_write(0x00, 0x3800)
    case.cfg_write(0x01, 0x4800)
    case.quiet()

    for view, kv in enumerate([KV_LOW, KV_HIGH, KV_LOW, KV_HIGH]):
        samples = full_view(scene.view(kv, view), kv)
        gaps = [case.rng.randint(3, 6) for _ in samples]
        case.stream(samples, gaps)
    case.end(200)
    return case


def case_scans():
    scene = Scene(13)
    case = Case("scans", 13)
    case.quiet()
    case.load_coefficients(scene, [40, 41, 300])
    case.quiet()
    column = 300
    index = 11
    original = scene.calibration.columns[column].coefficients[index]

    # scan A, refused write in its last view, which stops halfway
    view = 0
    for kv in [KV_LOW, KV_HIGH]:
        case.stream(full_view(scene.view(kv, view), kv))
        view += 1
    samples = full_view(scene.view(KV_LOW, view), KV_LOW)[:4 * COLUMNS]
    view += 1
    case.stream(samples[:1500])
    case.coef_write(column, index, original + 700, gap=3)
    case.stream(samples[1500:1501], gaps=0)
    case.stream(samples[1501:])

    # between scans: accepted write, restart
    case.quiet()
    case.coef_read(column, index)
    case.coef_write(column, index, original + 700)
    case.coef_read(column, index)
    case.cfg_read(0x07)
    case.restart()
    case.sync()
    case.cfg_read(0x07)
    case.quiet()

    # scan B
    for kv in [KV_HIGH, KV_LOW, KV_HIGH]:
        case.stream(full_view(scene.view(kv, view), kv))
        view += 1

    # scan C follows without a restart, so its first view releases B's last view
    case.wait(2000)
    case.stream(full_view(scene.view(KV_LOW, view), KV_LOW))
    view += 1
    case.stream(full_view(scene.view(KV_HIGH, view), KV_HIGH)[:4 * COLUMNS])
    case.end(200)
    return case


def case_core_reset():
    scene = Scene(14)
    case = Case("core_reset", 14)
    case.quiet()
    case.load_coefficients(scene, [100])
    case.quiet()
    column = 100
    index = 12
    own = scene.calibration.columns[column].coefficients

    # views 1 to 3, reset in the middle of view 3 with a write pending after an odd number of requests
    view = 0
    for kv in [KV_LOW, KV_HIGH]:
        case.stream(full_view(scene.view(kv, view), kv))
        view += 1
    third = full_view(scene.view(KV_LOW, view), KV_LOW)
    view += 1
    case.stream(third[:2000])
    case.expect_parity(1)
    case.coef_write(column, index, own[index] + 333, gap=3)
    case.stream(third[2000:2010], gaps=[0] + [3] * 9)
    case.core_reset(3, 250)

    # samples up to release, one with view_start in the last ignored cycle, then the rest of the view
    case.stream(third[2010:2093])
    case.sample(3, 0x1234, view_start=1, kv=KV_HIGH)
    case.cfg_read(0x00, gap=0, free=FREE_ACCEPTED)
    case.stream(third[2093:2600])

    # contents survive the reset and the pending write was not replayed
    case.quiet()
    case.cfg_read(0x07)
    case.coef_read(column, index)
    case.coef_read(column, 13)
    case.coef_read(column, 14)
    case.coef_read(column, 15)
    case.coef_read(7, 0)
    case.coef_read(511, 19)
    case.quiet()

    # views 4 to 6 release cleanly, reset in view 6 with a write pending after an even number of requests
    for kv in [KV_HIGH, KV_LOW]:
        case.stream(full_view(scene.view(kv, view), kv))
        view += 1
    sixth = full_view(scene.view(KV_HIGH, view), KV_HIGH)
    view += 1
    case.stream(sixth[:3000])
    case.expect_parity(0)
    case.coef_write(column, index, own[index] - 444, gap=3)
    case.stream(sixth[3000:3010])
    case.core_reset(3, 260)
    case.stream(sixth[3010:3010 + 86])

    # view 7 starts in the first cycle that can be taken, then short views 8 and 9
    gap = 260 + 3 - 86 * 3
    for number, kv in enumerate([KV_LOW, KV_HIGH, KV_LOW]):
        samples = full_view(scene.view(kv, view), kv)[:COLUMNS]
        view += 1
        case.stream(samples[:1], gaps=gap if number == 0 else 3)
        case.stream(samples[1:])

    # the pending write was never executed
    case.quiet()
    case.coef_read(column, index)

    # core reset in the middle of a broadcast between scans
    case.quiet()
    case.coef_write(0, 7, 0x0123, broadcast=True)
    case.core_reset(300, 100)
    case.quiet()
    for read_column in (0, 1, 100, 255, 256, 511):
        case.coef_read(read_column, 7)
        case.coef_read(read_column, 2)
        case.coef_read(read_column, 3)
        case.coef_read(read_column, 4)
    case.coef_write(0, 7, scene.nominal.coefficients[7], broadcast=True)
    case.sync()
    case.coef_read(300, 7)
    case.end(200)
    return case


def case_ring_reset():
    scene = Scene(15)
    case = Case("ring_reset", 15)
    case.quiet()
    case.load_coefficients(scene)
    case.quiet()

    view = 0
    for kv in [KV_LOW, KV_HIGH]:
        case.stream(full_view(scene.view(kv, view), kv))
        view += 1

    # three ring resets at different offsets from a request, requests right after each release
    third = full_view(scene.view(KV_LOW, view), KV_LOW)
    view += 1
    position = 0
    for offset in (26, 34, 42):
        case.stream(third[position:position + 500])
        position += 500
        case.cfg_read(0x01, gap=3, free=FREE_ALL)
        case.stream(third[position:position + 1], gaps=0)
        position += 1
        case.ring_reset(offset, 4)
        case.stream(third[position:position + 4], gaps=[3 - offset % 3] + [3] * 3)
        position += 4
        case.cfg_read(0x00, gap=0)
        case.coef_read(5, 5, gap=0)
        case.snapshot(gap=0)
    case.stream(third[position:])

    fourth = full_view(scene.view(KV_HIGH, view), KV_HIGH)
    case.stream(fourth)
    case.quiet()
    case.snapshot()
    for counter in range(9):
        case.counter_read(counter)
    case.end(200)
    return case


COUNTER_BURST = 65600


def case_views():
    scene = Scene(16)
    case = Case("views", 16)
    case.quiet()
    case.load_coefficients(scene)
    case.quiet()
    view = 0

    def next_view(kv):
        nonlocal view
        samples = full_view(scene.view(kv, view), kv)
        view += 1
        return samples

    # kV sequence L H L L H L; view 3 is short and view 6 is the short view
    case.stream(next_view(KV_LOW))
    case.stream(next_view(KV_HIGH))
    case.stream(next_view(KV_LOW)[:2 * COLUMNS])
    case.stream(next_view(KV_LOW))
    case.stream(next_view(KV_HIGH))
    case.stream(next_view(KV_LOW)[:4 * COLUMNS])

    # view 7 is one sample too long
    seventh = next_view(KV_HIGH)
    seventh.append([seventh[-1][0], 0, 0, KV_HIGH])
    case.stream(seventh)

    # view 8: a short row, a long row and a thinned sample
    eighth = next_view(KV_LOW)
    short_row = [sample for sample in eighth[2 * COLUMNS:3 * COLUMNS]][:400]
    long_row = eighth[5 * COLUMNS:6 * COLUMNS] + [[eighth[6 * COLUMNS - 1][0], 0, 0, KV_LOW]] * 8
    samples = eighth[:2 * COLUMNS] + short_row + eighth[3 * COLUMNS:5 * COLUMNS] + long_row + eighth[6 * COLUMNS:]
    gaps = [3] * len(samples)
    gaps[len(samples) - COLUMNS - 200] = 2
    case.stream(samples, gaps)

    # view 9 loses its first sample to the slot rule
    ninth = next_view(KV_HIGH)[:2 * COLUMNS]
    gaps = [3] * len(ninth)
    gaps[0] = 2
    gaps[1] = 1
    case.stream(ninth, gaps)

    tenth = next_view(KV_LOW)[:COLUMNS]
    case.stream(tenth)

    case.quiet()
    case.snapshot()
    for counter in range(9):
        case.counter_read(counter)
    case.cfg_read(0x07)

    # view 11 runs on for two rows past the last one
    case.quiet()
    eleventh = next_view(KV_HIGH)
    extra_rows = [[eleventh[0][0], 0, 1, KV_HIGH], [eleventh[1][0], 0, 0, KV_HIGH]] * 2
    case.stream(eleventh + extra_rows)

    # one-sample views in every cycle saturate the length and kV repeat counters
    case.stream([[0x1000, 1, 1, KV_HIGH]] * COUNTER_BURST, gaps=1)
    case.quiet()
    case.snapshot()
    for counter in range(9):
        case.counter_read(counter)
    case.end(200)
    return case


def conditioning_columns(scene):
    """Coefficient sets for the columns that exercise the reciprocal and its flags."""
    sets = {}
    base = scene.nominal.coefficients

    # determinant crosses zero inside the phantom range, moving b1 puts the crossing at different water
    for number, column in enumerate(range(8, 16)):
        coef = list(base)
        water = 5.5 + number * 0.1
        a0, a1, a2, a3, a4, b0, b1, b2, b3, b4 = [v / s for v, s in
                                                 zip(coef[10:20], [4096, 4096, 32768, 32768, 32768] * 2)]
        j00 = a0 + 2 * a2 * water
        j01 = a1 + a3 * water
        j10 = b0 + 2 * b2 * water
        j11 = j01 * j10 / j00
        coef[16] = round((j11 - b3 * water) * 4096)
        sets[column] = coef

    # water and iodine swapped in the basis order, so the determinant turns positive
    for column in (150, 190):
        own = scene.calibration.columns[column].coefficients
        seed_water, seed_iodine = own[0:5], own[5:10]
        forward_low, forward_high = own[10:15], own[15:20]
        swap = [1, 0, 4, 3, 2]
        sets[column] = (list(seed_iodine) + list(seed_water)
                        + [forward_low[k] for k in swap] + [forward_high[k] for k in swap])

    # seed that misses badly, so the residual and numerators saturate
    for column in (30, 31):
        coef = list(base)
        coef[0] = -coef[0]
        coef[6] = -coef[6] // 2
        sets[column] = coef
    return sets


DET_THRESHOLD_CONDITIONING = 0x0300


def near_singular_samples(physics, coef, config, row):
    """Search a water amount whose ray lands at the wanted side of zero and of the threshold."""
    sign = 1 if row % 2 == 0 else -1
    limit = config["det_threshold"] << 8
    low_bound, high_bound = (0, limit) if row < 4 else (limit, 3 * limit)
    best = None
    for step in range(1800):
        water = step * 0.005
        p_low, p_high = physics.forward(water, 0.3)
        sample_low = int(round(p_low * 4096))
        sample_high = int(round(p_high * 4096))
        result = solve_ray(sample_low, sample_low, sample_high, KV_HIGH, config, coef)
        determinant = result["D"]
        if determinant * sign <= 0 and determinant != 0:
            continue
        magnitude = abs(determinant)
        if low_bound <= magnitude < high_bound:
            score = magnitude
            if best is None or score < best[0]:
                best = (score, sample_low, sample_high)
    if best is None:
        raise ModelError(f"no near-singular ray for row {row}")
    return best[1], best[2]


def case_conditioning():
    scene = Scene(17)
    case = Case("conditioning", 17)
    rng = random.Random(17)
    case.quiet()
    case.load_coefficients(scene)
    special = conditioning_columns(scene)
    base = scene.nominal.coefficients
    for column, coef in special.items():
        for index in range(20):
            if coef[index] != base[index]:
                case.coef_write(column, index, coef[index])

    case.cfg_write(0x02, DET_THRESHOLD_CONDITIONING)
    case.quiet()

    # low views carry pL, the high view pH; the two low views match except in a few columns
    water, iodine = scene.basis(0)
    low = np.zeros((ROWS, COLUMNS), dtype=int)
    high = np.zeros((ROWS, COLUMNS), dtype=int)
    for column in range(COLUMNS):
        p_low, p_high = scene.calibration.columns[column].forward(water[:, column], iodine[:, column])
        low[:, column] = np.clip(np.rint(p_low * 4096), 0, 65535)
        high[:, column] = np.clip(np.rint(p_high * 4096), 0, 65535)

    # near-singular columns: rows 0 to 3 below the threshold, rows 4 to 7 just above, signs alternating
    config = dict(CONFIG_DEFAULTS, det_threshold=DET_THRESHOLD_CONDITIONING)
    for column in range(8, 16):
        for row in range(ROWS):
            low[row, column], high[row, column] = near_singular_samples(
                scene.calibration.columns[column], special[column], config, row)

    # extreme and inconsistent samples, full scale and zero
    extremes = [(65535, 0), (0, 65535), (65535, 65535), (0, 0), (60000, 2000), (1000, 50000),
                (32768, 32767), (40000, 40000)]
    for number, (p_low, p_high) in enumerate(extremes):
        low[number % ROWS, 40 + number // ROWS] = p_low
        high[number % ROWS, 40 + number // ROWS] = p_high
    for row in range(ROWS):
        low[row, 50] = rng.randint(0, 65535)
        high[row, 50] = rng.randint(0, 65535)

    later = low.copy()
    for row in range(ROWS):
        later[row, 60] = 65535 - low[row, 60]
        later[row, 61] = 0
        low[row, 61] = 65535
    case.stream(full_view(low, KV_LOW))
    case.stream(full_view(high, KV_HIGH))
    case.stream(full_view(later, KV_LOW))

    # narrowed clamp for the rays of the third view
    case.quiet()
    case.cfg_write(0x03, 0x0200)
    case.cfg_write(0x04, 0x3400)
    case.cfg_write(0x05, 0x0000)
    case.cfg_write(0x06, 0x1400)
    case.quiet()
    case.stream(full_view(high, KV_HIGH))
    case.quiet()
    case.snapshot()
    for counter in (0, 5, 6, 7, 8):
        case.counter_read(counter)

    # crossed bounds for the rays of the fourth view
    # Each lower bound is set one LSB above its upper bound, so every ray
    # must come out at the upper bound and a ray exactly there is not flagged.
    case.quiet()
    case.cfg_write(0x03, 0x2001)
    case.cfg_write(0x04, 0x2000)
    case.cfg_write(0x05, 0x0001)
    case.cfg_write(0x06, 0x0000)
    case.quiet()

    # full-scale rise in column 61
    fifth = later.copy()
    fifth[:, 61] = 65535
    case.stream(full_view(fifth, KV_LOW)[:2 * COLUMNS])
    case.end(200)
    return case


def case_ring():
    scene = Scene(18)
    case = Case("ring", 18)
    case.quiet()
    case.load_coefficients(scene)
    case.quiet()

    # configuration registers
    values = [0xB123, 0x4CCD, 0x0200, 0xFC00, 0x3000, 0xF000, 0x1000]
    for register, value in enumerate(values):
        case.cfg_write(register, value)
    for register in range(8):
        case.cfg_read(register)
    case.cfg_write(0x07, 0x000F)
    case.cfg_write(0x08, 0x1234)
    case.cfg_read(0x0C)
    case.cfg_read(0xFF)

    # coefficients
    case.coef_write(17, 3, 0x8001)
    case.coef_write(17, 10, 0x7FFF)
    case.coef_write(300, 19, 0xFFFF)
    case.coef_read(17, 3)
    case.coef_read(17, 10)
    case.coef_read(300, 19)
    case.coef_read(301, 19)
    case.coef_write(17, 20, 0x1111)
    case.coef_write(17, 31, 0x2222)
    case.coef_read(17, 24)
    case.coef_read(17, 2)
    case.counter_read(9)
    case.counter_read(0x80)

    # local frames
    case.sync()
    case.ring(CMD_NOP, 0x1234, 0x5678, gap=10)
    case.ring(CMD_READBACK, 0x0000, 0x0000, gap=10)
    case.ring(0x21, 0x0000, 0xABCD, gap=10)
    case.ring(CMD_CFG_WRITE, 0x0001, 0x1111, hop=1, gap=10)
    case.ring(CMD_CFG_WRITE, 0x0001, 0x1111, hop=3, gap=10)
    case.sync()
    case.cfg_read(0x01)
    case.coef_read(17, 3)
    case.sync()
    case.ring(CMD_READBACK, gap=10)

    # busy: a broadcast is pending when the next request arrives; samples during it are dropped
    case.quiet()
    case.coef_write(0, 19, scene.nominal.coefficients[19] - 5, broadcast=True, poll=False)
    case.cfg_write(0x00, 0x2222, poll=False, gap=0)
    case.sample(260, 0x2000, view_start=1, row_start=1, kv=KV_HIGH)
    for _ in range(40):
        case.sample(4, 0x2000)
    case.quiet()
    case.cfg_read(0x00)
    case.coef_read(200, 19)
    case.restart()
    case.quiet()

    # known stream for the counters, with a dropped row start in view 3
    view = 0
    for kv in [KV_LOW, KV_HIGH]:
        case.stream(full_view(scene.view(kv, view), kv))
        view += 1
    third = full_view(scene.view(KV_LOW, view), KV_LOW)
    view += 1
    gaps = [3] * len(third)
    gaps[3 * COLUMNS] = 2
    gaps[3 * COLUMNS + 1] = 4
    case.stream(third, gaps)
    case.quiet()
    case.snapshot()
    for counter in range(9):
        case.counter_read(counter)
    case.cfg_read(0x07)
    case.sync()

    # configuration write in the middle of a view
    fourth = full_view(scene.view(KV_HIGH, view), KV_HIGH)[:3 * COLUMNS]
    case.stream(fourth[:COLUMNS])
    case.cfg_write(0x00, 0x5000, gap=3)
    case.stream(fourth[COLUMNS:COLUMNS + 1], gaps=0)
    case.stream(fourth[COLUMNS + 1:])
    case.quiet()
    case.cfg_read(0x00)
    case.end(200)
    return case


CASES = {
    "workload": case_workload,
    "spacing": case_spacing,
    "scans": case_scans,
    "core_reset": case_core_reset,
    "ring_reset": case_ring_reset,
    "views": case_views,
    "conditioning": case_conditioning,
    "ring": case_ring,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failed = False
    for name in args.case or list(CASES):
        case = CASES[name]()
        try:
            figures = write_case(case, args.out)
        except ModelError as error:
            print(f"{name:14s} FAILED  {error}")
            failed = True
            continue
        print(f"{name:14s} samples {figures['samples']:6d}  rays {figures['rays']:6d}  "
              f"optional {figures['optional']:3d}  alt {figures['alt']:4d}  "
              f"requests {figures['requests']:4d}  cycles {figures['cycles']:7d}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
