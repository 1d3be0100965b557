import numpy as np

PW50 = 2.5
SPAN = 48.0
PHY_LATENCY = 4
PREAMBLE_BITS = 800
SYNC_MARK = 0x5F3AC6D1
SYNC_BITS = 32


def lorentz(t):
    return 1.0 / (1.0 + (2.0 * t / PW50) ** 2)


def dibit(t):
    return 0.5 * (lorentz(t) - lorentz(t - 1.0))


# SECTOR LAYOUT

def preamble(count, start=0):
    return np.array([1 if (k % 4) < 2 else 0 for k in range(start, start + count)], dtype=np.int64)


def sector_bits(rng, gate_cycles, lead=40, tail=80):
    """Bits of one sector, index 0 being the first bit inside the read gate."""
    data = 2 * gate_cycles - PREAMBLE_BITS - SYNC_BITS + tail
    sync = np.array([(SYNC_MARK >> (SYNC_BITS - 1 - k)) & 1 for k in range(SYNC_BITS)], dtype=np.int64)
    bits = np.concatenate((preamble(lead + PREAMBLE_BITS, -lead), sync, rng.integers(0, 2, data)))
    return bits, lead


# EQUALIZER DESIGN

def design_fir(target, taps=8, main=3, sigma=0.05, gain=None, phases=64):
    """Least-squares FIR from the sampled Lorentzian channel to 16 * target.

    Returns the integer taps (64 = 1.0), the ADC scale, the sampling offset
    in bit periods and the delay from bit to sample.
    """
    g = np.array(target, dtype=float)
    best = None
    span = 40
    for delay in range(main - 2, main + 3):
        for step in range(phases):
            tau = step / phases
            m = np.arange(-span, span + 1)
            pulse = dibit(m + tau)
            rows = []
            want = []
            for out in range(-span + taps, span - taps):
                rows.append([pulse[(out - j) + span] for j in range(taps)])
                k = out - delay
                want.append(16.0 * g[k] if 0 <= k < len(g) else 0.0)
            a = np.array(rows)
            b = np.array(want)
            ridge = sigma ** 2 + (1.0 / 12.0) / (16.0 ** 2)
            v = np.linalg.solve(a.T @ a + ridge * np.eye(taps), a.T @ b)
            err = np.sum((a @ v - b) ** 2) + ridge * np.sum(v ** 2)
            if np.argmax(np.abs(v)) != main:
                continue
            if best is None or err < best[0]:
                best = (err, v, tau, delay)
    err, v, tau, delay = best
    if gain is None:
        gain = v[main] / 4.0
    c = np.clip(np.round(16.0 * v / gain), -128, 127).astype(int)
    return [int(x) for x in c], gain, tau, delay, err


# READBACK AND PHY

class Channel:
    """Written sector, readback, and the PHY that samples it for the block.

    Bit k of the sector is written at time start + k * (1 + offset), in core
    bit periods T, where start is the time of the first gated sample.

    With a rotation limit the PHY moves its sampling phase by at most that
    many codes a cycle toward earlier, and toward later as well if both_ways
    is set, and carries the rest of a code step over to the next cycles.
    """

    def __init__(self, bits, lead, gate_start, gate_cycles, offset, phase, gain, sigma, seed,
                 rotation_limit=None, both_ways=False):
        a = 2 * bits - 1
        step = np.diff(np.concatenate(([a[0]], a))) / 2.0
        where = np.nonzero(step)[0]
        self.offset = offset
        self.period = 1.0 + offset
        self.start = 2.0 * gate_start
        self.lead = lead
        self.times = self.start + (where - lead) * self.period
        self.steps = step[where]
        self.gate_start = gate_start
        self.gate_end = gate_start + gate_cycles
        self.phase0 = phase
        self.gain = gain
        self.sigma = sigma
        self.rng = np.random.default_rng(seed)
        self.codes = []
        self.unwrapped = 0.0
        self.applied = 0.0
        self.rotation_limit = rotation_limit
        self.both_ways = both_ways
        self.last_code = 0
        self.times_log = {}

    def readback(self, t):
        lo = np.searchsorted(self.times, t - SPAN)
        hi = np.searchsorted(self.times, t + SPAN)
        return float(np.dot(self.steps[lo:hi], lorentz(t - self.times[lo:hi])))

    def pair(self, cycle, phase_code, gain_code):
        """ADC pair of a cycle sampled with the codes the PHY holds then."""
        step = (phase_code - self.last_code + 128) % 256 - 128
        self.unwrapped += step / 256.0
        self.last_code = phase_code

        # rotation limit
        if self.rotation_limit is None:
            self.applied = self.unwrapped
        else:
            move = max(self.unwrapped - self.applied, -self.rotation_limit / 256.0)
            if self.both_ways:
                move = min(move, self.rotation_limit / 256.0)
            self.applied += move

        if not (self.gate_start <= cycle < self.gate_end):
            return 0, 0
        scale = self.gain * 2.0 ** ((gain_code - 32) / 24.0)
        out = []
        for n in (2 * cycle, 2 * cycle + 1):
            t = n + self.applied + self.phase0
            self.times_log[n] = t
            v = scale * (self.readback(t) + self.sigma * self.rng.standard_normal())
            out.append(int(min(31, max(-32, np.floor(v + 0.5)))))
        return out[0], out[1]
