#!/usr/bin/env python3
"""Bit-accurate reference model of frdemod as seen at its ports.

Run with --selftest to check the arithmetic and the schedule constants.
"""

import math
import sys

LANES = 1
CHANNELS = 128
MASK32 = 0xFFFFFFFF
MASK16 = 0xFFFF

SLOT_CYCLES = 72
FIRST_SLOT = 40
LANE_LATENCY = 70
CLAIM_FIRST = 32
CLAIM_LAST = 18
UNWRAP_DELAY = 8
NEWTON_STEPS = 6
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
ID_VALUE = 0x46524400

# core.hex fields
VALID_BIT = 1 << 23
STROBE_BIT = 1 << 24
READY_BIT = 1 << 25
CORE_RESET_BIT = 1 << 26
RING_RESET_BIT = 1 << 27
FOREIGN_BIT = 1 << 28
KEEP_TRAFFIC_BIT = 1 << 29
HOLD_TRAFFIC_BIT = 1 << 30
BEHIND_BIT = 1 << 31
IDLE_LINE = READY_BIT

# counters in register order from 0x20
SAT_I1, SAT_Q1, SAT_I2, SAT_Q2, MISSING, DROP, EARLY, COLLISION, RAMPS = range(9)
COUNTER_NAMES = ["SAT_COUNT_I1", "SAT_COUNT_Q1", "SAT_COUNT_I2", "SAT_COUNT_Q2",
                 "MISSING_COUNT", "DROP_COUNT", "EARLY_COUNT", "COLLISION_COUNT",
                 "RAMP_COUNT"]

REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_COMMAND = 0x03
REG_RAMP_PERIOD = 0x04
REG_BLANK = 0x05
REG_CAL_CTRL = 0x10
REG_CAL_DATA_LO = 0x11
REG_CAL_DATA_HI = 0x12
REG_COUNTERS = 0x20

WRITE = 0x01
READ = 0x02


def min_ramp(lanes):
    return 9216 if lanes == 1 else 4608


def frame_offset(lanes):
    return {1: 9300, 2: 4712, 3: 3200}[lanes]


def slot_spacing(lanes):
    return SLOT_CYCLES // lanes


def slot_start(boundary, channel, lanes):
    return boundary + FIRST_SLOT + channel * slot_spacing(lanes)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# sine and cosine

QUARTER = [int(math.floor(32767 * math.sin(2 * math.pi * k / 256) + 0.5)) for k in range(65)]


def sin16_direct(u):
    u &= MASK16
    quadrant = u >> 14
    x = u & 0x3FFF
    if quadrant & 1:
        x = 16384 - x
    i = x >> 8
    f = x & 255
    v = QUARTER[i] + (((QUARTER[min(i + 1, 64)] - QUARTER[i]) * f) >> 8)
    return -v if quadrant >= 2 else v


SIN = [sin16_direct(u) for u in range(65536)]


def sin16(u):
    return SIN[u & MASK16]


def cos16(u):
    return SIN[(u + 16384) & MASK16]


def references(phase):
    u1 = (phase >> 16) & MASK16
    u2 = (phase >> 15) & MASK16
    return (SIN[(u1 + 16384) & MASK16], SIN[u1], SIN[(u2 + 16384) & MASK16], SIN[u2])


# refinement arithmetic

def normalize(sums):
    largest = max(x if x >= 0 else ~x for x in sums)
    shift = max(0, largest.bit_length() - 15)
    return [x >> shift for x in sums]


def cordic(y, x):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return z & MASK16


def refine(sums, curve_word, gain, trace=None):
    i1, q1, i2, q2 = normalize(sums)
    a1 = signed(curve_word, 16)
    b1 = signed(curve_word >> 16, 16)
    a2 = signed(curve_word >> 32, 16)
    b2 = signed(curve_word >> 48, 16)
    phi = cordic(q1, i1)
    w1r = (i1 * a1 + q1 * b1) >> 15
    w1i = (q1 * a1 - i1 * b1) >> 15
    w2r = (i2 * a2 + q2 * b2) >> 15
    w2i = (q2 * a2 - i2 * b2) >> 15
    if trace is not None:
        trace.append(phi)
    for _ in range(NEWTON_STEPS):
        c = cos16(phi)
        s = sin16(phi)
        c2 = cos16(2 * phi)
        s2 = sin16(2 * phi)
        g = (w1i * c - w1r * s) + 2 * (w2i * c2 - w2r * s2)
        step = ((g >> 15) * gain) >> 16
        phi = (phi + step) & MASK16
        if trace is not None:
            trace.append(phi)
    return phi


def unwrap(state, phi):
    """state is (valid, flux, last); returns the new state."""
    valid, flux, last = state
    if not valid:
        return (True, phi, phi)
    d = signed(phi - last, 16)
    return (True, (flux + d) & MASK32, phi)


def carrier_fields(word):
    return word & 0xFFFFFF, (word >> 24) & MASK16, (word >> 40) & MASK16


# ring operations

class Op:
    """One register ring operation; start is None for a setup operation."""

    def __init__(self, start, cmd, addr, data=0, ff=False, chain=False, note="", mask=MASK32,
                 either=None, cut=None, behind=False, reset_at=0):
        self.start = start
        self.cmd = cmd
        self.addr = addr
        self.data = data & MASK32
        self.ff = ff
        self.mask = mask
        self.chain = chain
        self.note = note
        # either: a second accepted read value; cut: the data of an accepted response to a
        # request cut by a core reset, which may also be refused; behind: sent directly behind
        # the previous request and discarded by the node; reset_at: a one-cycle core reset that the
        # bench places at this core edge after the request reaches the core
        self.either = either
        self.cut = cut
        self.behind = behind
        self.reset_at = reset_at
        self.status = None
        self.rdata = 0
        self.applied_at = None


class ModelError(Exception):
    pass


class Result:
    def __init__(self):
        self.frames = []
        self.withdrawn = []
        self.ramps = []
        self.events = []
        self.counters = None
        self.edges = 0


class PendingRamp:
    def __init__(self, boundary, fluxes, start):
        self.boundary = boundary
        self.fluxes = fluxes
        self.start = start
        self.next = 0


class Frdemod:
    def __init__(self, lanes=LANES):
        if lanes not in (1, 2, 3):
            raise ValueError("LANES must be 1 to 3")
        self.lanes = lanes
        self.min_ramp = min_ramp(lanes)
        self.offset = frame_offset(lanes)
        self.spacing = slot_spacing(lanes)
        # SRAM contents survive a core reset
        self.cal = [[None] * 256, [None] * 256]
        self.sums = [[[0, 0, 0, 0] for _ in range(CHANNELS)] for _ in range(2)]
        self.unwrap_words = [(0, 0)] * CHANNELS
        self.generation = 0
        self.last_reset_low = -10
        self.now = -1
        self.result = Result()
        self.clear_core()

    # core reset

    def clear_core(self):
        if getattr(self, "port", None) is not None:
            raise ModelError("edge %d: core reset while a frame is presented" % self.now)
        self.enable = 0
        self.ramp_period = 0xFFFF
        self.blank_start = 0
        self.blank_stop = 0
        self.cal_lo = 0
        self.cal_hi = 0
        self.counters = [0] * 9
        self.cleared_at = None
        self.active_set = 0
        self.pending = False
        self.lock_until = -1
        self.ramp_open = False
        self.ramp_boundary = 0
        self.ramp_parity = 0
        self.ramp_set = 0
        self.parity = 0
        self.seen = [[False] * CHANNELS for _ in range(2)]
        self.state_valid = [False] * CHANNELS
        self.prev_strobe = 0
        self.claims = {}
        self.history = 0
        self.queue = []
        self.current = None
        self.port = None
        self.generation += 1
        self.timed = {}

    def in_reset(self, t):
        return t <= self.last_reset_low + 2

    def schedule(self, t, action):
        self.timed.setdefault(t, []).append((self.generation, action))

    def count(self, index):
        # clear wins over an increment in its own cycle
        if self.now != self.cleared_at:
            self.counters[index] = min(MASK16, self.counters[index] + 1)

    # registers

    def locked(self, t):
        return t < self.lock_until

    def status(self, t):
        return (self.active_set | (int(self.pending) << 1) | (int(self.locked(t)) << 2)
                | (int(self.ramp_open) << 3))

    def read_register(self, addr, t):
        if addr == REG_ID:
            return ID_VALUE | self.lanes
        if addr == REG_CTRL:
            return self.enable
        if addr == REG_STATUS:
            return self.status(t)
        if addr in (REG_COMMAND, REG_CAL_CTRL):
            return 0
        if addr == REG_RAMP_PERIOD:
            return self.ramp_period
        if addr == REG_BLANK:
            return self.blank_start | (self.blank_stop << 16)
        if addr == REG_CAL_DATA_LO:
            return self.cal_lo
        if addr == REG_CAL_DATA_HI:
            return self.cal_hi
        if REG_COUNTERS <= addr < REG_COUNTERS + 9:
            return self.counters[addr - REG_COUNTERS]
        return None

    def write_register(self, addr, data, t):
        if addr == REG_CTRL:
            enable = data & 1
            if self.enable and not enable:
                self.ramp_open = False
            self.enable = enable
            return True
        if addr == REG_COMMAND:
            if data & 2:
                self.counters = [0] * 9
                self.cleared_at = t
            if data & 1:
                if self.pending or self.locked(t):
                    return False
                self.pending = True
            return True
        if addr == REG_RAMP_PERIOD:
            self.ramp_period = data & MASK16
            return True
        if addr == REG_BLANK:
            self.blank_start = data & MASK16
            self.blank_stop = (data >> 16) & MASK16
            return True
        if addr == REG_CAL_CTRL:
            channel = data & 0x7F
            memory = (data >> 8) & 1
            address = ((self.active_set ^ 1) << 7) | channel
            if (data >> 9) & 1:
                if self.pending or self.locked(t):
                    return False
                self.cal[memory][address] = (self.cal_hi << 32) | self.cal_lo
            else:
                word = self.cal[memory][address]
                if word is None:
                    raise ModelError("edge %d: read of unwritten calibration word %d/%d"
                                     % (t, memory, address))
                self.cal_lo = word & MASK32
                self.cal_hi = word >> 32
            return True
        if addr == REG_CAL_DATA_LO:
            self.cal_lo = data
            return True
        if addr == REG_CAL_DATA_HI:
            self.cal_hi = data
            return True
        return False

    def access(self, op, t):
        refused = ((op.cmd | 0x80) & 0xFF, 0)
        if self.in_reset(t):
            return refused
        if op.cmd == READ:
            value = self.read_register(op.addr, t)
            return refused if value is None else (READ, value)
        if op.cmd == WRITE:
            return (WRITE, 0) if self.write_register(op.addr, op.data, t) else refused
        return refused

    # ramps

    def word(self, memory, ramp_set, channel, t):
        word = self.cal[memory][(ramp_set << 7) | channel]
        if word is None:
            raise ModelError("edge %d: unwritten calibration word %d/%d/%d in use"
                             % (t, memory, ramp_set, channel))
        return word

    def close_ramp(self, t):
        self.count(RAMPS)
        bank = self.ramp_parity
        ramp_set = self.ramp_set
        fluxes = []
        for channel in range(CHANNELS):
            start = slot_start(t, channel, self.lanes)
            self.claims[start - CLAIM_LAST] = start
            if self.seen[bank][channel]:
                gain = carrier_fields(self.word(0, ramp_set, channel, t))[2]
                phi = refine(self.sums[bank][channel], self.word(1, ramp_set, channel, t), gain)
                state = (self.state_valid[channel],) + self.unwrap_words[channel]
                valid, flux, last = unwrap(state, phi)
                self.state_valid[channel] = valid
                self.unwrap_words[channel] = (flux, last)
                fluxes.append(flux)
            else:
                fluxes.append(self.unwrap_words[channel][0] if self.state_valid[channel] else 0)
                self.schedule(start + LANE_LATENCY + UNWRAP_DELAY, lambda: self.count(MISSING))
        self.queue.append(PendingRamp(t, fluxes, t + self.offset))
        self.result.ramps.append((t, fluxes))

    def strobe_rise(self, t):
        self.result.events.append(("strobe", t))
        if not self.enable:
            if self.pending:
                self.switch_set(t)
            return
        if self.ramp_open and t - self.ramp_boundary < self.min_ramp:
            self.count(EARLY)
            return
        if self.ramp_open:
            self.close_ramp(t)
        if self.pending:
            self.switch_set(t)
        self.parity ^= 1
        self.ramp_open = True
        self.ramp_boundary = t
        self.ramp_parity = self.parity
        self.ramp_set = self.active_set
        self.seen[self.parity] = [False] * CHANNELS

    def switch_set(self, t):
        self.active_set ^= 1
        self.pending = False
        self.lock_until = t + self.offset
        self.result.events.append(("lock", t))
        self.result.events.append(("lock", t + self.offset))

    def accumulate(self, t, channel, sample):
        position = min(t - self.ramp_boundary, MASK16)
        bank = self.ramp_parity
        if (self.blank_start <= position < self.blank_stop) or position >= self.ramp_period:
            refs = (0, 0, 0, 0)
        else:
            carrier, offset, _ = carrier_fields(self.word(0, self.ramp_set, channel, t))
            refs = references(((offset << 16) + position * carrier) & MASK32)
        sums = self.sums[bank][channel]
        first = not self.seen[bank][channel]
        self.seen[bank][channel] = True
        for slice_index in range(4):
            total = (0 if first else sums[slice_index]) + ((sample * refs[slice_index]) >> 9)
            if total > 0x7FFFFFFF:
                total = 0x7FFFFFFF
                self.count(SAT_I1 + slice_index)
            elif total < -0x80000000:
                total = -0x80000000
                self.count(SAT_I1 + slice_index)
            sums[slice_index] = total

    # frames

    def transfer(self, t, ready):
        if self.port is not None and self.port[3] < t and ready:
            boundary, channel, flux, _ = self.port
            self.result.frames.append((boundary, channel, flux, t))
            self.port = None

    def present(self, t):
        if self.queue and self.queue[0].start == t:
            ramp = self.queue.pop(0)
            # a frame still waiting on the port is withdrawn with the rest of its ramp
            if self.port is not None:
                self.result.withdrawn.append(self.port[:3] + (t,))
                self.port = None
                self.count(DROP)
            if self.current is not None and self.current.next < CHANNELS:
                for _ in range(CHANNELS - self.current.next):
                    self.count(DROP)
            self.current = ramp
        if self.port is None and self.current is not None and self.current.next < CHANNELS:
            channel = self.current.next
            self.port = (self.current.boundary, channel, self.current.fluxes[channel], t)
            self.current.next += 1

    def busy(self):
        return bool(self.queue) or self.port is not None or (
            self.current is not None and self.current.next < CHANNELS)

    # one stimulus edge

    def edge(self, t, line):
        self.now = t
        if line & CORE_RESET_BIT:
            if not self.in_reset(t):
                self.clear_core()
                self.result.events.append(("reset", t))
            self.last_reset_low = t
        for generation, action in self.timed.pop(t, []):
            if generation == self.generation:
                action()
        self.transfer(t, line & READY_BIT)
        accepted = False
        if t >= self.last_reset_low + 3:
            strobe = (line >> 24) & 1
            if strobe and not self.prev_strobe:
                self.strobe_rise(t)
            self.prev_strobe = strobe
            accepted = bool(line & VALID_BIT) and bool(self.enable)
        else:
            self.prev_strobe = 0
        if accepted:
            start = self.claims.pop(t, None)
            if start is not None and (self.history & 0x3FFF) == 0x3FFF:
                self.count(COLLISION)
            elif self.ramp_open:
                self.accumulate(t, (line >> 16) & 0x7F, signed(line, 16))
        else:
            self.claims.pop(t, None)
        self.history = ((self.history << 1) | int(accepted)) & 0x3FFF
        self.present(t)


def simulate(lines, ops, lanes=LANES, delay=150):
    """Run the stimulus; delay is the execution delay of a stimulus operation
    after its start edge, a number or a function of the operation's index."""
    model = Frdemod(lanes)
    for op in ops:
        if op.start is None:
            op.status, op.rdata = model.access(op, -1)
            op.applied_at = None
    model.result.events = []
    due = {}
    last_due = -1
    for index, op in enumerate(ops):
        if op.behind or op.cut is not None:
            # the node discards a request behind another, and a core reset clears what a cut one did
            op.status, op.rdata = op.cmd, 0 if op.cut is None else op.cut
            continue
        if op.start is not None:
            # operations execute one after the other
            at = max(op.start + (delay(index) if callable(delay) else delay), last_due + 1)
            due.setdefault(at, []).append(op)
            last_due = at
    t = 0
    while True:
        if t >= len(lines) and t > last_due and not model.busy() and not model.timed:
            break
        if t > len(lines) + 100000:
            raise ModelError("frames never drain")
        model.now = t
        for op in due.get(t, []):
            op.status, op.rdata = model.access(op, t)
            op.applied_at = t
        model.edge(t, lines[t] if t < len(lines) else IDLE_LINE)
        t += 1
    model.result.counters = list(model.counters)
    model.result.edges = t
    return model.result


# self-check

def selftest(corrupt=False):
    failures = []

    def check(name, ok):
        print("%-58s %s" % (name, "ok" if ok else "FAIL"))
        if not ok:
            failures.append(name)

    check("SIN16 endpoints", (sin16(0), sin16(16384), sin16(32768), sin16(49152)) == (0, 32767, 0, -32767))
    check("COS16 endpoints", (cos16(0), cos16(16384), cos16(32768), cos16(49152)) == (32767, 0, -32767, 0))
    check("SIN16 range", min(SIN) == -32767 and max(SIN) == 32767)
    check("SIN16 against sin within 4 LSB",
          max(abs(SIN[u] - 32767 * math.sin(2 * math.pi * u / 65536)) for u in range(65536)) < 4)

    worst = 0
    for k in range(4000):
        angle = 2 * math.pi * k / 4000 + 0.0003
        radius = 16384 + (k * 7919) % 16000
        x = int(radius * math.cos(angle))
        y = int(radius * math.sin(angle))
        expected = math.atan2(y, x) / (2 * math.pi) * 65536
        if corrupt and k == 0:
            x = -x
        error = abs(signed(int(cordic(y, x) - round(expected)), 16))
        worst = max(worst, error)
    check("CORDIC against atan2 on normalized inputs within 4 LSB (worst %d)" % worst, worst <= 4)

    clean = newton_check()
    check("Newton converges to within 8 LSB on a clean signal (worst %d)" % clean, clean <= 8)

    spacing = slot_spacing(2)
    last_start = slot_start(0, 127, 2)
    check("two lanes: spacing 36, last slot ends at B + 4684",
          spacing == 36 and last_start + SLOT_CYCLES == 4684)
    check("two lanes: lane 0 slots abut at the shortest ramp",
          slot_start(0, 126, 2) + SLOT_CYCLES == slot_start(min_ramp(2), 0, 2))
    last_write = last_start + LANE_LATENCY + 11
    next_write = 2 * min_ramp(2) + FIRST_SLOT + LANE_LATENCY + 4
    check("two lanes: D after the last frame write (%d < %d)" % (last_write, frame_offset(2)),
          last_write < frame_offset(2))
    check("two lanes: D before the write of the ramp after next (%d < %d)"
          % (frame_offset(2), next_write), frame_offset(2) < next_write)
    for lanes in (1, 3):
        end = slot_start(0, 127, lanes) + LANE_LATENCY + 11
        after_next = 2 * min_ramp(lanes) + FIRST_SLOT + LANE_LATENCY + 4
        check("%d lanes: D window %d < %d < %d" % (lanes, end, frame_offset(lanes), after_next),
              end < frame_offset(lanes) < after_next)
    windows = sorted((slot_start(0, c, 2) - CLAIM_FIRST, slot_start(0, c, 2) - CLAIM_LAST)
                     for c in range(CHANNELS))
    check("claim windows of the lanes never overlap",
          all(b[0] > a[1] for a, b in zip(windows, windows[1:])))
    check("full-scale sum fits 31 bits at the longest ramp", 456 * ((32768 * 32767) >> 9) < 2 ** 30)

    print("selftest %s" % ("FAILED: %d" % len(failures) if failures else "passed"))
    return not failures


def newton_check():
    """Largest Newton error over a grid of flux phases on noiseless sums."""
    worst = 0
    h1 = complex(9000, 300)
    h2 = complex(-1500, 1800)
    scale = 24000 / abs(h1)
    curve = [round(scale * h1.real), round(scale * h1.imag), round(scale * h2.real),
             round(scale * h2.imag)]
    word = 0
    for index, value in enumerate(curve):
        word |= (value & MASK16) << (16 * index)
    for k in range(64):
        flux = k / 64 + 0.003
        count = 32
        sums = [0, 0, 0, 0]
        for n in range(count):
            theta = 2 * math.pi * (n / 8)
            x = theta - 2 * math.pi * flux
            s = (h1 * complex(math.cos(-x), math.sin(-x))).real
            s += (h2 * complex(math.cos(-2 * x), math.sin(-2 * x))).real
            sample = int(round(s))
            phase = int(round(n / 8 * 2 ** 32)) & MASK32
            refs = references(phase)
            for i in range(4):
                sums[i] += (sample * refs[i]) >> 9
        c1 = normalize(sums)
        w1 = abs(complex(c1[0], c1[1])) * abs(complex(curve[0], curve[1])) / 32768
        w2 = abs(complex(c1[2], c1[3])) * abs(complex(curve[2], curve[3])) / 32768
        gain = int(round(2 ** 31 / (math.pi * (w1 + 4 * w2))))
        phi = refine(sums, word, gain)
        error = abs(signed(phi - int(round(flux * 65536)), 16))
        worst = max(worst, error)
    return worst


if __name__ == "__main__":
    if "--selftest" in sys.argv:
        sys.exit(0 if selftest(corrupt="--corrupt" in sys.argv) else 1)
    print("usage: frdemod_model.py --selftest [--corrupt]")
    sys.exit(2)
