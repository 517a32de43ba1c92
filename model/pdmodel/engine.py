from bisect import bisect_right
from collections import deque
from typing import NamedTuple

from . import regs
from .digest import digest as frame_digest, fcs_ok, select_bit

SUBTABLES = 4
WAYS = 4
WHEEL_SLOTS = 8192
MAX_LEN_FIELD = 2047


class Frame(NamedTuple):
    tap: int
    ts: int
    data: bytes
    rx_err: bool = False


class RegWrite(NamedTuple):
    cycle: int
    addr: int
    value: int


class Out(NamedTuple):
    frame: int
    data: bytes
    due: int
    virtual_start_q: int
    deadline: int


class Release(NamedTuple):
    frame: int
    phy: int
    due: int
    deadline: int
    outcome: str          # ADMITTED, RATE_DROP, TX_RESET_DROP or FLUSHED
    virtual_start_q: int  # None unless admitted
    tracked: bool


class Result:
    def __init__(self, ports, counters, drops, releases, digests, tools, dues):
        self.ports = ports
        self.counters = counters
        self.drops = drops
        self.releases = releases
        self.digests = digests
        self.tools = tools
        self.dues = dues


class Registers:
    """Register values over core time, each write taking effect at its cycle."""

    def __init__(self, writes):
        self.history = {}
        self.clears = []
        self.tx_resets = {}
        for write in sorted(writes, key=lambda w: w.cycle):
            if write.addr == regs.CONTROL and write.value & regs.CONTROL_STATS_CLEAR:
                self.clears.append(write.cycle)
            if write.addr == regs.RESET:
                for n in range(6):
                    self.tx_resets.setdefault(n, []).append((write.cycle, bool(write.value >> (8 + n) & 1)))
            if write.addr in regs.RESET_VALUES:
                cycles, values = self.history.setdefault(write.addr, ([], []))
                cycles.append(write.cycle)
                values.append(regs.stored_value(write.addr, write.value))

    def at(self, addr, cycle):
        entry = self.history.get(addr)
        if entry:
            k = bisect_right(entry[0], cycle)
            if k:
                return entry[1][k - 1]
        return regs.RESET_VALUES[addr]

    def hold_intervals(self):
        """Transmit resets written through RESET, as (start, end, phy)."""
        intervals = []
        for phy, changes in self.tx_resets.items():
            start = None
            for cycle, level in changes:
                if level and start is None:
                    start = cycle
                elif not level and start is not None:
                    intervals.append((start, cycle, phy))
                    start = None
            if start is not None:
                intervals.append((start, float("inf"), phy))
        return intervals


class Window:
    """W_eff(t) from the WINDOW writes, with the ramp on a decrease."""

    def __init__(self, writes):
        self.starts = []
        self.segments = []
        for write in sorted((w for w in writes if w.addr == regs.WINDOW), key=lambda w: w.cycle):
            start = self(write.cycle)
            self.starts.append(write.cycle)
            self.segments.append((write.cycle, start, regs.stored_value(regs.WINDOW, write.value)))

    def __call__(self, t):
        k = bisect_right(self.starts, t)
        if not k:
            return regs.W_MAX
        cycle, start, new = self.segments[k - 1]
        if new >= start:
            return new
        return max(new, start - (t - cycle) // 4)


class Slot(NamedTuple):
    due: int
    location: tuple       # (subtable, bucket, way), None when untracked
    handle: int
    phy: int


class Entry:
    __slots__ = ("tag", "taps", "handle")

    def __init__(self, tag, taps, handle):
        self.tag = tag
        self.taps = taps
        self.handle = handle


class Engine:
    def __init__(self, variant="A"):
        if variant not in ("A", "B"):
            raise ValueError("variant must be A or B")
        self.variant = variant
        self.taps = regs.variant_taps(variant)
        self.tools = regs.variant_tools(variant)

    def run(self, frames, reg_writes=(), tx_hold=(), digests=None, tools=None):
        """Replay frames; digests and tools, when given, override the parser per frame."""
        frames = [Frame(f[0], f[1], bytes(f[2]), bool(f[3]) if len(f) > 3 else False) for f in frames]
        for frame in frames:
            if not 0 <= frame.tap < 6:
                raise ValueError("frame on PHY %d; PHYs are 0 to 5" % frame.tap)
        writes = [RegWrite(*w) if not isinstance(w, RegWrite) else w for w in reg_writes]
        registers = Registers(writes)
        window = Window(writes)
        holds = {phy: [] for phy in self.tools}
        for start, end, phy in list(tx_hold) + registers.hold_intervals():
            if phy in holds and end > start:
                holds[phy].append((start, end))
        for phy in holds:
            holds[phy].sort()
        return _Run(self, frames, registers, window, holds, digests, tools).result


class _Run:
    def __init__(self, engine, frames, registers, window, holds, digests, tools):
        self.variant = engine.variant
        self.taps = set(engine.taps)
        self.frames = frames
        self.registers = registers
        self.window = window
        self.holds = holds
        self.override_digests = digests
        self.override_tools = tools

        self.counts = [0] * regs.NUM_COUNTERS
        self.clears = deque(registers.clears)
        self.table = {}
        self.wheel = deque()
        self.backlog = {phy: 0 for phy in engine.tools}
        self.t_ref = {phy: None for phy in engine.tools}
        self.ports = {phy: [] for phy in engine.tools}
        self.drops = []
        self.releases = []
        self.digests = [None] * len(frames)
        self.tools = [None] * len(frames)
        self.dues = [None] * len(frames)
        self.cache = {}

        order = sorted(range(len(frames)), key=lambda i: (frames[i].ts, frames[i].tap, i))
        for i in order:
            key = frames[i].ts
            while self.wheel and self.wheel[0].due <= key:
                self.release(self.wheel.popleft())
            self.lookup(i)
        while self.wheel:
            self.release(self.wheel.popleft())

        counters = {i: self.counts[i] for i in range(regs.NUM_COUNTERS)}
        self.result = Result(self.ports, counters, self.drops, self.releases,
                             self.digests, self.tools, self.dues)

    # STATISTICS
    def count(self, time, index, amount=1):
        while self.clears and self.clears[0] <= time:
            self.clears.popleft()
            self.counts = [0] * regs.NUM_COUNTERS
        self.counts[index] += amount

    # PARSER
    def parse(self, i, frame):
        if self.override_digests is not None and self.override_digests[i] is not None:
            value = self.override_digests[i]
        else:
            at = self.registers.at
            seed = at(regs.SEED_HI, frame.ts) << 32 | at(regs.SEED_LO, frame.ts)
            mask = at(regs.MASK_HI, frame.ts) << 32 | at(regs.MASK_LO, frame.ts)
            exclude = at(regs.EXCLUDE, frame.ts)
            key = (frame.data, seed, mask, exclude)
            value = self.cache.get(key)
            if value is None:
                value = frame_digest(frame.data, seed, mask, exclude)
                self.cache[key] = value
        if self.override_tools is not None and self.override_tools[i] is not None:
            tool = self.override_tools[i]
        elif self.registers.at(regs.CONTROL, frame.ts) & regs.CONTROL_SELECT_EN:
            tool = select_bit(frame.data)
        else:
            tool = 0
        return value, tool

    def rank(self, tap, time):
        return (self.registers.at(regs.PREFERENCE, time) >> (3 * tap)) & 7

    # LOOKUP
    def lookup(self, i):
        frame = self.frames[i]
        tap, time = frame.tap, frame.ts
        length = len(frame.data)
        count = self.count

        count(time, regs.RX_FRAMES + tap)
        count(time, regs.RX_BYTES + tap, min(length, MAX_LEN_FIELD))
        if length < 64 or length > 1522:
            count(time, regs.RX_LEN_ERR + tap)
            reason = "RX_LEN_ERR"
        elif frame.rx_err or not fcs_ok(frame.data):
            count(time, regs.RX_FCS_ERR + tap)
            reason = "RX_FCS_ERR"
        else:
            reason = None

        sof = time - (3 * (length + 8)) // 4
        if tap not in self.taps or not self.registers.at(regs.CONTROL, sof) & regs.CONTROL_INGEST_EN:
            count(time, regs.RX_SOF_DROP + tap)
            self.drops.append((i, "RX_SOF_DROP"))
            return
        value, tool = self.parse(i, frame)
        self.digests[i] = value
        self.tools[i] = tool
        if reason:
            count(time, regs.BAD_RECORDS)
            self.drops.append((i, reason))
            return

        count(time, regs.LOOKUPS)

        # the merge checks the wheel before it issues the lookup, so a full wheel frees even a copy
        if len(self.wheel) >= WHEEL_SLOTS:
            count(time, regs.WHEEL_FULL)
            self.drops.append((i, "WHEEL_FULL"))
            return

        tag = value >> 12
        buckets = []
        for s in range(SUBTABLES):
            bucket = self.table.get((s, (value >> (10 * s)) & 0x3FF))
            if bucket is None:
                bucket = self.table[(s, (value >> (10 * s)) & 0x3FF)] = [None] * WAYS
            buckets.append(bucket)

        for bucket in buckets:
            for entry in bucket:
                if entry is not None and entry.tag == tag and not entry.taps >> tap & 1:
                    entry.taps |= 1 << tap
                    held = entry.handle
                    if self.variant == "B" and self.rank(tap, time) > self.rank(self.frames[held].tap, time):
                        entry.handle = i
                        count(time, regs.REPLACED + tap)
                        self.drops.append((held, "REPLACED"))
                    else:
                        count(time, regs.DUP_DROP + tap)
                        self.drops.append((i, "DUP_DROP"))
                    return

        loads = [sum(entry is not None for entry in bucket) for bucket in buckets]
        chosen = loads.index(min(loads))
        location = None
        if loads[chosen] < WAYS:
            bucket = buckets[chosen]
            way = bucket.index(None)
            bucket[way] = Entry(tag, 1 << tap, i)
            location = (chosen, (value >> (10 * chosen)) & 0x3FF, way)
        else:
            count(time, regs.UNTRACKED + tap)
        count(time, regs.SURVIVORS + tap)

        due = time + self.window(time)
        self.dues[i] = due
        phy = 4 + tool if self.variant == "A" else 5
        self.wheel.append(Slot(due, location, i, phy))

    # RELEASE AND ADMISSION
    def release(self, slot):
        due, phy = slot.due, slot.phy
        count = self.count
        count(due, regs.RELEASES)
        if slot.location is not None:
            s, b, w = slot.location
            bucket = self.table[(s, b)]
            handle = bucket[w].handle
            bucket[w] = None
        else:
            handle = slot.handle

        data = self.frames[handle].data
        length = min(len(data), MAX_LEN_FIELD)
        tick = self.registers.at(regs.TICK, due)
        deadline = due + tick

        backlog = self.backlog[phy]
        t_ref = self.t_ref[phy]
        if t_ref is None or self.hold_between(phy, t_ref, due):
            backlog = 0
        else:
            backlog = max(0, backlog - 4 * (due - t_ref))
        self.t_ref[phy] = due

        if self.held(phy, due):
            outcome, start_q = "TX_RESET_DROP", None
            count(due, regs.TX_RESET_DROP + phy)
            self.drops.append((handle, "TX_RESET_DROP"))
        elif backlog + 4 * regs.L_CYCLES <= 4 * tick:
            start_q = 4 * due + backlog
            backlog += 3 * (length + 20)
            count(due, regs.ADMITTED + phy)
            if self.hold_starts_in(phy, due, start_q // 4):
                outcome = "FLUSHED"
                count(due, regs.TX_RESET_DROP + phy)
                self.drops.append((handle, "TX_RESET_DROP"))
            else:
                outcome = "ADMITTED"
                count(due, regs.TX_FRAMES + phy)
                count(due, regs.TX_BYTES + phy, length)
                self.ports[phy].append(Out(handle, data, due, start_q, deadline))
        else:
            outcome, start_q = "RATE_DROP", None
            count(due, regs.RATE_DROP + phy)
            self.drops.append((handle, "RATE_DROP"))
        self.backlog[phy] = backlog
        self.releases.append(Release(handle, phy, due, deadline, outcome, start_q,
                                     slot.location is not None))

    def held(self, phy, t):
        return any(start <= t < end for start, end in self.holds[phy])

    def hold_between(self, phy, after, upto):
        return any(start <= upto and end > after for start, end in self.holds[phy])

    def hold_starts_in(self, phy, after, upto):
        return any(after < start <= upto for start, _ in self.holds[phy])
