#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import srch_model as m  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# read check modes of the testbench
READ_VALUE = 0
READ_SHADOW = 1
READ_SAMPLES = 2
READ_FIGURE_STEP1 = 3
READ_FIGURE_PREEMPT = 4
READ_PRINT = 5
READ_RANGE = 6

SAMPLE_MEMORY = 1 << 19

WCDMA_INTERVAL = 15
TDSCDMA_INTERVAL = 45
SLOT_CYCLES = 30 * m.SLOT_CHIPS
SUBFRAME_CYCLES = 30 * m.SUBFRAME_CHIPS
PAUSE_PERIODS = 8
PAUSE_START = 1_945_000


# code checks

def check_codes():
    psc = m.psc_code()
    ssc = np.array([m.ssc_code(k) for k in range(16)])
    assert psc @ psc == 256
    assert np.array_equal(ssc @ ssc.T, 256 * np.eye(16, dtype=np.int64))
    assert not np.any(ssc @ psc)
    x, y = m.gold_mseqs()
    assert x.sum() == y.sum() == 131_072
    for seq in (x, y):
        s = 1 - 2 * seq.astype(np.int64)
        assert all(int(s @ np.roll(s, k)) == -1 for k in (1, 2, 17, 18, 4096, 131_071))
    z0 = m.scrambling_sequence(0)
    z1 = m.scrambling_sequence(16)
    cross = {int(z0 @ np.roll(z1, k)) for k in range(0, m.GOLD_PERIOD, 4099)}
    assert cross <= {-1025, -1, 1023}, cross
    print("codes: PSC and SSC orthogonal, Gold sequences of period %d" % m.GOLD_PERIOD)


# signals

def quantize(values):
    i = np.clip(np.rint(values.real), -128, 127).astype(np.int64)
    q = np.clip(np.rint(values.imag), -128, 127).astype(np.int64)
    return i, q


def half_chip_wave(chips):
    """Two samples a chip, the second halfway to the next chip."""
    nxt = np.roll(chips, -1)
    out = np.empty(2 * len(chips), dtype=complex)
    out[0::2] = chips
    out[1::2] = (chips + nxt) / 2
    return out


class WcdmaCell:
    """A cell's frame at half-chip resolution: PSC and SSC at slot starts, and the scrambled pilot."""

    def __init__(self, group, code, frame_offset, table, psc_amp=12.0, ssc_amp=12.0, pilot_amp=6.0):
        chips = np.zeros(m.FRAME_CHIPS, dtype=complex)
        n = 16 * (8 * group + code)
        cr, ci = m.scrambling_chips(n, np.arange(m.FRAME_CHIPS))
        chips += pilot_amp * (cr + 1j * ci)
        psc = m.psc_code()
        for j in range(15):
            ssc = m.ssc_code(m.ssc_allocation(table, group, j))
            start = m.SLOT_CHIPS * j
            chips[start:start + 256] += psc_amp * psc * (1 + 1j) + ssc_amp * ssc * (1 + 1j)
        self.wave = half_chip_wave(chips)
        self.offset = frame_offset
        self.group = group
        self.code = code

    def at(self, half_chip):
        return self.wave[(half_chip - self.offset) % len(self.wave)]


class SlotPsc:
    """PSC and noise that repeat exactly every slot."""

    def __init__(self, slot_offset, rng, psc_amp=10.0, noise=14.0, paths=()):
        chips = np.zeros(m.SLOT_CHIPS, dtype=complex)
        chips[:256] = psc_amp * m.psc_code() * (1 + 1j)
        wave = half_chip_wave(chips)
        total = np.roll(wave, slot_offset)
        for delay, gain in paths:
            total += gain * np.roll(wave, slot_offset + delay)
        total += noise * (rng.standard_normal(len(wave)) + 1j * rng.standard_normal(len(wave)))
        self.wave = total

    def at(self, half_chip):
        return self.wave[half_chip % len(self.wave)]


class TdCell:
    """TD-SCDMA subframe at half-chip resolution: a midamble in TS0 and the SYNC-DL."""

    def __init__(self, syncdl, midamble, offset, table, sync_amp=20.0, mid_amp=14.0):
        chips = np.zeros(6400, dtype=complex)
        sync = m.syncdl_code(table, syncdl)
        chips[896:960] = sync_amp * sync * (1 + 1j)
        mid = m.midamble_code(table, midamble)
        chips[352:368] = mid_amp * mid[-16:] * (1 + 1j)
        chips[368:496] = mid_amp * mid * (1 + 1j)
        self.wave = half_chip_wave(chips)
        self.offset = offset

    def at(self, half_chip):
        return self.wave[(half_chip - self.offset) % len(self.wave)]


# cases

class Case:
    def __init__(self, name, seed, length):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.length = length
        self.events = []
        self.segments = []
        self.table = [None] * 256
        self.tmr_start = None
        self.allow_optional = False
        self.profiles = 8
        self.notes_allowed = ()
        self.before = []
        self.checks = []
        self.latencies = {}
        self.sample_period = 0

    # timeline
    def timer(self, start):
        self.tmr_start = start
        self.events.append(m.Event("time", m.EV_TIMER, 0, addr=30, arg=start))

    def samples(self, cycle, interval, signal=None, noise=0.0, count=0, values=None, indexed=False):
        """Sample segment; signal.at(half_chip) gives the value before noise.

        An indexed segment numbers its half-chips from its first sample, for sample rates that
        do not follow the timer."""
        self.events.append(m.Event("time", m.EV_SAMPLES, cycle, addr=interval, arg2=count))
        self.segments.append((cycle, interval, count, signal, noise, values if not indexed else "indexed"))

    def stop_samples(self, cycle):
        self.events.append(m.Event("time", m.EV_SAMPLES, cycle, addr=0))
        self.segments.append((cycle, 0, 0, None, 0.0, None))

    def rpt_ready(self, cycle, mode, prob=128):
        self.events.append(m.Event("time", m.EV_RPT_READY, cycle, addr=mode, arg=prob))

    def reset_core(self, cycle, length=16):
        self.events.append(m.Event("time", m.EV_RESET_CORE, cycle, addr=0))
        self.events.append(m.Event("time", m.EV_RESET_CORE, cycle + length, addr=1))

    def reset_cfg(self, cycle, length=16):
        self.events.append(m.Event("time", m.EV_RESET_CFG, cycle, addr=0))
        self.events.append(m.Event("time", m.EV_RESET_CFG, cycle + length, addr=1))

    def mark(self, cycle, code):
        self.events.append(m.Event("time", m.EV_NOTE, cycle, addr=code))

    # control
    def ctrl(self, kind, when=0, rel=True, **kw):
        self.events.append(m.Event("ctrl", kind, when, rel=rel, **kw))

    def at(self, cycle):
        self.ctrl(m.EV_WAIT, cycle, rel=False)

    def wait(self, cycles):
        self.ctrl(m.EV_WAIT, cycles)

    def note(self, code):
        self.ctrl(m.EV_NOTE, 0, addr=code)

    def job(self, beats, last_at=3):
        for n, beat in enumerate(beats):
            self.ctrl(m.EV_JOB, 0, arg=beat, flags=m.FLAG_LAST if n == last_at else 0)

    def send(self, job_id, kind, **fields):
        self.job(m.descriptor_beats(job_id, kind, **fields))

    def write(self, addr, data, strobe=0xF, any_resp=False, aw_delay=0, w_delay=0, pair=False, limit=0, due=0):
        """AXI write, with the response the model gives while the core runs.

        any_resp lets a reset edge turn an OKAY into SLVERR. An SLVERR from the model holds at every
        time, and the testbench requires it regardless. A write with a due cycle goes ahead of the
        queue and must be presented in the first clk_cfg cycle from then on with the configuration
        reset released."""
        resp = m.response(addr, write=True)
        arg2 = (resp | (int(any_resp) << 2) | (aw_delay << 4) | (w_delay << 8) | (int(pair) << 12)
                | (limit << 24) | (due << 32))
        self.ctrl(m.EV_AXI_WRITE, 0, addr=addr, arg=(data & 0xFFFFFFFF) | (strobe << 32), arg2=arg2)

    def read(self, addr, expect=0, mask=0xFFFFFFFF, mode=READ_VALUE, any_resp=False):
        resp = m.response(addr, write=False)
        arg2 = resp | (int(any_resp) << 2) | (mode << 16)
        self.ctrl(m.EV_AXI_READ, 0, addr=addr, arg=(expect & 0xFFFFFFFF) | (mask << 32), arg2=arg2)

    def sync(self):
        self.ctrl(m.EV_AXI_SYNC, 0)

    def wait_report(self, job_id, status=m.DONE, count=1):
        self.ctrl(m.EV_WAIT_REPORT, 0, addr=job_id, arg=status, arg2=count)

    def end(self, drain=20_000):
        self.ctrl(m.EV_END, 0, arg=drain)

    def load_table(self, words):
        for n, word in enumerate(words):
            if word is not None:
                self.write(m.REG_TABLE + 4 * n, word)
        self.sync()

    def drive_cycles(self):
        segments = sorted(self.segments, key=lambda s: s[0])
        out = []
        for n, (start, interval, count, _, _, _) in enumerate(segments):
            if interval == 0:
                continue
            stop = segments[n + 1][0] if n + 1 < len(segments) else self.length
            cycles = np.arange(start, stop, interval, dtype=np.int64)
            out.append(cycles[:count] if count else cycles)
        return np.concatenate(out) if out else np.zeros(0, dtype=np.int64)

    def samples_before(self, cycle, since=0):
        cycles = self.drive_cycles()
        return int(np.searchsorted(cycles, cycle) - np.searchsorted(cycles, since))

    # signal synthesis on the sample grid
    def build_samples(self):
        timeline_events = [e for e in self.events if e.stream == "time"]
        segments = sorted(self.segments, key=lambda s: s[0])
        values_i = []
        values_q = []
        for n, (start, interval, count, signal, noise, values) in enumerate(segments):
            if interval == 0:
                continue
            stop = segments[n + 1][0] if n + 1 < len(segments) else self.length
            cycles = np.arange(start, stop, interval, dtype=np.int64)
            if count:
                cycles = cycles[:count]
            if isinstance(values, str):
                clean = signal.at(np.arange(len(cycles)))
                i, q = quantize(clean + noise * (self.rng.standard_normal(len(cycles))
                                                 + 1j * self.rng.standard_normal(len(cycles))))
            elif values is not None:
                i, q = values
                i = np.resize(np.asarray(i), len(cycles))
                q = np.resize(np.asarray(q), len(cycles))
            else:
                clean = np.zeros(len(cycles), dtype=complex)
                if signal is not None:
                    clean = signal.at(self.half_chip(cycles, interval))
                noisy = clean + noise * (self.rng.standard_normal(len(cycles))
                                         + 1j * self.rng.standard_normal(len(cycles)))
                i, q = quantize(noisy)
            values_i.append(i)
            values_q.append(q)
        if values_i:
            si = np.concatenate(values_i)
            sq = np.concatenate(values_q)
        else:
            si = sq = np.zeros(0, dtype=np.int64)
        self.sample_values = list(zip(si.tolist(), sq.tolist()))
        return timeline_events

    def half_chip(self, cycles, interval):
        """Half-chip time of samples: WCDMA from the timer's chip count, TD-SCDMA at 2/3 of it."""
        chip_cycles = cycles + 30 * self.tmr_start
        if interval == TDSCDMA_INTERVAL:
            return chip_cycles // 45
        return chip_cycles // 15

    # expected reports
    def expect(self):
        self.build_samples()
        timeline = m.Timeline(self.events, self.sample_values, self.length)
        results = []
        for profile in m.standard_profiles(self.profiles):
            profile.RANGES = dict(m.Profile.RANGES, **self.latencies)
            sim = m.Sim(timeline, self.events, self.table, profile).run()
            results.append((profile, sim))
            if sim.end_time is None:
                raise SystemExit("%s: profile %s never reaches the end of the control stream (at %d)"
                                 % (self.name, profile.name, sim.now))
        self.timeline = timeline
        self.results = results
        latest = max(sim.end_time for _, sim in results)
        if latest + 1000 > self.length:
            raise SystemExit("%s: control stream ends at %d, too close to the watchdog at %d"
                             % (self.name, latest, self.length))
        for key, cycle in self.before:
            for profile, sim in results:
                ends = [r.end for r in sim.delivered if r.key == key]
                if not ends or ends[0] >= cycle:
                    raise SystemExit("%s: profile %s has report %s at %s, not before %d" % (
                        self.name, profile.name, key, ends[:1], cycle))
        notes = set()
        for profile, sim in results:
            for note in sim.notes:
                text = note.split(": ", 1)[-1]
                if not any(text.startswith(a) for a in self.notes_allowed):
                    notes.add("%s: %s" % (profile.name, note))
        if notes:
            raise SystemExit("%s: scenario depends on open timing:\n  %s" % (self.name, "\n  ".join(sorted(notes))))
        return self.merge(results)

    def merge(self, results):
        sets = []
        for profile, sim in results:
            reports = [r for r in sim.delivered if r.end <= sim.end_time]
            sets.append([tuple(r.words) for r in reports])
        first = sets[0]
        common = list(first)
        for other in sets[1:]:
            remaining = list(other)
            kept = []
            for words in common:
                if words in remaining:
                    remaining.remove(words)
                    kept.append(words)
            common = kept
        optional = []
        for (profile, sim), reports in zip(results, sets):
            rest = list(reports)
            for words in common:
                rest.remove(words)
            for words in rest:
                if words not in optional:
                    optional.append(words)
            if rest and not self.allow_optional:
                base = results[0][0].name
                raise SystemExit("%s: profile %s gives reports that %s does not: %s" % (
                    self.name, profile.name, base, [describe(w) for w in rest[:4]]))
        # order that every profile agrees on
        orders = [[tuple(r.words) for r in sim.delivered] for _, sim in results]
        seq = {}
        chain = []
        for words in orders[0]:
            if words not in common or words in seq:
                continue
            if orders[0].count(words) > 1:
                continue
            ok = True
            for order in orders[1:]:
                if words not in order:
                    ok = False
                    break
                pos = order.index(words)
                if any(order.index(c) > pos for c in chain):
                    ok = False
                    break
            if ok:
                chain.append(words)
                seq[words] = len(chain)
        expected = [(w, False, seq.get(w, 0)) for w in common]
        expected += [(w, True, 0) for w in optional]
        return expected

    def sample_file(self):
        """Samples for samples.hex: all of them, or one repeat when the testbench repeats them."""
        if not self.sample_values:
            return [(0, 0)]
        if not self.sample_period:
            return self.sample_values
        values = np.asarray(self.sample_values, dtype=np.int64)
        period = self.sample_period
        if period > SAMPLE_MEMORY or not np.array_equal(values, np.resize(values[:period], values.shape)):
            raise SystemExit("%s: samples do not repeat every %d" % (self.name, period))
        return self.sample_values[:period]

    # output
    def save(self, expected):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        events = [e for e in self.events if e.stream == "time"]
        events.sort(key=lambda e: e.when)
        with open(os.path.join(folder, "time.hex"), "w") as f:
            for e in events:
                f.write(e.record() + "\n")
            f.write(m.Event("time", 0, 0xFFFFFFFF, arg=self.length, arg2=self.sample_period).record() + "\n")
        with open(os.path.join(folder, "ctrl.hex"), "w") as f:
            for e in self.events:
                if e.stream == "ctrl":
                    f.write(e.record() + "\n")
        with open(os.path.join(folder, "samples.hex"), "w") as f:
            for i, q in self.sample_file():
                f.write("%04x\n" % (((q & 0xFF) << 8) | (i & 0xFF)))
        with open(os.path.join(folder, "reports.hex"), "w") as f:
            for words, optional, seq in expected:
                control = len(words) | (int(optional) << 8) | (seq << 16)
                f.write("%016x\n" % control)
                for w in words:
                    f.write("%016x\n" % w)
            f.write("%016x\n" % 0)
        required = sum(1 for e in expected if not e[1])
        print("%-11s %7d cycles %6d samples %4d reports (%d optional, %d ordered) %4d events" % (
            self.name, self.length, len(self.sample_values), len(expected), len(expected) - required,
            sum(1 for e in expected if e[2]), len(self.events)))


def describe(words):
    h = words[0]
    return "job %d %s %s entries %d%s" % (h & 0xFF, m.STATUS_NAMES[(h >> 12) & 0xF],
                                         m.TYPE_NAMES[(h >> 8) & 7] if ((h >> 8) & 7) < 5 else "type%d" % ((h >> 8) & 7),
                                         (h >> 16) & 0x1F, " count %d" % (h >> 32 & 0xFFFF) if (h >> 32) & 0xFFFF else "")


# tables

def random_table(rng):
    """SSC allocation, SYNC-DL codes and midambles drawn at random, spare words too."""
    words = [int(w) for w in rng.integers(0, 1 << 32, 256, dtype=np.int64)]
    return words


def slot_tick_cycle(case, after):
    """Cycle of the first slot tick at or after 'after'."""
    return case_tick(case, after, m.SLOT_CHIPS)


def case_tick(case, after, period):
    k0 = max(1, -(-after // 30))
    v0 = (case.tmr_start + k0) % m.TMR_MOD
    return 30 * (k0 + (-v0) % period)


def timer_cycle(case, value, after=0):
    k0 = max(1, -(-after // 30))
    v0 = (case.tmr_start + k0) % m.TMR_MOD
    return 30 * (k0 + (value - v0) % m.TMR_MOD)


def slot_number(case, cycle):
    value = (case.tmr_start + cycle // 30) % m.TMR_MOD
    return (value // m.SLOT_CHIPS) % 15


# common steps

def bring_up(case, table=None, release=24):
    case.events.append(m.Event("time", m.EV_RESET_CORE, release, addr=1))
    case.events.append(m.Event("time", m.EV_RESET_CFG, release, addr=1))
    case.at(release + 8)
    case.read(m.REG_ID, m.ID_VALUE)
    case.read(m.REG_CONFIG, m.CONFIG_VALUE)
    case.read(m.REG_STATUS, 0x24)
    if table is not None:
        case.load_table(table)
    case.write(m.REG_CTRL, 1)
    case.sync()


def finish(case, drain=4000):
    case.read(m.REG_STATUS, 0x24, mask=0x01FF033F)
    case.read(m.REG_DROPPED, 0)
    case.sync()
    case.end(drain)


def read_pass(case, kind, positions, codes=0):
    """Check PASS_CYCLES after a period that ran without preemption.

    WCDMA batches run back to back, so the period takes exactly its batches times L. A SYNC-DL or
    midamble batch leaves the code table a few cycles after its last chip, so only bounds apply."""
    g, length, _, _, _ = m.SEARCH_TYPES[kind]
    g = g or codes
    batches = -(-positions // (m.LANES // g))
    if kind in (m.SYNCDL, m.MIDAMBLE):
        case.read(m.REG_PASS_CYCLES, batches * length, mask=batches * (length + 8), mode=READ_RANGE)
    else:
        case.read(m.REG_PASS_CYCLES, batches * length, mask=0xFFFFFF)


def samples_ready(case, tick, offset, span):
    """First cycle in which every sample up to offset + span after the tick's anchor is captured."""
    cycles = case.drive_cycles()
    anchor = int(np.searchsorted(cycles, tick))
    need = 4 * ((anchor + offset + span) // 4 + 1)
    return int(cycles[need - 1]) + 1


# runs

def run_workload():
    case = Case("workload", seed=11, length=1_450_000)
    case.timer(100 * m.SLOT_CHIPS - 300)
    table = random_table(case.rng)
    frame_offset = 5120 * 4 + 1377
    cell = WcdmaCell(group=37, code=5, frame_offset=frame_offset, table=table)
    case.samples(7, WCDMA_INTERVAL, cell, noise=20.0)
    bring_up(case, table)
    tau = frame_offset % 5120

    # step 1 over a whole slot, two periods
    first_tick = slot_tick_cycle(case, 0)
    case.at(first_tick + 600)
    case.note(1)
    case.send(1, m.PSC, positions=5120, periods=2, offset=0, region=0, shift=6)
    for k in range(4):
        case.wait(30_000)
        case.read(m.REG_STATUS, 0x100, mask=0x100)
        case.read(m.REG_SAMPLES, mode=READ_SAMPLES)
    case.wait_report(1)
    case.read(m.REG_PASS_CYCLES, mode=READ_FIGURE_STEP1)
    case.sync()

    # step 2 on the peak over a whole frame
    case.note(2)
    case.send(2, m.SSC, positions=1, periods=15, offset=tau, region=5200, shift=6)
    case.wait_report(2)
    read_pass(case, m.SSC, 1)

    # step 3 on three positions around the peak
    step3 = slot_tick_cycle(case, 1_280_000) + 30_000
    case.before.append(((2, m.DONE), step3))
    case.at(step3)
    case.note(3)
    slot = slot_number(case, step3)
    phase = m.SLOT_CHIPS * ((slot - frame_offset // 5120) % 15)
    case.send(3, m.SCR, positions=3, periods=2, offset=tau - 1, region=5300, shift=6, group=37,
              phase=phase)
    case.wait_report(3)
    read_pass(case, m.SCR, 3)
    finish(case)
    return case



def full_scale_pattern(rng):
    """One slot of full-scale samples with two PSC bursts at the extremes of I and Q."""
    i = rng.choice([-128, 127], 5120)
    q = rng.choice([-128, 127], 5120)
    a = m.psc_code()
    for c in range(256):
        for h in (0, 1):
            i[96 + 2 * c + h] = -128 * a[c] if a[c] > 0 else 127
            q[96 + 2 * c + h] = -128 * a[c] if a[c] > 0 else 127
            i[700 + 2 * c + h] = -128 if a[c] > 0 else 127
            q[700 + 2 * c + h] = 127 if a[c] > 0 else -128
    return i, q


def run_searches():
    case = Case("searches", seed=23, length=320_000)
    case.timer(50 * m.SLOT_CHIPS - 400)
    table = random_table(case.rng)
    tick1 = slot_tick_cycle(case, 1)
    tick2 = tick1 + SLOT_CYCLES
    tick3 = tick2 + SLOT_CYCLES

    # full-scale samples, three a slot's worth between ticks so that every anchor sees the same slot
    case.samples(7, WCDMA_INTERVAL, None, noise=20.0)
    case.samples(tick1, 3, values=full_scale_pattern(case.rng))
    bring_up(case, table)
    case.at(tick1 + 600)
    case.note(1)
    case.send(1, m.PSC, positions=70, periods=5, offset=90, region=0, shift=9)
    case.wait_report(1)
    read_pass(case, m.PSC, 70)
    case.at(tick2 + 600)
    case.send(2, m.PSC, positions=70, periods=1, offset=680, region=100, shift=0)
    case.send(3, m.PSC, positions=64, periods=2, offset=90, region=200, shift=15)
    case.send(4, m.PSC, positions=70, periods=1, offset=680, region=300, shift=10)
    case.wait_report(3)
    case.wait_report(4)

    # a cell at three times the sample rate, from the next tick
    frame_offset = 5120 * 9 + 2411
    cell = WcdmaCell(group=12, code=3, frame_offset=frame_offset, table=table, psc_amp=10, ssc_amp=10)
    case.samples(tick3, 3, cell, noise=16.0, indexed=True)
    tau = frame_offset % 5120
    case.at(tick3 + 600)
    case.note(2)
    case.send(5, m.PSC, positions=100, periods=1, offset=tau - 50, region=400, shift=6)
    case.send(6, m.SSC, positions=1, periods=4, offset=tau, region=520, shift=6)
    case.wait_report(6)
    read_pass(case, m.SSC, 1)

    # the ring holds two slots at this rate, so step 3 takes the next tick, five cell slots on
    chip = ((3 * 5120 * 5 // 3 + tau - frame_offset) % 76_800) // 2
    case.at(tick3 + SLOT_CYCLES + 600)
    case.note(3)
    case.send(7, m.SCR, positions=3, periods=2, offset=tau - 1, region=540, shift=6, group=12, phase=chip)
    # Job 8's second period wraps its phase past the frame end. Its late offset keeps its samples
    # in the ring after job 7.
    case.send(8, m.SCR, positions=2, periods=2, offset=6000, region=570, shift=5, group=40, phase=38_300)
    for job_id in (7, 8):
        case.wait_report(job_id)
    read_pass(case, m.SCR, 2)
    finish(case)
    return case


def run_tdscdma():
    case = Case("tdscdma", seed=37, length=150_000)
    # Start just before the subframe tick at 729,600, the only one from 720,896 (44 x 16,384) to
    # 737,279, to check tick detection in that stretch of the timer.
    case.timer(38 * m.SUBFRAME_CHIPS - 300)
    table = random_table(case.rng)
    td = TdCell(syncdl=21, midamble=9, offset=333, table=table)
    case.samples(11, TDSCDMA_INTERVAL, td, noise=18.0)
    bring_up(case, table)
    tick = case_tick(case, 1, m.SUBFRAME_CHIPS)
    sync_at = 1792 + 333
    mid_at = 736 + 333

    # SYNC-DL over all 32 codes in sets of eight, then in the largest set and two smaller ones
    # A set of all 32 codes does not divide the lanes, so that descriptor is BAD.
    case.at(tick + 600)
    case.note(1)
    for n in range(4):
        case.send(1 + n, m.SYNCDL, positions=32, offset=sync_at - 16, region=256 * n, shift=5,
                  codes=8, code_first=8 * n)
    case.wait(400)
    case.send(5, m.SYNCDL, positions=8, offset=sync_at - 4, region=1024, shift=5, codes=32, code_first=0)
    case.send(14, m.SYNCDL, positions=8, offset=sync_at - 4, region=1024, shift=5, codes=m.LANES, code_first=0)
    case.wait_report(5, m.BAD)
    case.wait_report(14)
    read_pass(case, m.SYNCDL, 8, codes=m.LANES)
    case.sync()
    case.send(15, m.SYNCDL, positions=8, offset=sync_at - 4, region=1216, shift=5, codes=6, code_first=24)
    case.send(16, m.SYNCDL, positions=8, offset=sync_at - 4, region=1264, shift=5, codes=2, code_first=30)
    case.wait_report(16)
    read_pass(case, m.SYNCDL, 8, codes=2)

    # midambles over all 16 codes, in sets of twelve, three and one, and in sets of four
    # A set of all 16 is BAD for the same reason.
    case.note(2)
    case.send(6, m.MIDAMBLE, positions=16, offset=mid_at - 8, region=1280, shift=6, codes=16, code_first=0)
    case.send(17, m.MIDAMBLE, positions=16, offset=mid_at - 8, region=1280, shift=6, codes=12, code_first=0)
    case.send(18, m.MIDAMBLE, positions=16, offset=mid_at - 8, region=1472, shift=6, codes=3, code_first=12)
    case.send(19, m.MIDAMBLE, positions=16, offset=mid_at - 8, region=1520, shift=6, codes=1, code_first=15)
    case.wait_report(6, m.BAD)
    case.wait_report(19)
    read_pass(case, m.MIDAMBLE, 16, codes=1)
    case.sync()
    for n in range(4):
        case.send(7 + n, m.MIDAMBLE, positions=16, offset=mid_at - 8, region=1536 + 64 * n, shift=6,
                  codes=4, code_first=4 * n)
    case.wait_report(10)
    read_pass(case, m.MIDAMBLE, 16, codes=4)

    # table writes to the midambles while a long SYNC-DL job reads the table
    case.at(tick + 110_000)
    case.note(3)
    case.send(11, m.SYNCDL, positions=1024, offset=1200, region=2048, shift=5, codes=1, code_first=21)
    case.wait(200)
    new_table = list(table)
    for word in range(184, 192):
        new_table[word] = (table[word] & 0x0FFF0FFF) | (int(case.rng.integers(0, 1 << 32)) & 0xF000F000)
        case.write(m.REG_TABLE + 4 * word, new_table[word], limit=53)
    case.sync()
    for word in range(184, 192):
        case.read(m.REG_TABLE + 4 * word, mode=READ_SHADOW)
    case.sync()
    case.note(4)
    case.send(12, m.MIDAMBLE, positions=16, offset=mid_at - 8, region=3200, shift=6, codes=4, code_first=12)
    case.send(13, m.MIDAMBLE, positions=16, offset=mid_at - 8, region=3300, shift=6, codes=8, code_first=8)
    case.send(20, m.MIDAMBLE, positions=16, offset=mid_at - 8, region=3500, shift=6, codes=8, code_first=0)
    case.wait_report(11)
    case.wait_report(13)
    case.wait_report(20)
    read_pass(case, m.MIDAMBLE, 16, codes=8)
    finish(case)
    return case



def timer_value(case, cycle):
    return (case.tmr_start + cycle // 30) % m.TMR_MOD


def gap_fields(case, open_cycle, slots, anchor_after=10):
    start = timer_value(case, open_cycle)
    return dict(gap=1, win_start=start, win_end=(start + slots * m.SLOT_CHIPS) % m.TMR_MOD,
                anchor_time=(start + anchor_after) % m.TMR_MOD)


def peak_index(expected, job_id):
    for words, _, _ in expected:
        if words[0] & 0xFF == job_id and (words[0] >> 12) & 0xF == m.DONE:
            return (words[1] >> 32) & 0x1FFF
    return None


def run_gap():
    case = Case("gap", seed=41, length=PAUSE_START + (PAUSE_PERIODS + 1) * SLOT_CYCLES)
    case.notes_allowed = ("gap window opens during a group update",)
    case.timer(200 * m.SLOT_CHIPS - 500)
    table = random_table(case.rng)
    slot_offset = 1900
    wcdma = SlotPsc(slot_offset, case.rng, paths=((3, 0.5), (41, 0.3)))
    tick = slot_tick_cycle(case, 1)
    case.samples(7, WCDMA_INTERVAL, wcdma, noise=0.0)
    bring_up(case, table)

    # step 1 over three slots, preempted by a long TD-SCDMA gap job with its own sample rate
    case.at(tick + 600)
    case.note(1)
    case.send(1, m.PSC, positions=5120, periods=2, offset=0, region=0, shift=6)
    open1 = tick + 107_490
    anchor1 = open1 + 30 * 100
    td_start = open1 - 300
    td_first = -(-(anchor1 - td_start) // TDSCDMA_INTERVAL) * TDSCDMA_INTERVAL + td_start
    anchor_half_chip = (td_first + 30 * case.tmr_start) // 45
    delay = 3000
    td = TdCell(syncdl=5, midamble=11, offset=(anchor_half_chip + delay - 736) % 12_800, table=table)
    case.samples(td_start, TDSCDMA_INTERVAL, td, noise=16.0)
    wcdma_back = td_first + (delay + 400) * TDSCDMA_INTERVAL
    case.samples(wcdma_back - wcdma_back % 15 + 4, WCDMA_INTERVAL, wcdma, noise=0.0)
    fields = gap_fields(case, open1, 3, anchor_after=100)
    # The 16 midambles take two gap jobs of eight in the same window, the second after the first.
    case.send(2, m.MIDAMBLE, positions=16, offset=delay - 8, region=5200, shift=6, codes=8, code_first=0, **fields)
    case.send(14, m.MIDAMBLE, positions=16, offset=delay - 8, region=5328, shift=6, codes=8, code_first=8, **fields)
    case.at(open1 + 2000)
    case.read(m.REG_PREEMPT_CYCLES, mode=READ_FIGURE_PREEMPT)
    case.read(m.REG_STATUS, 0x300, mask=0x300)
    case.wait_report(2)
    case.wait_report(14)
    case.wait_report(1)

    # a gap window opening in a readout, then in the last period
    # Job 1 ends by about 545,000 when each period waits for all of its samples, so this starts later.
    tick_a = slot_tick_cycle(case, 500_000)
    case.at(tick_a + 60_000)
    case.note(2)
    case.send(3, m.PSC, positions=2048, periods=1, offset=0, region=2048, shift=6)
    batches = -(-2048 // m.LANES)
    open3 = case_tick(case, tick_a + 60_000 + 256 * batches + 1100, 1)
    case.send(4, m.PSC, positions=64, periods=1, offset=0, region=5300, shift=6, **gap_fields(case, open3, 1))
    case.wait_report(4)
    case.wait_report(3)
    tick_b = tick_a + SLOT_CYCLES
    case.at(tick_b + 45_000)
    case.send(5, m.PSC, positions=2048, periods=1, offset=0, region=2048, shift=7)
    open5 = case_tick(case, tick_b + 45_000 + 8000, 1)
    case.send(6, m.PSC, positions=64, periods=1, offset=0, region=5400, shift=6, **gap_fields(case, open5, 1))
    case.at(open5 + 2000)
    case.read(m.REG_PREEMPT_CYCLES, mode=READ_FIGURE_PREEMPT)
    case.wait_report(6)
    case.wait_report(5)

    # a gap descriptor behind a full normal queue, with rpt_ready low across the window
    tick_c = tick_b + 2 * SLOT_CYCLES
    case.at(tick_c + 600)
    case.note(3)
    case.rpt_ready(tick_c, 0)
    case.send(7, m.PSC, positions=1024, periods=1, offset=1000, region=0, shift=6)
    case.wait(400)
    for n in range(4):
        case.send(8 + n, m.PSC, positions=32, periods=1, offset=slot_offset - 8, region=5500 + 32 * n, shift=6)
    case.send(12, m.PSC, positions=32, periods=1, offset=0, region=5700, shift=6)
    open13 = case_tick(case, tick_c + 12_000, 1)
    case.rpt_ready(tick_c + 110_000, 1)
    case.send(13, m.PSC, positions=64, periods=1, offset=0, region=5800, shift=6, **gap_fields(case, open13, 1))
    case.wait(100)
    for n in range(225):
        case.job(m.descriptor_beats(30 + n, 7))
    case.at(open13 + 2000)
    case.read(m.REG_PREEMPT_CYCLES, mode=READ_FIGURE_PREEMPT)
    for job_id in (7, 8, 9, 10, 11, 13):
        case.wait_report(job_id)

    # gap jobs queued after their anchor time
    # Job 15 is queued inside its window and job 16 before its window, both after their anchor
    # time, so neither can latch an anchor and both end MISSED without being taken. Jobs 17 and
    # 18 then need both entries of the gap queue, which they find only if 15 and 16 have left it.
    queued = 925_000
    case.at(queued)
    case.note(4)
    now = timer_value(case, queued)
    open15 = timer_cycle(case, (now - 200) % m.TMR_MOD)
    fields = dict(gap_fields(case, open15, 1), anchor_time=(now - 100) % m.TMR_MOD)
    case.send(15, m.PSC, positions=64, periods=1, offset=0, region=5900, shift=6, **fields)
    case.wait(300)
    open16 = timer_cycle(case, (now + 200) % m.TMR_MOD, queued)
    fields = dict(gap_fields(case, open16, 1), anchor_time=(now - 50) % m.TMR_MOD)
    case.send(16, m.PSC, positions=64, periods=1, offset=0, region=5900, shift=6, **fields)
    case.wait(300)
    case.send(17, m.PSC, positions=64, periods=1, offset=0, region=5900, shift=6, **gap_fields(case, open16, 1))
    case.send(18, m.PSC, positions=64, periods=1, offset=0, region=5980, shift=7, **gap_fields(case, open16, 1))
    case.wait_report(15, m.MISSED)
    case.wait_report(16, m.MISSED)
    case.wait_report(17)
    case.wait_report(18)

    # a normal job ending OVERRUN without room for its report, before a gap window
    # Thirteen jobs fill the measurement queue to F = 35 with rpt_ready low. Gap job 20 then reserves
    # its words (R = 18), job 114 reads out at F = 17 + R, and the BAD descriptor 19 finds no room
    # for its own report, so only a DROPPED report is queued, which leaves F = R - 1. Job 21's latest
    # subframe tick lies about 14,600 samples back, beyond the overrun limit, so it ends OVERRUN with
    # no room for its report, which must wait outside the array.
    tick_e = slot_tick_cycle(case, 930_000)
    open20 = tick_e + 2 * SLOT_CYCLES + 30_000
    start_e = open20 - 126_000
    case.rpt_ready(start_e - 500, 0)
    case.at(start_e)
    case.note(5)
    for n in range(13):
        case.send(101 + n, m.PSC, positions=24, periods=1, offset=slot_offset - 8, region=100 + 24 * n, shift=6)
        case.wait(400)

    # queue the gap job 4,000 chips before its window, with the PSC at position 8
    case.at(open20 - 120_000)
    win_start = timer_value(case, open20)
    anchor20 = (win_start - 100) % m.TMR_MOD
    offset20 = (slot_offset - 8 - 2 * (anchor20 % m.SLOT_CHIPS)) % (2 * m.SLOT_CHIPS)
    case.send(20, m.PSC, positions=24, periods=1, offset=offset20, region=500, shift=6, gap=1,
              win_start=win_start, win_end=(win_start + 400) % m.TMR_MOD, anchor_time=anchor20)
    case.wait(400)
    case.send(114, m.PSC, positions=24, periods=1, offset=slot_offset - 8, region=100, shift=6)

    # reject a descriptor into DROPPED, then end a SYNC-DL job OVERRUN
    case.at(open20 - 118_800)
    case.send(19, m.PSC, positions=4, periods=0)
    case.at(open20 - 118_000)
    case.send(21, m.SYNCDL, positions=10, periods=1, offset=0, region=1000, shift=6, codes=1, code_first=0)

    # check that the array is free while job 21's report waits
    case.at(open20 - 110_000)
    case.read(m.REG_STATUS, 0x00EF_0014, mask=0x01FF_033F)
    case.read(m.REG_DROPPED, 0)
    case.at(open20 + 2000)
    case.read(m.REG_PREEMPT_CYCLES, mode=READ_FIGURE_PREEMPT)

    # release rpt_ready once the window has closed
    case.rpt_ready(open20 + 14_000, 1)
    case.wait_report(21, m.OVERRUN)
    case.wait_report(114)

    # a TABLE write while a preempted SYNC-DL job is saved
    # The cell's samples repeat every 12,800 and the subframe anchors lie 38,400 samples apart, so
    # the batches that job 22 keeps from before the gap and those it redoes after it read the same
    # samples. They come at the WCDMA rate, so that the window, 400 cycles after the period gate,
    # also falls in the batches of a profile that starts each batch on its own samples, whose last
    # batch ends about 800 cycles after the gate.
    tick_f = case_tick(case, 1_100_000, m.SUBFRAME_CHIPS)
    td_first = tick_f - 30_000
    anchor22 = (tick_f - td_first) // WCDMA_INTERVAL
    td = TdCell(syncdl=5, midamble=11, offset=(anchor22 + 40 - 2 * 896) % 12_800, table=table)
    noise = np.random.default_rng(43).standard_normal((2, 12_800))
    td_values = quantize(td.at(np.arange(12_800)) + 16.0 * (noise[0] + 1j * noise[1]))
    case.samples(td_first, WCDMA_INTERVAL, values=td_values)
    case.at(tick_f + 600)
    case.note(6)
    case.send(22, m.SYNCDL, positions=100, periods=1, offset=0, region=1000, shift=5, codes=8, code_first=0)
    gate22 = samples_ready(case, tick_f, 0, 100 + 3 + 2 * 64 + 2)
    open23 = case_tick(case, gate22 + 400, 1)
    case.send(23, m.PSC, positions=24, periods=1, offset=0, region=5000, shift=6,
              **gap_fields(case, open23, 1, anchor_after=100))

    # write a spare word while the gap job waits for its anchor
    # No batch reads the table, so the write is performed at once. The limit leaves 6 clk_cfg cycles
    # over the idle latency of 4 and stays far below one SYNC-DL batch (69 clk_core cycles).
    case.at(open23 + 600)
    case.write(m.REG_TABLE + 4 * 250, 0x7AB1_E250, limit=10)
    case.read(m.REG_TABLE + 4 * 250, mode=READ_SHADOW)
    case.at(open23 + 2000)
    case.read(m.REG_PREEMPT_CYCLES, mode=READ_FIGURE_PREEMPT)
    case.read(m.REG_STATUS, 0x300, mask=0x300)
    case.read(m.REG_TABLE + 4 * 250, mode=READ_SHADOW)
    case.wait_report(23)
    case.wait_report(22)

    # an SSC job whose every group update a gap window cuts
    # Job 22 has reported in every profile by PAUSE_START, when a WCDMA cell's samples begin. The
    # group decoder stops at the group boundary after each window opens and goes on when the job
    # resumes. Each window opens one chip (30 cycles) later into its update than the one before,
    # so that the stops fall at different group boundaries and last odd and even numbers of
    # cycles. Each gap job ends long before the next slot tick, on which the job's next period
    # anchors. Jobs 30 to 32 ended BAD above, so their DONE reports here are new.
    frame_offset = 5120 * 4 + 900
    tau = frame_offset % 5120
    cell = WcdmaCell(group=21, code=1, frame_offset=frame_offset, table=table)
    case.samples(PAUSE_START - PAUSE_START % 15 + 7, WCDMA_INTERVAL, cell, noise=18.0)
    tick_p = slot_tick_cycle(case, PAUSE_START + 5000)
    ssc_span = m.LANES // 16 + 2 * 256 + 2
    case.at(tick_p + 600)
    case.note(7)
    case.send(24, m.SSC, positions=1, periods=PAUSE_PERIODS, offset=tau, region=4500, shift=6)
    for k in range(PAUSE_PERIODS):
        tick_k = tick_p + k * SLOT_CYCLES
        open_k = case_tick(case, samples_ready(case, tick_k, tau, ssc_span) + 700 + 30 * k, 1)
        case.send(25 + k, m.PSC, positions=64, periods=1, offset=0, region=4600, shift=6,
                  **gap_fields(case, open_k, 1))
        case.wait_report(25 + k)
    case.wait_report(24)
    finish(case)
    frame_slot = (-(frame_offset // 5120)) % 15
    case.checks.append(lambda expected: peak_index(expected, 1) == slot_offset)
    case.checks.append(lambda expected: peak_index(expected, 20) == 8)
    case.checks.append(lambda expected: peak_index(expected, 22) == 40 * 8 + 5)
    case.checks.append(lambda expected: ssc_at_peak(expected, 24, 21, frame_slot))
    return case



def bad_descriptors():
    """(job_id, beats, last beat) of one descriptor per BAD rule."""
    d = m.descriptor_beats
    cases = [
        (1, d(1, 5, positions=4)), (2, d(2, 6, positions=4)), (3, d(3, 7, positions=4)),
        (4, d(4, m.PSC, positions=0)), (5, d(5, m.PSC, positions=4, periods=0)),
        (6, d(6, m.PSC, positions=4, offset=6144)), (7, d(7, m.PSC, positions=4, region=6144)),
        (8, d(8, m.PSC, positions=145, region=6000)), (9, d(9, m.SSC, positions=1, region=6130)),
        (10, d(10, m.SCR, positions=6, region=6100)), (11, d(11, m.SCR, positions=3, phase=38_400)),
        (12, d(12, m.SSC, positions=2)), (13, d(13, m.SYNCDL, positions=4, codes=5)),
        (14, d(14, m.SYNCDL, positions=4, codes=0)), (15, d(15, m.SYNCDL, positions=4, codes=48)),
        (16, d(16, m.SYNCDL, positions=4, codes=4, code_first=30)),
        (17, d(17, m.MIDAMBLE, positions=4, codes=4, code_first=13)),
        (18, d(18, m.MIDAMBLE, positions=4, codes=32)),
        (19, d(19, m.PSC, positions=145, region=6000, periods=0)),
        (36, d(36, m.SYNCDL, positions=4, codes=32)), (37, d(37, m.MIDAMBLE, positions=4, codes=16)),
        (38, d(38, m.SYNCDL, positions=4, codes=16)),
    ]
    out = [(job_id, beats, 3) for job_id, beats in cases]
    good = d(20, m.PSC, positions=4)
    out += [(20, good[:2], 1), (21, good[:1], 0), (22, good + [good[0]], 4), (26, good[:3], 2)]
    return out


def run_errors():
    case = Case("errors", seed=53, length=580_000)
    case.timer(300 * m.SLOT_CHIPS - 200)
    table = random_table(case.rng)
    slot_offset = 2222
    wcdma = SlotPsc(slot_offset, case.rng)
    tick = slot_tick_cycle(case, 1)
    case.samples(7, WCDMA_INTERVAL, wcdma)
    bring_up(case, table)

    # one descriptor for each BAD rule, then legal ones at the edges of the rules
    case.at(tick + 600)
    case.note(1)
    for job_id, beats, last in bad_descriptors():
        case.job(beats, last_at=last)
    junk = (0xFF00_E000_F800_0000, 0xFFFF_0000_0000_0000, 0x0FFF_FFFF_FFFF_FFFF, 0xDEAD_BEEF_0BAD_F00D)
    case.send(23, m.PSC, positions=145, region=5999, offset=slot_offset - 70, shift=6)
    case.send(24, m.PSC, positions=8, region=100, offset=slot_offset - 4, shift=6, junk=junk)
    case.send(25, m.PSC, positions=8, region=200, offset=slot_offset - 4, shift=6, codes=17, code_first=9)
    case.send(27, m.SCR, positions=1, region=300, offset=slot_offset, shift=6, phase=38_399, group=63)
    for job_id in (23, 24, 25, 27):
        case.wait_report(job_id)
    # code sets at the code limits
    case.send(28, m.SYNCDL, positions=4, region=400, offset=1000, shift=6, codes=3, code_first=29)
    case.send(29, m.MIDAMBLE, positions=4, region=500, offset=1000, shift=6, codes=12, code_first=4)
    for job_id in (28, 29):
        case.wait_report(job_id)

    # a full normal queue
    case.note(2)
    case.send(30, m.PSC, positions=1024, periods=1, offset=0, region=0, shift=6)
    case.wait(400)
    for n in range(4):
        case.send(31 + n, m.PSC, positions=16, offset=slot_offset - 8, region=5200 + 16 * n, shift=6)
    case.send(35, m.PSC, positions=16, offset=0, region=5300, shift=6)
    case.wait_report(34)

    # a gap job whose region overlaps the saved job's, then two SSC jobs
    tick_c = slot_tick_cycle(case, 80_000)
    case.at(tick_c + 45_000)
    case.note(3)
    case.send(40, m.PSC, positions=2048, periods=1, offset=0, region=1000, shift=6)
    open41 = case_tick(case, tick_c + 53_000, 1)
    case.send(41, m.PSC, positions=32, periods=1, offset=0, region=3000, shift=6, **gap_fields(case, open41, 1))
    case.wait_report(41, m.OVERLAP)
    case.wait_report(40)
    tick_s = slot_tick_cycle(case, 205_000)
    case.at(tick_s + 600)
    case.send(42, m.SSC, positions=1, periods=2, offset=slot_offset, region=4000, shift=6)
    open43 = case_tick(case, tick_s + 50_000, 1)
    case.send(43, m.SSC, positions=1, periods=1, offset=slot_offset, region=4100, shift=6,
              **gap_fields(case, open43, 1))
    case.wait_report(43, m.OVERLAP)
    case.wait_report(42)

    # samples faster than the array can follow
    tick_d = slot_tick_cycle(case, 360_000)
    case.samples(tick_d, 3, None, noise=30.0)
    case.samples(tick_d + 40_005, WCDMA_INTERVAL, wcdma)
    case.at(tick_d + 600)
    case.note(4)
    case.send(44, m.PSC, positions=5120, periods=1, offset=0, region=0, shift=6)
    case.wait_report(44, m.OVERRUN)

    # rejections with rpt_ready low: the gap reserve, then DROPPED
    start_e = tick_d + 50_000
    case.rpt_ready(start_e, 0)
    case.at(start_e + 200)
    case.note(5)
    open50 = case_tick(case, start_e + 20_000, 1)
    case.send(50, m.PSC, positions=32, periods=1, offset=0, region=5400, shift=6, **gap_fields(case, open50, 1))
    for n in range(222):
        case.job(m.descriptor_beats(n, 6))
    case.send(51, m.PSC, positions=32, periods=1, offset=0, region=5500, shift=6, **gap_fields(case, open50, 1))
    for n in range(222, 242):
        case.job(m.descriptor_beats(n, 6))
    case.wait(3000)
    case.read(m.REG_DROPPED, 4)
    case.read(m.REG_STATUS, 0x00EF_0000, mask=0x01FF_0000)
    case.at(open50 + 2000)
    case.read(m.REG_PREEMPT_CYCLES, mode=READ_FIGURE_PREEMPT)
    case.rpt_ready(open50 + 14_000, 1)

    # a gap window that opens and closes while another gap job waits for its anchor
    open60 = case_tick(case, open50 + 40_000, 1)
    case.at(open60 - 10_000)
    case.note(6)
    case.send(60, m.PSC, positions=64, periods=1, offset=0, region=5600, shift=6,
              **gap_fields(case, open60, 2, anchor_after=1500))
    case.send(61, m.PSC, positions=64, periods=1, offset=0, region=5700, shift=6,
              **dict(gap_fields(case, open60 + 9000, 1), win_end=(timer_value(case, open60 + 9000) + 300) % m.TMR_MOD))
    case.send(62, m.PSC, positions=64, periods=1, offset=0, region=5800, shift=6, **gap_fields(case, open60 + 9000, 1))
    case.at(open60 + 2000)
    case.read(m.REG_PREEMPT_CYCLES, mode=READ_FIGURE_PREEMPT)
    case.wait_report(61, m.MISSED)
    case.wait_report(60)
    finish(case)
    return case



def ssc_at_peak(expected, job_id, group, slot):
    """The hypothesis of the group and frame slot is among the entries of the largest value."""
    for words, _, _ in expected:
        if words[0] & 0xFF == job_id and (words[0] >> 12) & 0xF == m.DONE:
            top = words[1] & 0xFFFFFF
            return any(w & 0xFFFFFF == top and (w >> 32) & 0x1FFF == 15 * group + slot for w in words[1:])
    return False


def run_wrap():
    case = Case("wrap", seed=67, length=700_000)
    case.notes_allowed = ("gap window opens during a group update",)
    case.timer(m.TMR_MOD - 2 * m.SLOT_CHIPS - 500)
    table = random_table(case.rng)
    frame_offset = 5120 * 6 + 1500
    cell = WcdmaCell(group=45, code=2, frame_offset=frame_offset, table=table)
    tau = frame_offset % 5120
    tick = slot_tick_cycle(case, 1)
    case.samples(7, WCDMA_INTERVAL, cell, noise=18.0)
    bring_up(case, table)

    # step 1 resumed after a TD-SCDMA gap that spans the timer wrap
    case.at(tick + 600)
    case.note(1)
    case.send(1, m.PSC, positions=1024, periods=3, offset=tau - 500, region=0, shift=6)
    open2 = tick + 55_020
    wrap = timer_cycle(case, 0, 1)
    anchor2 = wrap + 30 * 300
    td_start = open2 - 300
    td_first = -(-(anchor2 - td_start) // TDSCDMA_INTERVAL) * TDSCDMA_INTERVAL + td_start
    anchor_half_chip = (td_first + 30 * case.tmr_start) // 45
    delay = 800
    td = TdCell(syncdl=13, midamble=3, offset=(anchor_half_chip + delay - 1792) % 12_800, table=table)
    case.samples(td_start, TDSCDMA_INTERVAL, td, noise=16.0)
    back = td_first + (delay + 400) * TDSCDMA_INTERVAL
    case.samples(back - back % 15 + 7, WCDMA_INTERVAL, cell, noise=18.0)
    start = timer_value(case, open2)
    case.send(2, m.SYNCDL, positions=32, offset=delay - 16, region=4000, shift=5, codes=8, code_first=8,
              gap=1, win_start=start, win_end=1500, anchor_time=300)
    case.at(open2 + 2000)
    case.read(m.REG_PREEMPT_CYCLES, mode=READ_FIGURE_PREEMPT)
    case.read(m.REG_STATUS, 0x300, mask=0x300)
    case.wait_report(2)
    case.wait_report(1)

    # step 2 preempted between two periods keeps its frame phase
    tick_s = slot_tick_cycle(case, 330_000)
    case.at(tick_s + 600)
    case.note(2)
    case.send(3, m.SSC, positions=1, periods=3, offset=tau, region=4500, shift=6)
    open4 = case_tick(case, tick_s + 50_000, 1)
    case.send(4, m.PSC, positions=64, periods=1, offset=0, region=4600, shift=6, **gap_fields(case, open4, 1))
    case.at(open4 + 2000)
    case.read(m.REG_PREEMPT_CYCLES, mode=READ_FIGURE_PREEMPT)
    case.wait_report(4)

    # a gap window in the second period's group update
    # The window opens 700 cycles after the period's samples are captured, which falls in the
    # group update under every latency profile. The gap job runs past the next slot tick, so the
    # third period anchors one slot later than the saved base would give.
    tick_u = tick_s + SLOT_CYCLES
    ssc_span = m.LANES // 16 + 2 * 256 + 2
    open5 = case_tick(case, samples_ready(case, tick_u, tau, ssc_span) + 700, 1)
    case.note(3)
    case.send(5, m.PSC, positions=64, periods=2, offset=0, region=4700, shift=6, **gap_fields(case, open5, 1))
    case.at(open5 + 2000)
    case.read(m.REG_PREEMPT_CYCLES, mode=READ_FIGURE_PREEMPT)
    case.read(m.REG_STATUS, 0x300, mask=0x300)
    case.wait_report(5)
    case.wait_report(3)

    # a second SSC job straight after the first starts from cleared hypotheses
    case.note(4)
    case.send(6, m.SSC, positions=1, periods=1, offset=tau, region=4900, shift=6)
    case.wait_report(6)
    read_pass(case, m.SSC, 1)
    finish(case)
    frame_slot = (-(frame_offset // 5120)) % 15
    case.checks.append(lambda expected: peak_index(expected, 1) == 500)
    case.checks.append(lambda expected: ssc_at_peak(expected, 3, 45, frame_slot))
    return case



def run_axi():
    case = Case("axi", seed=71, length=100_000)
    case.timer(10 * m.SLOT_CHIPS - 100)
    tick = slot_tick_cycle(case, 1)
    case.samples(7, WCDMA_INTERVAL, SlotPsc(900, case.rng))
    case.events.append(m.Event("time", m.EV_RESET_CORE, 24, addr=1))
    case.events.append(m.Event("time", m.EV_RESET_CFG, 24, addr=1))
    case.at(32)
    case.note(1)

    # reset values
    registers = [(m.REG_ID, m.ID_VALUE), (m.REG_CONFIG, m.CONFIG_VALUE), (m.REG_CTRL, 0), (m.REG_STATUS, 0x24),
                 (m.REG_DROPPED, 0), (m.REG_PASS_CYCLES, 0), (m.REG_PREEMPT_CYCLES, 0)]
    for addr, value in registers:
        case.read(addr, value)
    case.read(m.REG_SAMPLES, mode=READ_SAMPLES)

    # writes to read-only registers are refused and change nothing
    for addr, value in registers:
        if addr != m.REG_CTRL:
            case.write(addr, 0xFFFF_FFFF)
            case.read(addr, value)
    case.write(m.REG_SAMPLES, 0)
    case.read(m.REG_SAMPLES, mode=READ_SAMPLES)
    for addr, strobe in ((m.REG_CONFIG, 0x0), (m.REG_STATUS, 0x1), (m.REG_PREEMPT_CYCLES, 0xC)):
        case.write(addr, 0x0001_0001, strobe=strobe)
        case.read(addr, dict(registers)[addr])
    case.read(m.REG_CTRL, 0)

    # CTRL keeps bit 0 only, with byte strobes
    case.note(2)
    for data, strobe in ((0xFFFF_FFFF, 0xF), (0, 0xE), (0, 0x1), (0x0000_0101, 0x2), (0x0000_0001, 0x1), (0, 0xF)):
        case.write(m.REG_CTRL, data, strobe=strobe)
        case.read(m.REG_CTRL, mode=READ_SHADOW)

    # code table words with every strobe pattern
    case.note(3)
    case.write(m.REG_TABLE, 0x0123_4567)
    for strobe in range(16):
        case.write(m.REG_TABLE, 0x1111_1111 * ((strobe + 3) % 16), strobe=strobe)
        case.read(m.REG_TABLE, mode=READ_SHADOW)
    words = [int(w) for w in case.rng.integers(0, 1 << 32, 256, dtype=np.int64)]
    for n, word in enumerate(words):
        case.write(m.REG_TABLE + 4 * n, word, aw_delay=n % 3, w_delay=(n // 3) % 3)
    for n in range(256):
        case.read(m.REG_TABLE + 4 * n, mode=READ_SHADOW)
    case.write(m.REG_TABLE + 4 * 255, 0xFFFF_0000, strobe=0xC)
    case.read(m.REG_TABLE + 4 * 255, mode=READ_SHADOW)

    # addresses outside the map
    case.note(4)
    for addr in (0x020, 0x024, 0x100, 0x3FC, 0x800, 0xA00, 0xFFC):
        case.write(addr, 0x5A5A_5A5A)
        case.read(addr, 0)
    for addr, value in registers:
        case.read(addr, value)

    # a read and a write presented together: the write goes first
    case.note(5)
    case.write(m.REG_TABLE + 4 * 7, 0xCAFE_F00D, pair=True)
    case.read(m.REG_TABLE + 4 * 7, 0xCAFE_F00D)
    case.write(m.REG_CTRL, 1, pair=True)
    case.read(m.REG_CTRL, 1)
    case.write(m.REG_TABLE + 4 * 9, 0x1234_5678, strobe=0x3, pair=True)
    case.read(m.REG_TABLE + 4 * 9, 0x5678, mask=0xFFFF)
    case.sync()
    case.read(m.REG_TABLE + 4 * 7, mode=READ_SHADOW)
    case.read(m.REG_TABLE + 4 * 9, mode=READ_SHADOW)

    # interrupt with a report waiting, then masked
    case.note(6)
    case.at(60_000)
    case.rpt_ready(0, 0)
    case.send(1, m.PSC, positions=1024, periods=1, offset=0, region=0, shift=6)
    case.wait(1000)
    case.read(m.REG_STATUS, 0x100, mask=0x100)
    case.wait(16_000)
    case.read(m.REG_STATUS, 0x0011_0024, mask=0x01FF_033F)
    case.wait(200)
    case.write(m.REG_CTRL, 0)
    case.wait(200)
    case.write(m.REG_CTRL, 1)
    case.wait(200)
    read_pass(case, m.PSC, 1024)
    case.sync()
    case.rpt_ready(78_500, 1)
    case.wait_report(1)
    finish(case)
    return case


def sweep_write_reset(case, start, kind, words, length, gap=240):
    """One table write per step, with the reset asserted one clk_core cycle later each step."""
    for k, word in enumerate(words):
        issue = start + k * gap
        case.at(issue)
        case.write(m.REG_TABLE + 4 * word, 0xA500_0000 | (k << 8) | word, any_resp=True)
        fall = issue + k
        if kind in ("core", "both"):
            case.reset_core(fall, length)
        if kind in ("cfg", "both"):
            case.reset_cfg(fall, 16)
        case.at(fall + length + 40)
        case.read(m.REG_TABLE + 4 * word, mode=READ_SHADOW)
        case.read(m.REG_CTRL, mode=READ_SHADOW)
    return start + len(words) * gap


def sweep_read_only_reset(case, start, kind, length, gap=240):
    """One read-only write per step, issued a number of cycles after the reset falls.

    A core reset is swept from 8 cycles before it falls to 7 after it rises. A write that meets a
    configuration reset waits for its release, so that sweep spends only two steps inside the reset,
    and runs from 12 cycles before it falls to 17 after it rises."""
    values = {m.REG_ID: m.ID_VALUE, m.REG_CONFIG: m.CONFIG_VALUE, m.REG_STATUS: 0x24, m.REG_DROPPED: 0}
    if kind == "core":
        leads = list(range(-8, length + 8))
    else:
        leads = list(range(-12, 0)) + [0, length // 2] + list(range(length, length + 18))
    for k, lead in enumerate(leads):
        issue = start + k * gap
        addr = m.READ_ONLY[k % len(m.READ_ONLY)]
        fall = issue - lead
        if kind in ("core", "both"):
            case.reset_core(fall, length)
        if kind in ("cfg", "both"):
            case.reset_cfg(fall, 16)
        case.at(issue)
        case.write(addr, 0xFFFF_FFFF if k % 2 else 0, any_resp=True, due=issue)
        case.at(fall + length + 40)
        case.read(m.REG_CTRL, mode=READ_SHADOW)
        if addr in values:
            case.read(addr, values[addr], mask=0x01FF_033F if addr == m.REG_STATUS else 0xFFFF_FFFF)
    return start + len(leads) * gap


def sweep_cut_write(case, start, leads, length=16, gap=240):
    """One write a step at a due cycle, with the configuration reset falling 'lead' clk_core cycles later.

    The TABLE steps write fresh data to the spare words. Each CTRL step first sets IRQ_EN to the
    opposite of the swept value, so that a write the reset cut off would show in the read-back."""
    steps = [(lead, False) for lead in leads] + [(lead, True) for lead in leads]
    for k, (lead, ctrl) in enumerate(steps):
        due = start + k * gap
        if ctrl:
            addr = m.REG_CTRL
            data = k % 2
            case.at(due - 120)
            case.write(addr, 1 - data)
        else:
            word = 248 + k % 8
            addr = m.REG_TABLE + 4 * word
            data = 0xC0DE_0000 | (k << 8) | word
        case.at(due)
        case.write(addr, data, any_resp=True, due=due)
        fall = due + lead
        case.reset_cfg(fall, length)
        case.at(fall + length + 40)
        case.read(addr, mode=READ_SHADOW)
        if not ctrl:
            case.read(m.REG_CTRL, mode=READ_SHADOW)
    case.sync()


def read_back_table(case):
    for n in range(256):
        case.read(m.REG_TABLE + 4 * n, mode=READ_SHADOW)
    case.read(m.REG_CTRL, mode=READ_SHADOW)
    case.sync()


def run_reset(kind):
    name = "reset_" + kind
    case = Case(name, seed={"core": 81, "cfg": 83, "both": 89}[kind], length=200_000 if kind == "cfg" else 190_000)
    case.allow_optional = True
    case.notes_allowed = ("report (4, 4) on the port",)
    case.timer(40 * m.SLOT_CHIPS - 200)
    table = random_table(case.rng)
    tick = slot_tick_cycle(case, 1)
    slot_offset = 1555
    wcdma = SlotPsc(slot_offset, case.rng)
    case.samples(7, WCDMA_INTERVAL, wcdma)
    bring_up(case, table)
    core_length = 16
    # keep both reset edges five cycles or more from every sample
    reset_at = tick + 30_013

    # traffic: a step-1 job, reports draining, accesses to the spare table words
    case.at(tick + 600)
    case.note(1)
    case.send(1, m.PSC, positions=5120, periods=1, offset=0, region=0, shift=6)
    case.rpt_ready(tick, 2, prob=160)

    # rejections held in the report port's prefetch until after the reset
    case.rpt_ready(reset_at - 3000, 0)
    case.at(reset_at - 2800)
    for job_id in (4, 5, 6):
        case.job(m.descriptor_beats(job_id, 7))
    case.at(reset_at - 2000)
    for n in range(60):
        word = 248 + n % 8
        case.write(m.REG_TABLE + 4 * word, 0x5EED_0000 + n, any_resp=True)
        case.read(m.REG_TABLE + 4 * word, mode=READ_SHADOW, any_resp=True)
        case.read(m.REG_CTRL, mode=READ_SHADOW, any_resp=True)
    case.read(m.REG_SAMPLES, mode=READ_SAMPLES, any_resp=True)

    # the reset in the middle of it, then a descriptor and a read-only write in the first cycle after it
    # The write is queued eight cycles ahead and holds back the other accesses, so the slave is
    # free when the reset ends.
    release = reset_at + (core_length if kind != "cfg" else 16)
    if kind in ("core", "both"):
        case.reset_core(reset_at, core_length)
    if kind in ("cfg", "both"):
        case.reset_cfg(reset_at, 16)
    case.mark(reset_at, 1)
    case.rpt_ready(release + 40, 2, prob=160)
    case.at(release - 8)
    case.write(m.REG_CONFIG, 0xFFFF_FFFF, any_resp=True, due=release)
    case.at(release)
    case.note(2)
    if kind != "cfg":
        case.job(m.descriptor_beats(2, 7))
    case.read(m.REG_CTRL, mode=READ_SHADOW, any_resp=True)
    case.write(m.REG_TABLE + 4 * 250, 0x600D_0000, any_resp=True)
    case.read(m.REG_TABLE + 4 * 250, mode=READ_SHADOW, any_resp=True)
    case.read(m.REG_SAMPLES, mode=READ_SAMPLES, any_resp=True)
    case.sync()
    if kind != "cfg":
        case.wait_report(2, m.BAD)
    else:
        case.wait_report(1)

    # a job after the reset, from the next tick
    next_tick = slot_tick_cycle(case, release + 100)
    case.at(next_tick + 600)
    case.note(3)
    case.send(3, m.PSC, positions=64, periods=1, offset=slot_offset - 32, region=100, shift=6)
    case.wait_report(3)
    case.read(m.REG_SAMPLES, mode=READ_SAMPLES)

    # the reset swept over the cycles of a table write, with no samples to count
    sweep = next_tick + 45_000
    case.stop_samples(sweep - 100)
    case.note(4)
    words = list(range(200, 224))
    done = sweep_write_reset(case, sweep, kind, words, core_length)

    # the reset swept over the cycles of a read-only write
    # The configuration run waits for job 1 until about cycle 152,000, so its sweep starts later.
    if kind == "cfg":
        done = 160_000
    case.at(done)
    case.note(5)
    done = sweep_read_only_reset(case, done, kind, core_length)
    case.at(done + 200)
    case.note(6)
    read_back_table(case)
    case.read(m.REG_CONFIG, m.CONFIG_VALUE)
    case.read(m.REG_ID, m.ID_VALUE)

    # the configuration reset swept over the handshakes of a write presented at its due cycle
    # The reset falls from 6 clk_core cycles before the due cycle to 10 after it. A write due while
    # the reset is low is presented after its release. The read-back above ends by about 184,000 at
    # the slowest access latency.
    if kind == "cfg":
        case.at(186_000)
        case.note(7)
        sweep_cut_write(case, 186_000, range(-6, 11))
    case.end(2000)
    return case


def tied_peaks(expected, job_id, *indices):
    """The first entries of a job's DONE report are the given indices, with equal values."""
    for words, _, _ in expected:
        if words[0] & 0xFF == job_id and (words[0] >> 12) & 0xF == m.DONE:
            top = [(w & 0xFFFFFF, (w >> 32) & 0x1FFF) for w in words[1:len(indices) + 1]]
            return [i for _, i in top] == list(indices) and len({v for v, _ in top}) == 1
    return False


def scrambling_phase(case, cycle, frame_offset):
    """Chip of the cell's scrambling code at the anchor of the latest slot tick before cycle."""
    return m.SLOT_CHIPS * ((slot_number(case, cycle) - frame_offset // 5120) % 15)


def run_wide():
    case = Case("wide", seed=43, length=1_340_000)
    # The slot and subframe ticks meet at the frame start in cycle 9,000.
    case.timer(3 * m.FRAME_CHIPS - 300)
    table = random_table(case.rng)
    tick = case_tick(case, 1, m.SUBFRAME_CHIPS)

    # SYNC-DL over 6,144 positions at G = 1, from the subframe's anchor
    first_sample = 11
    anchor_first = -(-(tick - first_sample) // TDSCDMA_INTERVAL) * TDSCDMA_INTERVAL + first_sample
    anchor_half_chip = (anchor_first + 30 * case.tmr_start) // 45
    sync_position = 6050
    td = TdCell(syncdl=21, midamble=9, offset=(anchor_half_chip + sync_position - 1792) % 12_800, table=table)
    case.samples(first_sample, TDSCDMA_INTERVAL, td, noise=18.0)
    bring_up(case, table)
    case.at(tick + 600)
    case.note(1)
    case.send(1, m.SYNCDL, positions=6144, periods=1, offset=0, region=0, shift=5, codes=1, code_first=21)
    case.wait_report(1)
    read_pass(case, m.SYNCDL, 6144, codes=1)

    # step 1 over 6,144 positions and two periods at the WCDMA rate
    slot_offset = 700
    wcdma = SlotPsc(slot_offset, case.rng, paths=((5, 0.4),))
    wcdma_start = 310_000 - 310_000 % WCDMA_INTERVAL + 7
    case.samples(wcdma_start, WCDMA_INTERVAL, wcdma)
    tick2 = slot_tick_cycle(case, wcdma_start + 100)
    case.before.append(((1, m.DONE), tick2))
    case.at(tick2 + 600)
    case.note(2)
    case.send(2, m.PSC, positions=6144, periods=2, offset=0, region=0, shift=6)
    case.wait_report(2)
    read_pass(case, m.PSC, 6144)

    # the same period with the samples held back for one slot once its first batch has started
    # The batches then catch up with capture and wait at the batch gate until the samples come
    # back. A pause of exactly one slot keeps the slot pattern of the samples in place.
    tick3 = slot_tick_cycle(case, tick2 + 250_000)
    case.before.append(((2, m.DONE), tick3))
    gate = samples_ready(case, tick3, 0, m.PERIOD_GATE_CAP - 1)
    pause = gate + 1000
    pause += (7 - pause) % WCDMA_INTERVAL
    case.stop_samples(pause)
    case.samples(pause + SLOT_CYCLES, WCDMA_INTERVAL, wcdma)
    last_gate = samples_ready(case, tick3, 0, 255 * m.LANES + m.LANES + 2 * 256 + 2)
    expected_pass = last_gate - gate + 256
    case.at(tick3 + 600)
    case.note(3)
    case.send(3, m.PSC, positions=6144, periods=1, offset=0, region=0, shift=6)
    case.wait_report(3)
    # The count runs from the first batch, at the period gate, to the end of the last, which starts
    # at its batch gate. The range leaves 60 cycles for the start latencies after each gate.
    case.read(m.REG_PASS_CYCLES, expected_pass - 60, mask=expected_pass + 60, mode=READ_RANGE)

    # a WCDMA cell for the SCR jobs, once job 3 has ended
    # Its frame starts one slot after the first SCR tick, so the second period of job 4 wraps
    # its phase to chip 0.
    switch = tick3 + 200_000
    switch += (7 - switch) % WCDMA_INTERVAL
    case.before.append(((3, m.DONE), switch))
    tick4 = slot_tick_cycle(case, switch + 9000)
    tau = 400
    frame_offset = 5120 * ((slot_number(case, tick4) + 1) % 15) + tau
    cell = WcdmaCell(group=29, code=5, frame_offset=frame_offset, table=table)
    case.samples(switch, WCDMA_INTERVAL, cell, noise=18.0)

    # the largest SCR job, two periods of 256 batches
    case.at(tick4 + 600)
    case.note(4)
    phase = scrambling_phase(case, tick4 + 600, frame_offset)
    assert phase == m.FRAME_CHIPS - m.SLOT_CHIPS
    case.send(4, m.SCR, positions=768, periods=2, offset=tau - 300, region=0, shift=6, group=29, phase=phase)
    case.wait_report(4)
    read_pass(case, m.SCR, 768)

    # a long SCR job preempted at the gate of its second period, resumed on a later slot's phase
    # Every latency profile has ended the first period and not started the second when the window
    # opens, so the batches that keep their energies do not depend on open timing.
    tick5 = slot_tick_cycle(case, tick4 + 180_000)
    case.before.append(((4, m.DONE), tick5))
    case.at(tick5 + 600)
    case.note(5)
    phase = scrambling_phase(case, tick5 + 600, frame_offset)
    case.send(5, m.SCR, positions=600, periods=2, offset=tau - 300, region=0, shift=6, group=29, phase=phase)
    open6 = case_tick(case, tick5 + 75_000, 1)
    case.send(6, m.PSC, positions=64, periods=1, offset=0, region=5000, shift=6, **gap_fields(case, open6, 1))
    case.at(open6 + 2000)
    case.read(m.REG_PREEMPT_CYCLES, mode=READ_FIGURE_PREEMPT)
    case.read(m.REG_STATUS, 0x300, mask=0x300)
    case.wait_report(6)
    case.wait_report(5)
    read_pass(case, m.SCR, 600)
    finish(case)

    case.checks.append(lambda expected: peak_index(expected, 1) == sync_position)
    for job_id in (2, 3):
        case.checks.append(lambda expected, job_id=job_id: tied_peaks(expected, job_id, slot_offset,
                                                                      slot_offset + 5120))
    for job_id in (4, 5):
        case.checks.append(lambda expected, job_id=job_id: peak_index(expected, job_id) == 8 * 300 + 5)
    return case


def timer_descriptors(now):
    """(job_id, win_start, win_end, anchor_time, status) at the bounds of the timer-field rules.

    Legal descriptors have their anchor time 900 chips or more behind now, so they end MISSED
    as soon as they are queued. The others are BAD."""
    top = m.TMR_MOD - 1
    half = m.TMR_HALF
    past = (now - 2000) % m.TMR_MOD
    cases = [
        # each field at its largest value and one above
        (1, top, 999, past, m.MISSED), (2, top + 1, 999, past, m.BAD),
        (3, top - 1000, top, past, m.MISSED), (4, top - 1000, top + 1, past, m.BAD),
        (5, 500, 1000, top, m.MISSED), (6, 500, 1000, top + 1, m.BAD),
        (7, (1 << 20) - 1, 999, past, m.BAD),
    ]
    # win_end after win_start, by a raw difference of either sign
    end = (past + 5000) % m.TMR_MOD
    for n, (window, status) in enumerate(((1, m.MISSED), (0, m.BAD), (m.TMR_MOD - 1, m.BAD),
                                          (half - 1, m.MISSED), (half, m.BAD), (half + 1, m.BAD))):
        cases.append((10 + n, (end - window) % m.TMR_MOD, end, past, status))
    end = 600_000
    for n, (window, status) in enumerate(((half - 1, m.MISSED), (half, m.BAD), (half + 1, m.BAD))):
        cases.append((20 + n, end - window, end, 550_000, status))
    # anchor_time before win_end, by a raw difference of either sign
    for n, (lead, status) in enumerate(((1, m.MISSED), (0, m.BAD), (m.TMR_MOD - 1, m.BAD),
                                        (half - 1, m.MISSED), (half, m.BAD), (half + 1, m.BAD))):
        end = (past + lead) % m.TMR_MOD
        cases.append((30 + n, (end - 100) % m.TMR_MOD, end, past, status))
    for n, (lead, status) in enumerate(((half - 1, m.MISSED), (half, m.BAD), (half + 1, m.BAD))):
        end = 100 + lead
        cases.append((40 + n, end - 100, end, 100, status))
    for job_id, start, end, anchor, status in cases:
        fields = (start, end, anchor)
        legal = all(v < m.TMR_MOD for v in fields)
        legal = legal and 0 < (end - start) % m.TMR_MOD < half and 0 < (end - anchor) % m.TMR_MOD < half
        assert legal == (status == m.MISSED), job_id
        if legal:
            assert 900 <= (now - anchor) % m.TMR_MOD < half - 20_000, job_id
    return cases


def run_timers():
    case = Case("timers", seed=61, length=135_000)
    # The timer wraps to 0 in cycle 3,000, which is also a slot tick.
    case.timer(m.TMR_MOD - 100)
    slot_offset = 1234
    case.samples(7, WCDMA_INTERVAL, SlotPsc(slot_offset, case.rng))
    bring_up(case)

    # gap descriptors at the bounds of the timer-field rules
    start = 36_000
    case.at(start)
    case.note(1)
    now = timer_value(case, start)
    for job_id, win_start, win_end, anchor_time, status in timer_descriptors(now):
        case.send(job_id, m.PSC, positions=4, periods=1, offset=0, region=0, shift=6, gap=1,
                  win_start=win_start, win_end=win_end, anchor_time=anchor_time)
        if status == m.MISSED:
            case.wait_report(job_id, m.MISSED)

    # a normal job ignores its timer fields
    case.note(2)
    case.send(50, m.PSC, positions=32, periods=1, offset=slot_offset - 16, region=100, shift=6,
              win_start=m.TMR_MOD, win_end=m.TMR_MOD, anchor_time=m.TMR_MOD)
    case.wait_report(50)

    # gap jobs with a window and an anchor lead of nearly half a wrap
    # A job queued outside its window must find win_end at most half a wrap ahead, or it ends
    # MISSED. Job 51, whose window is half a wrap less one chip, is therefore queued inside it,
    # and job 52 is queued 200 chips before its anchor_time, which leads win_end by half a wrap
    # less 301 chips. Job 52's anchor lies before its window and is latched while the job waits in
    # the queue.
    case.note(3)
    case.notes_allowed = ("gap job 51 queued inside its window",)
    now = timer_value(case, 45_000)
    case.at(45_000)
    win_start = now - 40
    case.send(51, m.PSC, positions=64, periods=1, offset=0, region=200, shift=6, gap=1,
              win_start=win_start, win_end=win_start + m.TMR_HALF - 1, anchor_time=now + 100)
    case.wait_report(51)
    case.read(m.REG_PREEMPT_CYCLES, mode=READ_FIGURE_PREEMPT)
    now = timer_value(case, 66_000)
    case.at(66_000)
    anchor_time = now + 200
    case.send(52, m.PSC, positions=64, periods=1, offset=0, region=300, shift=6, gap=1,
              win_start=anchor_time + 200, win_end=anchor_time + m.TMR_HALF - 301, anchor_time=anchor_time)
    case.wait_report(52)

    # gap jobs queued outside their window, at the bound of half a wrap after win_end
    # Each descriptor is sent 12 cycles into a timer step, so that the scheduler and the model
    # compare the same timer value. Jobs 60 and 62 wait in the gap queue for their window,
    # which opens 100 chips later, and job 61 ends MISSED.
    case.note(4)
    for job_id, cycle, since_end in ((60, 84_012, m.TMR_HALF), (61, 99_912, m.TMR_HALF - 1),
                                     (62, 100_812, m.TMR_HALF + 1)):
        now = timer_value(case, cycle)
        win_start = (now + 100) % m.TMR_MOD
        case.at(cycle)
        case.send(job_id, m.PSC, positions=64, periods=1, offset=0, region=400, shift=6, gap=1,
                  win_start=win_start, win_end=(now - since_end) % m.TMR_MOD,
                  anchor_time=(win_start + 10) % m.TMR_MOD)
        if job_id != 61:
            case.at(cycle + 1000)
            case.read(m.REG_STATUS, 0x10, mask=0x130)
            case.wait_report(job_id)

    # a window of two slots queued more than half a wrap less two slots before it opens
    case.note(5)
    now = timer_value(case, 117_012)
    win_start = (now + m.TMR_HALF - 2 * m.SLOT_CHIPS + 1000) % m.TMR_MOD
    case.at(117_012)
    case.send(63, m.PSC, positions=64, periods=1, offset=0, region=400, shift=6, gap=1,
              win_start=win_start, win_end=(win_start + 2 * m.SLOT_CHIPS) % m.TMR_MOD,
              anchor_time=(win_start + 10) % m.TMR_MOD)
    finish(case)

    # end each job before the next descriptor
    case.before += [((60, m.DONE), 99_912), ((61, m.MISSED), 100_812), ((62, m.DONE), 117_012),
                    ((63, m.MISSED), 118_012)]
    case.checks.append(lambda expected: peak_index(expected, 50) == 16)
    return case


def repeating_psc(rng, length, burst, psc_amp=10.0, noise=14.0):
    """One PSC burst in noise, from sample 'burst' (even) of a block of samples."""
    chips = np.zeros(length // 2, dtype=complex)
    chips[:256] = psc_amp * m.psc_code() * (1 + 1j)
    wave = half_chip_wave(np.roll(chips, burst // 2))
    return quantize(wave + noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length)))


def run_smpwrap():
    case = Case("smpwrap", seed=97, length=12_640_000)
    case.timer(2 * m.SLOT_CHIPS - 500)

    # a gap job anchored half the counter range before its window opens
    # The scheduler first compares the job's base with capture 21 cycles after tmr_time shows
    # win_start, and capture then counts the samples that arrived up to 13 cycles after it
    # (both measured on the RTL). The offset leaves the base one captured word short of half the
    # range behind that count, so the first batch is issued, while the array, which looks a few
    # cycles later, finds it past half the range and waits for the counter to come round.
    first_sample = 41
    anchor_cycle = 30_000
    open_cycle = anchor_cycle + 30 * 209_800
    anchor = anchor_cycle - first_sample
    seen = 4 * ((open_cycle + 13 - first_sample) // 4)
    offset = seen - anchor - m.SMP_HALF + 4

    # The model cannot place the first batch on that edge from the latencies that the interface
    # leaves open. Take the gap start at its limit of 300 cycles, where every profile finds the
    # batch past half the range, as the array does.
    case.latencies = {"gap_start": (300, 300)}

    # one PSC burst 300 samples into the job's positions, in samples that repeat every 49,152
    # The period divides SMP_MOD, so sample n + SMP_MOD equals sample n, and the file stays short.
    case.sample_period = 49_152
    burst = (anchor + offset + 300) % case.sample_period // 2 * 2
    case.samples(first_sample, 1, values=repeating_psc(case.rng, case.sample_period, burst))
    bring_up(case)

    case.at(200)
    case.note(1)
    fields = dict(gap_fields(case, open_cycle, 2), anchor_time=timer_value(case, anchor_cycle))
    case.send(1, m.PSC, positions=512, periods=1, offset=offset, region=0, shift=6, **fields)
    case.at(open_cycle + 2000)
    case.read(m.REG_PREEMPT_CYCLES, mode=READ_FIGURE_PREEMPT)
    case.wait_report(1)
    read_pass(case, m.PSC, 512)
    finish(case)
    peak = (burst - anchor - offset) % case.sample_period
    case.checks.append(lambda expected: peak_index(expected, 1) == peak)
    return case


RUNS = {
    "workload": run_workload,
    "searches": run_searches,
    "tdscdma": run_tdscdma,
    "gap": run_gap,
    "errors": run_errors,
    "wrap": run_wrap,
    "axi": run_axi,
    "reset_core": lambda: run_reset("core"),
    "reset_cfg": lambda: run_reset("cfg"),
    "reset_both": lambda: run_reset("both"),
    "wide": run_wide,
    "timers": run_timers,
    "smpwrap": run_smpwrap,
}


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases into tests/cases")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--profiles", type=int, default=8)
    args = parser.parse_args()
    check_codes()
    for name in args.runs or list(RUNS):
        case = RUNS[name]()
        case.profiles = args.profiles
        expected = case.expect()
        for check in case.checks:
            if not check(expected):
                raise SystemExit("%s: a check on the expected reports fails" % name)
        case.save(expected)
        summarize(case, expected)


def summarize(case, expected):
    for words, optional, seq in expected:
        if len(words) > 1 or optional:
            print("    %s%s" % (describe(list(words)), " (optional)" if optional else ""))
    spans = []
    for profile, sim in case.results:
        spans.append("%s %d" % (profile.name, max([r.end for r in sim.delivered] or [0])))
    print("    last report: " + ", ".join(spans))


if __name__ == "__main__":
    main()
