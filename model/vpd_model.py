#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# vpd_model.py    Transaction-level model of the VPD block
# ------------------------------------------------------------------------------

import heapq
from collections import deque
from dataclasses import dataclass, field

from arith import CONFIG_DEFAULTS, FLAG_CLAMP, FLAG_ILL, FLAG_RANGE, FLAG_STALE, solve_ray

CYCLES_PER_RAY = 3
LATENCY = 45
ROWS = 8
COLUMNS = 512
COEFFICIENTS = 20
BROADCAST_CYCLES = 512
CORE_PER_RING = 4.8

# Bounds the testbench must keep: a request frame queued on an idle ring is
# executed by the core between these many core cycles after its event.
RING_DELAY_MIN = 20
RING_DELAY_MAX = 200

# ------------------------------------------------------------------------------
# Stimulus and expectation encoding
# ------------------------------------------------------------------------------

OP_SAMPLE = 0x01
OP_RING = 0x02
OP_CORE_RESET = 0x03
OP_RING_RESET = 0x04
OP_WAIT = 0x05
OP_SYNC = 0x06
OP_WINDOW_START = 0x07
OP_WINDOW_END = 0x08
OP_RING_NOPOLL = 0x09
OP_END = 0xFF

CMD_NOP = 0x0
CMD_CFG_WRITE = 0x1
CMD_CFG_READ = 0x2
CMD_COEF_WRITE = 0x3
CMD_COEF_READ = 0x4
CMD_CNT_SNAPSHOT = 0x5
CMD_CNT_READ = 0x6
CMD_RESTART = 0x7
CMD_READBACK = 0x8

WORD_RAY = 1
WORD_READBACK = 2
WORD_ALT = 3
WORD_FRAME = 4

CONFIG_REGISTERS = ["weight_low", "weight_high", "det_threshold",
                    "water_min", "water_max", "iodine_min", "iodine_max"]
CONFIG_MASK = [0x7FFF, 0x7FFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF]
REGISTER_STATE = 0x07

COUNTERS = ["rays_out", "dropped", "kv_repeats", "length_errors",
            "stale_rays", "ill_rays", "clamped_rays", "range_rays"]

FREE_NONE = 0
FREE_ACCEPTED = 1
FREE_ALL = 2


@dataclass
class Event:
    op: int
    gap: int = 0
    payload: int = 0
    frame: bytes = b""
    free: int = FREE_NONE


@dataclass
class Timing:
    delay: int = 40
    poll_tail: int = 70
    sync_slack: int = 10
    frame_cycles: int = 34


class ModelError(Exception):
    pass


def unsigned16(value):
    return value & 0xFFFF


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ------------------------------------------------------------------------------
# Internal records
# ------------------------------------------------------------------------------

@dataclass
class Ray:
    sample_index: int
    sample_cycle: int
    exit_cycle: int
    view_start: int
    row_start: int
    kv: int
    flags: int
    water: int
    iodine: int
    alternative: tuple = None
    optional: bool = False
    released: bool = True


@dataclass
class Request:
    index: int
    frame_index: int
    command: int
    frame: bytes
    event_cycle: int
    sample_count: int
    poll: bool
    free: int
    busy: bool = False
    accepted: int = 0
    data: int = 0
    alternative: int = None
    done_cycle: int = 0
    window: object = None


@dataclass
class ConfigWindow:
    register: str
    old: int
    new: int
    first: int
    last: int
    queued: bool = False


@dataclass
class Broadcast:
    start: int
    index: int
    value: int
    old: list = field(default_factory=list)


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

class VpdModel:
    def __init__(self, timing=None, cycles_per_ray=CYCLES_PER_RAY, latency=LATENCY):
        self.timing = timing or Timing()
        self.cpr = cycles_per_ray
        self.latency = latency
        self.view_memory = {0: [None] * (ROWS * COLUMNS), 1: [None] * (ROWS * COLUMNS)}
        self.coef_memory = [[None] * COEFFICIENTS for _ in range(COLUMNS)]
        self.coef_uncertain = {}
        self.rays = []
        self.ring_words = []
        self.windows = []
        self.requests = []
        self.frame_count = 0
        self.sample_count = 0
        self.sample_cycles = []
        self.queue = []
        self.sequence = 0
        self.in_flight = []
        self.accepted_cycles = []
        self.broadcast = None
        self.core_reset_until = -1
        self.core_reset_from = None
        self.ring_free = 0
        self.ring_last_done = 0
        self.ring_pending = None
        self.ring_backlog = deque()
        self.ring_polling = None
        self.last_status = (0, 0, 0)
        self.reset_core_state()
        self.wait_view_start = True

    # --------------------------------------------------------------------------
    # Core reset state
    # --------------------------------------------------------------------------

    def reset_core_state(self):
        self.config = dict(CONFIG_DEFAULTS)
        self.counters = {name: 0 for name in COUNTERS}
        self.snapshot = {name: 0 for name in COUNTERS}
        self.received = [0, 0]
        self.bad = [0, 0]
        self.view_active = False
        self.view_kv = 0
        self.current_bad = 0
        self.length_counted = False
        self.row = 0
        self.column = 0
        self.carried_view_start = 0
        self.carried_row_start = 0
        self.restart_pending = 0
        self.wait_view_start = True
        self.last_accepted = None

    # --------------------------------------------------------------------------
    # Scheduling
    # --------------------------------------------------------------------------

    def schedule(self, time, action, *args):
        heapq.heappush(self.queue, (time, self.sequence, action, args))
        self.sequence += 1

    def advance(self, time):
        """Run every scheduled action and ray exit up to and including time."""
        while True:
            next_exit = self.in_flight[0].exit_cycle if self.in_flight else None
            next_action = self.queue[0][0] if self.queue else None
            candidates = [t for t in (next_exit, next_action) if t is not None and t <= time]
            if not candidates:
                break
            if next_exit is not None and next_exit <= time and (next_action is None or next_exit <= next_action):
                self.retire(self.in_flight.pop(0))
            else:
                when, _, action, args = heapq.heappop(self.queue)
                action(when, *args)

    def retire(self, ray):
        if not ray.released:
            return
        self.rays.append(ray)
        self.counters["rays_out"] = (self.counters["rays_out"] + 1) & 0xFFFFFFFF
        for name, bit in (("stale_rays", FLAG_STALE), ("ill_rays", FLAG_ILL),
                          ("clamped_rays", FLAG_CLAMP), ("range_rays", FLAG_RANGE)):
            if ray.flags & bit:
                self.count(name)

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)

    def in_reset(self, cycle):
        return self.core_reset_from is not None and self.core_reset_from <= cycle <= self.core_reset_until

    def ray_in_flight(self, cycle):
        return any(start < cycle <= start + self.latency for start in self.accepted_cycles[-20:])

    def broadcast_active(self, cycle):
        return self.broadcast is not None and self.broadcast.start <= cycle < self.broadcast.start + BROADCAST_CYCLES

    # --------------------------------------------------------------------------
    # Stream in and view buffer
    # --------------------------------------------------------------------------

    def mark_length(self):
        self.current_bad = 1
        if not self.length_counted:
            self.length_counted = True
            self.count("length_errors")

    def sample(self, cycle, index, value, view_start, row_start, kv):
        if self.in_reset(cycle):
            return
        if self.wait_view_start and not view_start:
            return

        dropped = (self.last_accepted is not None and cycle - self.last_accepted < self.cpr) \
            or self.broadcast_active(cycle)
        if view_start:
            self.wait_view_start = False

        # position and view state
        if view_start:
            if self.view_active:
                if (self.row, self.column) != (ROWS - 1, COLUMNS - 1):
                    self.mark_length()
                self.received[self.view_kv] = 1
                self.bad[self.view_kv] = self.current_bad
            repeat = self.view_active and kv == self.view_kv
            if self.restart_pending:
                self.received = [0, 0]
                self.restart_pending = 0
            elif repeat:
                self.received = [0, 0]
                self.count("kv_repeats")
            self.view_active = True
            self.view_kv = kv
            self.current_bad = 0
            self.length_counted = False
            self.row, self.column = 0, 0
        elif row_start:
            if self.column != COLUMNS - 1:
                self.mark_length()
            self.row, self.column = min(self.row + 1, ROWS), 0
        else:
            self.column = min(self.column + 1, COLUMNS)
        out_of_range = self.row == ROWS or self.column == COLUMNS
        if out_of_range:
            self.mark_length()

        if dropped:
            self.count("dropped")
            self.current_bad = 1
            self.carried_view_start |= view_start
            self.carried_row_start |= row_start
            return

        # accepted
        self.last_accepted = cycle
        self.accepted_cycles.append(cycle)
        carried = self.carried_view_start | self.carried_row_start
        out_view_start = view_start | self.carried_view_start
        out_row_start = row_start | self.carried_row_start
        self.carried_view_start = 0
        self.carried_row_start = 0
        if out_of_range:
            self.in_flight.append(Ray(index, cycle, cycle + self.latency, 0, 0, 0, 0, 0, 0, released=False))
            return

        pair = self.view_kv
        channel = self.row * COLUMNS + self.column
        previous = self.view_memory[pair][channel]
        opposite = self.view_memory[1 - pair][channel]
        self.view_memory[pair][channel] = (value, cycle)
        release = self.received[pair] and self.received[1 - pair]
        if not release:
            self.in_flight.append(Ray(index, cycle, cycle + self.latency, 0, 0, 0, 0, 0, 0, released=False))
            return

        if previous is None or opposite is None:
            raise ModelError(f"sample {index}: ray reads a view word that was never written (channel {channel})")
        if previous == "tainted" or opposite == "tainted":
            raise ModelError(f"sample {index}: ray reads a view word written near a core reset (channel {channel})")
        coef = self.ray_coefficients(index, self.column)
        stale = self.bad[pair] | self.bad[1 - pair] | carried
        kvn = 1 - pair
        primary, alternative = self.ray_configs(cycle)
        result = solve_ray(previous[0], value, opposite[0], kvn, primary, coef)
        flags = result["flags"] | (FLAG_STALE if stale else 0)
        ray = Ray(index, cycle, cycle + self.latency, out_view_start, out_row_start, kvn,
                  flags, result["water"], result["iodine"])
        if alternative is not None:
            other = solve_ray(previous[0], value, opposite[0], kvn, alternative, coef)
            other_flags = other["flags"] | (FLAG_STALE if stale else 0)
            if (other_flags, other["water"], other["iodine"]) != (flags, ray.water, ray.iodine):
                ray.alternative = (other_flags, other["water"], other["iodine"])
        self.in_flight.append(ray)

    def ray_coefficients(self, index, column):
        coef = self.coef_memory[column]
        for position in range(COEFFICIENTS):
            if coef[position] is None:
                raise ModelError(f"sample {index}: coefficient {position} of column {column} was never written")
            if (column, position) in self.coef_uncertain:
                raise ModelError(f"sample {index}: coefficient {position} of column {column} is uncertain")
        return list(coef)

    def ray_configs(self, cycle):
        primary = dict(self.config)
        alternative = None
        for window in self.windows:
            if window.first <= cycle <= window.last:
                if window.queued:
                    raise ModelError("a ray meets a configuration write that waited behind other ring traffic")
                if alternative is None:
                    alternative = dict(primary)
                primary[window.register] = window.old
                alternative[window.register] = window.new
        return primary, alternative

    # --------------------------------------------------------------------------
    # Resets
    # --------------------------------------------------------------------------

    def core_reset(self, cycle, low_cycles):
        """core_rst_n falls in cycle T and rises in cycle T + low_cycles."""
        self.advance(cycle + 2)
        for ray in self.rays:
            if ray.exit_cycle >= cycle - 1:
                ray.optional = True
        for ray in self.in_flight:
            if ray.released and ray.exit_cycle <= cycle + 4:
                ray.optional = True
                self.rays.append(ray)
            if ray.sample_cycle >= cycle - 4:
                self.taint_sample(ray.sample_cycle)
        self.in_flight = []
        self.accepted_cycles = [start for start in self.accepted_cycles if start + self.latency <= cycle + 2]

        if self.broadcast is not None and cycle + 2 < self.broadcast.start + BROADCAST_CYCLES:
            for column in range(COLUMNS):
                self.coef_uncertain[(column, self.broadcast.index)] = (self.broadcast.old[column], self.broadcast.value)
                self.coef_memory[column][self.broadcast.index] = self.broadcast.old[column]
            self.broadcast = None
        pending = self.ring_pending
        if pending is not None and pending.done_cycle > cycle + 2:
            pending.accepted = 0
            pending.data = 0
            pending.done_cycle = cycle + 3
            self.schedule(pending.done_cycle, self.request_done, pending)

        self.reset_core_state()
        self.core_reset_from = cycle
        self.core_reset_until = cycle + low_cycles + 2

    def taint_sample(self, sample_cycle):
        for pair in (0, 1):
            memory = self.view_memory[pair]
            for channel, word in enumerate(memory):
                if isinstance(word, tuple) and word[1] == sample_cycle:
                    memory[channel] = "tainted"

    def ring_reset(self, cycle, low_ring_cycles):
        release = cycle + int(low_ring_cycles * CORE_PER_RING + 3 * CORE_PER_RING) + 1
        for request in self.requests:
            if cycle - RING_DELAY_MAX - 50 <= request.event_cycle < cycle and request.free != FREE_ALL:
                raise ModelError(f"request {request.index} may be cut by the ring reset at {cycle}")
        self.ring_pending = None
        self.ring_polling = None
        self.ring_free = max(self.ring_free, release)
        self.last_status = (0, 0, 0)
        self.ring_kick()

    # --------------------------------------------------------------------------
    # Ring
    # --------------------------------------------------------------------------

    def ring_frame(self, cycle, event):
        frame = event.frame
        frame_index = self.frame_count
        self.frame_count += 1
        hop, command_byte = frame[0], frame[1]
        command = command_byte & 0x0F
        is_request = hop == 0 and command_byte >> 4 == 0 and CMD_CFG_WRITE <= command <= CMD_RESTART
        if is_request:
            record = Request(len(self.requests), frame_index, command, frame, cycle, self.sample_count,
                             event.op == OP_RING, event.free)
            self.requests.append(record)
        else:
            record = (frame_index, frame, self.sample_count)
        self.ring_backlog.append((cycle, record))
        self.ring_kick()

    def ring_kick(self):
        """Start queued frames in order while no polled request is outstanding."""
        while self.ring_backlog and self.ring_polling is None:
            queued, record = self.ring_backlog.popleft()
            start = max(queued, self.ring_free)
            arrive = start + self.timing.delay
            if not isinstance(record, Request):
                self.schedule(arrive, self.local_frame, *record)
                self.ring_free = start + self.timing.frame_cycles
                continue
            self.open_window(record, start)
            self.schedule(arrive, self.request_arrives, record)
            if record.poll:
                self.ring_polling = record
            else:
                self.ring_free = start + self.timing.frame_cycles

    def open_window(self, request, start):
        """A configuration write lands at an uncertain cycle, so rays near it may see either value."""
        frame = request.frame
        register = frame[3]
        if request.command != CMD_CFG_WRITE or register >= len(CONFIG_REGISTERS) or request.free != FREE_NONE:
            return
        name = CONFIG_REGISTERS[register]
        new = ((frame[4] << 8) | frame[5]) & CONFIG_MASK[register]
        new = signed16(new) if register >= 3 else new
        if new == self.config[name]:
            return
        window = ConfigWindow(name, self.config[name], new,
                              start + RING_DELAY_MIN - self.latency - 2, start + RING_DELAY_MAX + 2)
        window.queued = start != request.event_cycle
        request.window = window
        self.windows.append(window)

    def local_frame(self, cycle, frame_index, frame, sample_count):
        hop, command_byte = frame[0], frame[1]
        reply = bytearray(frame)
        if hop != 0:
            reply[0] = hop - 1
        else:
            reply[0] = 0xFF
            reply[1] = self.status_byte(cycle)
            if command_byte == CMD_READBACK:
                reply[4] = self.last_status[2] >> 8
                reply[5] = self.last_status[2] & 0xFF
        word = (WORD_FRAME << 60) | (frame_index << 48) | int.from_bytes(bytes(reply), "big")
        self.ring_words.append((sample_count, word))

    def status_byte(self, cycle):
        done, accepted, _ = self.last_status
        core_reset = 1 if self.in_reset(cycle) else 0
        return 0x80 | (core_reset << 3) | (done << 1) | accepted

    def request_arrives(self, cycle, request):
        if self.ring_pending is not None and self.ring_pending.done_cycle > cycle:
            request.busy = True
            request.done_cycle = cycle
            self.finish_poll(request, cycle)
            return
        self.ring_pending = request
        self.last_status = (0, 0, 0)
        self.execute(cycle, request)
        self.schedule(request.done_cycle, self.request_done, request)

    def request_done(self, cycle, request):
        if cycle != request.done_cycle:
            return
        if self.ring_pending is request:
            self.last_status = (1, request.accepted, request.data)
        self.finish_poll(request, cycle)

    def finish_poll(self, request, cycle):
        self.ring_last_done = max(self.ring_last_done, cycle)
        if self.ring_polling is request:
            self.ring_polling = None
            self.ring_free = cycle + self.timing.poll_tail
            self.ring_kick()

    def ring_idle(self):
        if self.ring_backlog or self.ring_polling is not None:
            return False
        return not any(entry[2] in (self.request_arrives, self.request_done, self.local_frame)
                       for entry in self.queue)

    def execute(self, cycle, request):
        frame = request.frame
        command = request.command
        address = (frame[2] << 8) | frame[3]
        data = (frame[4] << 8) | frame[5]
        request.done_cycle = cycle + 1
        accepted = 0
        value = 0
        core_in_reset = self.in_reset(cycle)

        if command == CMD_CFG_WRITE:
            register = frame[3]
            if register < len(CONFIG_REGISTERS):
                name = CONFIG_REGISTERS[register]
                stored = data & CONFIG_MASK[register]
                stored = signed16(stored) if register >= 3 else stored
                window = request.window
                if window is not None and window.old != self.config[name]:
                    raise ModelError(f"request {request.index}: configuration changed under its window")
                if not core_in_reset:
                    self.config[name] = stored
                    accepted = 1
        elif command == CMD_CFG_READ:
            register = frame[3]
            if register < len(CONFIG_REGISTERS):
                value = unsigned16(self.config[CONFIG_REGISTERS[register]])
                accepted = 1
            elif register == REGISTER_STATE:
                value = (self.received[0] | (self.received[1] << 1) | (self.restart_pending << 2)
                         | (int(self.wait_view_start) << 3))
                accepted = 1
        elif command in (CMD_COEF_WRITE, CMD_COEF_READ):
            index = address & 0x1F
            column = (address >> 5) & 0x1FF
            broadcast = (address >> 14) & 1
            busy = self.ray_in_flight(cycle) or self.broadcast_active(cycle)
            if index < COEFFICIENTS and not busy:
                accepted = 1
                if command == CMD_COEF_READ:
                    word = self.coef_memory[column][index]
                    if word is None:
                        raise ModelError(f"request {request.index}: reads a coefficient that was never written")
                    value = unsigned16(word)
                    if (column, index) in self.coef_uncertain:
                        old, new = self.coef_uncertain[(column, index)]
                        value = unsigned16(old)
                        request.alternative = unsigned16(new)
                elif broadcast:
                    if not core_in_reset:
                        self.start_broadcast(cycle, index, signed16(data))
                        request.done_cycle = cycle + BROADCAST_CYCLES
                else:
                    if not core_in_reset:
                        self.coef_memory[column][index] = signed16(data)
                        self.coef_uncertain.pop((column, index), None)
        elif command == CMD_CNT_SNAPSHOT:
            if not core_in_reset:
                self.snapshot = dict(self.counters)
            accepted = 1
        elif command == CMD_CNT_READ:
            counter = frame[3]
            if counter <= 8:
                accepted = 1
                if counter == 0:
                    value = self.snapshot["rays_out"] & 0xFFFF
                elif counter == 1:
                    value = self.snapshot["rays_out"] >> 16
                else:
                    value = self.snapshot[COUNTERS[counter - 1]]
        elif command == CMD_RESTART:
            if not core_in_reset:
                self.restart_pending = 1
            accepted = 1

        if core_in_reset:
            accepted = 0
            if request.free != FREE_ACCEPTED:
                value = 0
        request.accepted = accepted
        request.data = value if (accepted or request.free == FREE_ACCEPTED) else 0

    def start_broadcast(self, cycle, index, value):
        old = [self.coef_memory[column][index] for column in range(COLUMNS)]
        self.broadcast = Broadcast(cycle, index, value, old)
        for column in range(COLUMNS):
            self.coef_memory[column][index] = value
            self.coef_uncertain.pop((column, index), None)
        self.schedule(cycle + BROADCAST_CYCLES, self.end_broadcast, self.broadcast)

    def end_broadcast(self, cycle, broadcast):
        if self.broadcast is broadcast:
            self.broadcast = None

    # --------------------------------------------------------------------------
    # Run
    # --------------------------------------------------------------------------

    def run(self, events):
        cycle = 0
        for event in events:
            if event.op in (OP_SYNC, OP_END):
                self.advance(cycle)
                while not self.ring_idle():
                    if not self.queue:
                        raise ModelError("ring never settles")
                    self.advance(self.queue[0][0])
                cycle = max(cycle, self.ring_free, self.ring_last_done) + self.timing.sync_slack + event.gap
            else:
                cycle += event.gap
            self.advance(cycle - 1)

            if event.op == OP_SAMPLE:
                self.sample_cycles.append(cycle)
                payload = event.payload
                self.sample(cycle, self.sample_count, payload & 0xFFFF, (payload >> 16) & 1,
                            (payload >> 17) & 1, (payload >> 18) & 1)
                self.sample_count += 1
            elif event.op in (OP_RING, OP_RING_NOPOLL):
                self.ring_frame(cycle, event)
            elif event.op == OP_CORE_RESET:
                self.core_reset(cycle, event.payload)
            elif event.op == OP_RING_RESET:
                self.ring_reset(cycle, event.payload)
            elif event.op == OP_END:
                self.advance(cycle + self.latency)
        self.end_cycle = cycle
        return self

    # --------------------------------------------------------------------------
    # Expected words
    # --------------------------------------------------------------------------

    def expected_words(self):
        words = []
        for ray in self.rays:
            words.append(((ray.sample_index, 0, 0), ray_word(WORD_RAY, ray, ray.flags, ray.water, ray.iodine)))
            if ray.alternative is not None:
                flags, water, iodine = ray.alternative
                words.append(((ray.sample_index, 0, 1), ray_word(WORD_ALT, ray, flags, water, iodine)))
        for request in self.requests:
            words.append(((request.sample_count, -1, request.frame_index), readback_word(request)))
        for sample_count, word in self.ring_words:
            frame_index = (word >> 48) & 0xFFF
            words.append(((sample_count, -1, frame_index), word))
        words.sort(key=lambda item: item[0])
        return [word for _, word in words]


def ray_word(kind, ray, flags, water, iodine):
    return ((kind << 60) | (ray.sample_index << 40) | (int(ray.optional) << 39)
            | (ray.view_start << 38) | (ray.row_start << 37) | (ray.kv << 36)
            | (flags << 32) | (unsigned16(water) << 16) | unsigned16(iodine))


def readback_word(request):
    word = (WORD_READBACK << 60) | (request.index << 48)
    if request.free == FREE_ALL:
        return word | (1 << 19)
    if request.busy:
        return word | (1 << 17)
    if request.free == FREE_ACCEPTED:
        word |= 1 << 20
        accepted = 1
    else:
        accepted = request.accepted
    if request.alternative is not None:
        word |= (1 << 21) | (request.alternative << 32)
    return word | (accepted << 16) | request.data


def main():
    import argparse

    from calibration import decomposition_report

    parser = argparse.ArgumentParser(description="VPD reference model")
    parser.add_argument("--report", action="store_true", help="print the decomposition error of the solver")
    args = parser.parse_args()
    if not args.report:
        parser.error("nothing to do (the cases are written by gen_cases.py)")
    decomposition_report(seed=7)


if __name__ == "__main__":
    main()
