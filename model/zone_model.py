# Zone trigger reference model

import bisect
import copy
import heapq
import math
from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction

ROWS = 128
COLUMNS = 1024
FRACTION_BITS = 32
ONE = 1 << FRACTION_BITS
PHASE_END = COLUMNS << FRACTION_BITS
VERSION = 1

MAP_LATENCY = 2
RULE_LATENCY = 13
EVENT_LATENCY = 14
QUEUE_DEPTH = 4
FIFO_DEPTH = 258
COMMIT_BUSY_CYCLES = 16
DRAIN_CYCLES = 16

# The counts of clk_smp cycles above, the margins, the AXI timing and the setup spacing below are
# properties of the design or of the bench's clk_smp and clk_cfg timing (clk_cfg is always clk_smp
# divided by 2), and hold at any clk_smp period. Only the reader's times below are in ns.

# Margins around anything whose exact cycle the design may place freely
MARGIN = 24
BUSY_MARGIN = 2
SMP_RELEASE_MARGIN = 8

# AXI requests take effect a few cycles after they are issued
DEFAULT_LATENCY = 40
NOMINAL_DELAY = 4

# Times on the clk_disp side are fixed in ns, since clk_disp stays at 100 MHz whatever the clk_smp
# period. The bench takes records on clk_disp edges, so the reader's pace is a time, not a count of
# clk_smp cycles. Each such time is given at the released grade's period, where its count of cycles
# is exact, and is counted again, rounded up, at any other period.
RELEASED_PERIOD_NS = Fraction("7.272")

# Slowest reader assumed: a record is taken 465.408 ns after it is written, then one every 72.72 ns
# (64 and 10 cycles at 7.272 ns)
READ_LATENCY_NS = 64 * RELEASED_PERIOD_NS
READ_INTERVAL_NS = 10 * RELEASED_PERIOD_NS


def period_fraction(period_ns):
    # Take a period as given on the command line ("6.25") without binary rounding
    if isinstance(period_ns, float):
        period_ns = repr(period_ns)
    period = Fraction(period_ns)
    if period <= 0:
        raise ValueError(f"clk_smp period {period_ns} ns is not positive")
    return period


def cycles_for(ns, period_ns=RELEASED_PERIOD_NS):
    # clk_smp cycles that cover a time in ns, rounded up
    return math.ceil(Fraction(ns) / period_fraction(period_ns))


# Their counts at the released grade; Model counts them at its own period
READ_LATENCY = cycles_for(READ_LATENCY_NS)
READ_INTERVAL = cycles_for(READ_INTERVAL_NS)

# Setup ops run in an idle engine, spread out in model time
SETUP_GAP = 1 << 20
SETUP_STEP = 100

OKAY = 0
SLVERR = 2

CTRL = 0x0000
STATUS = 0x0004
INFO = 0x0008
GAIN = 0x0010
OFFSET = 0x0014
STEP_FRAC = 0x0018
STEP_INT = 0x001C
RULE = 0x0020
HOLDOFF_A = 0x0024
HOLDOFF_B = 0x0028
CNT_SAMPLES = 0x0040
CNT_COLUMNS = 0x0044
CNT_WAVES = 0x0048
CNT_CUTS = 0x004C
CNT_EVENTS = 0x0050
CNT_DROPPED = 0x0054
CNT_CLEAR = 0x0060
ZONE_BASE = 0x8000

CTRL_ENABLE = 1
CTRL_ABORT = 2
CTRL_COMMIT = 4

STATUS_STOPPED = 1
STATUS_ACTIVE = 2
STATUS_COMMIT_BUSY = 4
STATUS_SMP_RESET = 8
STATUS_FIFO_RESET = 16
STATUS_BITS = ("stopped", "active", "commit_busy", "smp_reset", "fifo_reset")

COUNTERS = {
    CNT_SAMPLES: "samples",
    CNT_COLUMNS: "columns",
    CNT_WAVES: "waves",
    CNT_CUTS: "cuts",
    CNT_EVENTS: "events",
    CNT_DROPPED: "dropped",
}

SETTING_FIELDS = {
    GAIN: ("gain", 0xFFFF),
    OFFSET: ("offset", 0xFFFF),
    STEP_FRAC: ("step_frac", 0xFFFFFFFF),
    STEP_INT: ("step_int", 0x1),
    RULE: ("rule", 0x33),
    HOLDOFF_A: ("holdoff_a", 0xFFFFFF),
    HOLDOFF_B: ("holdoff_b", 0xFFFFFF),
}

RULE_MUST = 1
RULE_MUST_NOT = 2

FAR_PAST = -(1 << 40)


class ModelError(Exception):
    pass


@dataclass
class Settings:
    gain: int = 0x1000
    offset: int = 0
    step_frac: int = 0
    step_int: int = 1
    rule: int = 0
    holdoff_a: int = 0
    holdoff_b: int = 0

    def step(self):
        return ONE if self.step_int & 1 else self.step_frac

    def zone_rule(self, zone):
        return (self.rule >> (4 * zone)) & 3

    def holdoff(self, zone):
        return self.holdoff_b if zone else self.holdoff_a

    def offset_rows(self):
        return self.offset - 0x10000 if self.offset & 0x8000 else self.offset


def map_row(sample, settings):
    row = ((sample * settings.gain) >> 12) + settings.offset_rows()
    return min(max(row, 0), ROWS - 1)


def split_segment(r0, r1):
    # Rows taken by column c (sample r0) and column c+1 (sample r1)
    low = (r0 + r1) // 2
    high = (r0 + r1 + 1) // 2
    if r1 >= r0:
        return (r0, low), (high, r1)
    return (high, r0), (r1, low)


def record_word(column, first, last, zone, kind, wave):
    low = column | (first << 10) | (last << 17) | (zone << 24) | (kind << 25)
    return ((wave & 0xFFFFFFFF) << 32) | low


def zone_address(column, zone, group):
    return ZONE_BASE | (column << 5) | (zone << 4) | (group << 2)


# Stimulus of one run

@dataclass
class Op:
    kind: str
    cycle: int = None
    addr: int = 0
    data: int = 0
    strb: int = 0xF
    read_addr: int = 0
    count: int = 1
    stride: int = 4
    latency: int = 0
    aw_delay: int = 0
    w_delay: int = 0
    figure: int = 0
    figure_den: int = 0
    aborted: bool = False
    first_edge: bool = False
    ignore: int = 0
    poll_mask: int = 0
    poll_value: int = 0
    tries: int = 0
    resp: int = OKAY
    rresp: int = OKAY
    rdata: int = 0
    rmask: int = 0
    note: str = ""


@dataclass
class Run:
    cycle: int
    count: int
    valid: int
    start: int
    data: int


@dataclass
class Ctl:
    cycle: int
    kind: str
    arg: int = 0


@dataclass
class Segment:
    length: int = 0
    setup: list = field(default_factory=list)
    ops: list = field(default_factory=list)
    runs: list = field(default_factory=list)
    ctls: list = field(default_factory=list)
    note: str = ""


@dataclass
class Scenario:
    name: str
    seed: int = 0
    segments: list = field(default_factory=list)
    random_ready: bool = False
    scan_check: bool = False
    flag_check: bool = False
    commit_check: bool = False


@dataclass
class Wave:
    cfg: Settings
    number: int
    phase: int = 0
    open_column: int = None
    low: int = 0
    high: int = 0
    last_row: int = 0
    decided: list = field(default_factory=lambda: [False, False])
    hit: list = field(default_factory=lambda: [False, False])


# Value of one observable quantity over time, for reads whose exact cycle is open
class Log:
    def __init__(self, value):
        self.times = [FAR_PAST]
        self.values = [value]

    def set(self, time, value):
        if value != self.values[-1]:
            if time < self.times[-1]:
                raise ModelError("log written out of order")
            if time == self.times[-1]:
                self.values[-1] = value
            else:
                self.times.append(time)
                self.values.append(value)

    def value_at(self, time):
        return self.values[bisect.bisect_right(self.times, time) - 1]

    def stable(self, low, high):
        i = bisect.bisect_right(self.times, low)
        return i >= len(self.times) or self.times[i] > high

    def last_change(self):
        return self.times[-1]


class Model:
    def __init__(self, scenario, period_ns=RELEASED_PERIOD_NS):
        self.scenario = scenario
        self.period_ns = period_fraction(period_ns)
        self.read_latency = cycles_for(READ_LATENCY_NS, self.period_ns)
        self.read_interval = cycles_for(READ_INTERVAL_NS, self.period_ns)
        self.bitmap = [[0] * COLUMNS for _ in range(2)]
        self.known = [[0] * COLUMNS for _ in range(2)]
        self.holding = Settings()
        self.committed = Settings()
        self.enable = False
        self.active_set = Settings()
        self.pending_set = None
        self.last_take = FAR_PAST
        self.wave = None
        self.wave_count = 0
        self.holdoff_end = [FAR_PAST, FAR_PAST]
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.logs = {name: Log(0) for name in COUNTERS.values()}
        for bit in STATUS_BITS:
            self.logs[bit] = Log(1 if bit == "stopped" else 0)
        self.future = []
        self.sequence = 0
        self.last_activity = FAR_PAST
        self.smp_reset = False
        self.smp_reset_end = FAR_PAST
        self.accept_from = FAR_PAST
        self.disp_reset = False
        self.disp_reset_edges = []
        self.drops_unsure = []
        self.queue = deque()
        self.queue_uncertain = False
        self.unread = deque()
        self.in_read = deque()
        self.drain = "on"
        self.events = []
        self.due = []
        self.blocks = {}
        self.base = 0
        self.records = []
        self.status_dirty = False
        self.counters_dirty = False
        self.segment_base = []
        self.checks = []

    # Future items

    def later(self, time, kind, payload):
        self.sequence += 1
        heapq.heappush(self.future, (time, self.sequence, kind, payload))

    def count(self, time, name, delta=1):
        self.later(time, "count", (name, delta))

    def settle(self, time):
        while self.future and self.future[0][0] <= time:
            when, _, kind, payload = heapq.heappop(self.future)
            if kind == "count":
                name, delta = payload
                self.counters[name] = (self.counters[name] + delta) & 0xFFFFFFFF
                self.logs[name].set(when, self.counters[name])
            elif kind == "event":
                self.events.append((when, payload))
                self.counters["events"] = (self.counters["events"] + 1) & 0xFFFFFFFF
                self.logs["events"].set(when, self.counters["events"])
            elif kind == "record":
                self.due.append(payload)

    # Zone bitmaps

    def zone_write(self, addr, data, strb):
        offset = addr - ZONE_BASE
        column = (offset >> 5) & 0x3FF
        zone = (offset >> 4) & 1
        group = (offset >> 2) & 3
        for byte in range(4):
            if strb >> byte & 1:
                shift = 32 * group + 8 * byte
                mask = 0xFF << shift
                value = ((data >> (8 * byte)) & 0xFF) << shift
                self.bitmap[zone][column] = (self.bitmap[zone][column] & ~mask) | value
                self.known[zone][column] |= mask

    def zone_read(self, addr):
        offset = addr - ZONE_BASE
        column = (offset >> 5) & 0x3FF
        zone = (offset >> 4) & 1
        group = (offset >> 2) & 3
        value = (self.bitmap[zone][column] >> (32 * group)) & 0xFFFFFFFF
        known = (self.known[zone][column] >> (32 * group)) & 0xFFFFFFFF
        return value, known

    def lane(self, zone, column, low, high):
        mask = ((1 << (high + 1)) - 1) ^ ((1 << low) - 1)
        if self.known[zone][column] & mask != mask:
            raise ModelError(f"zone {zone} column {column} tested with rows not written")
        bits = self.bitmap[zone][column] & mask
        if not bits:
            return None
        return (bits & -bits).bit_length() - 1, bits.bit_length() - 1

    # Engine

    def begin(self, time):
        if self.pending_set is not None:
            self.active_set = self.pending_set
            self.pending_set = None
            self.last_take = time
        self.wave = Wave(cfg=self.active_set, number=self.wave_count)
        self.wave_count += 1

    def cut(self, time):
        self.wave = None
        self.last_activity = time
        self.count(time + RULE_LATENCY, "cuts")

    def block(self, time, valid, start, data):
        if not valid or self.smp_reset or time < self.accept_from:
            return
        if start:
            if self.wave is not None:
                self.cut(time)
            if not self.enable:
                return
            self.begin(time)
        wave = self.wave
        if wave is None:
            return
        step = wave.cfg.step()
        completed = []
        landed = 0
        for k in range(4):
            phase = wave.phase
            if phase >= PHASE_END:
                break
            column = phase >> FRACTION_BITS
            row = map_row((data >> (8 * k)) & 0xFF, wave.cfg)
            landed += 1
            if wave.open_column is None:
                wave.open_column = column
                wave.low = wave.high = row
            elif column == wave.open_column:
                wave.low = min(wave.low, row)
                wave.high = max(wave.high, row)
            else:
                own, next_part = split_segment(wave.last_row, row)
                completed.append((wave.open_column, min(wave.low, own[0]), max(wave.high, own[1])))
                wave.open_column = column
                wave.low, wave.high = next_part
            wave.last_row = row
            wave.phase = phase + step
        ended = wave.phase >= PHASE_END
        if ended:
            if wave.open_column != COLUMNS - 1:
                raise ModelError("waveform ended before column 1023")
            completed.append((wave.open_column, wave.low, wave.high))
        self.last_activity = time
        if landed:
            self.count(time + MAP_LATENCY, "samples", landed)
        if completed:
            self.count(time + RULE_LATENCY, "columns", len(completed))
        self.rule_stage(time, wave, completed, ended)
        if ended:
            self.count(time + RULE_LATENCY, "waves")
            self.wave = None

    def rule_stage(self, time, wave, completed, ended):
        stage = time + RULE_LATENCY
        violations = [None, None]
        for zone in (0, 1):
            rule = wave.cfg.zone_rule(zone)
            if rule == RULE_MUST_NOT and not wave.decided[zone]:
                for column, low, high in completed:
                    hit = self.lane(zone, column, low, high)
                    if hit:
                        violations[zone] = (column, hit[0], hit[1], 0)
                        wave.decided[zone] = True
                        break
            elif rule == RULE_MUST:
                if not wave.hit[zone]:
                    for column, low, high in completed:
                        if self.lane(zone, column, low, high):
                            wave.hit[zone] = True
                            break
                if ended and not wave.hit[zone]:
                    violations[zone] = (COLUMNS - 1, 0, 0, 1)
        raised = False
        for zone in (0, 1):
            if violations[zone] is None:
                continue
            if stage <= self.holdoff_end[zone]:
                continue
            raised = True
            self.holdoff_end[zone] = stage + wave.cfg.holdoff(zone)
            column, first, last, kind = violations[zone]
            self.later(stage, "record", record_word(column, first, last, zone, kind, wave.number))
        if raised:
            self.later(time + EVENT_LATENCY, "event", time)

    # Record queue and FIFO

    def write_side_reset(self, time):
        # Returns None for a record that is lost whether or not it is counted
        if self.smp_reset:
            return True
        if time <= self.smp_reset_end + SMP_RELEASE_MARGIN:
            raise ModelError(f"record leaves the queue at {time - self.base}, too close to a clk_smp reset")
        for assert_time, release_time in self.disp_reset_edges:
            if assert_time <= time <= assert_time + MARGIN:
                return None
            if release_time is not None and release_time <= time <= release_time + MARGIN:
                raise ModelError(f"record leaves the queue at {time}, too close to a clk_disp release")
        return self.disp_reset

    def fifo_full(self, time):
        # None when the answer depends on how fast the display reads
        while self.in_read and self.in_read[0] < time:
            self.in_read.popleft()
        low = len(self.unread)
        high = low + len(self.in_read)
        if high < FIFO_DEPTH:
            return False
        if low >= FIFO_DEPTH:
            return True
        return None

    def deliver(self, time, word):
        last = self.in_read[-1] if self.in_read else time
        self.in_read.append(max(time + self.read_latency, last + self.read_interval))
        self.records.append(word)

    def fifo_write(self, time, word):
        if self.drain == "on":
            self.deliver(time, word)
        else:
            self.unread.append((time, word))

    def queue_cycle(self, time):
        # Write the oldest record first, then queue the records due this cycle
        if self.queue:
            in_reset = self.write_side_reset(time)
            if in_reset is None:
                # The queue learns of a clk_disp reset through a synchronizer, so a record that leaves
                # it just after the reset is asserted goes into the emptied FIFO or is dropped. It
                # never reaches the record port, and CNT_DROPPED may or may not count it.
                self.queue.popleft()
                if not self.drops_unsure or self.drops_unsure[-1][1] is not None:
                    self.drops_unsure.append([time, None])
            elif in_reset:
                self.queue.popleft()
                self.count(time, "dropped")
            else:
                full = self.fifo_full(time)
                self.queue_uncertain = full is None
                if full is False:
                    self.fifo_write(time, self.queue.popleft())
        for word in self.due:
            if len(self.queue) >= QUEUE_DEPTH:
                if self.queue_uncertain:
                    raise ModelError(f"record due at {time - self.base} finds a queue that the reader's timing decides")
                self.count(time, "dropped")
            else:
                self.queue.append(word)
        self.due = []

    def fifo_clear(self, time):
        while self.in_read and self.in_read[0] < time:
            self.in_read.popleft()
        if self.in_read:
            raise ModelError(f"FIFO reset at {time} while records may still be unread")
        self.unread.clear()

    def drops_unsure_at(self, time):
        return any(start <= time and (end is None or time < end) for start, end in self.drops_unsure)

    def settle_drops(self, time):
        if self.drops_unsure and self.drops_unsure[-1][1] is None:
            self.drops_unsure[-1][1] = time

    def set_drain(self, time, kind, amount=0):
        if kind == "off":
            while self.in_read and self.in_read[0] < time:
                self.in_read.popleft()
            if self.in_read:
                raise ModelError(f"reading stopped at {time} with records in flight")
            self.drain = "off"
        elif kind == "on":
            self.drain = "on"
            for write_time, word in list(self.unread):
                self.deliver(time, word)
            self.unread.clear()
        elif kind == "count":
            if self.drain != "off" or len(self.unread) < amount:
                raise ModelError(f"partial read of {amount} at {time} needs that many records waiting")
            for _ in range(amount):
                write_time, word = self.unread.popleft()
                self.deliver(time, word)

    # Status

    def status_bits(self, time):
        stopped = (not self.enable and self.wave is None and not self.smp_reset
                   and time > self.last_activity + DRAIN_CYCLES)
        disp = any(a <= time and (r is None or time <= r + 8) for a, r in self.disp_reset_edges)
        return {
            "stopped": int(stopped),
            "active": int(self.wave is not None),
            "commit_busy": int(1 <= time - self.last_take <= COMMIT_BUSY_CYCLES),
            "smp_reset": int(self.smp_reset),
            "fifo_reset": int(self.smp_reset or disp),
        }

    def log_status(self, time):
        for name, value in self.status_bits(time).items():
            self.logs[name].set(time, value)

    # Settings and commit

    def commit_outcome(self, first, last):
        # Both edges of the busy window get one cycle of slack
        refused = [1 <= s - self.last_take <= COMMIT_BUSY_CYCLES - 1 for s in range(first, last + 1)]
        accepted = [s - self.last_take >= COMMIT_BUSY_CYCLES + 2 or s - self.last_take <= 0
                    for s in range(first, last + 1)]
        if all(refused):
            return False
        if all(accepted):
            return True
        raise ModelError(f"commit in cycles {first}..{last} races the busy window after {self.last_take}")

    def blocks_between(self, first, last, starts_only):
        for time in range(first, last + 1):
            entry = self.blocks.get(time - self.base)
            if entry and entry[0] and (entry[1] or not starts_only):
                return time
        return None

    def write_register(self, time, op, window):
        addr = op.addr & 0xFFFC
        data = op.data
        low, high = window
        if addr == CTRL:
            if data & CTRL_COMMIT:
                if low != high and self.blocks_between(low, high + 1, True) is not None:
                    raise ModelError(f"start block races the commit at {low} ({op.note})")
                if not self.commit_outcome(*window):
                    return SLVERR
                self.committed = copy.copy(self.holding)
                self.pending_set = copy.copy(self.committed)
            if bool(data & CTRL_ENABLE) != self.enable and low != high:
                if self.blocks_between(low - 1, high + 1, True) is not None:
                    raise ModelError(f"start block races the ENABLE change at {low} ({op.note})")
            if data & CTRL_ABORT and not data & CTRL_ENABLE and self.wave is not None and low != high:
                if self.blocks_between(low - 1, high + 1, False) is not None:
                    raise ModelError(f"sample block races the abort at {low} ({op.note})")
            self.enable = bool(data & CTRL_ENABLE)
            if data & CTRL_ABORT and not data & CTRL_ENABLE and self.wave is not None:
                self.cut(time)
                self.counters_dirty = True
            return OKAY
        if addr in SETTING_FIELDS:
            name, mask = SETTING_FIELDS[addr]
            setattr(self.holding, name, data & mask)
            return OKAY
        if addr == CNT_CLEAR:
            if low != high:
                self.checks.append(("clear", window, time, op))
            for name in self.counters:
                self.counters[name] = 0
                self.logs[name].set(time, 0)
            self.settle_drops(time)
            return OKAY
        return OKAY

    def read_register(self, addr):
        addr &= 0xFFFC
        if addr == CTRL:
            return int(self.enable), 0xFFFFFFFF
        if addr == INFO:
            return ROWS | (VERSION << 8), 0xFFFFFFFF
        if addr in SETTING_FIELDS:
            name, mask = SETTING_FIELDS[addr]
            return getattr(self.holding, name), 0xFFFFFFFF
        return 0, 0xFFFFFFFF

    # Ops

    def stopped_now(self, time):
        return self.status_bits(time)["stopped"]

    def apply_op(self, time, op, window, setup):
        if op.aborted:
            if op.kind != "read":
                raise ModelError("only a read may be cut by a clk_cfg reset")
            return
        addr = op.addr
        if op.kind in ("write", "fill", "wrrd"):
            count = op.count if op.kind == "fill" else 1
            for i in range(count):
                target = addr + i * op.stride
                if target >= ZONE_BASE:
                    if self.stopped_now(time):
                        self.zone_write(target, op.data, op.strb)
                        resp = OKAY
                    else:
                        resp = SLVERR
                    if not setup:
                        self.checks.append(("stopped", window, 1 if resp == OKAY else 0, op))
                else:
                    resp = self.write_register(time, op, window)
                    if setup and target & 0xFFFC == CTRL:
                        self.status_dirty = True
                if op.kind == "fill" and resp != OKAY:
                    raise ModelError("zone fill while not stopped")
            op.resp = resp
        if op.kind in ("read", "wrrd", "poll"):
            target = op.read_addr if op.kind == "wrrd" else addr
            self.read_op(time, op, target, window, setup)

    def read_op(self, time, op, target, window, setup):
        op.rresp = OKAY
        if target >= ZONE_BASE:
            stopped = self.stopped_now(time)
            if not setup:
                self.checks.append(("stopped", window, stopped, op))
            if stopped:
                op.rdata, op.rmask = self.zone_read(target)
            else:
                op.rresp = SLVERR
                op.rdata, op.rmask = 0, 0
            return
        reg = target & 0xFFFC
        if reg == STATUS or reg in COUNTERS:
            if setup:
                if op.kind == "poll":
                    bits = self.status_bits(time)
                    value = sum(bits[b] << i for i, b in enumerate(STATUS_BITS))
                    if value & op.poll_mask != op.poll_value:
                        raise ModelError(f"poll of {reg:#x} never meets its condition")
                    self.status_dirty = False
                    self.counters_dirty = False
                    return
                # STATUS may lag a CTRL write by a few cycles, so setup polls before reading it
                if reg == STATUS:
                    if self.status_dirty:
                        raise ModelError("status read in setup right after a CTRL write without a poll")
                    bits = self.status_bits(time)
                    op.rdata = sum(bits[b] << i for i, b in enumerate(STATUS_BITS))
                else:
                    if self.counters_dirty:
                        raise ModelError("counter read in setup right after an abort without a poll")
                    self.check_drops(reg, time, op)
                    op.rdata = self.counters[COUNTERS[reg]]
                op.rmask = 0xFFFFFFFF & ~op.ignore
            else:
                if op.kind == "poll":
                    raise ModelError("poll inside a timed segment")
                self.checks.append(("read", window, reg, op))
            return
        op.rdata, op.rmask = self.read_register(reg)
        op.rmask &= ~op.ignore

    def check_drops(self, reg, time, op):
        if reg == CNT_DROPPED and op.ignore != 0xFFFFFFFF and self.drops_unsure_at(time):
            raise ModelError(f"CNT_DROPPED read at {time} after a record that it may not count ({op.note})")

    def where(self, time):
        index, rel = self.segment_of(time)
        return f"segment {index} cycle {rel}"

    def check_windows(self):
        for kind, window, value, op in self.checks:
            low, high = window
            if kind == "stopped":
                log = self.logs["stopped"]
                if not log.stable(low - MARGIN, high + MARGIN) or log.value_at(low) != value:
                    raise ModelError(f"zone access at {self.where(low)} races a change of STOPPED ({op.note})")
            elif kind == "read":
                reg = value
                if reg == STATUS:
                    data = 0
                    for i, bit in enumerate(STATUS_BITS):
                        if op.ignore >> i & 1:
                            continue
                        margin = BUSY_MARGIN if bit == "commit_busy" else MARGIN
                        log = self.logs[bit]
                        if not log.stable(low - margin, high + margin):
                            raise ModelError(f"STATUS read at {self.where(low)} races a change of {bit} ({op.note})")
                        data |= (log.value_at(low) or 0) << i
                    op.rdata = data
                else:
                    log = self.logs[COUNTERS[reg]]
                    if not log.stable(low - MARGIN, high + MARGIN):
                        raise ModelError(f"counter {reg:#x} read at {self.where(low)} races a count ({op.note})")
                    self.check_drops(reg, low, op)
                    op.rdata = log.value_at(low)
                op.rmask = 0xFFFFFFFF & ~op.ignore
            elif kind == "clear":
                for name in COUNTERS.values():
                    log = self.logs[name]
                    first = bisect.bisect_right(log.times, low - MARGIN)
                    last = bisect.bisect_right(log.times, high + MARGIN)
                    if any(t != value for t in log.times[first:last]):
                        raise ModelError(f"counter clear at {self.where(low)} races a count of {name}")

    # Run

    def run(self):
        previous_end = 0
        self.due = []
        for index, segment in enumerate(self.scenario.segments):
            self.check_quiet(previous_end, index)
            time = previous_end + SETUP_GAP
            for op in segment.setup:
                if op.cycle is not None:
                    raise ModelError("setup ops run as soon as possible")
                time += SETUP_STEP
                self.settle(time)
                if self.due or self.queue:
                    raise ModelError("records fall due between segments")
                self.apply_op(time, op, (time, time), True)
                self.log_status(time)
            base = (time + SETUP_STEP) | 1
            self.segment_base.append(base)
            self.run_segment(index, base, segment)
            self.status_dirty = False
            self.counters_dirty = False
            previous_end = base + segment.length
        self.check_quiet(previous_end, len(self.scenario.segments))
        self.check_windows()
        return self

    def check_quiet(self, end, index):
        if index == 0:
            return
        if self.future:
            raise ModelError(f"segment {index - 1} ends with work still in the pipeline")
        if self.queue:
            raise ModelError(f"segment {index - 1} ends with records queued")
        for zone in (0, 1):
            if self.holdoff_end[zone] >= end - 1:
                raise ModelError(f"segment {index - 1} ends inside a holdoff of zone {zone}")
        if self.last_take + COMMIT_BUSY_CYCLES + MARGIN >= end:
            raise ModelError(f"segment {index - 1} ends inside the commit busy window")
        for name, log in self.logs.items():
            if log.last_change() > end - MARGIN:
                raise ModelError(f"segment {index - 1} ends {end - log.last_change()} cycles after {name} changed")

    def run_segment(self, index, base, segment):
        blocks = {}
        for run in segment.runs:
            for i in range(run.count):
                cycle = run.cycle + i
                if cycle in blocks:
                    raise ModelError(f"two stream entries at cycle {cycle}")
                if not 0 <= cycle < segment.length:
                    raise ModelError(f"stream entry at {cycle} outside segment {index}")
                blocks[cycle] = (run.valid, run.start if i == 0 else 0, run.data)
        actions = {}
        previous_end = None
        for op in segment.ops:
            if op.cycle is None:
                raise ModelError("timed segment op without a cycle")
            latency = op.latency or DEFAULT_LATENCY
            if previous_end is not None and op.cycle < previous_end + 2:
                raise ModelError(f"op at {op.cycle} starts before the previous one can end")
            previous_end = op.cycle + latency
            if previous_end > segment.length:
                raise ModelError(f"op at {op.cycle} runs past the end of segment {index}")
            actions.setdefault(op.cycle + NOMINAL_DELAY, []).append(("op", op, latency))
        for ctl in segment.ctls:
            actions.setdefault(ctl.cycle, []).append(("ctl", ctl, 0))
        self.blocks = blocks
        self.base = base
        for cycle in range(segment.length):
            time = base + cycle
            for kind, item, latency in actions.get(cycle, []):
                if kind == "ctl":
                    self.apply_ctl(time, item)
            for kind, item, latency in actions.get(cycle, []):
                if kind == "op":
                    start = base + item.cycle
                    window = (start, start + latency)
                    self.apply_op(time, item, window, False)
            entry = blocks.get(cycle)
            if entry:
                self.block(time, *entry)
            self.settle(time)
            self.queue_cycle(time)
            self.log_status(time)

    def apply_ctl(self, time, ctl):
        kind = ctl.kind
        if kind == "smp_reset":
            for item in self.future:
                if item[2] == "event" and time - 1 <= item[0] <= time + 1:
                    raise ModelError(f"clk_smp reset at {time} races zone_event")
            self.future = [item for item in self.future if item[0] <= time]
            heapq.heapify(self.future)
            self.settle(time)
            self.due = []
            self.queue.clear()
            self.fifo_clear(time)
            self.smp_reset = True
            self.wave = None
            self.wave_count = 0
            self.holdoff_end = [FAR_PAST, FAR_PAST]
            self.pending_set = None
            self.last_take = FAR_PAST
            self.last_activity = FAR_PAST
            for name in self.counters:
                self.counters[name] = 0
                self.logs[name].set(time, 0)
            self.settle_drops(time)
        elif kind == "smp_release":
            self.smp_reset = False
            self.smp_reset_end = time + 2
            self.accept_from = time + 3
            self.active_set = copy.copy(self.committed)
        elif kind == "cfg_reset":
            if self.enable and self.blocks_between(time - 1, time + MARGIN, True) is not None:
                raise ModelError(f"start block races the clk_cfg reset at {time}")
            self.holding = Settings()
            self.committed = Settings()
            self.enable = False
        elif kind == "cfg_release":
            pass
        elif kind == "disp_reset":
            self.fifo_clear(time)
            self.disp_reset = True
            self.disp_reset_edges.append((time, None))
        elif kind == "disp_release":
            self.disp_reset = False
            assert_time, _ = self.disp_reset_edges[-1]
            self.disp_reset_edges[-1] = (assert_time, time)
        elif kind == "drain_on":
            self.set_drain(time, "on")
        elif kind == "drain_off":
            self.set_drain(time, "off")
        elif kind == "drain_count":
            self.set_drain(time, "count", ctl.arg)
        elif kind == "expect_rec_valid":
            pass
        else:
            raise ModelError(f"unknown control {kind}")

    # Results relative to segments

    def segment_of(self, time):
        index = bisect.bisect_right(self.segment_base, time) - 1
        return index, time - self.segment_base[index]

    def event_list(self):
        result = []
        for when, block in self.events:
            index, rel = self.segment_of(when)
            result.append((index, rel, block - self.segment_base[index]))
        return result
