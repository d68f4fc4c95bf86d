# Cell searcher reference model

import bisect
import heapq
import random
from collections import deque

import numpy as np

LANES = 24
SMP_MOD = 12_582_912
SMP_HALF = SMP_MOD // 2
RING_SAMPLES = 6144
OVERRUN_MARGIN = 6080
PERIOD_GATE_CAP = 6016
TMR_MOD = 1_036_800
TMR_HALF = TMR_MOD // 2
SLOT_CHIPS = 2560
SUBFRAME_CHIPS = 19_200
FRAME_CHIPS = 38_400
GOLD_PERIOD = 262_143
ENERGIES = 6144
HYPOTHESES = 960
QUEUE_WORDS = 256
REPORT_WORDS = 17
NORMAL_DEPTH = 4
GAP_DEPTH = 2
ENERGY_MAX = 65_535
HYPOTHESIS_MAX = (1 << 24) - 1
ID_VALUE = 0x53524348
METAL_REVISION = 1
CONFIG_VALUE = LANES | (NORMAL_DEPTH << 8) | (GAP_DEPTH << 12) | (METAL_REVISION << 16)

PSC, SSC, SCR, SYNCDL, MIDAMBLE = range(5)
DONE, OVERRUN, OVERLAP, QUEUE_FULL, BAD, MISSED, DROPPED = range(7)
STATUS_NAMES = ["DONE", "OVERRUN", "OVERLAP", "QUEUE_FULL", "BAD", "MISSED", "DROPPED"]
TYPE_NAMES = ["PSC", "SSC", "SCR", "SYNCDL", "MIDAMBLE"]

# type: (G or None for the codes field, L, P, tick, code limit)
SEARCH_TYPES = {
    PSC: (1, 256, 5120, "slot", None),
    SSC: (16, 256, 5120, "slot", None),
    SCR: (8, 256, 5120, "slot", None),
    SYNCDL: (None, 64, 12_800, "subframe", 32),
    MIDAMBLE: (None, 128, 12_800, "subframe", 16),
}

# Stimulus event kinds, shared with the testbench
EV_SAMPLES = 1
EV_TIMER = 2
EV_JOB = 3
EV_RPT_READY = 4
EV_AXI_WRITE = 5
EV_AXI_READ = 6
EV_AXI_SYNC = 7
EV_RESET_CORE = 8
EV_RESET_CFG = 9
EV_WAIT_REPORT = 10
EV_END = 11
EV_NOTE = 12
EV_WAIT = 13

FLAG_REL = 1
FLAG_LAST = 2

REG_ID = 0x000
REG_CONFIG = 0x004
REG_CTRL = 0x008
REG_STATUS = 0x00C
REG_DROPPED = 0x010
REG_SAMPLES = 0x014
REG_PASS_CYCLES = 0x018
REG_PREEMPT_CYCLES = 0x01C
REG_TABLE = 0x400
READ_ONLY = (REG_ID, REG_CONFIG, REG_STATUS, REG_DROPPED, REG_SAMPLES, REG_PASS_CYCLES, REG_PREEMPT_CYCLES)

OKAY = 0
SLVERR = 2


def bits(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


# registers

def mapped(addr):
    addr &= 0xFFF
    return addr < 0x020 or REG_TABLE <= addr < 0x800


def response(addr, write):
    """AXI4-Lite response to an access while the core runs.

    A core reset can only turn OKAY into SLVERR, so an SLVERR here holds at every time."""
    if not mapped(addr):
        return SLVERR
    if write and (addr & 0xFFC) in READ_ONLY and METAL_REVISION >= 1:
        return SLVERR
    return OKAY


# codes

A_SEQ = np.array([1, 1, 1, 1, 1, 1, -1, -1, 1, -1, 1, -1, 1, -1, -1, 1])
W_SEQ = np.array([1, 1, 1, -1, -1, 1, -1, -1, 1, 1, 1, -1, 1, -1, 1, 1])
Y_SEQ = np.array([1, 1, 1, -1, 1, 1, -1, -1, 1, -1, 1, -1, -1, -1, -1, -1])


def psc_code():
    return np.outer(W_SEQ, A_SEQ).reshape(256)


def hadamard_row(r):
    i = np.arange(256)
    ones = np.array([bin(r & k).count("1") for k in i])
    return 1 - 2 * (ones & 1)


def ssc_code(m):
    b = A_SEQ.copy()
    b[8:] = -b[8:]
    z = np.outer(Y_SEQ, b).reshape(256)
    return hadamard_row(16 * m) * z


_GOLD = {}


def gold_mseqs():
    if not _GOLD:
        n = GOLD_PERIOD
        x = np.zeros(n + 18, dtype=np.uint8)
        y = np.zeros(n + 18, dtype=np.uint8)
        x[0] = 1
        y[:18] = 1
        xs = x.tolist()
        ys = y.tolist()
        for i in range(n):
            xs[i + 18] = xs[i + 7] ^ xs[i]
            ys[i + 18] = ys[i + 10] ^ ys[i + 7] ^ ys[i + 5] ^ ys[i]
        _GOLD["x"] = np.array(xs[:n], dtype=np.uint8)
        _GOLD["y"] = np.array(ys[:n], dtype=np.uint8)
    return _GOLD["x"], _GOLD["y"]


_SCR_CACHE = {}


def scrambling_sequence(n):
    """Z(i) of scrambling code n as +1/-1 over one Gold period."""
    if n not in _SCR_CACHE:
        x, y = gold_mseqs()
        z = np.roll(x, -n) ^ y
        _SCR_CACHE[n] = 1 - 2 * z.astype(np.int64)
    return _SCR_CACHE[n]


def scrambling_chips(n, chips):
    zs = scrambling_sequence(n)
    chips = np.asarray(chips) % FRAME_CHIPS
    return zs[chips], zs[(chips + 131_072) % GOLD_PERIOD]


def syncdl_code(table, m):
    return np.array([1 - 2 * ((table[120 + c] >> m) & 1) for c in range(64)])


def midamble_code(table, m):
    return np.array([1 - 2 * ((table[184 + c // 2] >> (16 * (c % 2) + m)) & 1) for c in range(128)])


def ssc_allocation(table, group, slot):
    e = 15 * group + slot
    return (table[e // 8] >> (4 * (e % 8))) & 0xF


def table_words_of(kind, code):
    if kind == SYNCDL:
        return range(120, 184)
    if kind == MIDAMBLE:
        return range(184, 248)
    return range(0)


def code_chips(kind, code, table, chip_phase=0):
    """(cr, ci) of one code for one batch; code is the absolute code number."""
    if kind == PSC:
        c = psc_code()
        return c, c
    if kind == SSC:
        c = ssc_code(code)
        return c, c
    if kind == SCR:
        return scrambling_chips(code, chip_phase + np.arange(256))
    if kind == SYNCDL:
        c = syncdl_code(table, code)
        return c, c
    c = midamble_code(table, code)
    return c, c


# correlation

def correlate(si, sq, first, npos, cr, ci):
    """I and Q of npos positions from sample index first (arrays of one epoch)."""
    length = len(cr)
    index = first + np.arange(npos)[:, None] + 2 * np.arange(length)[None, :]
    a = si[index]
    b = sq[index]
    i_sum = a @ cr + b @ ci
    q_sum = b @ cr - a @ ci
    return i_sum, q_sum


def scaled_energy(i_sum, q_sum, shift):
    i_s = np.clip(i_sum >> shift, -128, 127)
    q_s = np.clip(q_sum >> shift, -128, 127)
    return i_s * i_s + q_s * q_s


def peak_list(values):
    values = [int(v) for v in values]
    order = sorted(range(len(values)), key=lambda k: (-values[k], k))
    return [(values[k], k) for k in order[:16]]


def header_word(job_id, kind, gap, status, entries=0, count=0):
    return ((job_id & 0xFF) | ((kind & 7) << 8) | ((gap & 1) << 11) | ((status & 0xF) << 12)
            | ((entries & 0x1F) << 16) | ((count & 0xFFFF) << 32))


def entry_word(value, index):
    return (value & 0xFFFFFF) | ((index & 0x1FFF) << 32)


# descriptors

class Descriptor:
    def __init__(self, beats):
        self.beats = list(beats)
        b0 = self.beats[0]
        self.job_id = bits(b0, 7, 0)
        self.kind = bits(b0, 10, 8)
        self.gap = bits(b0, 11, 11)
        self.shift = bits(b0, 15, 12)
        self.codes = bits(b0, 21, 16)
        self.code_first = bits(b0, 26, 22)
        self.positions = bits(b0, 44, 32)
        self.periods = bits(b0, 55, 48)
        b1 = self.beats[1] if len(self.beats) > 1 else 0
        self.offset = bits(b1, 12, 0)
        self.region = bits(b1, 25, 13)
        self.group = bits(b1, 31, 26)
        self.phase = bits(b1, 47, 32)
        b2 = self.beats[2] if len(self.beats) > 2 else 0
        self.win_start = bits(b2, 19, 0)
        self.win_end = bits(b2, 39, 20)
        self.anchor_time = bits(b2, 59, 40)
        self.bad = self.check()
        if not self.bad:
            g, length, period, tick, _ = SEARCH_TYPES[self.kind]
            self.G = g if g is not None else self.codes
            self.L = length
            self.P = period
            self.tick = tick
            self.per_batch = LANES // self.G
            self.batches = -(-self.positions // self.per_batch)
            self.candidates = HYPOTHESES if self.kind == SSC else self.positions * self.G

    def check(self):
        if len(self.beats) != 4:
            return True
        if self.kind > MIDAMBLE or self.positions == 0 or self.periods == 0:
            return True
        if self.offset > 6143 or self.region > 6143 or self.phase > 38_399:
            return True
        g, _, _, _, limit = SEARCH_TYPES[self.kind]
        if g is None:
            g = self.codes
            if g == 0 or LANES % g != 0 or self.code_first + g > limit:
                return True
        if self.kind == SSC and self.positions != 1:
            return True
        if self.gap and self.timer_fields_bad():
            return True
        return self.region + self.positions * g > ENERGIES

    def timer_fields_bad(self):
        fields = (self.win_start, self.win_end, self.anchor_time)
        if any(value >= TMR_MOD for value in fields):
            return True
        window = (self.win_end - self.win_start) % TMR_MOD
        lead = (self.win_end - self.anchor_time) % TMR_MOD
        return not (0 < window < TMR_HALF and 0 < lead < TMR_HALF)

    def header(self, status, entries=0):
        return header_word(self.job_id, self.kind, self.gap, status, entries)

    def energy_span(self):
        return self.region, self.region + self.positions * self.G


def descriptor_beats(job_id, kind, positions=1, periods=1, offset=0, region=0, shift=0, gap=0,
                     codes=0, code_first=0, group=0, phase=0, win_start=0, win_end=0, anchor_time=0,
                     junk=(0, 0, 0, 0)):
    b0 = ((job_id & 0xFF) | ((kind & 7) << 8) | ((gap & 1) << 11) | ((shift & 0xF) << 12)
          | ((codes & 0x3F) << 16) | ((code_first & 0x1F) << 22) | ((positions & 0x1FFF) << 32)
          | ((periods & 0xFF) << 48))
    b1 = ((offset & 0x1FFF) | ((region & 0x1FFF) << 13) | ((group & 0x3F) << 26)
          | ((phase & 0xFFFF) << 32))
    b2 = (win_start & 0xFFFFF) | ((win_end & 0xFFFFF) << 20) | ((anchor_time & 0xFFFFF) << 40)
    beats = [b0, b1, b2, 0]
    return [(b ^ j) & ((1 << 64) - 1) for b, j in zip(beats, junk)]


# stimulus

class Event:
    def __init__(self, stream, kind, when, rel=False, addr=0, arg=0, arg2=0, flags=0):
        self.stream = stream
        self.kind = kind
        self.when = when
        self.rel = rel
        self.addr = addr
        self.arg = arg
        self.arg2 = arg2
        self.flags = flags | (FLAG_REL if rel else 0)

    def record(self):
        word = ((self.when & 0xFFFFFFFF) << 160) | ((self.kind & 0xFF) << 152) | ((self.flags & 0xFF) << 144)
        word |= ((self.addr & 0xFFFF) << 128) | ((self.arg & ((1 << 64) - 1)) << 64)
        word |= self.arg2 & ((1 << 64) - 1)
        return "%048x" % word


def ready_lfsr(cycles):
    """Pseudo-random rpt_ready bits, the same sequence as the testbench's LFSR."""
    state = 0xACE1
    out = np.zeros(cycles, dtype=np.uint16)
    for c in range(cycles):
        out[c] = state & 0xFF
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
    return out


class Timeline:
    """Samples, timer, resets and rpt_ready as functions of the core cycle."""

    def __init__(self, events, samples, length):
        self.length = length
        self.notes = []
        timeline = sorted([e for e in events if e.stream == "time"], key=lambda e: e.when)
        timer = [e for e in timeline if e.kind == EV_TIMER]
        assert len(timer) == 1 and timer[0].when == 0, "one timer segment from cycle 0"
        self.tmr_start = timer[0].arg % TMR_MOD
        self.tmr_step = timer[0].addr

        self.core_resets = []
        self.cfg_resets = []
        fall = {EV_RESET_CORE: 0, EV_RESET_CFG: 0}
        for e in timeline:
            if e.kind in (EV_RESET_CORE, EV_RESET_CFG):
                key = e.kind
                if e.addr == 0:
                    fall[key] = e.when
                else:
                    pair = (fall.pop(key), e.when)
                    (self.core_resets if key == EV_RESET_CORE else self.cfg_resets).append(pair)

        # drive cycles of every sample in the file
        segments = [e for e in timeline if e.kind == EV_SAMPLES]
        drive = []
        for n, seg in enumerate(segments):
            stop = segments[n + 1].when if n + 1 < len(segments) else length
            if seg.addr == 0:
                continue
            count = seg.arg2 if seg.arg2 else 1 << 40
            c = seg.when
            k = 0
            while c < stop and k < count:
                drive.append(c)
                c += seg.addr
                k += 1
        assert len(drive) <= len(samples), "sample file too short: %d < %d" % (len(samples), len(drive))
        self.drive = np.array(drive, dtype=np.int64)
        si = np.array([s[0] for s in samples[:len(drive)]], dtype=np.int64)
        sq = np.array([s[1] for s in samples[:len(drive)]], dtype=np.int64)

        # epochs: samples accepted between core resets
        self.epochs = []
        edges = [(-1, -1)] + self.core_resets + [(length + 10, length + 10)]
        for n in range(len(edges) - 1):
            start = edges[n][1] + 4 if n else 0
            stop = edges[n + 1][0]
            sel = (self.drive >= start) & (self.drive < stop)
            for rise in ([edges[n][1]] if n else []):
                near = (self.drive >= rise - 1) & (self.drive <= rise + 4)
                if near.any():
                    self.notes.append("sample within a cycle or four of a core reset release at %d" % rise)
            near = (self.drive >= stop - 1) & (self.drive <= stop + 4)
            if near.any() and n + 1 < len(edges) - 1:
                self.notes.append("sample within a few cycles of a core reset at %d" % stop)
            self.epochs.append({"start": start, "stop": stop, "cycles": self.drive[sel],
                                "i": si[sel], "q": sq[sel]})

        # ticks
        self.ticks = {"slot": [], "subframe": []}
        first = 1
        last = (length - 0) // self.tmr_step + 1
        k = np.arange(first, last, dtype=np.int64)
        values = (self.tmr_start + k) % TMR_MOD
        cycles = k * self.tmr_step
        for name, period in (("slot", SLOT_CHIPS), ("subframe", SUBFRAME_CHIPS)):
            sel = values % period == 0
            for c, v in zip(cycles[sel].tolist(), values[sel].tolist()):
                self.ticks[name].append((c, v))
        self.tick_cycles = {name: [c for c, _ in ticks] for name, ticks in self.ticks.items()}

        # rpt_ready per cycle
        modes = [(e.when, e.addr, e.arg) for e in timeline if e.kind == EV_RPT_READY]
        lfsr = ready_lfsr(length + 1)
        ready = np.ones(length + 1, dtype=bool)
        for n, (when, mode, prob) in enumerate(modes):
            stop = modes[n + 1][0] if n + 1 < len(modes) else length + 1
            if mode == 0:
                ready[when:stop] = False
            elif mode == 2:
                ready[when:stop] = lfsr[when:stop] < prob
        self.ready_cum = np.concatenate([[0], np.cumsum(ready)])

    # timer
    def timer_at(self, cycle):
        return (self.tmr_start + cycle // self.tmr_step) % TMR_MOD

    def shows(self, value, after):
        """First cycle at or after 'after' in which tmr_time changes to value."""
        k0 = max(1, -(-after // self.tmr_step))
        v0 = (self.tmr_start + k0) % TMR_MOD
        k = k0 + (value - v0) % TMR_MOD
        return k * self.tmr_step

    # resets
    def core_reset_at(self, cycle):
        return any(f <= cycle <= r + 3 for f, r in self.core_resets)

    def epoch_of(self, cycle):
        for n, ep in enumerate(self.epochs):
            if cycle < ep["stop"] or n == len(self.epochs) - 1:
                return n
        return len(self.epochs) - 1

    # samples
    def arrived(self, epoch, cycle):
        """Samples of the epoch that arrived in cycles before 'cycle'."""
        return int(np.searchsorted(self.epochs[epoch]["cycles"], cycle, side="left"))

    def captured(self, epoch, cycle, latency):
        return 4 * (self.arrived(epoch, cycle - latency) // 4)

    def captured_above(self, epoch, threshold, latency):
        """First cycle in which captured > threshold."""
        need = 4 * (threshold // 4 + 1)
        cycles = self.epochs[epoch]["cycles"]
        if need > len(cycles):
            return None
        return int(cycles[need - 1]) + 1 + latency

    def sample_arrays(self, epoch):
        return self.epochs[epoch]["i"], self.epochs[epoch]["q"]

    # ticks
    def latest_tick(self, kind, cycle):
        """(tick cycle, timer value) of the latest tick at or before cycle, in the cycle's epoch."""
        cycles = self.tick_cycles[kind]
        n = bisect.bisect_right(cycles, cycle) - 1
        if n < 0:
            return None
        epoch = self.epoch_of(cycle)
        if cycles[n] < self.epochs[epoch]["start"]:
            return None
        return self.ticks[kind][n]

    def next_tick(self, kind, cycle):
        cycles = self.tick_cycles[kind]
        n = bisect.bisect_right(cycles, cycle)
        if n >= len(cycles):
            return None
        return self.ticks[kind][n]

    def ready_count(self, start, stop):
        start = max(0, min(start, self.length))
        stop = max(0, min(stop, self.length))
        return int(self.ready_cum[stop] - self.ready_cum[start])

    def nth_ready(self, start, n):
        """Cycle of the n-th (1-based) cycle with rpt_ready high at or after start."""
        base = self.ready_cum[min(start, self.length)]
        k = int(np.searchsorted(self.ready_cum, base + n, side="left"))
        if k > self.length:
            return None
        return k - 1


# timing profiles

class Profile:
    """Latencies that the interface leaves open, as ranges, and the rule for starting a period.

    The case generator runs every scenario under several profiles and keeps only reports that
    all of them agree on, so that no expected report depends on a cycle count the interface
    does not fix. The "batch" rule starts each batch once its own samples are captured, the
    "period" rule holds the first batch of a period at the period gate, which waits for the whole
    period's samples up to the cap of PERIOD_GATE_CAP.
    """

    RANGES = {
        "accept": (1, 4),
        "buffer": (1, 4),
        "start": (1, 40),
        "gap_start": (1, 300),
        "abort": (1, 20),
        "resume": (1, 40),
        "capture": (1, 6),
        "setup": (0, 4),
        "setup_scr": (0, 438),
        "commit": (LANES, LANES + 40),
        "update": (960, 4000),
        "readout": (2, 60),
        "report": (1, 12),
        "reject": (1, 6),
        "missed": (1, 20),
        "port": (1, 6),
        "axi": (8, 60),
    }

    def __init__(self, name, mode, policy, seed=0):
        self.name = name
        self.mode = mode
        self.policy = policy
        self.rng = random.Random(seed)

    def draw(self, key):
        lo, hi = self.RANGES[key]
        if self.mode == "min":
            return lo
        if self.mode == "max":
            return hi
        return self.rng.randint(lo, hi)


def standard_profiles(count=8):
    profiles = [Profile("min-batch", "min", "batch"), Profile("max-batch", "max", "batch"),
                Profile("min-period", "min", "period"), Profile("max-period", "max", "period")]
    for n in range(count - 4):
        profiles.append(Profile("random%d" % n, "random", ("batch", "period")[n % 2], seed=101 + n))
    return profiles


# scheduler

class Job:
    def __init__(self, desc, accepted):
        self.d = desc
        self.accepted = accepted
        self.epoch = 0
        self.state = "queued"
        self.open = False
        self.closed = False
        self.anchor = None
        self.anchor_slot = None
        self.k = 0
        self.b = 0
        self.base = 0
        self.slot = 0
        self.slot0 = 0
        self.sample_epoch = 0
        self.resume = None


class Report:
    def __init__(self, words, time, gap_job=False):
        self.words = words
        self.time = time
        self.gap_job = gap_job
        self.start = None
        self.end = None

    @property
    def key(self):
        return (self.words[0] & 0xFF, (self.words[0] >> 12) & 0xF)


class Sim:
    def __init__(self, timeline, events, table, profile):
        self.t = timeline
        self.p = profile
        self.control = [e for e in events if e.stream == "ctrl"]
        self.heap = []
        self.seq = 0
        self.now = 0
        self.notes = list(timeline.notes)
        self.table = list(table)
        self.table_busy = {}
        self.energy = np.full(ENERGIES, -1, dtype=np.int64)
        self.hyp = np.full(HYPOTHESES, -1, dtype=np.int64)
        self.reset_state(0)
        self.delivered = []
        self.waiters = []
        self.received = {}
        self.job_fifo = deque()
        self.job_port_free = 0
        self.axi_free = 0
        self.axi_pending = 0
        self.control_gen = self.control_process()
        self.preempts = []
        self.aborts = []
        self.end_time = None
        self.cache = {}
        for fall, rise in timeline.core_resets:
            self.at(fall + 2, self.core_reset, fall, rise)

    # event queue
    def at(self, time, fn, *args):
        self.seq += 1
        heapq.heappush(self.heap, (time, self.seq, fn, args))

    def note(self, text):
        self.notes.append("%d: %s" % (self.now, text))

    def run(self):
        self.at(0, self.step_control)
        while self.heap:
            time, _, fn, args = heapq.heappop(self.heap)
            self.now = time
            fn(*args)
            if self.end_time is not None and self.now > self.end_time:
                break
        return self

    def reset_state(self, time):
        self.world = getattr(self, "world", 0) + 1
        self.normal_q = []
        self.gap_q = []
        self.running = None
        self.pending = None
        self.saved = None
        self.free = QUEUE_WORDS
        self.unreported_gaps = 0
        self.dropped = 0
        self.mq = deque()
        self.port_busy = None
        self.readout_waiters = []
        self.held = None

    def reserve(self):
        return REPORT_WORDS * self.unreported_gaps + 1

    # control stream
    def control_process(self):
        last = 0
        for ev in self.control:
            target = last + ev.when if ev.rel else ev.when
            if target > self.now:
                yield ("at", target)
            if ev.kind == EV_JOB:
                self.job_fifo.append((ev.arg, bool(ev.flags & FLAG_LAST)))
                self.kick_job_port()
            elif ev.kind in (EV_AXI_WRITE, EV_AXI_READ):
                due = ev.arg2 >> 32
                if due and self.now > due:
                    self.note("write 0x%03x due at %d issued late" % (ev.addr, due))
                self.axi_access(ev)
            elif ev.kind == EV_AXI_SYNC:
                if self.axi_free > self.now:
                    yield ("at", self.axi_free)
            elif ev.kind == EV_WAIT_REPORT:
                key = (ev.addr & 0xFF, ev.arg & 0xF)
                while self.received.get(key, 0) < max(1, ev.arg2):
                    yield ("report", key)
            elif ev.kind == EV_END:
                self.end_time = self.now + ev.arg
                return
            last = self.now

    def step_control(self):
        try:
            what = next(self.control_gen)
        except StopIteration:
            return
        if what[0] == "at":
            self.at(what[1], self.step_control)
        else:
            self.waiters.append(what[1])

    # configuration accesses
    def axi_access(self, ev):
        start = max(self.now, self.axi_free)
        finish = start + self.p.draw("axi")
        self.axi_free = finish
        if ev.kind == EV_AXI_WRITE and REG_TABLE <= ev.addr < 0x800:
            word = (ev.addr - REG_TABLE) // 4
            strobe = (ev.arg >> 32) & 0xF
            stop = start + Profile.RANGES["axi"][1]
            resets = self.t.core_resets + self.t.cfg_resets
            if any(fall - 8 <= stop and start <= rise + 12 for fall, rise in resets):
                self.at(finish, self.table_lost, word)
                return
            self.table_busy[word] = (start, stop)
            self.at(finish, self.table_write, word, ev.arg & 0xFFFFFFFF, strobe)

    def table_write(self, word, data, strobe):
        old = self.table[word] or 0
        mask = sum(0xFF << (8 * k) for k in range(4) if strobe >> k & 1)
        self.table[word] = (old & ~mask) | (data & mask)

    def table_lost(self, word):
        self.table[word] = None

    def table_check(self, words, start, stop):
        for w in words:
            busy = self.table_busy.get(w)
            if busy and busy[0] <= stop and start <= busy[1]:
                self.note("table word %d written while a batch or update reads it" % w)
            if self.table[w] is None:
                self.note("table word %d read before it is written" % w)

    # job port
    def kick_job_port(self):
        if not self.job_fifo:
            return
        start = max(self.now, self.job_port_free)
        for fall, rise in self.t.core_resets:
            if fall - 8 <= start <= rise + 4:
                start = max(start, rise + 5)
        beats = []
        for beat, last in self.job_fifo:
            beats.append(beat)
            if last:
                break
        else:
            return
        for _ in beats:
            self.job_fifo.popleft()
        end = start + len(beats) - 1
        for fall, rise in self.t.core_resets:
            if start <= fall <= end + 4:
                self.note("descriptor on the job port across a core reset")
        self.job_port_free = end + 1 + self.p.draw("buffer")
        self.at(end + self.p.draw("accept"), self.descriptor, beats, self.world)
        self.at(self.job_port_free, self.kick_job_port)

    def descriptor(self, beats, world):
        if world != self.world:
            return
        desc = Descriptor(beats)
        if desc.bad:
            self.reject(desc, BAD)
            return
        if desc.gap:
            if len(self.gap_q) >= GAP_DEPTH or self.free < self.reserve() + REPORT_WORDS:
                self.reject(desc, QUEUE_FULL)
                return
            job = Job(desc, self.now)
            self.gap_q.append(job)
            self.unreported_gaps += 1
            self.schedule_window(job)
        else:
            if len(self.normal_q) >= NORMAL_DEPTH:
                self.reject(desc, QUEUE_FULL)
                return
            self.normal_q.append(Job(desc, self.now))
        self.try_start()

    def reject(self, desc, status):
        words = [desc.header(status)]
        time = self.now + self.p.draw("reject")
        if self.free >= self.reserve() + 1:
            self.free -= 1
            self.at(time, self.enqueue, Report(words, time), self.world)
        else:
            self.dropped += 1
            self.check_dropped()

    def check_dropped(self):
        if self.held is not None:
            return
        if self.dropped and self.free >= self.reserve():
            words = [header_word(0, 0, 0, DROPPED, 0, self.dropped)]
            self.dropped = 0
            self.free -= 1
            time = self.now + self.p.draw("reject")
            self.at(time, self.enqueue, Report(words, time), self.world)

    # gap windows
    def schedule_window(self, job):
        d = job.d
        now = self.now
        tmr = self.t.timer_at(now)

        # end a job whose anchor time has gone by
        # The anchor is latched only when tmr_time changes to anchor_time while the job is queued,
        # so such a job can never start. It ends MISSED whether or not its window is open.
        since_anchor = (tmr - d.anchor_time) % TMR_MOD
        if 0 < since_anchor < TMR_HALF:
            self.missed(job)
            return

        # end a job whose window has closed
        # The window counts as closed for half a wrap from win_end. The scheduler compares the timer
        # of a few cycles before the decision, so a job queued as the timer steps across either end
        # of that span may go either way, and cases avoid it.
        closed = {(self.t.timer_at(cycle) - d.win_end) % TMR_MOD < TMR_HALF for cycle in (now - 12, now + 4)}
        if len(closed) > 1:
            self.note("gap job %d queued as the timer enters or leaves its closed span" % d.job_id)
        if (tmr - d.win_end) % TMR_MOD < TMR_HALF:
            self.missed(job)
            return

        inside = (tmr - d.win_start) % TMR_MOD < (d.win_end - d.win_start) % TMR_MOD
        if inside:
            self.note("gap job %d queued inside its window" % d.job_id)
            open_time = now
        else:
            open_time = self.t.shows(d.win_start, now + 1)
        close_time = self.t.shows(d.win_end, open_time + 1)
        job.open_time = open_time
        job.anchor_cycle = self.t.shows(d.anchor_time, now + 1)

        # A job queued in the cycle in which tmr_time changes to anchor_time may or may not latch
        # the anchor, so cases avoid it. Without the anchor it ends MISSED at the next change.
        if since_anchor == 0:
            self.note("gap job %d queued as its anchor time shows" % d.job_id)
            self.at(self.t.shows((tmr + 1) % TMR_MOD, now + 1), self.anchor_lost, job, self.world)
        self.at(open_time, self.window_open, job, self.world)
        self.at(close_time, self.window_close, job, self.world)

    def window_open(self, job, world):
        if world != self.world or job not in self.gap_q:
            return
        job.open = True
        run = self.running
        if run is None and self.pending is None:
            self.try_start()
        elif run is not None and not run.d.gap and self.pending is None:
            self.preempt(job)
        elif self.pending is not None and not self.pending[0].d.gap:
            self.note("gap window opens as a job starts")

    def window_close(self, job, world):
        if world != self.world or job not in self.gap_q:
            return
        if self.pending is not None and self.pending[0] is job:
            self.note("gap job %d starts as its window closes" % job.d.job_id)
            return
        self.missed(job)

    def anchor_lost(self, job, world):
        if world != self.world or job not in self.gap_q:
            return
        if self.pending is not None and self.pending[0] is job:
            self.note("gap job %d starts as its anchor time passes" % job.d.job_id)
            return
        self.missed(job)

    def missed(self, job):
        self.gap_q.remove(job)
        job.closed = True
        time = self.now + self.p.draw("missed")
        self.free -= 1
        self.at(time, self.enqueue, Report([job.d.header(MISSED)], time, gap_job=True), self.world)

    # starting jobs
    def try_start(self):
        if self.running is not None or self.pending is not None:
            return
        open_gaps = [j for j in self.gap_q if j.open]
        if open_gaps:
            job = open_gaps[0]
            wait = self.p.draw("gap_start")
            time = max(self.now + 1, job.open_time + wait)
            if time - job.open_time > 300:
                time = self.now + 1
            self.pending = (job, time)
            self.at(time, self.start_gap, job, self.world, job.open_time)
        elif self.saved is not None:
            job = self.saved
            time = self.now + self.p.draw("resume")
            self.pending = (job, time)
            self.at(time, self.resume, job, self.world)
        elif self.normal_q and self.held is None:
            job = self.normal_q[0]
            time = self.now + self.p.draw("start")
            self.pending = (job, time)
            self.at(time, self.start_normal, job, self.world)

    def overlaps_saved(self, job):
        saved = self.saved
        if saved is None:
            return False
        if job.d.kind == SSC and saved.d.kind == SSC:
            return True
        a0, a1 = job.d.energy_span()
        b0, b1 = saved.d.energy_span()
        return a0 < b1 and b0 < a1

    def start_normal(self, job, world):
        if world != self.world:
            return
        self.pending = None
        self.normal_q.remove(job)
        self.running = job
        if self.overlaps_saved(job):
            self.note("normal job %d starts with a saved job" % job.d.job_id)
        tick = self.t.latest_tick(job.d.tick, self.now)
        if tick is None:
            self.note("job %d starts before any tick" % job.d.job_id)
            tick = (self.now, 0)
        slot_tick = self.t.latest_tick("slot", self.now) or (self.now, 0)
        job.sample_epoch = self.t.epoch_of(self.now)
        job.anchor = self.t.arrived(job.sample_epoch, tick[0])
        job.slot0 = (slot_tick[1] // SLOT_CHIPS) % 15
        self.begin(job)

    def start_gap(self, job, world, open_time):
        if world != self.world:
            return
        self.pending = None
        if job.closed or job not in self.gap_q:
            self.try_start()
            return
        self.gap_q.remove(job)
        self.running = job
        self.preempts.append((job.d.job_id, open_time, self.now))
        if self.overlaps_saved(job):
            time = self.now + self.p.draw("report")
            self.finish(job, [job.d.header(OVERLAP)], time)
            return
        if job.anchor_cycle <= self.now:
            self.gap_anchor(job, self.world)
        else:
            self.at(job.anchor_cycle, self.gap_anchor, job, self.world)

    def gap_anchor(self, job, world):
        if world != self.world:
            return
        cycle = job.anchor_cycle
        job.sample_epoch = self.t.epoch_of(cycle)
        job.anchor = self.t.arrived(job.sample_epoch, cycle)
        slot_tick = self.t.latest_tick("slot", cycle)
        if slot_tick is None:
            self.note("gap job %d anchored before any slot tick" % job.d.job_id)
            slot_tick = (cycle, 0)
        job.slot0 = (slot_tick[1] // SLOT_CHIPS) % 15
        self.begin(job)

    def begin(self, job):
        d = job.d
        job.base = (job.anchor + d.offset) % SMP_MOD
        job.slot = job.slot0
        job.k = 0
        job.b = 0
        job.state = "batches"
        job.rebased = True
        if d.kind == SSC:
            self.hyp[:] = 0
        self.next_batch(job, self.now)

    # batches
    def next_batch(self, job, time):
        d = job.d
        first = job.base + job.b * d.per_batch
        npos = min(d.per_batch, d.positions - job.b * d.per_batch)
        latency = self.p.draw("capture")
        opening = job.b == 0 or job.rebased
        if self.p.policy == "period" and opening:
            span = min(d.positions + d.per_batch + 2 * d.L + 2, PERIOD_GATE_CAP)
            threshold = job.base + span - 1
        else:
            threshold = first + d.per_batch + 2 * d.L + 2
        job.rebased = False
        ready = self.t.captured_above(job.sample_epoch, threshold, latency)
        if ready is None:
            if job.sample_epoch == len(self.t.epochs) - 1:
                self.note("job %d waits for samples beyond the stimulus" % d.job_id)
            return

        # move the scrambling-code generators to a new phase
        # Only the first batch of a period, or the first after a resume, starts from a new phase.
        # The later batches of the period reuse it and wait no longer than other batches.
        setup = self.p.draw("setup")
        if d.kind == SCR and opening:
            setup += self.p.draw("setup_scr")
        start = max(time, ready) + setup
        self.at(start, self.batch_start, job, job.epoch, first, npos)

    def batch_start(self, job, epoch, first, npos):
        if epoch != job.epoch or self.running is not job:
            return
        d = job.d
        captured = self.t.captured(job.sample_epoch, self.now, Profile.RANGES["capture"][0])

        # wait for the sample counter to come round
        # Sample numbers here count from the epoch's start and never wrap, while the array compares
        # them modulo SMP_MOD. A first sample half the range or more behind capture lies ahead of it
        # for the array, which waits until the counter reaches it again, SMP_MOD samples later.
        if captured - first >= SMP_HALF:
            job.base += SMP_MOD
            self.next_batch(job, self.now)
            return

        if first < captured - OVERRUN_MARGIN:
            time = self.now + self.p.draw("report")
            self.finish(job, [d.header(OVERRUN)], time)
            return
        end = self.now + d.L + (1 if d.kind in (SYNCDL, MIDAMBLE) else 0)
        self.table_check(table_words_of(d.kind, 0), self.now, end)
        job.in_flight = (self.now, end)
        self.at(end, self.batch_end, job, epoch, first, npos)

    def chip_phase(self, job):
        d = job.d
        slots = (job.slot - job.slot0) % 15
        return (d.phase + SLOT_CHIPS * slots) % FRAME_CHIPS

    def batch_energies(self, job, first, npos):
        d = job.d
        si, sq = self.t.sample_arrays(job.sample_epoch)
        last = first + npos - 1 + 2 * (d.L - 1)
        if last >= len(si):
            self.note("job %d reads samples beyond the stimulus" % d.job_id)
            return np.zeros((npos, d.G), dtype=np.int64)
        phase = self.chip_phase(job)
        out = np.zeros((npos, d.G), dtype=np.int64)
        for m in range(d.G):
            if d.kind == SCR:
                code = 16 * (8 * d.group + m)
            elif d.kind in (SYNCDL, MIDAMBLE):
                code = d.code_first + m
            else:
                code = m
            words = tuple(self.table[w] for w in table_words_of(d.kind, code))
            key = (job.sample_epoch, d.kind, code, first, npos, d.shift, phase if d.kind == SCR else 0, words)
            if key not in self.cache:
                cr, ci = code_chips(d.kind, code, self.table, phase)
                i_sum, q_sum = correlate(si, sq, first, npos, cr, ci)
                assert np.all(np.abs(i_sum) < 1 << 17) and np.all(np.abs(q_sum) < 1 << 17)
                self.cache[key] = scaled_energy(i_sum, q_sum, d.shift)
            out[:, m] = self.cache[key]
        return out

    def batch_end(self, job, epoch, first, npos):
        if epoch != job.epoch or self.running is not job:
            return
        d = job.d
        job.in_flight = None
        values = self.batch_energies(job, first, npos)
        address = d.region + job.b * d.per_batch * d.G
        for p in range(npos):
            for m in range(d.G):
                a = address + p * d.G + m
                if job.k == 0 or d.kind == SSC:
                    self.energy[a] = values[p, m]
                else:
                    self.energy[a] = min(ENERGY_MAX, self.energy[a] + values[p, m])
        job.b += 1
        if job.b == d.batches:
            self.at(self.now + self.p.draw("commit"), self.period_end, job, epoch)
        else:
            self.next_batch(job, self.now)

    def period_end(self, job, epoch):
        if epoch != job.epoch or self.running is not job:
            return
        if job.d.kind == SSC:
            job.state = "update"
            self.table_check(range(120), self.now, self.now + Profile.RANGES["update"][1])
            self.at(self.now + self.p.draw("update"), self.update_end, job, epoch)
        else:
            self.advance(job)

    def update_end(self, job, epoch):
        if epoch != job.epoch or self.running is not job:
            return
        self.group_update(job)
        self.advance(job)

    def group_update(self, job):
        d = job.d
        e = self.energy[d.region:d.region + 16]
        s = job.slot
        for g in range(64):
            for t in range(15):
                m = ssc_allocation(self.table, g, (s + t) % 15)
                h = 15 * g + t
                self.hyp[h] = min(HYPOTHESIS_MAX, self.hyp[h] + int(e[m]))

    def advance(self, job):
        d = job.d
        job.k += 1
        job.b = 0
        if job.k == d.periods:
            job.state = "readout"
            self.readout_gate(job)
            return
        job.state = "batches"
        job.base = (job.base + d.P) % SMP_MOD
        job.slot = (job.slot + 1) % 15
        self.next_batch(job, self.now)

    # readout and reports
    def readout_gate(self, job):
        if job.d.gap or self.free >= REPORT_WORDS + self.reserve():
            job.state = "readout_run"
            time = self.now + job.d.candidates + self.p.draw("readout")
            self.at(time, self.readout_end, job, job.epoch)
        else:
            job.state = "readout_wait"
            self.readout_waiters.append(job)

    def readout_end(self, job, epoch):
        if epoch != job.epoch or self.running is not job:
            return
        d = job.d
        if d.kind == SSC:
            values = self.hyp
        else:
            values = self.energy[d.region:d.region + d.candidates]
        if np.any(values < 0):
            self.note("job %d reads an energy that no job wrote" % d.job_id)
        peaks = peak_list(values)
        words = [d.header(DONE, len(peaks))] + [entry_word(v, i) for v, i in peaks]
        self.finish(job, words, self.now + self.p.draw("report"))

    def finish(self, job, words, time):
        job.state = "done"
        job.epoch += 1

        # hold a normal job's one-word report outside the array
        # An OVERRUN or OVERLAP report without room (F >= R) waits for it after the array is free,
        # and no normal job starts until it is queued.
        status = (words[0] >> 12) & 0xF
        if not job.d.gap and status in (OVERRUN, OVERLAP) and self.free < self.reserve():
            self.held = Report(words, time)
            self.at(time, self.job_done, job, self.world)
            return
        self.free -= len(words)
        self.at(time, self.enqueue, Report(words, time, gap_job=bool(job.d.gap)), self.world)
        self.at(time, self.job_done, job, self.world)

    def job_done(self, job, world):
        if world != self.world:
            return
        if self.running is job:
            self.running = None
        self.try_start()

    def enqueue(self, report, world):
        if world != self.world:
            return
        if report.gap_job:
            self.unreported_gaps -= 1
        self.mq.append(report)
        self.kick_port()
        self.space_changed()

    def space_changed(self):
        released = self.held is not None and self.free >= self.reserve()
        if released:
            report = self.held
            self.held = None
            self.free -= 1
            report.time = self.now + self.p.draw("report")
            self.at(report.time, self.enqueue, report, self.world)
        self.check_dropped()
        waiting = self.readout_waiters
        self.readout_waiters = []
        for job in waiting:
            if job.state == "readout_wait" and self.running is job:
                self.readout_gate(job)
        if released:
            self.try_start()

    def kick_port(self):
        if self.port_busy is not None or not self.mq:
            return
        report = self.mq[0]
        start = max(self.now, report.time + self.p.draw("port"))
        end = self.t.nth_ready(start, len(report.words))
        if end is None:
            return
        report.start = start
        report.end = end
        self.port_busy = report
        self.at(end + 1, self.delivered_report, report, self.world)
        for fall, rise in self.t.core_resets:
            if start - 2 <= fall + 3 and fall <= end + 1:
                self.note("report %s on the port as a core reset starts" % (report.key,))

    def delivered_report(self, report, world):
        if world != self.world:
            return
        self.mq.popleft()
        self.port_busy = None
        self.free += len(report.words)
        self.delivered.append(report)
        self.received[report.key] = self.received.get(report.key, 0) + 1
        waiting = [w for w in self.waiters if w == report.key]
        if waiting:
            self.waiters = [w for w in self.waiters if w != report.key]
            self.step_control()
        self.kick_port()
        self.space_changed()

    # preemption
    def preempt(self, gap_job):
        run = self.running
        abort = self.now + self.p.draw("abort")
        self.at(abort, self.abort, run, run.epoch, self.world)
        wait = max(self.p.draw("gap_start"), abort - self.now + 1)
        self.pending = (gap_job, self.now + wait)
        self.at(self.now + wait, self.start_gap, gap_job, self.world, self.now)

    def abort(self, job, epoch, world):
        if world != self.world or epoch != job.epoch or self.running is not job:
            self.note("preemption meets a job that ends")
            return
        job.epoch += 1
        self.aborts.append((job.d.job_id, job.state, job.k, job.b, self.now))
        if job.state == "batches":
            job.resume = "rebase"
        elif job.state == "update":
            self.note("gap window opens during a group update of job %d" % job.d.job_id)
            self.group_update(job)
            job.k += 1
            job.b = 0
            job.base = (job.base + job.d.P) % SMP_MOD
            job.slot = (job.slot + 1) % 15
            job.resume = "rebase"
        else:
            if job in self.readout_waiters:
                self.readout_waiters.remove(job)
            job.resume = "readout"
        job.in_flight = None
        self.saved = job
        self.running = None

    def resume(self, job, world):
        if world != self.world:
            return
        self.pending = None
        self.saved = None
        self.running = job
        if job.resume == "readout" or job.k >= job.d.periods:
            job.state = "readout"
            self.readout_gate(job)
            return
        if job.b >= job.d.batches:
            if job.d.kind == SSC:
                self.note("gap window opens before the group update of job %d" % job.d.job_id)
                self.group_update(job)
            job.k += 1
            job.b = 0
            if job.k == job.d.periods:
                job.state = "readout"
                self.readout_gate(job)
                return
        tick = self.t.next_tick(job.d.tick, self.now)
        if tick is None:
            self.note("job %d waits for a tick beyond the stimulus" % job.d.job_id)
            return
        job.state = "batches"
        self.at(tick[0], self.rebase, job, job.epoch, tick)

    def rebase(self, job, epoch, tick):
        if epoch != job.epoch or self.running is not job:
            return
        cycle, value = tick
        job.sample_epoch = self.t.epoch_of(cycle)
        job.anchor = self.t.arrived(job.sample_epoch, cycle)
        job.base = (job.anchor + job.d.offset) % SMP_MOD
        if job.d.tick == "slot":
            job.slot = (value // SLOT_CHIPS) % 15
        else:
            slot_tick = self.t.latest_tick("slot", cycle) or (cycle, 0)
            job.slot = (slot_tick[1] // SLOT_CHIPS) % 15
        job.rebased = True
        self.next_batch(job, self.now)

    # core reset
    def core_reset(self, fall, rise):
        self.reset_state(self.now)


def simulate(timeline, events, table, profile):
    return Sim(timeline, events, table, profile).run()
