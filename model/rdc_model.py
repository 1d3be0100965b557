import copy
import math
from collections import deque

import numpy as np

FIR_TAPS = 8
MAIN = FIR_TAPS // 2 - 1
MASK14 = 0x3FFF
HALF14 = 0x2000
WORD_SAMPLES = 21
BUFFER_WORDS = 2048
BUFFER_CYCLES = BUFFER_WORDS * WORD_SAMPLES // 2
SURVIVOR = 24

HOLD, ZERO_PHASE, STEP, ACQUIRE, TRACK = range(5)
STATE_CODE = {HOLD: 0, ZERO_PHASE: 1, STEP: 1, ACQUIRE: 2, TRACK: 3}

# ZERO-PHASE START
# Angles are in units of P, where 2**20 is one bit, a quarter turn of the 4T
# preamble. STEP covers the step and the coast after it.
ITERATIONS = 12
ATAN = [round(math.atan(2.0 ** -i) * 2 ** 21 / math.pi) for i in range(ITERATIONS)]
GUARD = 4
SKIP = 4
STEP_DELAY = ITERATIONS + 4
COAST = 16
LATENCY_PAIRS = 31

# REGISTER MAP

ID = 0x000
CONTROL = 0x004
STATUS = 0x008
LENGTH = 0x00C
TARGET = 0x010
LOOP_ACQ = 0x014
LOOP_TRACK = 0x018
LOOP_TIME = 0x01C
LMS = 0x020
LOOP_STATE = 0x024
TAP0 = 0x100

DEFAULTS = {
    CONTROL: 0x00000001,
    TARGET: 0x0000FF11,
    LOOP_ACQ: 0x0008040B,
    LOOP_TRACK: 0x0004010A,
    LOOP_TIME: 0x0000C020,
    LMS: 0x00000000,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rsh(value, k):
    return (value + (1 << (k - 1))) >> k if k else value


def sgn(value):
    return (value > 0) - (value < 0)


class Registers:
    """Register contents as the core domain reads them."""

    def __init__(self):
        self.words = dict(DEFAULTS)
        self.taps = [0x4000 if k == MAIN else 0 for k in range(FIR_TAPS)]

    def write(self, address, data):
        if TAP0 <= address < TAP0 + 4 * FIR_TAPS and address % 4 == 0:
            self.taps[(address - TAP0) // 4] = data & 0xFFFF
        elif address in DEFAULTS:
            self.words[address] = data & 0xFFFFFFFF

    def field(self, address, low, width):
        return (self.words[address] >> low) & ((1 << width) - 1)

    @property
    def record(self):
        return self.field(CONTROL, 0, 1)

    @property
    def lms(self):
        return self.field(CONTROL, 1, 1)

    @property
    def target(self):
        return tuple(signed(self.field(TARGET, 4 * k, 4), 4) for k in range(5))

    def gains(self, state):
        if state == ACQUIRE:
            return self.field(LOOP_ACQ, 0, 4), self.field(LOOP_ACQ, 8, 4), self.field(LOOP_ACQ, 16, 4)
        return self.field(LOOP_TRACK, 0, 4), self.field(LOOP_TRACK, 8, 4), self.field(LOOP_TRACK, 16, 4)

    @property
    def half_shift(self):
        """log2 of the zero-phase half window, or None without a zero-phase start."""
        z = self.field(LOOP_TIME, 0, 8)
        return z.bit_length() - 2 if z >= 2 else None

    @property
    def acquisition(self):
        return self.field(LOOP_TIME, 8, 16)

    @property
    def mu(self):
        return self.field(LMS, 0, 3)


# DETECTOR TABLES

def _level(bit):
    return 2 * bit - 1


def _metric_table(ideals):
    y = np.arange(-128, 128)[:, None]
    e = np.clip(y - np.array(ideals)[None, :], -63, 63)
    return (e * e) >> 2


EPR4 = (1, 1, -1, -1, 0)

# tentative detector: state {b[n], b[n-1], b[n-2]}, branch index 2*b1 + b2
T_PRED = np.array([[((sp & 1) << 2) | x for x in range(4)] for sp in range(8)])
T_BRANCH = np.array([[(((sp >> 1) & 1) << 1) | (sp >> 2)] for sp in range(8)])
T_NEW = np.array([(((sp >> 1) & 1) << 1) | (sp >> 2) for sp in range(8)])
T_IDEAL1 = np.zeros((8, 4), dtype=np.int64)
T_IDEAL2 = np.zeros((8, 4), dtype=np.int64)
for _s in range(8):
    for _b1 in range(2):
        for _b2 in range(2):
            s2, s1, s0 = (_s >> 2) & 1, (_s >> 1) & 1, _s & 1
            T_IDEAL1[_s, 2 * _b1 + _b2] = 16 * (_level(_b1) + _level(s2) - _level(s1) - _level(s0))
            T_IDEAL2[_s, 2 * _b1 + _b2] = 16 * (_level(_b2) + _level(_b1) - _level(s2) - _level(s1))
T_TABLE = _metric_table(list(range(-64, 65, 32)))
T_COLUMN1 = (T_IDEAL1 + 64) // 32
T_COLUMN2 = (T_IDEAL2 + 64) // 32

# final detector: state {b[n], ..., b[n-3]}, pattern {b, s[3], s[2], s[1], s[0]}
F_PRED = np.array([[((sp & 3) << 2) | x for x in range(4)] for sp in range(16)])
F_BRANCH = np.array([[(((sp >> 2) & 1) << 1) | (sp >> 3)] for sp in range(16)])
F_B1 = np.array([(sp >> 2) & 1 for sp in range(16)], dtype=np.uint8)
F_B2 = np.array([(sp >> 3) & 1 for sp in range(16)], dtype=np.uint8)
F_STEP1 = np.zeros((16, 4), dtype=np.int64)
F_STEP2 = np.zeros((16, 4), dtype=np.int64)
for _s in range(16):
    for _b1 in range(2):
        for _b2 in range(2):
            F_STEP1[_s, 2 * _b1 + _b2] = (_b1 << 4) | _s
            F_STEP2[_s, 2 * _b1 + _b2] = (_b2 << 4) | (_b1 << 3) | (_s >> 1)


def ideal_levels(target):
    levels = []
    for pattern in range(32):
        bits = [(pattern >> (4 - k)) & 1 for k in range(5)]
        levels.append(16 * sum(g * _level(b) for g, b in zip(target, bits)))
    return levels


def target_level(target, bits):
    """Ideal u for bits newest first."""
    return sum(g * (2 * b - 1) for g, b in zip(target, bits))


def min_index(values):
    """Smallest of wrapping 14-bit metrics along the last axis, lowest index on a tie."""
    diff = ((values - values[..., :1] + HALF14) & MASK14) - HALF14
    return np.argmin(diff, axis=-1)


class Record:
    """A pair as it moves from the FIR input down the pipeline."""

    __slots__ = ("cycle", "live", "replay", "replay_adapt", "window", "y0", "y1", "t0", "t1", "adapt", "f0", "f1",
                 "r0", "r1")

    def __init__(self, cycle=-1):
        self.cycle = cycle
        self.live = 0
        self.replay = 0
        self.replay_adapt = 0
        self.window = (0,) * (FIR_TAPS + 1)
        self.y0 = 0
        self.y1 = 0
        self.t0 = 0
        self.t1 = 0
        self.adapt = 0
        self.f0 = 0
        self.f1 = 0
        self.r0 = 0
        self.r1 = 0


PIPE = 19  # FIR input (edge 2) to final decision (edge 20)
TRACK_DELAY = 10  # recorded pairs between a pair and its loop decision


class Block:
    """The core domain, stepped one clock edge at a time."""

    def __init__(self, registers):
        self.regs = registers
        self.acc = [signed(t, 16) for t in registers.taps]
        self.reset_pipe = [0, 0, 0]
        self.memory = []
        self.s_pin = 0
        self._tables()
        self.clear()
        self.lms_updates = 0
        self.edges = 0
        self.trace = None

    def _tables(self):
        target = self.regs.target
        self.target = target
        self.f_table = _metric_table(ideal_levels(target))

    def clear(self):
        # sample input and FIR
        self.s_pair = (0, 0)
        self.s_gate = 0
        self.delay = [0] * (FIR_TAPS - 1)
        self.pipe = deque(Record() for _ in range(PIPE))
        # tentative detector
        self.t_metric = np.zeros((8, 4), dtype=np.int64)
        self.t_pm = np.zeros(8, dtype=np.int64)
        self.t_surv = np.zeros(8, dtype=np.int64)
        # final detector
        self.f_step0 = np.zeros(32, dtype=np.int64)
        self.f_step1 = np.zeros(32, dtype=np.int64)
        self.f_sum = np.zeros((16, 4), dtype=np.int64)
        self.f_pm = np.zeros(16, dtype=np.int64)
        self.f_win = np.zeros(16, dtype=np.int64)
        self.f_run = np.zeros(16, dtype=np.int64)
        self.f_margin = np.zeros(16, dtype=np.int64)
        self.f_bits = np.zeros((16, SURVIVOR), dtype=np.uint8)
        self.f_rel = np.zeros((16, SURVIVOR), dtype=np.uint8)
        # timing and gain loop
        self.l_hist = [0] * 5
        self.l_yprev = 0
        self.l_terms = (0, 0, 0, 0)
        self.l_live = 0
        self.l_count = 0
        self.l_pe = 0
        self.l_ge = 0
        self.l_pt = 0
        self.l_f = 0
        self.l_y = (0, 0)
        self.l_sums = [0, 0, 0, 0]
        self.l_vectors = [(0, 0, 0), (0, 0, 0)]
        self.l_angle = 0
        self.l_difference = 0
        self.l_mode = HOLD
        self.l_p = 0
        self.l_g = 32 * 256
        # output stream and LMS
        self.o_valid = 0
        self.o_last = 0
        self.o_abort = 0
        self.o_decision = 0
        self.o_reliability = 0
        self.m_hist = [0] * 4
        self.m_v = [0] * FIR_TAPS
        self.m_adapt = 0
        # retry buffer controller
        self.recording = 0
        self.gate_seen = 0
        self.length = 0
        self.full = 0
        self.refused = 0
        self.replaying = 0
        self.replay_index = 0
        self.replay_pending = 0
        self.tracked = 0
        self.track = 0
        self.l_adapt_live = 0

    # OUTPUTS

    def outputs(self):
        return {
            "phase": (self.l_p >> 12) & 0xFF,
            "gain": (self.l_g >> 8) & 0x3F,
            "valid": self.o_valid,
            "last": self.o_last,
            "abort": self.o_abort,
            "decision": self.o_decision,
            "reliability": self.o_reliability,
        }

    def loop_state(self):
        return STATE_CODE[self.l_mode]

    def _zero_phase(self, t, shift):
        """Edge 11 of a zero-phase start pair: sums, CORDIC, frequency and step."""
        window = 2 << shift
        t -= SKIP
        if t < 0:
            pass
        elif t < window:
            half = t >> shift
            sign = -1 if t & 1 else 1
            first = (t & ((1 << shift) - 1)) == 0
            i_sum = (0 if first else self.l_sums[2 * half]) + sign * self.l_y[0]
            q_sum = (0 if first else self.l_sums[2 * half + 1]) + sign * self.l_y[1]
            self.l_sums[2 * half] = signed(i_sum, 16)
            self.l_sums[2 * half + 1] = signed(q_sum, 16)
        elif t == window:
            vectors = []
            for half in range(2):
                x = self.l_sums[2 * half] << GUARD
                y = -self.l_sums[2 * half + 1] << GUARD
                if x < 0 and y >= 0:
                    x, y = y, -x
                elif x < 0:
                    x, y = -x, -y
                elif y < 0:
                    x, y = -y, x
                vectors.append((x, y, 0))
            self.l_vectors = vectors
        elif t <= window + ITERATIONS:
            i = t - window - 1
            vectors = []
            for x, y, z in self.l_vectors:
                if y >= 0:
                    x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
                else:
                    x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
                vectors.append((signed(x, 20), signed(y, 20), z & 0xFFFFF))
            self.l_vectors = vectors
        elif t == window + ITERATIONS + 1:
            self.l_angle = self.l_vectors[1][2]
            self.l_difference = signed(self.l_vectors[1][2] - self.l_vectors[0][2], 20)
        elif t == window + ITERATIONS + 2:
            self.l_f = rsh(self.l_difference, shift)
            self.l_angle = (self.l_angle + rsh(self.l_difference, 1)) & 0xFFFFF
        elif t == window + ITERATIONS + 3:
            self.l_pt = (self.l_angle + LATENCY_PAIRS * self.l_f) & 0xFFFFF
        else:
            self.l_pt = 0

    def taps(self):
        return [a >> 8 for a in self.acc]

    def request_replay(self):
        """CONTROL.REPLAY as the core domain sees it."""
        if self.s_pin or self.recording or self.replaying or self.length == 0:
            self.refused = 1
        else:
            self.replaying = 1
            self.replay_index = 0

    # ONE EDGE

    def edge(self, sample0, sample1, gate, rst_n):
        self.edges += 1
        in_reset = not self.reset_pipe[2]
        stream_reset = not self.reset_pipe[1]
        self.reset_pipe = [rst_n, self.reset_pipe[0], self.reset_pipe[1]]
        frame_open = self.o_valid and not self.o_last
        if in_reset:
            self.clear()
            self.o_abort = int(bool(frame_open))
            self.s_pin = gate
            return
        regs = self.regs
        replaying_before = self.replaying

        # tracking point of the recording, from the loop decision of the last
        # edge, which is ten pairs behind the recorded length
        if self.recording and self.l_adapt_live and not self.tracked and self.length >= TRACK_DELAY:
            self.tracked = 1
            self.track = self.length - TRACK_DELAY
        pipe = self.pipe
        c = [a >> 8 for a in self.acc]

        # LMS, edge 22
        if self.m_adapt and regs.lms:
            step = 1 << regs.mu
            for k in range(FIR_TAPS):
                if k != MAIN and self.m_v[k]:
                    self.acc[k] = sat(self.acc[k] - self.m_v[k] * step, 16)
            self.lms_updates += 1

        # output stream and LMS error, edge 21
        done = pipe[18]
        valid = done.live | done.replay
        following = pipe[17]
        # The output stream takes the core reset one edge ahead of the rest.
        if stream_reset:
            self.o_abort = int(bool(frame_open))
            self.o_valid = 0
            self.o_last = 0
            self.o_decision = 0
            self.o_reliability = 0
        else:
            self.o_abort = 0
            self.o_valid = valid
            self.o_last = int(valid and not (following.live | following.replay))
            self.o_decision = (done.f1 << 1) | done.f0 if valid else 0
            self.o_reliability = (done.r1 << 4) | done.r0 if valid else 0
        self.m_adapt = done.adapt
        if self.trace is not None and valid and not stream_reset:
            self.trace.append(done)
        if done.adapt and regs.lms:
            hist = self.m_hist
            u0 = target_level(self.target, (done.f0, hist[0], hist[1], hist[2], hist[3]))
            u1 = target_level(self.target, (done.f1, done.f0, hist[0], hist[1], hist[2]))
            e0 = sgn(done.y0 - 16 * u0)
            e1 = sgn(done.y1 - 16 * u1)
            w = done.window
            v = [e0 * sgn(w[FIR_TAPS - 1 - k]) + e1 * sgn(w[FIR_TAPS - k]) for k in range(FIR_TAPS)]
            side = v[MAIN - 1] + v[MAIN + 1]
            v[MAIN - 1] = side
            v[MAIN + 1] = side
            v[MAIN] = 0
            self.m_v = v
        self.m_hist = [done.f1, done.f0, self.m_hist[0], self.m_hist[1]]

        # final decisions from state 0, edge 20
        entering = pipe[17]
        bits = self.f_bits
        rel = self.f_rel
        entering.f0 = int(bits[0, SURVIVOR - 1])
        entering.f1 = int(bits[0, SURVIVOR - 2])
        entering.r0 = int(rel[0, SURVIVOR - 1])
        entering.r1 = int(rel[0, SURVIVOR - 2])

        # survivor and reliability exchange, edges 8 to 19
        rows = np.arange(16)
        pw = F_PRED[rows, self.f_win]
        pr = F_PRED[rows, self.f_run]
        moved = bits[pw, :SURVIVOR - 2]
        other = bits[pr, :SURVIVOR - 2]
        moved_rel = rel[pw, :SURVIVOR - 2]
        new_bits = np.empty_like(bits)
        new_rel = np.empty_like(rel)
        new_bits[:, 0] = F_B2
        new_bits[:, 1] = F_B1
        new_bits[:, 2:] = moved
        new_rel[:, :2] = 15
        new_rel[:, 2:] = np.where(moved != other,
                                  np.minimum(moved_rel, self.f_margin[:, None].astype(np.uint8)),
                                  moved_rel)
        self.f_bits = new_bits
        self.f_rel = new_rel

        # final add-compare-select, edge 7
        cand = (self.f_pm[F_PRED] + self.f_sum[F_PRED, F_BRANCH]) & MASK14
        win = min_index(cand)
        best = cand[rows, win]
        above = (cand - best[:, None]) & MASK14
        above[rows, win] = 1 << 14
        runner = np.argmin(above, axis=1)
        margin = np.minimum(15, above[rows, runner] >> 6)
        self.f_pm = best
        self.f_win = win
        self.f_run = runner
        self.f_margin = margin

        # final radix-4 sums, edge 6
        self.f_sum = self.f_step0[F_STEP1] + self.f_step1[F_STEP2]

        # timing and gain loop, edge 12
        mode = self.l_mode
        if mode in (STEP, ACQUIRE, TRACK):
            self.l_p = (self.l_p - self.l_pt - self.l_f) & 0xFFFFF
        if mode in (ACQUIRE, TRACK):
            kg = regs.gains(mode)[2]
            self.l_g = max(0, min(0x3FFF, self.l_g - rsh(self.l_ge << kg, 6)))

        # timing loop, edge 11
        pe0, pe1, ge0, ge1 = self.l_terms
        pe = pe0 + pe1
        ge = ge0 + ge1
        loop_pair = pipe[8]
        if self.l_live:
            t = self.l_count
            shift = regs.half_shift
            window = 0 if shift is None else 2 << shift
            step = SKIP + window + STEP_DELAY - 1
            start = step + 1 + COAST if window else 0
            if t < start:
                mode = STEP if t >= step else ZERO_PHASE
                self._zero_phase(t, shift)
            elif t < start + regs.acquisition:
                mode = ACQUIRE
            else:
                mode = TRACK
            if mode in (ACQUIRE, TRACK):
                kp, ki, _ = regs.gains(mode)
                self.l_pt = rsh(pe << kp, 6)
                self.l_f = sat(self.l_f + rsh(pe << ki, 6), 20)
            self.l_count = min(t + 1, start + regs.acquisition)
        else:
            mode = HOLD
            self.l_count = 0
        self.l_mode = mode
        self.l_pe = pe
        self.l_ge = ge
        self.l_adapt_live = int(self.l_live and mode == TRACK)
        loop_pair.adapt = int(self.l_adapt_live or loop_pair.replay_adapt)

        # timing loop error terms, edge 10
        rec = pipe[7]
        h = self.l_hist
        target = self.target
        up = target_level(target, h)
        u0 = target_level(target, (rec.t0, h[0], h[1], h[2], h[3]))
        u1 = target_level(target, (rec.t1, rec.t0, h[0], h[1], h[2]))
        y0, y1 = rec.y0, rec.y1
        self.l_terms = (self.l_yprev * u0 - y0 * up,
                        y0 * u1 - y1 * u0,
                        sgn(u0) * (y0 - 16 * u0),
                        sgn(u1) * (y1 - 16 * u1))
        self.l_y = (y0, y1)
        self.l_live = rec.live
        self.l_hist = [rec.t1, rec.t0, h[0], h[1], h[2]]
        self.l_yprev = y1

        # tentative decisions from the best state, edge 9
        entering = pipe[6]
        best_state = int(min_index(self.t_pm[None, :])[0])
        surv = int(self.t_surv[best_state])
        entering.t0 = (surv >> 5) & 1
        entering.t1 = (surv >> 4) & 1

        # tentative add-compare-select, edge 6
        cand = (self.t_pm[T_PRED] + self.t_metric[T_PRED, T_BRANCH]) & MASK14
        win = min_index(cand)
        rows8 = np.arange(8)
        self.t_pm = cand[rows8, win]
        self.t_surv = ((self.t_surv[T_PRED[rows8, win]] & 0xF) << 2) | T_NEW

        # branch metrics of both detectors, edge 5
        rec = pipe[2]
        t0 = T_TABLE[rec.y0 + 128]
        t1 = T_TABLE[rec.y1 + 128]
        self.t_metric = t0[T_COLUMN1] + t1[T_COLUMN2]
        self.f_step0 = self.f_table[rec.y0 + 128]
        self.f_step1 = self.f_table[rec.y1 + 128]

        # retry buffer recording, from the sample input register
        live = self.s_gate
        if self.recording:
            if not live:
                self.recording = 0
            else:
                self.memory.append(self.s_pair)
                self.length += 1
                if self.length == BUFFER_CYCLES:
                    self.recording = 0
                    self.full = 1
        elif live and not self.gate_seen and regs.record and not self.replaying:
            self.recording = 1
            self.tracked = 0
            self.memory = [self.s_pair]
            self.length = 1
        self.gate_seen = live

        # FIR input select, delay line and sums, edges 2 to 4
        new = Record(self.edges - 1)
        if self.replaying:
            x0, x1 = self.memory[self.replay_index]
            new.replay = 1
            new.replay_adapt = int(self.tracked and self.replay_index >= self.track)
            self.replay_index += 1
            if self.replay_index == self.length:
                self.replaying = 0
        else:
            x0, x1 = self.s_pair
            new.live = self.s_gate
        d = self.delay
        s0 = c[0] * x0
        s1 = c[0] * x1 + c[1] * x0
        for k in range(1, FIR_TAPS):
            s0 += c[k] * d[k - 1]
        for k in range(2, FIR_TAPS):
            s1 += c[k] * d[k - 2]
        new.y0 = sat((s0 + 8) >> 4, 8)
        new.y1 = sat((s1 + 8) >> 4, 8)
        new.window = tuple(reversed(d)) + (x0, x1)
        self.delay = [x1, x0] + d[:FIR_TAPS - 3]
        pipe.pop()
        pipe.appendleft(new)

        # sample input, edge 1
        self.s_pair = (signed(sample0, 6), signed(sample1, 6))
        self.s_gate = int(gate and (self.s_gate or (not self.s_pin and not replaying_before)))
        self.s_pin = gate

    def snapshot(self):
        return copy.deepcopy(self)

    def idle_state(self):
        """Detector state with the metrics taken relative to their minimum."""
        t = (self.t_pm - self.t_pm.min()) & MASK14
        f = (self.f_pm - self.f_pm.min()) & MASK14
        return (tuple(t), tuple(self.t_surv), tuple(f), tuple(self.f_win), tuple(self.f_run),
                tuple(self.f_margin), self.f_bits.tobytes(), self.f_rel.tobytes(),
                tuple(self.l_hist), tuple(self.m_hist), tuple(self.delay))
