#!/usr/bin/env python3
"""Writes the testbench runs into tests/cases/<run>/ from the reference model.

Usage, from the repository root: python3 model/make_cases.py [--lanes N] [--out FOLDER] [run ...]
"""

import argparse
import cmath
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frdemod_model as fm
from frdemod_model import Op, READ, WRITE

LANES = fm.LANES
D = fm.frame_offset(LANES)
MIN_RAMP = fm.min_ramp(LANES)
SPACING = fm.slot_spacing(LANES)
CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

OP_SPACING = 400
CHAIN_SPACING = 220
MARGIN_BEFORE = 250
MARGIN_AFTER = 550
DELAY_NOMINAL = 150
DELAY_RANGE = (20, 330)
NODE_BYTES = 0x3C3C3C3C
SWEEP_EDGES = 31


def configure(lanes):
    global LANES, D, MIN_RAMP, SPACING
    LANES = lanes
    D = fm.frame_offset(lanes)
    MIN_RAMP = fm.min_ramp(lanes)
    SPACING = fm.slot_spacing(lanes)


def cal_ctrl(channel, memory, write):
    return channel | (memory << 8) | (int(write) << 9)


class Profile:
    """Calibration and signal of one channel (or of a group sharing its words)."""

    def __init__(self, rng, ramp=None, quanta=None):
        ramp = ramp if ramp is not None else MIN_RAMP
        quanta = quanta if quanta is not None else rng.choice((3, 4, 5))
        self.carrier = int(round(quanta * 2 ** 32 / ramp)) & 0xFFFFFF
        self.offset = rng.randrange(65536)
        self.amplitude = rng.uniform(5000, 11000)
        self.h1 = cmath.rect(self.amplitude, 2 * math.pi * rng.uniform(-0.04, 0.04))
        self.h2 = cmath.rect(self.amplitude * rng.uniform(0.15, 0.35), 2 * math.pi * rng.random())
        self.noise = 40.0
        self.reserved = rng.randrange(256)
        self.set_curve(self.h1, self.h2)

    def set_curve(self, h1, h2):
        scale = 24000 / abs(h1)
        self.curve = [int(round(scale * h1.real)), int(round(scale * h1.imag)),
                      int(round(scale * h2.real)), int(round(scale * h2.imag))]
        # gain for a first harmonic normalized to 2^14.75
        c1 = 2 ** 14.75
        w1 = c1 * abs(complex(self.curve[0], self.curve[1])) / 32768
        w2 = c1 * abs(h2) / abs(h1) * abs(complex(self.curve[2], self.curve[3])) / 32768
        self.gain = min(0xFFFF, int(round(2 ** 31 / (math.pi * (w1 + 4 * w2)))))

    def carrier_word(self):
        return (self.carrier | (self.offset << 24) | (self.gain << 40)
                | (self.reserved << 56))

    def curve_word(self):
        word = 0
        for index, value in enumerate(self.curve):
            word |= (value & 0xFFFF) << (16 * index)
        return word

    def sample(self, position, flux, rng):
        phase = ((self.offset << 16) + position * self.carrier) & fm.MASK32
        x = 2 * math.pi * (phase / 2 ** 32 - flux)
        value = (self.h1 * cmath.exp(-1j * x)).real + (self.h2 * cmath.exp(-2j * x)).real
        value += rng.gauss(0, self.noise)
        return max(-32768, min(32767, int(round(value))))


class Run:
    def __init__(self, name, seed, description):
        self.name = name
        self.description = description
        self.rng = random.Random(seed)
        self.noise_rng = random.Random(seed + 1000)
        self.lines = []
        self.channel = []
        self.data = {}
        self.ops = []
        self.ring_resets = []
        self.checks = []
        self.flags = 0
        self.measured = 0
        self.measured_length = 0
        self.profiles = [Profile(self.rng) for _ in range(fm.CHANNELS)]
        self.flux = [[self.rng.random()] for _ in range(fm.CHANNELS)]
        self.rate = [self.rng.uniform(-0.12, 0.12) for _ in range(fm.CHANNELS)]
        self.words = None

    # stimulus lines

    def grow(self, length):
        while len(self.lines) < length:
            self.lines.append(fm.IDLE_LINE)
            self.channel.append(-1)

    def strobe(self, t, width=4):
        self.grow(t + width + 1)
        for edge in range(t, t + width):
            self.lines[edge] |= fm.STROBE_BIT

    def sample(self, t, channel, data=None):
        self.grow(t + 1)
        self.channel[t] = channel
        if data is not None:
            self.data[t] = data
        elif t in self.data:
            del self.data[t]

    def idle(self, t):
        self.grow(t + 1)
        self.channel[t] = -1
        self.data.pop(t, None)

    def nominal(self, first, last, order=None, skip=None, start_channel=0):
        """8 valid cycles in 9 on edges first to last - 1, channels ascending."""
        channel = start_channel
        for t in range(first, last):
            if (t - first) % 9 == 8:
                self.idle(t)
                continue
            chosen = order(t) if order else channel
            channel = (channel + 1) % fm.CHANNELS
            if skip and skip(t, chosen):
                self.idle(t)
            else:
                self.sample(t, chosen)

    def ready(self, first, last, value):
        self.grow(last)
        for t in range(first, last):
            high = value(t) if callable(value) else value
            if high:
                self.lines[t] |= fm.READY_BIT
            else:
                self.lines[t] &= ~fm.READY_BIT

    def core_reset(self, t, length):
        self.grow(t + length)
        for edge in range(t, t + length):
            self.lines[edge] |= fm.CORE_RESET_BIT

    def ring_reset(self, t, keep=False, hold=False, at_edge=False):
        self.grow(t + 1)
        if at_edge:
            keep = hold = True
        self.lines[t] |= (fm.RING_RESET_BIT | (fm.KEEP_TRAFFIC_BIT if keep else 0)
                          | (fm.HOLD_TRAFFIC_BIT if hold else 0))
        self.ring_resets.append(t)

    def behind(self, t):
        self.grow(t + 1)
        self.lines[t] |= fm.BEHIND_BIT

    def foreign(self, t):
        self.grow(t + 1)
        self.lines[t] |= fm.FOREIGN_BIT

    # ring operations

    def op(self, start, cmd, addr, data=0, **kw):
        self.ops.append(Op(start, cmd, addr, data, **kw))

    def write(self, start, addr, data, **kw):
        self.op(start, WRITE, addr, data, **kw)

    def read(self, start, addr, **kw):
        self.op(start, READ, addr, **kw)

    def load_words(self, carrier_words, curve_words, start=None):
        """Write one set's words, sharing CAL_DATA writes between equal words.
        Returns the next free start edge."""
        t = start
        data = [None, None]

        def step(addr, value):
            nonlocal t
            self.write(t, addr, value, chain=start is not None)
            if t is not None:
                t += CHAIN_SPACING

        for memory, words in ((0, carrier_words), (1, curve_words)):
            order = sorted(range(fm.CHANNELS), key=lambda c: (words[c], c))
            for channel in order:
                low = words[channel] & fm.MASK32
                high = words[channel] >> 32
                if data[0] != low:
                    step(fm.REG_CAL_DATA_LO, low)
                    data[0] = low
                if data[1] != high:
                    step(fm.REG_CAL_DATA_HI, high)
                    data[1] = high
                step(fm.REG_CAL_CTRL, cal_ctrl(channel, memory, True))
        return t

    def share_profiles(self, groups):
        bases = self.profiles[:groups]
        self.profiles = [bases[c % groups] for c in range(fm.CHANNELS)]

    def carrier_words(self):
        return [p.carrier_word() for p in self.profiles]

    def curve_words(self):
        return [p.curve_word() for p in self.profiles]

    def standard_setup(self, registers=()):
        self.read(None, fm.REG_ID)
        self.load_words(self.carrier_words(), self.curve_words())
        for addr, value in registers:
            self.write(None, addr, value)
        self.write(None, fm.REG_COMMAND, 1)
        self.write(None, fm.REG_CTRL, 1)

    def final_reads(self, t):
        for addr in [fm.REG_COUNTERS + i for i in range(9)] + [fm.REG_STATUS, fm.REG_CTRL]:
            self.read(t, addr, chain=True)
            t += CHAIN_SPACING
        self.grow(t + 200)
        return t

    def special(self, channel, carrier=None, offset=None):
        profile = copy.copy(self.profiles[channel])
        if carrier is not None:
            profile.carrier = carrier
        if offset is not None:
            profile.offset = offset
        self.profiles[channel] = profile
        return profile

    # sample values

    def flux_of(self, channel, interval):
        history = self.flux[channel]
        while len(history) <= interval:
            step = self.rate[channel] + self.rng.gauss(0, 0.03)
            history.append(history[-1] + step)
        return history[interval]

    def finish(self):
        previous = 0
        interval = 0
        rise = -100000
        for t, line in enumerate(self.lines):
            strobe = (line >> 24) & 1
            if strobe and not previous:
                rise = t
                interval += 1
            previous = strobe
            channel = self.channel[t]
            if channel < 0:
                continue
            if t in self.data:
                value = self.data[t]
            else:
                value = self.profiles[channel].sample(t - rise, self.flux_of(channel, interval),
                                                      self.noise_rng)
            self.lines[t] = (line & ~0xFFFFFF) | fm.VALID_BIT | (channel << 16) | (value & 0xFFFF)
        if all(line & fm.READY_BIT for line in self.lines):
            self.flags |= 1


def check_schedule(run, result):
    """Every timed operation keeps its distance from the events it could change."""
    problems = []
    stimulus = [op for op in run.ops if op.start is not None and not op.behind]
    for before, after in zip(stimulus, stimulus[1:]):
        gap = after.start - before.start
        if gap < CHAIN_SPACING or (gap < OP_SPACING and not (before.chain and after.chain)):
            problems.append("operations at %d and %d too close" % (before.start, after.start))
    for op in stimulus:
        if op.ff or op.cut is not None:
            continue
        for kind, t in result.events:
            if op.chain and kind == "strobe":
                continue
            if op.start - MARGIN_BEFORE <= t <= op.start + MARGIN_AFTER:
                problems.append("%s at %d near operation %02x/%02x at %d"
                                % (kind, t, op.cmd, op.addr, op.start))
    for t in run.ring_resets:
        for op in stimulus:
            if not op.ff and op.start <= t < op.start + OP_SPACING:
                problems.append("ring reset at %d during operation at %d" % (t, op.start))
    for op in run.ops:
        if op.cut is not None and (op.cmd, op.addr) == (WRITE, fm.REG_CAL_CTRL):
            problems.append("calibration access at %d cut by a core reset" % op.start)
    return problems


def outcome(result, ops):
    responses = [(op.status, op.rdata & op.mask) for op in ops
                 if not (op.ff or op.behind or op.either is not None or op.cut is not None)]
    return result.frames, result.withdrawn, responses, result.counters


def evaluate(run):
    result = fm.simulate(run.lines, run.ops, LANES, DELAY_NOMINAL)
    reference = outcome(result, run.ops)
    saved = [(op.status, op.rdata) for op in run.ops]
    spread = random.Random(7)
    offsets = [spread.randint(*DELAY_RANGE) for _ in run.ops]
    for delay in (DELAY_RANGE[0], DELAY_RANGE[1], lambda index: offsets[index]):
        other = fm.simulate(run.lines, run.ops, LANES, delay)
        if outcome(other, run.ops) != reference:
            name = delay if not callable(delay) else "random"
            raise SystemExit("%s: outcome depends on the operation delay (%s)" % (run.name, name))
    for op, (status, rdata) in zip(run.ops, saved):
        op.status, op.rdata = status, rdata
    problems = check_schedule(run, result)
    for check in run.checks:
        problems += check(result)
    if problems:
        raise SystemExit("%s: %s" % (run.name, "; ".join(problems[:8])))
    return result


def write_run(run, result, cases=CASES):
    folder = os.path.join(cases, run.name)
    os.makedirs(folder, exist_ok=True)

    def dump(name, words):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("".join("%08x\n" % (w & fm.MASK32) for w in words))

    ring = []
    for op in run.ops:
        status = 0xFF if op.ff else op.status
        if not 0 <= op.reset_at < 32:
            raise SystemExit("%s: core reset at edge %d of a request, 31 at most" % (run.name, op.reset_at))
        flags = ((1 << 24 if op.either is not None else 0) | (1 << 25 if op.cut is not None else 0)
                 | (1 << 26 if op.behind else 0) | (op.reset_at << 27))
        expected = 0 if op.ff or op.behind else op.rdata & op.mask
        mask = 0 if op.ff or op.behind else op.mask
        if op.either is not None:
            mask = op.either
        ring += [0xFFFFFFFF if op.start is None else op.start,
                 flags | (op.cmd << 16) | (op.addr << 8) | status,
                 op.data, expected, mask]
    frames = []
    for boundary, channel, flux, edge in result.frames:
        frames += [boundary, channel, flux, edge]
    withdrawn = []
    for boundary, channel, flux, edge in result.withdrawn:
        withdrawn += [boundary, channel, flux, edge]
    info = [len(run.lines), len(run.ops), len(result.frames), run.flags, run.measured,
            run.measured_length, len(result.withdrawn)]
    dump("info.hex", info)
    dump("core.hex", run.lines)
    dump("ring.hex", ring)
    dump("frames.hex", frames)
    dump("withdrawn.hex", withdrawn)


def setup_cycles(run):
    return 180 * sum(1 for op in run.ops if op.start is None)


# runs

def clear_of(t, events):
    """First start edge from t whose execution window holds none of the events."""
    moved = True
    while moved:
        moved = False
        for event in events:
            if t - MARGIN_BEFORE <= event <= t + MARGIN_AFTER:
                t = event + MARGIN_BEFORE + 1
                moved = True
    return t


def quiet(t, span, events):
    """First start edge from t for a group of operations that spans span edges."""
    moved = True
    while moved:
        moved = False
        for event in events:
            if t - MARGIN_BEFORE <= event <= t + span + MARGIN_AFTER:
                t = event + MARGIN_BEFORE + 1
                moved = True
    return t


def ramp_of(boundaries, t):
    """Index of the ramp that holds edge t (0 before the first boundary)."""
    return sum(1 for b in boundaries if b <= t)


def workload():
    run = Run("workload", 101, "shortest ramps in the nominal pattern, every word distinct")
    run.standard_setup()
    boundaries = [600 + k * MIN_RAMP for k in range(5)]
    for b in boundaries:
        run.strobe(b)
    end = run.final_reads(boundaries[-1] + D + 128 + 400)
    run.nominal(0, end)
    run.flags = 2
    run.measured = 3
    run.measured_length = MIN_RAMP
    return run


def order():
    run = Run("order", 202, "random channel order with repeats and one collision stretch")
    run.share_profiles(4)
    run.standard_setup()
    boundaries = [600 + k * MIN_RAMP for k in range(5)]
    for b in boundaries:
        run.strobe(b)
    end = run.final_reads(boundaries[-1] + D + 128 + 400)
    rng = random.Random(2021)
    repeats = {}
    for t in range(0, boundaries[-1] + 300):
        if t % 9 == 8:
            run.idle(t)
            continue
        channel = repeats.pop(t, None)
        if channel is None:
            channel = rng.randrange(fm.CHANNELS)
        run.sample(t, channel)
        if rng.random() < 0.35:
            distance = rng.randint(1, 4)
            repeats.setdefault(t + distance, channel)

    # no idle edge in the read windows of channels 50 and 51 after the third boundary
    first = fm.slot_start(boundaries[2], 50, LANES)
    second = first + SPACING
    for t in range(first - 40, second - fm.CLAIM_LAST + 2):
        run.sample(t, rng.randrange(fm.CHANNELS))
    run.grow(end)
    return run


def blanking():
    run = Run("blanking", 303, "blanking window, short RAMP_PERIOD, early strobes, ramp lengths")
    run.share_profiles(4)
    run.standard_setup([(fm.REG_RAMP_PERIOD, MIN_RAMP - 208), (fm.REG_BLANK, 200 | (700 << 16))])
    b0 = 600
    b1 = b0 + MIN_RAMP
    b2 = b1 + MIN_RAMP + 1
    b3 = b2 + MIN_RAMP * 7 // 5
    b4 = b3 + MIN_RAMP
    b5 = b4 + MIN_RAMP
    b6 = b5 + MIN_RAMP
    b7 = b6 + MIN_RAMP
    for b in (b0, b1, b4, b5, b6, b7):
        run.strobe(b)

    # early strobes, one of them a single edge short of the shortest ramp
    run.strobe(b1 + 1500, 3)
    run.strobe(b1 + MIN_RAMP - 1, 1)
    run.strobe(b2, 6)
    run.strobe(b3, 1)
    run.strobe(b3 + 2, 3)

    # early strobes while the lanes read the bank of the ramp closed at b6
    run.strobe(b6 + MIN_RAMP // 2, 3)
    run.strobe(b6 + MIN_RAMP // 2 + 2000, 5)
    run.strobe(b6 + MIN_RAMP - 2, 1)

    # window moved, then start above stop and start equal to stop, one ramp each
    run.write(b3 + 2850, fm.REG_BLANK, 1000 | (1800 << 16))
    run.read(b3 + 3250, fm.REG_BLANK)
    run.write(b4 + 2200, fm.REG_BLANK, 3000 | (1000 << 16))
    run.read(b4 + 2600, fm.REG_BLANK)
    run.write(b5 + 2200, fm.REG_BLANK, 2500 | (2500 << 16))
    run.read(b5 + 2600, fm.REG_BLANK)
    end = run.final_reads(b7 + D + 128 + 400)
    run.nominal(0, end)
    return run


SWITCH_PLANS = [("release", k) for k in (1, 2, 3, 4)] + [("period", p) for p in (2, 3, 4)] + [("random", 40)]
EDGE_PLANS = [("release", 0), ("release", 1), ("period", 2)]
HOLD_PLANS = [(20, 60), (25, 45), (30, 30)]
WITHDRAW_PLANS = ["single", "last", "whole"]
HOLD_LEAD = 112
WRITE_AFTER_RESULT = (4, 11)


def stall_at_switches(run, boundaries, plans, first, ready_at_switch, rng):
    """Holds frm_ready low from early in each ramp's frames and lets it go near the
    next ramp's B + D, with or without a transfer at that edge."""
    for index, (kind, value) in enumerate(plans):
        j = first + index
        switch = boundaries[j + 1] + D
        run.ready(boundaries[j] + D + 30, switch - 60, False)
        if kind == "release":
            run.ready(switch - 60, switch - value, False)
            run.ready(switch - value, switch + 60, True)
        elif kind == "period":
            run.ready(switch - 60, switch + 60, lambda t, p=value, s=switch: (t - s) % p == 0)
        else:
            run.ready(switch - 60, switch + 60, lambda t: rng.random() < value / 100)
        if not ready_at_switch:
            run.ready(switch, switch + 1, False)


def hold_to_switch(run, boundaries, j):
    """Holds frm_ready low from the first frame of ramp j until HOLD_LEAD cycles before B' + D of
    the next ramp, then high through the next ramp's frames."""
    switch = boundaries[j + 1] + D
    run.ready(boundaries[j] + D, switch - HOLD_LEAD, False)
    run.ready(switch - HOLD_LEAD, switch + 200, True)


def written_between(boundary, channel, first, last):
    result = fm.slot_start(boundary, channel, LANES) + fm.LANE_LATENCY
    return result + WRITE_AFTER_RESULT[0] <= last and result + WRITE_AFTER_RESULT[1] >= first


def shared_pages_differ(result, boundaries, held):
    """Every unwrap write that can fall in the reads from the release of a held ramp j to the end
    of the next ramp's reads replaces a word of the ramp two before on the same page, so the two
    ramps must differ there."""
    fluxes = dict(result.ramps)
    problems = []
    for j in held:
        switch = boundaries[j + 1] + D
        first, last = switch - HOLD_LEAD, switch + fm.CHANNELS
        writes = 0
        for writer in (j + 1, j + 2):
            older = fluxes[boundaries[writer - 2]]
            newer = fluxes[boundaries[writer]]
            channels = [c for c in range(fm.CHANNELS)
                        if written_between(boundaries[writer], c, first, last)]
            writes += len(channels)
            same = [c for c in channels if older[c] == newer[c]]
            if same:
                problems.append("ramps at %d and %d share the flux of channels %s"
                                % (boundaries[writer - 2], boundaries[writer], same))
        if not writes:
            problems.append("no unwrap write between %d and %d" % (first, last))
    return problems


def backpressure():
    run = Run("backpressure", 404, "random frm_ready, a stall longer than a ramp, stalls at switches")
    run.share_profiles(4)
    run.standard_setup()
    first_hold = 6 + len(SWITCH_PLANS)
    count = first_hold + 2 * len(HOLD_PLANS)

    # the one-lane case stays as committed, and backpressure_hold holds one lane to the switch
    if LANES > 1:
        count += 3
    boundaries = [600 + k * MIN_RAMP for k in range(count)]
    for b in boundaries:
        run.strobe(b)
    end = run.final_reads(boundaries[-1] + D + 128 + 800)
    run.nominal(0, end)
    rng = random.Random(4040)
    run.ready(0, end, lambda t: rng.random() < 0.7)
    stall = boundaries[3] + D + 20
    run.ready(stall, stall + MIN_RAMP + 472, False)

    # frames in flight at B + D of the next ramp, but no transfer at that edge
    stall_at_switches(run, boundaries, SWITCH_PLANS, 5, False, random.Random(4041))

    # released shortly before B' + D and high through the next ramp's frames, so the old
    # ramp is read every cycle while the new ramp's last unwrap writes wait
    held = []
    for index, (into, lead) in enumerate(HOLD_PLANS):
        j = first_hold + 2 * index
        switch = boundaries[j + 1] + D
        run.ready(boundaries[j] + D + into, switch - lead, False)
        run.ready(switch - lead, switch + 200, True)
        held.append(j)

    def stale_words_differ(result):
        fluxes = dict(result.ramps)
        problems = []
        for j in held:
            older = fluxes[boundaries[j - 1]]
            newer = fluxes[boundaries[j + 1]]
            same = [c for c in range(120, fm.CHANNELS) if older[c] == newer[c]]
            if same:
                problems.append("ramps at %d and %d share the flux of channels %s"
                                % (boundaries[j - 1], boundaries[j + 1], same))
        return problems

    run.checks.append(stale_words_differ)

    # held from the first frame to shortly before the switch, so that reads run back to back
    # across the switch while the unwrap writes of both pages wait for the port
    if LANES > 1:
        j = first_hold + 2 * len(HOLD_PLANS)
        hold_to_switch(run, boundaries, j)
        run.checks.append(lambda result: shared_pages_differ(result, boundaries, [j]))
    return run


def backpressure_hold():
    run = Run("backpressure_hold", 1313, "frm_ready held from B + D to shortly before the next frames")
    run.share_profiles(4)
    run.standard_setup()
    boundaries = [600 + k * MIN_RAMP for k in range(7)]
    for b in boundaries:
        run.strobe(b)
    end = run.final_reads(boundaries[-1] + D + 128 + 800)
    run.nominal(0, end)
    run.ready(0, end, True)
    held = [2, 4]
    for j in held:
        hold_to_switch(run, boundaries, j)
    run.checks.append(lambda result: shared_pages_differ(result, boundaries, held))
    return run


def withdraw_at_switches(run, boundaries, plans, first):
    """Holds frm_ready low at B' + D with a frame of the previous ramp on the port: one shown for
    a single cycle, the last channel, and channel 0 after a whole ramp of waiting."""
    for index, kind in enumerate(plans):
        frames = boundaries[first + index] + D
        switch = boundaries[first + index + 1] + D
        if kind == "single":
            run.ready(frames + 30, switch - 1, False)
            run.ready(switch, switch + 1, False)
        elif kind == "last":
            run.ready(frames + 128, switch + 2, False)
        else:
            run.ready(frames + 2, switch + 5, False)


def switch_edge():
    run = Run("switch_edge", 1212, "a waiting frame taken or withdrawn at the edge B + D of the next ramp")
    run.share_profiles(4)
    run.standard_setup()
    boundaries = [600 + k * MIN_RAMP for k in range(2 + len(EDGE_PLANS) + len(WITHDRAW_PLANS))]
    for b in boundaries:
        run.strobe(b)
    end = run.final_reads(boundaries[-1] + D + 128 + 800)
    run.nominal(0, end)
    run.ready(0, end, True)
    stall_at_switches(run, boundaries, EDGE_PLANS, 1, True, random.Random(1213))
    withdraw_at_switches(run, boundaries, WITHDRAW_PLANS, 1 + len(EDGE_PLANS))

    def every_plan_withdraws(result):
        switches = [boundaries[1 + len(EDGE_PLANS) + index + 1] + D for index in range(len(WITHDRAW_PLANS))]
        seen = [edge for _, _, _, edge in result.withdrawn]
        return ["no frame withdrawn at %d" % edge for edge in switches if edge not in seen]

    run.checks.append(every_plan_withdraws)
    return run


def saturation():
    run = Run("saturation", 505, "saturation of every slice, counters cleared once")
    run.share_profiles(4)
    hot = {5: (0x2000, 32767), 6: (0x1000, 32767), 9: (0x2000, -32768), 10: (0x1000, -32768)}
    for channel, (offset, _) in hot.items():
        run.special(channel, carrier=0, offset=offset)
    run.standard_setup()
    b0 = 600
    b1 = b0 + 2 * MIN_RAMP
    b2 = b1 + MIN_RAMP * 4 // 3
    b3 = b2 + 2 * MIN_RAMP
    b4 = b3 + MIN_RAMP
    for b in (b0, b1, b2, b3, b4):
        run.strobe(b)
    end = b4 + D + 128 + 400
    run.nominal(0, end)
    others = [c for c in range(fm.CHANNELS) if c not in hot]

    def heat(first, last, channels):
        valid = 0
        other = 0
        for t in range(first, last):
            if t % 9 == 8:
                continue
            if valid % 4 != 3:
                channel = channels[(valid - valid // 4) % len(channels)]
                run.sample(t, channel, hot[channel][1])
            else:
                run.sample(t, others[other % len(others)])
                other += 1
            valid += 1

    heat(b0, b1, [5, 6, 9, 10])
    heat(b2, b3, [5, 10])
    t = b1 + 600
    for addr in range(fm.REG_COUNTERS, fm.REG_COUNTERS + 4):
        run.read(t, addr)
        t += OP_SPACING
    run.write(t, fm.REG_COMMAND, 2)
    t += OP_SPACING
    for addr in (fm.REG_COUNTERS, fm.REG_COUNTERS + 3, fm.REG_COUNTERS + 8):
        run.read(t, addr)
        t += OP_SPACING
    run.final_reads(end)
    return run


def long_ramp():
    run = Run("long_ramp", 606, "one ramp past the saturation of the position")
    run.share_profiles(4)
    for channel in range(fm.CHANNELS):
        run.special(channel, carrier=0, offset=(channel % 4) * 0x4000)
    run.standard_setup([(fm.REG_RAMP_PERIOD, 0xFFFF)])
    b0 = 600
    b1 = b0 + fm.MASK16 + MIN_RAMP // 2
    run.strobe(b0)
    run.strobe(b1)
    end = run.final_reads(b1 + D + 128 + 400)
    run.nominal(0, end)
    for t in range(b0, b1):
        channel = run.channel[t]
        if channel >= 0:
            run.data[t] = 32767 if (channel // 4) % 2 == 0 else -32768
    return run


def calibration():
    run = Run("calibration", 707, "readback, set switches in traffic and while disabled, refusals")
    run.share_profiles(4)
    run.read(None, fm.REG_ID)
    run.load_words(run.carrier_words(), run.curve_words())
    for channel in (0, 1, 77, 127):
        for memory in (0, 1):
            run.write(None, fm.REG_CAL_CTRL, cal_ctrl(channel, memory, False))
            run.read(None, fm.REG_CAL_DATA_LO)
            run.read(None, fm.REG_CAL_DATA_HI)
    run.read(None, fm.REG_CAL_CTRL)
    run.write(None, fm.REG_COMMAND, 1)
    run.read(None, fm.REG_STATUS)
    run.write(None, fm.REG_CTRL, 1)

    # set 0: first harmonic turned by 1/100 turn, gain recomputed
    renewed = {}
    for profile in run.profiles:
        if id(profile) not in renewed:
            fresh = copy.copy(profile)
            fresh.set_curve(profile.h1 * cmath.rect(1, 2 * math.pi * 0.01), profile.h2)
            renewed[id(profile)] = fresh
    carrier0 = [renewed[id(p)].carrier_word() for p in run.profiles]
    curve0 = [renewed[id(p)].curve_word() for p in run.profiles]

    b0 = 600
    boundaries = [b0 + k * MIN_RAMP for k in range(40)]

    def after(t):
        return min(b for b in boundaries if b > t)

    # set 1 locked after the first boundary
    t = b0 + 500
    run.read(t, fm.REG_STATUS)
    run.write(t + 400, fm.REG_CAL_DATA_LO, 0x12345678)
    run.write(t + 800, fm.REG_CAL_CTRL, cal_ctrl(3, 1, True))
    run.write(t + 1200, fm.REG_COMMAND, 1)
    run.read(t + 1600, fm.REG_STATUS)

    # set 0 loaded in traffic, then switched at a boundary
    t = run.load_words(carrier0, curve0, b0 + D + 500)
    switch = after(t + 400) + 600
    run.write(switch, fm.REG_COMMAND, 1)
    run.read(switch + 400, fm.REG_STATUS)
    run.write(switch + 800, fm.REG_CAL_CTRL, cal_ctrl(7, 0, True))
    run.write(switch + 1200, fm.REG_COMMAND, 1)
    run.write(switch + 1600, fm.REG_COMMAND, 0)
    run.read(switch + 2000, fm.REG_STATUS)
    effect = after(switch + 2000 + MARGIN_AFTER)
    t = effect + 500
    run.read(t, fm.REG_STATUS)
    run.write(t + 400, fm.REG_CAL_CTRL, cal_ctrl(5, 1, True))
    run.write(t + 800, fm.REG_COMMAND, 1)
    run.write(t + 1200, fm.REG_COMMAND, 3)
    run.read(t + 1600, fm.REG_COUNTERS + 8)
    run.read(t + 2000, fm.REG_STATUS)

    # write and readback once the lock has ended
    t = quiet(effect + D + 400, 3200, boundaries)
    run.write(t, fm.REG_CAL_DATA_LO, 0x7FFF8001)
    run.write(t + 400, fm.REG_CAL_DATA_HI, 0x0123FEDC)
    run.write(t + 800, fm.REG_CAL_CTRL, cal_ctrl(5, 1, True))
    run.write(t + 1200, fm.REG_CAL_DATA_LO, 0)
    run.write(t + 1600, fm.REG_CAL_DATA_HI, 0)
    run.write(t + 2000, fm.REG_CAL_CTRL, cal_ctrl(5, 1, False))
    run.read(t + 2400, fm.REG_CAL_DATA_LO)
    run.read(t + 2800, fm.REG_CAL_DATA_HI)
    run.read(t + 3200, fm.REG_STATUS)

    # channel 5 restored, then a switch back to set 1 at a strobe rise while disabled
    disabled = after(t + 3200 + MARGIN_AFTER)
    word = run.curve_words()[5]
    run.write(disabled + 500, fm.REG_CAL_DATA_LO, word & fm.MASK32)
    run.write(disabled + 900, fm.REG_CAL_DATA_HI, word >> 32)
    run.write(disabled + 1300, fm.REG_CAL_CTRL, cal_ctrl(5, 1, True))
    run.write(disabled + 1700, fm.REG_CTRL, 0)
    run.write(disabled + 2100, fm.REG_COMMAND, 1)
    run.read(disabled + 2500, fm.REG_STATUS)
    run.write(disabled + 2900, fm.REG_COMMAND, 1)
    rise = disabled + MIN_RAMP
    run.read(rise + 500, fm.REG_STATUS)
    run.write(rise + 900, fm.REG_CTRL, 1)
    last = rise + 3 * MIN_RAMP
    for b in boundaries:
        if b <= last:
            run.strobe(b)
    end = run.final_reads(last + D + 128 + 400)
    run.nominal(0, end)
    return run


def core_reset():
    run = Run("core_reset", 808, "core reset in traffic, access in the core's first cycle")
    run.flags = 4
    run.share_profiles(4)
    run.standard_setup()
    boundaries = [600 + k * MIN_RAMP for k in range(4)]
    for b in boundaries:
        run.strobe(b)
    reset = boundaries[3] + 2000
    length = 16
    run.core_reset(reset, length)
    first = reset + length + 2
    run.write(first - 65, fm.REG_CTRL, 1, ff=True)
    t = reset + 400
    run.write(t, fm.REG_COMMAND, 1)
    run.write(t + 400, fm.REG_CTRL, 1)
    run.read(t + 800, fm.REG_CTRL)
    run.read(t + 1200, fm.REG_STATUS)
    run.read(t + 1600, fm.REG_COUNTERS + 8)
    run.read(t + 2000, fm.REG_RAMP_PERIOD)
    c0 = t + 2000 + 700
    after = [c0 + k * MIN_RAMP for k in range(3)]
    for b in after:
        run.strobe(b)
    end = run.final_reads(after[-1] + D + 128 + 400)
    run.nominal(0, end)
    return run


def ring_reset():
    run = Run("ring_reset", 909, "ring resets in traffic and in flight, refused requests")
    run.share_profiles(4)
    run.standard_setup()

    # the reported ramps span the same cycles at every lane count, because the ring operations
    # take the same time, and a change that a discarded write made would show in the frames
    boundaries = [600 + k * MIN_RAMP for k in range(1 + 4 * fm.min_ramp(1) // MIN_RAMP)]
    for b in boundaries:
        run.strobe(b)

    # requests that are not accepted, and COMMAND without a bit set
    t = boundaries[1] + 600
    checks = [(WRITE, fm.REG_CAL_DATA_LO, 0x3C3C0F0F),
              (0x00, fm.REG_CTRL, 0), (0x03, fm.REG_CTRL, 0), (0x42, fm.REG_ID, 0),
              (0x81, fm.REG_CTRL, 0), (0x05, fm.REG_COMMAND, 2),
              (READ, 0x06, 0), (READ, 0x13, 0), (READ, 0x29, 0), (READ, 0xFF, 0),
              (WRITE, 0x07, 0xFFFF), (WRITE, fm.REG_ID, 0x12345678),
              (WRITE, fm.REG_STATUS, 0xF), (WRITE, fm.REG_COUNTERS + 8, 0x55),
              (READ, fm.REG_ID, 0), (READ, fm.REG_COUNTERS + 8, 0),
              (WRITE, fm.REG_COMMAND, 0), (READ, fm.REG_STATUS, 0),
              (READ, fm.REG_COUNTERS + 8, 0)]
    for cmd, addr, data in checks:
        t = clear_of(t, boundaries)
        run.op(t, cmd, addr, data)
        t += OP_SPACING

    # ring reset between requests, then a request in the first ring cycle after it
    t = quiet(t, 900 + 1222, boundaries)
    run.read(t, fm.REG_STATUS)
    reset = t + 900
    run.ring_reset(reset)
    run.read(reset + 22, fm.REG_STATUS)
    run.write(reset + 422, fm.REG_BLANK, (MIN_RAMP + 1000) | ((MIN_RAMP + 1100) << 16))
    run.read(reset + 822, fm.REG_BLANK)
    run.read(reset + 1222, fm.REG_ID)

    # ring resets cut a CAL_DATA_LO write as it is sent and once it is in the core.
    # Both values share the upper half, which is all that the next read checks.
    shared = 0xFFFF0000
    t = quiet(reset + 1622, 830, boundaries)
    run.write(t, fm.REG_CAL_DATA_LO, 0x3C3CF0F0, ff=True)
    run.ring_reset(t + 30)
    run.read(t + 430, fm.REG_CAL_DATA_LO, mask=shared)
    run.read(t + 830, fm.REG_STATUS)
    t = quiet(t + 1230, 1680, boundaries)
    run.write(t, fm.REG_CAL_DATA_LO, 0x3C3C5A5A, ff=True)
    run.ring_reset(t + 80)
    run.read(t + 480, fm.REG_CAL_DATA_LO, mask=shared)
    run.write(t + 880, fm.REG_CAL_DATA_LO, 0xC3C3A5A5)
    run.read(t + 1280, fm.REG_CAL_DATA_LO)
    run.read(t + 1680, fm.REG_BLANK)

    # ring resets across packets for other nodes, cut with and without the rest of the packet
    t = quiet(t + 2080, 2000, boundaries)
    run.foreign(t)
    run.ring_reset(t + 22, keep=True)
    run.read(t + 400, fm.REG_STATUS)
    run.foreign(t + 800)
    run.ring_reset(t + 830)
    run.read(t + 1200, fm.REG_STATUS)
    run.foreign(t + 1600)
    run.ring_reset(t + 1600, keep=True)
    run.read(t + 2000, fm.REG_STATUS)

    # ring resets that fall on the first and the second byte of a request whose
    # data bytes hold the node address, while the rest of it goes on
    t = quiet(t + 2400, 2800, boundaries)
    run.op(t, READ, fm.REG_CAL_DATA_LO, NODE_BYTES, ff=True)
    run.ring_reset(t, keep=True)
    run.read(t + 400, fm.REG_STATUS)
    run.op(t + 800, READ, fm.REG_CAL_DATA_LO, NODE_BYTES, ff=True)
    run.ring_reset(t + 808, keep=True)
    run.read(t + 1200, fm.REG_STATUS)
    run.op(t + 1600, READ, fm.REG_CAL_DATA_LO, NODE_BYTES, ff=True)
    run.ring_reset(t + 1600, hold=True)
    run.read(t + 2000, fm.REG_STATUS)
    run.foreign(t + 2400)
    run.ring_reset(t + 2400, hold=True)
    run.read(t + 2800, fm.REG_STATUS)

    # packets directly behind a request (another node's, then a second request for this
    # node), and another node's packet right after a response
    t = quiet(t + 3200, 1600, boundaries)
    run.behind(t)
    run.read(t, fm.REG_STATUS)
    run.write(t + 400, fm.REG_CAL_DATA_LO, 0x0F1E2D3C)
    run.behind(t + 400)
    run.write(t + 400, fm.REG_BLANK, 100 | (8000 << 16), behind=True)
    run.read(t + 800, fm.REG_CAL_DATA_LO)
    run.read(t + 1200, fm.REG_STATUS)
    run.foreign(t + 1230)
    run.read(t + 1600, fm.REG_BLANK)

    # ring resets that fall at a core edge, swept from the last byte of a CAL_DATA_LO write
    # on ring_in past the core's take of it; each write replaces every bit
    rng = random.Random(9090)
    t += 2000
    for offset in range(40, 90):
        old = rng.getrandbits(32)
        t = quiet(t, 1020, boundaries)
        run.write(t, fm.REG_CAL_DATA_LO, old, chain=True)
        run.write(t + 400, fm.REG_CAL_DATA_LO, ~old, ff=True)
        run.ring_reset(t + 400 + offset, at_edge=True)
        run.read(t + 800, fm.REG_CAL_DATA_LO, either=old, chain=True)
        t += 1020
    end = run.final_reads(max(boundaries[-1] + D + 128 + 400, t))
    run.nominal(0, end)
    return run


def short_core_reset():
    run = Run("short_core_reset", 1010, "one-cycle core reset during a ring write")
    run.share_profiles(4)
    registers = [(fm.REG_RAMP_PERIOD, MIN_RAMP - 8), (fm.REG_BLANK, 50 | (150 << 16))]
    run.standard_setup(registers)
    boundaries = [600 + k * MIN_RAMP for k in range(3)]
    for b in boundaries:
        run.strobe(b)
    reset = boundaries[2] + D + 128 + 600
    run.core_reset(reset, 1)
    run.write(reset - 60, fm.REG_CTRL, 0, ff=True)
    t = reset + 400
    for addr in (fm.REG_CTRL, fm.REG_STATUS, fm.REG_RAMP_PERIOD, fm.REG_BLANK,
                 fm.REG_CAL_DATA_LO, fm.REG_CAL_DATA_HI, fm.REG_COUNTERS + 8, fm.REG_ID):
        run.read(t, addr)
        t += OP_SPACING

    # one-cycle core resets at every core edge from the first that can sample a request to past
    # the ring's take of its response, on a read of a written RAMP_PERIOD and on a write
    rng = random.Random(1011)
    periods = rng.sample(range(0x1000, 0xF000), SWEEP_EDGES)
    for value, edge in zip(periods, range(1, SWEEP_EDGES + 1)):
        run.write(t, fm.REG_RAMP_PERIOD, value)
        t += 520
        run.read(t, fm.REG_RAMP_PERIOD, cut=value, either=0xFFFF, reset_at=edge)
        t += OP_SPACING
    for edge in range(1, SWEEP_EDGES + 1):
        run.write(t, fm.REG_BLANK, rng.getrandbits(32), cut=0, reset_at=edge)
        t += OP_SPACING
    for addr, value in registers + [(fm.REG_COMMAND, 1), (fm.REG_CTRL, 1)]:
        run.write(t, addr, value)
        t += OP_SPACING
    after = [t + 300 + k * MIN_RAMP for k in range(3)]
    for b in after:
        run.strobe(b)
    end = run.final_reads(after[-1] + D + 128 + 400)
    run.nominal(0, end)
    return run


def missing():
    run = Run("missing", 1111, "channels without samples, disable in mid-ramp, re-enable")
    run.share_profiles(4)
    run.standard_setup()
    b = [600 + k * MIN_RAMP for k in range(4)]
    c0 = b[3] + 2 * MIN_RAMP
    after = [c0, c0 + MIN_RAMP, c0 + 2 * MIN_RAMP]
    for edge in b + after:
        run.strobe(edge)
    run.strobe(b[3] + MIN_RAMP)
    run.write(b[3] + 2350, fm.REG_CTRL, 0)
    run.read(b[3] + 2750, fm.REG_STATUS)
    run.write(b[3] + MIN_RAMP + 2000, fm.REG_CTRL, 1)
    ramps = b + after
    absent = {1: {3, 17, 64, 100, 127}, 2: {3, 40, 41}, 3: {41}, 6: {100, 17}}

    # channel 5 is never sampled, and channel 9 only from the third reported ramp on
    def skip(t, channel):
        ramp = ramp_of(ramps, t)
        return channel == 5 or (channel == 9 and ramp < 3) or channel in absent.get(ramp, ())

    end = run.final_reads(after[-1] + D + 128 + 400)
    run.nominal(0, end, skip=skip)
    return run


RUNS = {
    "workload": workload,
    "order": order,
    "blanking": blanking,
    "backpressure": backpressure,
    "saturation": saturation,
    "long_ramp": long_ramp,
    "calibration": calibration,
    "core_reset": core_reset,
    "ring_reset": ring_reset,
    "short_core_reset": short_core_reset,
    "missing": missing,
    "switch_edge": switch_edge,
}


DIRECTED = {
    "backpressure_hold": backpressure_hold,
}


def main(arguments):
    parser = argparse.ArgumentParser(description="Writes the bench cases from the reference model.")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=1,
                        help="lane count of the design; cases of other than one lane are named "
                             "lanesN_<run> (default 1)")
    parser.add_argument("--out", default=CASES, help="folder that receives the case folders "
                        "(default tests/cases)")
    parser.add_argument("runs", nargs="*", help="runs to write (default every run of the lane count)")
    options = parser.parse_args(arguments)
    configure(options.lanes)

    # the directed runs have one lane, and lanes2_backpressure takes in their pattern
    prefix = "" if LANES == 1 else "lanes%d_" % LANES
    table = dict(RUNS, **DIRECTED) if LANES == 1 else RUNS
    names = [name[len(prefix):] if prefix and name.startswith(prefix) else name
             for name in options.runs] or list(table)
    unknown = [name for name in names if name not in table]
    if unknown:
        raise SystemExit("no run %s with %d lanes" % (", ".join(unknown), LANES))

    rows = []
    for name in names:
        run = table[name]()
        run.name = prefix + name
        run.finish()
        result = evaluate(run)
        write_run(run, result, options.out)
        counters = ", ".join("%s %d" % (n.replace("_COUNT", "").lower(), v)
                             for n, v in zip(fm.COUNTER_NAMES, result.counters) if v)
        rows.append((run.name, len(run.lines), sum(op.start is None for op in run.ops),
                     len(run.ops), len(result.frames), result.edges, counters))
        print("%-23s lines %6d  setup ops %4d (~%6d cycles)  ops %4d  frames %4d  edges %6d  %s"
              % (run.name, len(run.lines), rows[-1][2], setup_cycles(run), len(run.ops),
                 len(result.frames), result.edges, counters))
    return rows


if __name__ == "__main__":
    main(sys.argv[1:])
