#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pcc_model.py : bit-exact reference model of gorzow_pcc
# ------------------------------------------------------------------------------

import argparse
import sys
from bisect import bisect_right
from dataclasses import dataclass, field
from fractions import Fraction
from math import ceil

# ==============================================================================
# Sizes and constants
# ==============================================================================

NUM_TAPS = 6

QUEUE_DEPTH = 8
NUM_SLOTS = 64
WINDOW_SIZE = 2048
GUARD = 24
LOAD_LEAD = 16
# The guard rule holds for L + 40 counted samples from the load instant's
# sample, that is up to T0 + L + 23 while timestamps run on.
GUARD_SPAN = LOAD_LEAD + GUARD
SWEEPS = 4
PERIOD = 8
# A sample's first correlation term reaches its accumulator in the clock this
# many clocks after the sample's valid.
CORR_FIRST = 4

INIT_CLOCKS = 512
SYNC_CLOCKS = 2

TS_MASK = 0xFFFFFFFF

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


def solver_lanes(n):
    lanes = 1
    while 4 * n * (ceil((n - 1) / lanes) + 2) > 160:
        lanes += 1
    return lanes


@dataclass(frozen=True)
class Sizes:
    n: int = NUM_TAPS

    @property
    def centre(self):
        return self.n // 2

    @property
    def tap_words(self):
        return ceil(self.n / 2)

    @property
    def lanes(self):
        return solver_lanes(self.n)

    @property
    def t_copy(self):
        return max(2 * self.n + 2, 20)

    @property
    def t_core(self):
        ls = self.lanes
        return ceil(self.n / ls) + 3 + 4 * self.n * (ceil((self.n - 1) / ls) + 2)

    @property
    def t_derive(self):
        return 48

    @property
    def t_wb(self):
        return self.tap_words + 1

    @property
    def store_phase(self):
        return 1 + self.tap_words

    @property
    def core_wait_bound(self):
        # bursts end at least 200 m - 128 clocks apart over m bursts
        return self.t_copy + 128 - (200 - self.t_core)

    @property
    def write_back_bound(self):
        return self.core_wait_bound + self.t_core + self.t_derive + 64 + self.t_wb


# ==============================================================================
# Integer helpers
# ==============================================================================

def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def msb_index(value):
    return value.bit_length() - 1


def ts_before(a, b):
    return 1 <= ((b - a) & TS_MASK) <= (1 << 31) - 1


def ts_diff(a, b):
    """Signed a - b modulo 2^32."""
    return to_signed(a - b, 32)


def pseudo_float(value):
    if value == 0:
        return 0
    e = msb_index(value)
    if e >= 7:
        mant = (value >> (e - 7)) & 0x7F
    else:
        mant = (value << (7 - e)) & 0x7F
    return ((e + 1) << 7) | mant


# ==============================================================================
# Interpolator table
# ==============================================================================

def _coef_row(f):
    s = Fraction(-f, 64)
    nodes = (-2, -1, 0, 1)
    row = []
    for m in range(4):
        w = Fraction(1)
        for j in range(4):
            if j != m:
                w *= (s - nodes[j]) / (nodes[m] - nodes[j])
        row.append((w * 16384 + Fraction(1, 2)).__floor__())
    return tuple(row)


COEF = tuple(_coef_row(f) for f in range(64))


def interpolate(samples, f):
    """Four samples (oldest first) at phase f, one component."""
    row = COEF[f]
    acc = sum(row[m] * samples[m] for m in range(4))
    return sat((acc + (1 << 13)) >> 14, 16)


# ==============================================================================
# Word formats
# ==============================================================================

def pack_iq16(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_iq16(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_tap_words(taps, sizes):
    words = []
    for w in range(sizes.tap_words):
        lo = pack_iq16(*taps[2 * w])
        hi = pack_iq16(*taps[2 * w + 1]) if 2 * w + 1 < sizes.n else 0
        words.append((hi << 32) | lo)
    return words


def unpack_tap_words(words, sizes):
    taps = []
    for k in range(sizes.n):
        word = words[k // 2]
        taps.append(unpack_iq16(word >> (32 * (k % 2))))
    return taps


def pack_record(delay, power, used, gain, phase):
    return ((delay & 0x3FF)
            | (power & 0x1FFF) << 10
            | (used & 1) << 23
            | (gain & 0xFFF) << 24
            | (phase & 0x3FF) << 36)


def record_delay(record):
    return to_signed(record, 10)


def pack_descriptor(t0, length, slot, reserved=0):
    return (t0 & TS_MASK) | ((length - 1) & 0xFFF) << 32 | (slot & 0x3F) << 44 | (reserved & 0x3FFF) << 50


def unpack_descriptor(word):
    return word & TS_MASK, ((word >> 32) & 0xFFF) + 1, (word >> 44) & 0x3F


def pack_status(slot, t0, late=0, guard=0, underflow=0, not_estimated=0, slip=0,
                delay=0, gain=0, phase=0, power=0):
    return ((slot & 0x3F)
            | (t0 & 0xFF) << 6
            | late << 14
            | guard << 15
            | underflow << 16
            | not_estimated << 17
            | slip << 18
            | (delay & 0x3FF) << 19
            | (gain & 0xFFF) << 29
            | (phase & 0x3FF) << 41
            | (power & 0x1FFF) << 51)


def status_fields(beat):
    return {
        "slot": beat & 0x3F,
        "t0": (beat >> 6) & 0xFF,
        "late": (beat >> 14) & 1,
        "guard": (beat >> 15) & 1,
        "underflow": (beat >> 16) & 1,
        "not_estimated": (beat >> 17) & 1,
        "slip": (beat >> 18) & 1,
        "delay": to_signed(beat >> 19, 10),
        "gain": (beat >> 29) & 0xFFF,
        "phase": (beat >> 41) & 0x3FF,
        "power": (beat >> 51) & 0x1FFF,
    }


# ==============================================================================
# Solver
# ==============================================================================

def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def conj(a):
    return a[0], -a[1]


def normalize(corr_r, corr_p):
    """Rs(1..N-1) and ps(0..N-1), or None when R(0) is zero."""
    r0 = corr_r[0][0]
    if r0 == 0:
        return None
    sh = msb_index(r0) - 15

    def shift(v):
        return v >> sh if sh >= 0 else v << -sh

    rn = [(sat(shift(re), 18), sat(shift(im), 18)) for re, im in corr_r]
    pn = [(sat(shift(re), 20), sat(shift(im), 20)) for re, im in corr_p]
    inv = (1 << 31) // rn[0][0]
    rs = [None] + [(sat((re * inv + (1 << 15)) >> 16, 18), sat((im * inv + (1 << 15)) >> 16, 18))
                   for re, im in rn[1:]]
    ps = [(sat((re * inv + (1 << 15)) >> 16, 20), sat((im * inv + (1 << 15)) >> 16, 20))
          for re, im in pn]
    return rs, ps, inv


def gauss_seidel(rs, ps, seed, sweeps=SWEEPS):
    n = len(seed)
    h = [tuple(t) for t in seed]
    for _ in range(sweeps):
        for i in range(n):
            acc_i = ps[i][0] << 14
            acc_q = ps[i][1] << 14
            for k in range(n):
                if k == i:
                    continue
                m = rs[i - k] if k < i else conj(rs[k - i])
                pr, pi = cmul(m, h[k])
                acc_i -= pr
                acc_q -= pi
            h[i] = (sat((acc_i + (1 << 14)) >> 15, 16), sat((acc_q + (1 << 14)) >> 15, 16))
    return h


def magnitude(tap):
    a, b = abs(tap[0]), abs(tap[1])
    return max(a, b) + (min(a, b) >> 1)


def cordic_phase(tap):
    x, y = tap
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return ((z + 32) >> 6) % 1024


def derive(taps, delay, sizes):
    """Correction, new delay, gain and phase from the solved taps."""
    mags = [magnitude(t) for t in taps]
    m0 = max(mags)
    if m0 == 0:
        return 0, delay, 0, 0
    kp = mags.index(m0)
    m_minus = mags[kp - 1] if kp > 0 else 0
    m_plus = mags[kp + 1] if kp + 1 < sizes.n else 0
    q = (32 * abs(m_plus - m_minus)) // (m_minus + m0 + m_plus)
    delta = -q if m_plus < m_minus else q
    c = (kp - sizes.centre) * 64 + delta
    new_delay = max(-512, min(511, delay + c))
    return c, new_delay, m0 >> 5, cordic_phase(taps[kp])


def realign(taps, delay, new_delay, sizes):
    ca = new_delay - delay
    cw = ca // 64
    cf = ca % 64
    n = sizes.n

    def tap(j):
        return taps[j] if 0 <= j < n else (0, 0)

    if cf == 0:
        return [tap(k + cw) for k in range(n)]
    f = 64 - cf
    out = []
    for k in range(n):
        p = k + cw + 1
        near = [tap(p - 2 + m) for m in range(4)]
        out.append((interpolate([t[0] for t in near], f), interpolate([t[1] for t in near], f)))
    return out


@dataclass
class Solution:
    estimated: bool
    taps: list = None
    new_delay: int = 0
    gain: int = 0
    phase: int = 0
    correction: int = 0
    stored_taps: list = None
    rs: list = None
    ps: list = None


def solve(corr_r, corr_p, seed, delay, sizes):
    norm = normalize(corr_r, corr_p)
    if norm is None:
        return Solution(False)
    rs, ps, _ = norm
    taps = gauss_seidel(rs, ps, seed)
    c, new_delay, gain, phase = derive(taps, delay, sizes)
    stored = realign(taps, delay, new_delay, sizes)
    return Solution(True, taps, new_delay, gain, phase, c, stored, rs, ps)


# ==============================================================================
# Burst signal path
# ==============================================================================

class BurstPath:
    """Aligned reference, estimate and correlations of one loaded burst."""

    def __init__(self, packet, t0, delay, taps, sizes):
        self.sizes = sizes
        self.packet = packet
        self.t0 = t0
        self.delay = delay
        self.dint = delay >> 6
        self.frac = delay & 63
        self.taps = taps
        self.u_cache = {}
        self.corr_r = [(0, 0)] * sizes.n
        self.corr_p = [(0, 0)] * sizes.n
        self.count = 0

    def x(self, j):
        return self.packet[j + 16]

    def u(self, offset):
        """u at window offset (t - T0 - Dint)."""
        if offset not in self.u_cache:
            a = offset + self.sizes.centre
            near = [self.x(a - 2 + m) for m in range(4)]
            self.u_cache[offset] = (interpolate([v[0] for v in near], self.frac),
                                    interpolate([v[1] for v in near], self.frac))
        return self.u_cache[offset]

    def estimate(self, offset):
        acc_i = acc_q = 0
        for k, h in enumerate(self.taps):
            pr, pi = cmul(h, self.u(offset - k))
            acc_i += pr
            acc_q += pi
        return sat((acc_i + (1 << 17)) >> 18, 12), sat((acc_q + (1 << 17)) >> 18, 12)

    def correlate(self, offset, r):
        ui, uq = self.u(offset)
        ri, rq = r
        new_r, new_p = [], []
        for l in range(self.sizes.n):
            vi, vq = self.u(offset - l)
            a, b = self.corr_r[l]
            new_r.append((a + ((ui * vi + uq * vq) >> 5), b + ((uq * vi - ui * vq) >> 5)))
            a, b = self.corr_p[l]
            new_p.append((a + ((ri * vi + rq * vq) >> 1), b + ((rq * vi - ri * vq) >> 1)))
        self.corr_r, self.corr_p = new_r, new_p
        self.count += 1

    def accumulators_fit(self):
        lim = 1 << 39
        return all(-lim <= v < lim for pair in self.corr_r + self.corr_p for v in pair)


def window_length(length, delay):
    """Window of a burst: one more sample when the delay has a fraction, since
    the last transmitted sample then returns between two composite samples."""
    return length + (1 if delay & 63 else 0)


# ==============================================================================
# Bench-level records
# ==============================================================================

REG_WRITE, REG_READ, CORE_RESET, CTRL_RESET, IND_READ, IND_WRITE, IND_ERROR, END = 1, 2, 3, 4, 5, 6, 7, 8

REG_ID, REG_CTRL, REG_STATUS, REG_IND_ADDR = 0x00, 0x04, 0x08, 0x0C
REG_WDATA_LO, REG_WDATA_HI, REG_IND_CMD, REG_RDATA_LO, REG_RDATA_HI = 0x10, 0x14, 0x18, 0x1C, 0x20

MEM_TAP, MEM_SLOT = 4, 5

MASK64 = (1 << 64) - 1

# Register-port durations in core clocks: one access is at most 5 ctrl_clk
# clocks, and an indirect command is about six accesses.
REG_OP_CLOCKS = 12
IND_OP_CLOCKS = 70
REG_OP_MIN, REG_OP_MAX = 3, 24
IND_OP_MIN, IND_OP_MAX = 20, 260
# A command's acknowledge reaches the control side at least this many core
# clocks after the command's first register access starts.
IND_CUT_CLOCKS = 28
CTRL_CROSSING = 12
# The control side sends CTRL again once it sees core_ready after either
# reset. The core's copy changes 9 to 12 core clocks after core_ready rises
# and 11 or 12 after ctrl_rst_n is released, a few more with a metastable
# synchronizer stage, so a load within this many clocks is refused.
CTRL_RESEND = 16


@dataclass
class Event:
    at: int
    op: int
    addr: int = 0
    data: int = None
    mask: int = MASK64
    note: str = ""
    start: int = 0
    effect: int = 0
    earliest: int = 0
    latest: int = 0


@dataclass
class Case:
    name: str
    north: list
    desc: list
    ref: list
    events: list
    sizes: Sizes = field(default_factory=Sizes)
    exact_store_order: bool = False
    late_packets: dict = field(default_factory=dict)
    stalled_packets: set = field(default_factory=set)


class CheckError(AssertionError):
    pass


@dataclass
class Entry:
    index: int
    t0: int
    length: int
    slot: int
    accept: int
    free: int = None
    packet: str = None
    header_clock: int = None
    words: list = field(default_factory=list)
    write_clock: list = field(default_factory=list)
    loaded: bool = False
    dropped: bool = False
    burst: object = None
    first_eval: int = None
    head_on_accept: bool = False
    discard_clock: int = None


@dataclass
class Burst:
    entry: Entry
    load_clock: int
    load_sample: int
    cancel_en: int
    adapt_en: int
    store_clock: int = None
    delay: int = 0
    taps: list = None
    record: int = 0
    path: object = None
    underflow: bool = False
    slip: bool = False
    end_sample: int = None
    end_clock: int = None
    handoff: int = None
    energy: int = 0
    cancelled: int = 0
    solution: Solution = None
    copy_start: int = None
    core_start: int = None
    derive_start: int = None
    wb_request: int = None
    wb_grant: int = None
    status_clock: int = None
    status: int = None
    first_window_sample: int = None
    lost: bool = False
    stall_j: int = None
    stall_clock: int = None
    wait_from: int = None
    behind: object = None

    @property
    def t0(self):
        return self.entry.t0

    @property
    def length(self):
        return self.entry.length

    @property
    def slot(self):
        return self.entry.slot

    @property
    def window(self):
        return window_length(self.length, self.delay)

    @property
    def estimated(self):
        return self.solution is not None and self.solution.estimated

    @property
    def writes_back(self):
        return self.estimated and self.adapt_en == 1


@dataclass
class Result:
    south: list
    status: list
    bursts: list
    drops: list
    events: list
    tap_mem: list
    slot_mem: list
    ref_mem: list
    clocks: int
    valid_clock: list
    figures: dict


# ==============================================================================
# Simulator
# ==============================================================================

class Model:

    def __init__(self, case):
        self.case = case
        self.sizes = case.sizes
        self.hazards = []

        self.north = case.north
        self.valid_clock = []
        clock = 0
        for gap, *_ in self.north:
            clock += gap
            self.valid_clock.append(clock)
        self.clock_to_sample = {c: n for n, c in enumerate(self.valid_clock)}

        self.tap_mem = [0] * 512
        self.slot_mem = [0] * NUM_SLOTS
        self.ref_mem = [[0] * 512 for _ in range(4)]

        # core_rst_n: (assert clock, logic released, core_ready)
        self.resets = []
        self.lost_samples = set()
        for ev in case.events:
            if ev.op == CORE_RESET:
                s, d = ev.at, ev.data
                assert_clock = self.valid_clock[s] + 2
                release = self.valid_clock[s + d] + 2 + SYNC_CLOCKS
                self.resets.append((assert_clock, release, release + INIT_CLOCKS))
                self.lost_samples.update(range(s, s + d + 1))

        self.store_log = []
        self.load_log = []
        self.cut_commands = 0
        self.ctrl_effects = []

    # --------------------------------------------------------------------------
    # Helpers
    # --------------------------------------------------------------------------

    def hazard(self, text):
        self.hazards.append(text)

    def in_reset(self, c):
        return any(a <= c < r for a, r, _ in self.resets)

    def core_ready(self, c):
        # The bench finishes its own reset and the initialization pass before the
        # first sample, so the core is ready from clock 0.
        return not any(a <= c < ready for a, _, ready in self.resets)

    def occupancy(self, c):
        return sum(1 for e in self.queue if e.free is None or e.free > c)

    def head(self):
        for e in self.queue:
            if not e.loaded and not e.dropped and e.free is None:
                return e
        return None

    # --------------------------------------------------------------------------
    # Register port
    # --------------------------------------------------------------------------

    def schedule_events(self):
        prev_nom = prev_min = prev_max = 0
        for ev in self.case.events:
            if ev.op in (CORE_RESET, END):
                continue
            at_clock = self.valid_clock[min(ev.at, len(self.valid_clock) - 1)]
            if ev.op in (REG_WRITE, REG_READ):
                nom, lo, hi = REG_OP_CLOCKS, REG_OP_MIN, REG_OP_MAX
            elif ev.op == CTRL_RESET:
                nom = lo = ceil(ev.data * 20 / 8.695) + 4
                hi = nom + 4
            else:
                nom, lo, hi = IND_OP_CLOCKS, IND_OP_MIN, IND_OP_MAX
            ev.start = max(at_clock, prev_nom)
            ev.effect = ev.start + nom // 2
            ev.earliest = max(at_clock, prev_min)
            ev.latest = max(at_clock, prev_max) + hi
            prev_nom = ev.start + nom
            prev_min = ev.earliest + lo
            prev_max = ev.latest
        self.reg_events = sorted((e for e in self.case.events if e.op not in (CORE_RESET, END)),
                                 key=lambda e: e.effect)
        self.events_end = prev_nom

    def register_reset(self):
        self.regs = {REG_CTRL: 3, REG_IND_ADDR: 0, REG_WDATA_LO: 0, REG_WDATA_HI: 0,
                     REG_RDATA_LO: 0, REG_RDATA_HI: 0}
        self.ind_error = 0

    def resend_ctrl(self, first, last):
        """The core takes CTRL again after a reset, somewhere between first
        and last + CTRL_RESEND."""
        self.core_ctrl = self.regs[REG_CTRL]
        self.ctrl_effects.append((first, last + CTRL_RESEND))

    def reg_read(self, addr, c):
        if addr == REG_ID:
            return 0x50430000 | self.sizes.n
        if addr == REG_STATUS:
            return (1 if self.core_ready(c) else 0) | self.ind_error << 2
        return self.regs.get(addr, 0)

    def reg_write(self, ev, c):
        addr, data = ev.addr, ev.data
        if addr == REG_CTRL:
            self.regs[REG_CTRL] = data & 3
            self.core_ctrl = data & 3
            self.ctrl_effects.append((ev.earliest, ev.latest + CTRL_CROSSING))
        elif addr == REG_IND_ADDR:
            self.regs[REG_IND_ADDR] = data & 0x71FF
        elif addr in (REG_WDATA_LO, REG_WDATA_HI):
            self.regs[addr] = data & 0xFFFFFFFF
        elif addr == REG_IND_CMD:
            self.hazard("a plain REG_WRITE to IND_CMD is not modelled")

    def indirect(self, ev, write, c):
        """Run one indirect command and return True when it fails."""
        addr = ev.addr & 0x71FF
        self.regs[REG_IND_ADDR] = addr
        if write:
            self.regs[REG_WDATA_LO] = ev.data & 0xFFFFFFFF
            self.regs[REG_WDATA_HI] = (ev.data >> 32) & 0xFFFFFFFF
        mem, word = addr >> 12, addr & 0x1FF
        # A core reset that asserts within IND_CUT_CLOCKS of the command's
        # start ends it with the error bit, whether the control side has
        # not yet raised the request, the request waits at the core in reset
        # or the core has taken it. Later in the command, the outcome
        # depends on clock phases.
        cut = any(ev.earliest <= a <= ev.earliest + IND_CUT_CLOCKS for a, _, _ in self.resets)
        if any(ev.earliest + IND_CUT_CLOCKS < a <= ev.latest for a, _, _ in self.resets):
            self.hazard(f"indirect command at sample {ev.at} meets a core reset too late to know its outcome")
        if not cut and self.core_ready(ev.earliest) != self.core_ready(ev.latest):
            self.hazard(f"indirect command at sample {ev.at} straddles a change of core_ready")
        if cut:
            self.cut_commands += 1
            if write and mem < 4:
                self.hazard(f"indirect write at sample {ev.at} to a reference word is cut by a core reset")
        fail = cut or not self.core_ready(c) or mem >= 6 or (mem == MEM_SLOT and word >= NUM_SLOTS)
        self.ind_error = int(fail)
        if fail:
            return True
        self.store_log.append(("host", ev.earliest, ev.latest, mem, word))
        data = (self.regs[REG_WDATA_HI] << 32) | self.regs[REG_WDATA_LO]
        if mem < 4:
            if write:
                self.ref_mem[mem][word] = data & 0xFFFFFFFF
            value = self.ref_mem[mem][word]
        elif mem == MEM_TAP:
            if write:
                self.tap_mem[word] = data
            value = self.tap_mem[word]
        else:
            if write:
                self.slot_mem[word] = data
            value = self.slot_mem[word]
        if not write:
            self.regs[REG_RDATA_LO] = value & 0xFFFFFFFF
            self.regs[REG_RDATA_HI] = (value >> 32) & 0xFFFFFFFF
        return False

    def run_event(self, ev, c):
        if ev.op == REG_WRITE:
            self.reg_write(ev, c)
        elif ev.op == REG_READ:
            value = self.reg_read(ev.addr, c)
            if ev.data is None:
                ev.data = value
            elif (value ^ ev.data) & ev.mask & 0xFFFFFFFF:
                self.hazard(f"REG_READ {ev.addr:#x} at sample {ev.at}: model {value:#x}, case {ev.data:#x}")
        elif ev.op == CTRL_RESET:
            self.register_reset()
            self.resend_ctrl(ev.earliest, ev.latest)
        elif ev.op == IND_READ:
            if self.indirect(ev, False, c):
                self.hazard(f"IND_READ {ev.addr:#x} at sample {ev.at} fails in the model")
            value = (self.regs[REG_RDATA_HI] << 32) | self.regs[REG_RDATA_LO]
            if ev.data is None:
                ev.data = value
            elif (value ^ ev.data) & ev.mask:
                self.hazard(f"IND_READ {ev.addr:#x} at sample {ev.at}: model {value:#x}, case {ev.data:#x}")
        elif ev.op == IND_WRITE:
            if self.indirect(ev, True, c):
                self.hazard(f"IND_WRITE {ev.addr:#x} at sample {ev.at} fails in the model")
        elif ev.op == IND_ERROR:
            if ev.data is None:
                ev.data = 0
            if not self.indirect(ev, True, c):
                self.hazard(f"IND_ERROR {ev.addr:#x} at sample {ev.at} succeeds in the model")

    # --------------------------------------------------------------------------
    # Core reset
    # --------------------------------------------------------------------------

    def flush(self, c):
        for e in self.queue:
            if e.free is None or e.free > c:
                e.free = c
        for b in self.bursts:
            if b.status_clock is None:
                b.lost = True
        self.active = None
        self.pipeline = []
        self.copy_item = self.core_item = self.derive_item = None
        self.wb_pending = self.wb_running = None
        self.pending_store = []
        self.store_busy = None
        self.last_loaded = None
        self.waiting = None
        self.prev_sample = None
        self.period_start = None
        self.eval_wait = False
        self.core_ctrl = 3
        self.reset_feed_state.append((c, self.ref_mode, len(self.ref_entry.words) if self.ref_entry else 0))
        self.ref_mode = "discard"
        self.ref_entry = None
        self.tap_mem = [0] * 512
        self.slot_mem = [0] * NUM_SLOTS
        self.reset_clocks.append(c)

    # --------------------------------------------------------------------------
    # Scheduler and signal path
    # --------------------------------------------------------------------------

    def next_period(self, c):
        for k in range(c + 1, c + PERIOD):
            n = self.clock_to_sample.get(k)
            if n is not None and n not in self.lost_samples:
                return k
        return c + PERIOD

    def handoff_clock(self, end_clock):
        # The hand-off comes at the end of the first full period after the
        # end period. A period with no valid counts like any other.
        start = self.next_period(end_clock)
        while True:
            nxt = self.next_period(start)
            if nxt == start + PERIOD:
                return nxt
            start = nxt

    def end_burst(self, b, n, clock=None):
        b.end_sample = n
        b.end_clock = self.valid_clock[n] if clock is None else clock
        # A burst that ends at or just after its load also waits for its own
        # store phase, which ends ceil(N / 2) + 4 clocks after it starts.
        b.handoff = max(self.handoff_clock(b.end_clock), b.store_clock + self.sizes.tap_words + 6)
        # Behind a burst that still waits for its hand-off, this one goes
        # once the hand-off register is released, at copy count 2N - 1.
        w = self.waiting
        if w is not None and w is not b and w.handoff > b.end_clock:
            after = w.handoff + 2 * self.sizes.n + 2
            if b.handoff < after:
                b.handoff = after
                b.behind = w
        if b.handoff > self.valid_clock[-1]:
            raise CheckError(f"burst T0 {b.t0:#x} ends too close to the end of the north stream")
        self.pipeline.append(b)
        b.entry.free = b.handoff + 1
        if self.active is b:
            self.active = None

    def empty_period(self, c):
        """No valid 8 clocks after the last period start: an empty period
        starts, and a loaded burst that has not ended slips in it."""
        self.period_start = c
        b = self.active
        if b is None:
            return
        if b.taps is None:
            raise CheckError(f"burst T0 {b.t0:#x}: a valid is missing before its store phase")
        expected = (self.prev_sample[0] + 1) & TS_MASK
        offset = ts_diff(expected, (b.t0 + (b.delay >> 6)) & TS_MASK)
        if 0 <= offset and b.path is not None and self.reference_missing(b, offset, c, record=False):
            self.hazard(f"burst T0 {b.t0:#x}: underflow and slip in the empty period at clock {c}")
        b.slip = True
        self.end_burst(b, self.period_sample, c)

    def arrive(self, n, c):
        gap, ts, ri, rq = self.north[n]
        prev = self.prev_sample
        self.period_start = c
        on_cadence = prev is not None and c - prev[1] == PERIOD
        tag_ok = prev is not None and ts == ((prev[0] + 1) & TS_MASK)
        self.prev_sample = (ts, c)
        self.period_sample = n
        yi, yq = ri, rq
        b = self.active
        if b is not None:
            # a valid in the load's own clock slips before the store phase
            if not (on_cadence and tag_ok):
                b.slip = True
                self.end_burst(b, n)
            elif b.taps is None:
                raise CheckError(f"burst T0 {b.t0:#x}: sample {n} arrives before its store phase")
            else:
                offset = ts_diff(ts, (b.t0 + b.path.dint) & TS_MASK)
                if 0 <= offset < b.window:
                    if b.first_window_sample is None:
                        b.first_window_sample = n
                    if b.cancel_en:
                        ei, eq = b.path.estimate(offset)
                        yi, yq = sat(ri - ei, 12), sat(rq - eq, 12)
                        b.cancelled += 1
                    b.path.correlate(offset, (ri, rq))
                    b.energy += yi * yi + yq * yq
                    if offset == b.window - 1:
                        self.end_burst(b, n)
                    elif self.reference_missing(b, offset, c):
                        b.underflow = True
                        self.end_burst(b, n)
                elif offset == -1 and self.reference_missing(b, offset, c):
                    # the read for u(1), the first after the history fill
                    b.underflow = True
                    self.end_burst(b, n)
                elif offset >= b.window:
                    raise CheckError(f"burst T0 {b.t0:#x}: sample {n} past its window")
        self.south.append((n, ts, yi, yq))

    def reference_missing(self, b, offset, c, record=True):
        """True when the read for u(t + 2) in this period finds its newest
        word unwritten, which is an underflow (section 4.6)."""
        if offset + 2 > b.window - 1:
            return False
        e = b.entry
        j = offset + 2 + self.sizes.centre + 1
        idx = j + 16
        if idx < len(e.write_clock):
            written = e.write_clock[idx]
            if written is not None and c - 16 < written <= c + 24:
                self.hazard(f"burst T0 {b.t0:#x}: x({j}) written at {written}, read near {c}")
            return False
        if not record:
            return True
        b.stall_j = j
        b.stall_clock = c
        return True

    def evaluate_head(self, n, c):
        e = self.head()
        if e is None or e.accept >= c:
            return
        t = self.north[n][1]
        lead = ts_diff(e.t0, t)
        if e.first_eval is None:
            e.first_eval = lead
            e.head_on_accept = e.accept >= self.valid_clock[n] - PERIOD
        # The guard counts the samples captured after the load instant's
        # sample up to the clock before the rules run, so a sample judged a
        # clock late is counted too.
        last = self.last_loaded
        counted = n - (1 if self.valid_clock[n] == c - 1 else 0)
        if last is not None and counted - last.load_sample < last.length + GUARD_SPAN - 1 and \
                ts_before(e.t0, (last.t0 + last.length + GUARD) & TS_MASK):
            self.drop(e, c, guard=1)
        elif lead < LOAD_LEAD:
            self.drop(e, c, late=1)
        elif lead == LOAD_LEAD and not self.load_held(e, c - 1):
            self.load(e, n, c)

    def load_held(self, e, v):
        """True when a burst waits for its hand-off in the clock of the load
        instant's valid. The head is then dropped late on the next sample."""
        w = self.waiting
        if w is None:
            return False
        if abs(v - w.handoff) <= 1:
            self.hazard(f"descriptor T0 {e.t0:#x}: load instant at the hand-off of the waiting burst")
        if w.wait_from < v < w.handoff:
            self.held_loads += 1
            return True
        return False

    def drop(self, e, c, late=0, guard=0):
        self.decision_clock = c
        e.dropped = True
        e.free = c + 1
        beat = pack_status(e.slot, e.t0, late=late, guard=guard, not_estimated=1)
        self.drops.append((c, beat, e))
        self.status.append((c, beat))

    def load(self, e, n, c):
        if self.active is not None:
            self.hazard(f"descriptor T0 {e.t0:#x} loads while another burst is active")
        last = self.last_loaded
        if last is not None and last.end_clock is not None and last.handoff > c:
            if self.waiting is not None and self.waiting.handoff > c:
                self.hazard(f"descriptor T0 {e.t0:#x} loads while two bursts wait for their hand-offs")
            last.wait_from = c
            self.waiting = last
        self.decision_clock = c
        b = Burst(e, c, n, self.core_ctrl & 1, (self.core_ctrl >> 1) & 1)
        e.loaded = True
        e.burst = b
        self.bursts.append(b)
        self.last_loaded = b
        self.load_log.append((c, e.slot))
        self.ld_start = c
        if self.wb_running is not None and c <= self.wb_running[0] + self.sizes.tap_words:
            b.store_clock = self.wb_running[0] + self.sizes.t_wb
        else:
            b.store_clock = c
        self.pending_store.append(b)
        self.active = b
        if e.packet != "paired" or e.header_clock is None or e.header_clock > c:
            b.underflow = True
            self.end_burst(b, n)
        elif e.index in self.case.stalled_packets and self.fill_missing(b):
            b.underflow = True
            self.end_burst(b, *self.period_of(b.stall_clock))

    def fill_missing(self, b):
        """True when a read of the history fill finds its newest word unwritten.
        Read k, for u(-N + 1 + k), comes 4 + 2k clocks after the store phase
        starts and needs x(C - N + 2 + k). The feed of a stalled packet does
        not resume within the fill."""
        written = len(b.entry.write_clock) - 16
        if written > self.sizes.centre + 1:
            return False
        first = self.sizes.centre - self.sizes.n + 2
        b.stall_j = written
        b.stall_clock = b.store_clock + 4 + 2 * max(0, written - first)
        return True

    def period_of(self, clock):
        """Last sample and start of the period that holds clock."""
        start = self.period_start
        while self.next_period(start) <= clock:
            start = self.next_period(start)
        n = bisect_right(self.valid_clock, start) - 1
        return n, start

    def store_phase(self, b, c):
        base = 8 * b.slot
        b.record = self.slot_mem[b.slot]
        b.delay = record_delay(b.record)
        b.taps = unpack_tap_words(self.tap_mem[base:base + self.sizes.tap_words], self.sizes)
        self.store_busy = (c, c + self.sizes.tap_words)
        self.store_log.append(("load", c, c + self.sizes.tap_words, b.slot, b))
        if not b.underflow:
            b.path = BurstPath(b.entry.words, b.t0, b.delay, b.taps, self.sizes)

    def solve_burst(self, b):
        if b.path is not None and not (b.underflow or b.slip):
            if not b.path.accumulators_fit():
                raise CheckError(f"burst T0 {b.t0:#x}: accumulator overflow")
            b.solution = solve(b.path.corr_r, b.path.corr_p, b.taps, b.delay, self.sizes)
        else:
            b.solution = Solution(False)

    # --------------------------------------------------------------------------
    # Solver stages and store arbitration
    # --------------------------------------------------------------------------

    def solver_step(self, c):
        sz = self.sizes
        d = self.derive_item
        if d is not None:
            if d.status_clock is not None and c > d.status_clock:
                self.derive_item = d = None
            elif d.wb_request is None and c == d.derive_start + sz.t_derive:
                if d.writes_back:
                    d.wb_request = c
                    self.wb_pending = d
                else:
                    self.issue_status(d, c)
        if self.core_item is not None and self.derive_item is None \
                and c >= self.core_item.core_start + sz.t_core:
            self.derive_item = self.core_item
            self.derive_item.derive_start = c
            self.core_item = None
        if self.copy_item is not None and self.core_item is None \
                and c >= self.copy_item.copy_start + sz.t_copy:
            self.core_item = self.copy_item
            self.core_item.core_start = c
            self.copy_item = None
        if self.copy_item is None and self.pipeline and self.pipeline[0].handoff <= c:
            self.copy_item = self.pipeline.pop(0)
            self.copy_item.copy_start = c
            self.solve_burst(self.copy_item)

    def issue_status(self, b, c):
        b.status_clock = c
        if b.estimated:
            sol = b.solution
            b.status = pack_status(b.slot, b.t0, delay=sol.new_delay, gain=sol.gain, phase=sol.phase,
                                   power=pseudo_float(b.energy))
        else:
            b.status = pack_status(b.slot, b.t0, underflow=int(b.underflow), not_estimated=1,
                                   slip=int(b.slip), delay=b.delay, power=pseudo_float(b.energy))
        self.status.append((c, b.status))

    def store_step(self, c):
        sz = self.sizes
        for b in [b for b in self.pending_store if b.store_clock == c]:
            self.store_phase(b, c)
            self.pending_store.remove(b)
        if self.wb_running is not None and c > self.wb_running[0] + sz.tap_words:
            # the beat goes out with wb_done, in the clock after the record's write
            self.issue_status(self.wb_running[1], c + 1)
            self.wb_running = None
        store_running = self.store_busy is not None and self.store_busy[0] <= c <= self.store_busy[1]
        w = self.wb_pending
        if w is not None and self.wb_running is None and not store_running and self.ld_start != c:
            w.wb_grant = c
            self.wb_running = (c, w)
            self.wb_pending = None
            sol = w.solution
            base = 8 * w.slot
            for i, word in enumerate(pack_tap_words(sol.stored_taps, sz)):
                self.tap_mem[base + i] = word
            self.slot_mem[w.slot] = pack_record(sol.new_delay, pseudo_float(w.energy), 1, sol.gain, sol.phase)
            self.store_log.append(("wb", c, c + sz.tap_words, w.slot, w))

    # --------------------------------------------------------------------------
    # Feeds
    # --------------------------------------------------------------------------

    def desc_step(self, c):
        if self.desc_ptr >= len(self.case.desc):
            return
        offer, word = self.case.desc[self.desc_ptr]
        if self.valid_clock[offer] > c or not self.core_ready(c) or self.occupancy(c) >= QUEUE_DEPTH:
            return
        t0, length, slot = unpack_descriptor(word)
        e = Entry(self.desc_ptr, t0, length, slot, c)
        self.queue.append(e)
        self.entries.append(e)
        self.desc_ptr += 1
        self.max_queue = max(self.max_queue, self.occupancy(c))

    def oldest_needed(self):
        b = self.active
        if b is not None:
            start = (b.t0 - 16) & TS_MASK
            if self.prev_sample is not None:
                now = (self.prev_sample[0] - 16) & TS_MASK
                if ts_before(start, now):
                    return now
            return start
        e = self.head()
        return None if e is None else (e.t0 - 16) & TS_MASK

    def check_overwrite(self, e, ts, word, c):
        """A word written over a different sample that another queued or
        loaded burst still reads would corrupt that burst, which the model
        does not predict."""
        sz = self.sizes
        for other in self.queue:
            if other is e or other.packet != "paired" or other.dropped:
                continue
            if (other.free is not None and other.free <= c) or \
                    (other.burst is not None and other.burst.end_sample is not None):
                continue
            j = ts_diff(ts, other.t0)
            if sz.centre - sz.n - 1 <= j <= other.length + sz.centre + 1 and j + 16 < len(other.words) \
                    and other.words[j + 16] != unpack_iq16(word):
                self.hazard(f"packet T0 {e.t0:#x} written over x({j}) of T0 {other.t0:#x} at clock {c}")

    def ref_step(self, c):
        if self.ref_ptr >= len(self.case.ref):
            return
        offer, last, word = self.case.ref[self.ref_ptr]
        if self.valid_clock[offer] > c or not self.core_ready(c):
            return

        if self.ref_mode == "discard":
            self.ref_ptr += 1
            if last:
                self.ref_mode = "header"
            return

        if self.ref_mode == "header":
            for e in self.queue:
                if (e.free is not None and e.free <= c) or e.packet is not None:
                    continue
                if word == e.t0:
                    e.packet = "paired"
                    e.header_clock = c
                    self.ref_entry = e
                    self.ref_mode = "data"
                    self.header_log.append((self.ref_ptr, "paired", e.index))
                    break
                if ts_before(word, e.t0):
                    self.ref_mode = "discard"
                    self.header_log.append((self.ref_ptr, "stale", e.index))
                    break
                e.packet = "missing"
                self.header_log.append((self.ref_ptr, "missing", e.index))
            else:
                return
            self.ref_ptr += 1
            if last:
                self.ref_mode = "header"
            return

        e = self.ref_entry
        j = len(e.words) - 16
        alive = not e.dropped and (e.free is None or e.free > c) and \
            not (e.burst is not None and e.burst.end_sample is not None)
        written = alive
        if alive:
            ts = (e.t0 + j) & TS_MASK
            oldest = self.oldest_needed()
            ahead = None if oldest is None else ts_diff(ts, oldest)
            if ahead is not None and ahead >= WINDOW_SIZE:
                self.window_full_clocks += 1
                return
            # A word before the oldest sample in use is taken but not
            # written, since its index belongs to a sample in use.
            if ahead is not None and ahead < 0:
                written = False
                self.stale_words += 1
            else:
                self.check_overwrite(e, ts, word, c)
                k = ts % WINDOW_SIZE
                self.ref_mem[k % 4][(k // 4) % 512] = word
                self.ref_write_log.setdefault(k, []).append(c)
        if not alive and e.discard_clock is None:
            e.discard_clock = c
        e.words.append(unpack_iq16(word))
        e.write_clock.append(c if written else None)
        self.ref_ptr += 1
        if last:
            if j != e.length + 15:
                raise CheckError(f"packet T0 {e.t0:#x} has {j + 17} samples, not L + 32")
            self.ref_mode = "header"

    # --------------------------------------------------------------------------
    # Main loop
    # --------------------------------------------------------------------------

    def run(self, end_clock=None):
        self.queue = []
        self.entries = []
        self.bursts = []
        self.drops = []
        self.status = []
        self.south = []
        self.pipeline = []
        self.copy_item = self.core_item = self.derive_item = None
        self.wb_pending = self.wb_running = None
        self.pending_store = []
        self.store_busy = None
        self.active = None
        self.last_loaded = None
        self.waiting = None
        self.prev_sample = None
        self.period_sample = -1
        self.period_start = None
        self.core_ctrl = 3
        self.desc_ptr = 0
        self.ref_ptr = 0
        # The power-up reset is a core reset too, so the window starts by
        # discarding up to the first tlast.
        self.ref_mode = "discard"
        self.ref_entry = None
        self.header_log = []
        self.reset_clocks = []
        self.reset_feed_state = []
        self.window_full_clocks = 0
        self.stale_words = 0
        self.ref_write_log = {}
        self.held_loads = 0
        self.max_queue = 0
        self.ld_start = None
        self.eval_wait = False
        self.decision_clock = None
        self.register_reset()
        self.schedule_events()

        reset_at = {a for a, _, _ in self.resets}
        ready_at = {ready for _, _, ready in self.resets}
        ev_index = 0
        last_clock = max(self.valid_clock[-1] + PERIOD, self.events_end) + 1
        if end_clock is not None:
            last_clock = max(last_clock, end_clock)

        for c in range(last_clock):
            if c in reset_at:
                self.flush(c)
            if c in ready_at:
                self.resend_ctrl(c, c)
            resetting = self.in_reset(c)

            # The head rules take effect in the clock after a valid, or one
            # clock later when a descriptor left the head in the valid's own
            # clock. A sample arriving in that clock already sees the result.
            n1 = self.clock_to_sample.get(c - 1)
            due = self.eval_wait or (n1 is not None and n1 == self.period_sample)
            self.eval_wait = False
            if due and not resetting:
                if self.decision_clock == c - 1:
                    self.eval_wait = True
                else:
                    self.evaluate_head(self.period_sample, c)

            n = self.clock_to_sample.get(c)
            if n is not None and n not in self.lost_samples:
                if resetting:
                    raise CheckError(f"sample {n} arrives during a core reset but is not listed as lost")
                self.arrive(n, c)
            elif not resetting and self.period_start is not None and c == self.period_start + PERIOD:
                self.empty_period(c)

            while ev_index < len(self.reg_events) and self.reg_events[ev_index].effect <= c:
                self.run_event(self.reg_events[ev_index], c)
                ev_index += 1

            if not resetting:
                self.solver_step(c)
                self.store_step(c)
                self.desc_step(c)
                self.ref_step(c)

        self.last_clock = last_clock
        return self.finish()

    # --------------------------------------------------------------------------
    # Checks on the finished run
    # --------------------------------------------------------------------------

    def finish(self):
        sz = self.sizes
        figures = {"max_core_wait": 0, "max_wb_after_last": 0, "min_release_margin": None,
                   "loads_before_handoff": 0, "min_handoff_gap": None, "cut_commands": self.cut_commands,
                   "max_store_wait": 0, "window_full_clocks": self.window_full_clocks,
                   "stale_words": self.stale_words,
                   "held_loads": self.held_loads, "held_handoffs": 0, "max_queue": self.max_queue,
                   "reset_feed": self.reset_feed_state}

        for e in self.entries:
            if e.head_on_accept and e.first_eval is not None and LOAD_LEAD - 2 <= e.first_eval <= LOAD_LEAD + 1:
                self.hazard(f"descriptor {e.index} (T0 {e.t0:#x}) reaches the head {e.first_eval} samples "
                            f"before T0, too close to the load rule")

        done = [b for b in self.bursts if not b.lost]
        for i, b in enumerate(done):
            nxt = done[i + 1] if i + 1 < len(done) else None
            if b.status_clock is None:
                raise CheckError(f"burst T0 {b.t0:#x} never completed")
            e = b.entry
            if not b.underflow:
                if e.header_clock is None or e.header_clock > b.load_clock - 64:
                    self.hazard(f"burst T0 {b.t0:#x}: header taken less than 64 clocks before the load")
                self.check_reference_timing(b)
            elif e.packet == "missing":
                pass
            elif e.index in self.case.stalled_packets and b.stall_j is not None:
                # the next word of the feed must come well after the read
                if e.discard_clock is not None and e.discard_clock < b.stall_clock + 24:
                    self.hazard(f"burst T0 {b.t0:#x}: stalled feed resumes at {e.discard_clock}, "
                                f"read at {b.stall_clock}")
                self.check_reference_timing(b)
            elif e.index in self.case.late_packets:
                header = self.case.late_packets[e.index]
                if header is not None and self.valid_clock[self.case.ref[header][0]] < b.load_clock + 16:
                    self.hazard(f"burst T0 {b.t0:#x}: late packet offered too close to the load")
            else:
                self.hazard(f"burst T0 {b.t0:#x}: unplanned underflow")

            if nxt is not None and nxt.handoff is not None:
                gap = nxt.handoff - b.handoff
                if figures["min_handoff_gap"] is None or gap < figures["min_handoff_gap"]:
                    figures["min_handoff_gap"] = gap
            # A burst handed off right behind a waiting one is outside the
            # spacing that the solver's bounds assume.
            held = b.behind is not None
            figures["held_handoffs"] += int(held)
            if held and b.behind.copy_start != b.behind.handoff:
                self.hazard(f"burst T0 {b.t0:#x}: the burst ahead of it waits for the copy stage")
            if b.copy_start != b.handoff and not held:
                self.hazard(f"burst T0 {b.t0:#x}: copy waits {b.copy_start - b.handoff} clocks")
            wait = b.core_start - b.handoff
            if not held:
                figures["max_core_wait"] = max(figures["max_core_wait"], wait)
            if wait > sz.core_wait_bound and not held:
                self.hazard(f"burst T0 {b.t0:#x}: core starts {wait} clocks after the hand-off "
                            f"(bound {sz.core_wait_bound})")
            if b.wb_grant is not None:
                figures["max_store_wait"] = max(figures["max_store_wait"], b.wb_grant - b.wb_request)
                after = b.wb_grant + sz.tap_words - self.valid_clock[b.end_sample]
                figures["max_wb_after_last"] = max(figures["max_wb_after_last"], after)
                if after > 400 and not held:
                    self.hazard(f"burst T0 {b.t0:#x}: write-back ends {after} clocks after its last sample")
                if b.wb_grant + sz.tap_words - b.handoff > sz.write_back_bound and not held:
                    self.hazard(f"burst T0 {b.t0:#x}: write-back ends past the bound of "
                                f"{sz.write_back_bound} clocks after the hand-off")
            if nxt is not None:
                if nxt.first_window_sample is not None:
                    release = b.copy_start + sz.t_copy - 1
                    margin = self.valid_clock[nxt.first_window_sample] + CORR_FIRST - release
                    if figures["min_release_margin"] is None or margin < figures["min_release_margin"]:
                        figures["min_release_margin"] = margin
                    if margin <= 0:
                        self.hazard(f"burst T0 {b.t0:#x}: correlators still busy at the next window")
                if nxt.load_clock <= b.handoff and not (b.slip or b.underflow):
                    # The scheduler holds one ended burst while the next
                    # loads; the next hand-off must not come before it.
                    figures["loads_before_handoff"] += 1
                    if nxt.end_clock is not None and nxt.end_clock <= b.handoff:
                        self.hazard(f"burst T0 {nxt.t0:#x} ends before the previous hand-off")

        self.check_store_order()
        self.check_host_races()
        for c in self.reset_clocks:
            for sc, beat in self.status:
                if abs(sc - c) < 24:
                    self.hazard(f"status beat at clock {sc} within 24 clocks of a core reset")
            for lc, _ in self.load_log:
                if abs(lc - c) < 24:
                    self.hazard(f"load at clock {lc} within 24 clocks of a core reset")
        for lo, hi in self.ctrl_effects:
            for lc, _ in self.load_log:
                if lo <= lc <= hi:
                    self.hazard(f"CTRL reaches the core near the load at clock {lc}")

        keys = set()
        for c, beat in self.status:
            if beat & 0x3FFF in keys:
                self.hazard(f"two status beats share slot and T0 bits ({beat & 0x3FFF:#x})")
            keys.add(beat & 0x3FFF)

        if self.desc_ptr != len(self.case.desc):
            self.hazard(f"{len(self.case.desc) - self.desc_ptr} descriptors never taken")
        if self.ref_ptr != len(self.case.ref):
            self.hazard(f"{len(self.case.ref) - self.ref_ptr} reference words never taken")

        if self.hazards:
            raise CheckError(f"case {self.case.name}:\n  " + "\n  ".join(self.hazards[:20]))

        return Result(self.south, self.status, self.bursts, self.drops, self.case.events,
                      self.tap_mem, self.slot_mem, self.ref_mem, self.last_clock, self.valid_clock,
                      figures)

    def check_reference_timing(self, b):
        sz = self.sizes
        e = b.entry
        m = b.load_sample
        t_m = self.north[m][1]
        win_start = (b.t0 + (b.delay >> 6)) & TS_MASK
        for idx, clock in enumerate(e.write_clock):
            j = idx - 16
            o = j - sz.centre - 1
            if b.stall_j is not None and j >= b.stall_j:
                break
            if o - 2 < 0:
                need = b.load_clock
            else:
                n = m + ts_diff((win_start + o - 2) & TS_MASK, t_m)
                if n > b.end_sample:
                    continue
                need = self.valid_clock[n]
            if clock is None or clock > need - 64:
                self.hazard(f"burst T0 {b.t0:#x}: x({j}) written at {clock}, needed at {need}")
                return

    def check_store_order(self):
        if self.case.exact_store_order:
            return
        loads = [x for x in self.store_log if x[0] == "load"]
        wbs = [x for x in self.store_log if x[0] == "wb"]
        for _, lc, _, slot, _ in loads:
            for _, wc, _, wslot, _ in wbs:
                if wslot == slot and abs(wc - lc) < 24:
                    self.hazard(f"slot {slot}: write-back at {wc} and store phase at {lc} are close")

    def check_host_races(self):
        for kind, lo, hi, mem, word in (x for x in self.store_log if x[0] == "host"):
            if mem < 4:
                # the feed and the host meet on one word in any order
                k = 4 * word + mem
                if any(lo - 8 <= wc <= hi + 8 for wc in self.ref_write_log.get(k, ())):
                    self.hazard(f"host access to window index {k} meets a reference write")
                continue
            slot = word // 8 if mem == MEM_TAP else word
            for other in self.store_log:
                if other[0] == "host":
                    continue
                _, olo, ohi, oslot, _ = other
                if oslot == slot and olo <= hi + 8 and ohi >= lo - 8:
                    self.hazard(f"host access to slot {slot} overlaps a load or write-back")


def run_case(case, end_clock=None):
    return Model(case).run(end_clock)


# ==============================================================================
# Command line
# ==============================================================================

def print_coef_table(out=sys.stdout):
    out.write("  f     m=0     m=1     m=2     m=3\n")
    for f, row in enumerate(COEF):
        out.write(f"{f:3d} " + " ".join(f"{v:7d}" for v in row) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="gorzow_pcc reference model")
    parser.add_argument("--coef-table", action="store_true", help="print the interpolator table")
    args = parser.parse_args(argv)
    if args.coef_table:
        print_coef_table()
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
