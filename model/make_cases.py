#!/usr/bin/env python3
import argparse
import os
import time
from collections import deque

import numpy as np

from channel import PHY_LATENCY, PREAMBLE_BITS, Channel, design_fir, sector_bits
from rdc_model import CONTROL, LMS, TAP0, TARGET, Block, Registers

EPR4 = (1, 1, -1, -1, 0)
WIDE = (1, 2, -2, -1, 0)
NOISE = 0.05
GATE_START = 64
IDLE_AFTER = 96


def target_word(target):
    word = 0
    for k, g in enumerate(target):
        word |= (g & 0xF) << (4 * k)
    return word


class Sector:
    """One read gate over a freshly written sector."""

    def __init__(self, seed, start, cycles, offset, phase, gain_error=1.0, sigma=NOISE, gain=None,
                 rotation_limit=None, both_ways=False):
        rng = np.random.default_rng(seed)
        self.bits, self.lead = sector_bits(rng, cycles)
        self.start = start
        self.cycles = cycles
        self.channel = Channel(self.bits, self.lead, start, cycles, offset, phase,
                               gain * gain_error, sigma, seed + 1, rotation_limit, both_ways)


class Run:
    """The block and its channel, closed through the PHY codes."""

    def __init__(self, writes, sectors):
        self.regs = Registers()
        for address, data in writes:
            self.regs.write(address, data)
        self.writes = writes
        self.block = Block(self.regs)
        self.block.trace = []
        self.sectors = sectors
        self.codes = deque([(0, 32)] * PHY_LATENCY)
        self.stim = []
        self.outputs = []
        self.modes = []
        self.cycle = 0

    def step(self, rst_n=1, request=0):
        c = self.cycle
        phase, gain = self.codes[0]
        x0 = x1 = 0
        gate = 0
        for sector in self.sectors:
            if sector.start <= c < sector.start + sector.cycles:
                x0, x1 = sector.channel.pair(c, phase, gain)
                gate = 1
            else:
                sector.channel.pair(c, phase, gain)
        self.stim.append((x0 & 63) | ((x1 & 63) << 6) | (gate << 12) | (request << 13) | (rst_n << 14))
        self.block.edge(x0, x1, gate, rst_n)
        out = self.block.outputs()
        self.outputs.append(out)
        self.modes.append(self.block.l_mode)
        self.codes.append((out["phase"], out["gain"]))
        self.codes.popleft()
        self.cycle += 1
        return out

    def idle(self, count):
        for _ in range(count):
            self.step()


# CASE FILES

def hex_lines(path, values, digits):
    with open(path, "w") as f:
        for v in values:
            f.write("%0*x\n" % (digits, v))


def expect_word(out):
    return (out["reliability"] | (out["decision"] << 8) | (out["abort"] << 10) | (out["last"] << 11)
            | (out["valid"] << 12) | (out["gain"] << 13) | (out["phase"] << 19))


def replay_frame(block, delay, limit=60000):
    """Replay the recorded gate from an idle block and return its frame and the block after it."""
    block = block.snapshot()
    block.trace = None
    for _ in range(delay):
        block.edge(0, 0, 0, 1)
    block.request_replay()
    frame = []
    for _ in range(limit):
        block.edge(0, 0, 0, 1)
        out = block.outputs()
        if out["valid"]:
            frame.append((out["reliability"] | (out["decision"] << 8), out["last"]))
            if out["last"]:
                break
    for _ in range(4):
        block.edge(0, 0, 0, 1)
    return frame, block


def taps_word(acc):
    return acc & 0xFFFF


# FIGURES

def wrap(v):
    return (v + 0.5) % 1.0 - 0.5


def circular_mean(v):
    return float(np.angle(np.mean(np.exp(2j * np.pi * v))) / (2 * np.pi))


def sector_figures(run, sector, tau, delay, track_from):
    """Lock, phase error, error rates and drift over one gate."""
    ch = sector.channel
    cycles = np.arange(sector.start, sector.start + sector.cycles)
    times = np.array([ch.times_log[2 * c] for c in cycles])
    residual = wrap((times - ch.start) / ch.period - delay - tau)
    steady = circular_mean(residual[track_from:])
    error = wrap(residual - steady)
    outside = np.nonzero(np.abs(error) > 0.1)[0]
    lock = int(outside[-1] + 1) if len(outside) else 0
    if lock >= sector.cycles - 1:
        lock = None

    n = 2 * sector.cycles
    tentative = np.full(n, -1)
    final = np.full(n, -1)
    for rec in run.block.trace:
        if rec.live:
            c = rec.cycle - 1 - sector.start
            if 0 <= c < sector.cycles:
                tentative[2 * c:2 * c + 2] = (rec.t0, rec.t1)
                final[2 * c:2 * c + 2] = (rec.f0, rec.f1)
    bits = sector.bits[sector.lead:]
    first = PREAMBLE_BITS
    last = n - 64
    # the PHY phase is unwrapped over the whole case, so a later gate can
    # start many bits away from the first sample time
    base = int(np.floor((times[0] - ch.start) / ch.period + 0.5))
    rates = []
    for decided in (tentative, final):
        best = None
        for shift in range(-base - 8, -base + 16):
            idx = np.arange(first, last)
            errors = int(np.sum(decided[idx] != bits[idx - shift]))
            if best is None or errors < best[0]:
                best = (errors, shift)
        rates.append((best[0], last - first, best[1]))

    gains = np.array([run.outputs[c]["gain"] for c in cycles[track_from:]])
    return {
        "lock": lock,
        "phase_mean": steady,
        "phase_rms": float(np.sqrt(np.mean(error[track_from:] ** 2))),
        "tentative": rates[0],
        "final": rates[1],
        "gain_range": (int(gains.min()), int(gains.max())) if len(gains) else None,
        "residual": residual,
    }


# CASES

def tap_writes(taps):
    return [(TAP0 + 4 * k, (t & 0xFF) << 8) for k, t in enumerate(taps)]


def acc_writes(acc):
    return [(TAP0 + 4 * k, a & 0xFFFF) for k, a in enumerate(acc)]


class Case:
    def __init__(self, name, writes, sectors, resets=(), replay=False, note=""):
        self.name = name
        self.writes = writes
        self.sectors = sectors
        self.resets = resets
        self.replay = replay
        self.note = note


def run_case(case, design, out_dir=None, check_delays=(6, 40)):
    start = time.time()
    run = Run(case.writes, case.sectors)
    end = max(s.start + s.cycles for s in case.sectors) + IDLE_AFTER
    low = set()
    for cycle, width in case.resets:
        low.update(range(cycle, cycle + width))
    taps_log = {}
    while run.cycle < end:
        if run.cycle % 250 == 0:
            taps_log[run.cycle] = list(run.block.acc)
        run.step(rst_n=0 if run.cycle in low else 1)
    request = run.cycle
    run.step(request=1 if case.replay else 0)
    stim_cycles = run.cycle
    expect = [expect_word(o) for o in run.outputs[1:]]
    idle_block = run.block.snapshot()
    idle_block.edge(0, 0, 0, 1)
    expect.append(expect_word(idle_block.outputs()))

    figures = {"cycles": stim_cycles, "case": case.name}
    stationary = [run.block.snapshot()]
    for _ in range(4):
        stationary.append(stationary[-1].snapshot())
        stationary[-1].edge(0, 0, 0, 1)
    figures["idle_stationary"] = all(s.idle_state() == stationary[0].idle_state() for s in stationary)

    frame = []
    end_block = run.block
    if case.replay:
        frames = []
        for delay in check_delays:
            f, b = replay_frame(run.block, delay)
            frames.append(f)
            end_block = b
        frame = frames[0]
        figures["replay_pairs"] = len(frame)
        figures["replay_length"] = run.block.length
        figures["replay_independent"] = all(f == frames[0] for f in frames)
        figures["replay_last_ok"] = frame[-1][1] == 1 and sum(last for _, last in frame) == 1
        live = [(o["reliability"] | (o["decision"] << 8)) for o in run.outputs if o["valid"]][:len(frame)]
        figures["replay_differs"] = [k for k in range(len(frame)) if live[k] != frame[k][0]]
    else:
        for _ in range(8):
            end_block.edge(0, 0, 0, 1)

    figures["sectors"] = []
    for sector in case.sectors:
        tau, delay = design[sector]
        track_from = min(sector.cycles - 1, 600)
        figures["sectors"].append(sector_figures(run, sector, tau, delay, track_from))
    live_pairs = sum(1 for o in run.outputs if o["valid"])
    frames_live = sum(1 for o in run.outputs if o["last"])
    figures["live_pairs"] = live_pairs
    figures["live_frames"] = frames_live
    figures["aborts"] = sum(1 for o in run.outputs if o["abort"])
    figures["taps_start"] = [a >> 8 for a in taps_log[min(taps_log)]]
    first = case.sectors[0]
    marks = [c for c in sorted(taps_log) if first.start + 750 <= c <= first.start + first.cycles]
    if len(marks) > 1:
        spread = np.array([taps_log[c] for c in marks])
        figures["acc_drift"] = (marks[0], marks[-1], int(np.max(np.abs(spread[-1] - spread[0]))),
                                int(np.max(spread.max(axis=0) - spread.min(axis=0))))
    figures["taps_log"] = taps_log
    figures["taps_end"] = end_block.taps()
    figures["lms_updates"] = end_block.lms_updates
    figures["seconds"] = time.time() - start

    if out_dir:
        path = os.path.join(out_dir, case.name)
        os.makedirs(path, exist_ok=True)
        hex_lines(os.path.join(path, "header.hex"), [stim_cycles, len(frame), len(case.writes)], 8)
        hex_lines(os.path.join(path, "regs.hex"), [(a << 32) | (d & 0xFFFFFFFF) for a, d in case.writes], 11)
        hex_lines(os.path.join(path, "stim.hex"), run.stim, 4)
        hex_lines(os.path.join(path, "expect.hex"), expect, 7)
        hex_lines(os.path.join(path, "replay.hex"), [w for w, _ in frame], 3)
        hex_lines(os.path.join(path, "taps_end.hex"), [taps_word(a) for a in end_block.acc], 4)
    figures["run"] = run
    return figures


OFFSET = 0.01
SECTOR_CYCLES = 18500


def build_cases():
    taps, gain, tau, delay, _ = design_fir(EPR4)
    design = {}

    def sector(seed, start, cycles, offset, phase, gain_error=1.0, target=EPR4):
        t_tau, t_delay = tau, delay
        if target != EPR4:
            _, _, t_tau, t_delay, _ = design_fir(target, gain=gain)
        s = Sector(seed, start, cycles, offset, t_tau + phase, gain_error, gain=gain)
        design[s] = (t_tau, t_delay)
        return s

    wide_taps = design_fir(WIDE, gain=gain)[0]

    # trained taps: one sector of LMS at a large step from the designed taps
    training = Case("training", [(CONTROL, 3), (LMS, 3)] + tap_writes(taps),
                    [sector(900, GATE_START, 12000, OFFSET, 0.1)])
    trained = run_case(training, design)["run"].block.acc

    cases = [
        Case("workload",
             [(CONTROL, 3), (LMS, 0)] + acc_writes(trained),
             [sector(1, GATE_START, SECTOR_CYCLES, OFFSET, 0.3)], replay=True,
             note="full sector, LMS on from trained taps, replayed"),
        Case("partial",
             tap_writes(taps),
             [sector(2, GATE_START, 1000, -OFFSET, -0.35)], replay=True,
             note="1,000-cycle gate, 95 words and 5 samples, replayed"),
        Case("full",
             tap_writes(taps),
             [sector(3, GATE_START, 22000, OFFSET, -0.2)], replay=True,
             note="22,000-cycle gate, buffer full at 21,504, replayed"),
        Case("acquire",
             tap_writes(taps),
             [sector(4, GATE_START, 3000, -OFFSET, 0.4, gain_error=1.2)],
             note="negative offset, start phase 0.4 T late, 20% gain error"),
        Case("lms",
             [(CONTROL, 3), (LMS, 3)],
             [sector(5, GATE_START, 12000, 0.0, 0.1)],
             note="LMS from the register defaults through acquisition and tracking, no offset"),
        Case("target",
             [(TARGET, target_word(WIDE))] + tap_writes(wide_taps),
             [sector(8, GATE_START, 6000, OFFSET, -0.3, target=WIDE)], replay=True,
             note="target 1 2 -2 -1 0, replayed"),
        Case("rstmid",
             tap_writes(taps),
             [sector(6, GATE_START, 2500, OFFSET, 0.25), sector(7, 2800, 2500, -OFFSET, -0.45)],
             resets=[(GATE_START + 2500, 4)],
             note="rst_n low for 4 cycles mid-frame, then a clean gate"),
    ]
    return cases, design, taps, trained


def report(fig):
    lines = ["%s: %d cycles, %.1f s" % (fig["case"], fig["cycles"], fig["seconds"])]
    for k, s in enumerate(fig["sectors"]):
        te, tn, tsh = s["tentative"]
        fe, fn, fsh = s["final"]
        lines.append("  gate %d: lock %s cycles, phase error mean %+.3f T rms %.3f T, "
                     "tentative %d/%d, final %d/%d errors, gain code %s" %
                     (k, s["lock"], s["phase_mean"], s["phase_rms"], te, tn, fe, fn, s["gain_range"]))
    lines.append("  live pairs %d in %d frames, aborts %d, idle state stationary %s" %
                 (fig["live_pairs"], fig["live_frames"], fig["aborts"], fig["idle_stationary"]))
    if "replay_pairs" in fig:
        lines.append("  replay %d pairs (LENGTH %d), independent of start %s, one last %s, "
                     "%d pairs differ from the live frame %s" %
                     (fig["replay_pairs"], fig["replay_length"], fig["replay_independent"], fig["replay_last_ok"],
                      len(fig["replay_differs"]), fig["replay_differs"][:4] + fig["replay_differs"][-4:]))
    lines.append("  taps start %s end %s, LMS updates %d" % (fig["taps_start"], fig["taps_end"], fig["lms_updates"]))
    if "acc_drift" in fig and fig["lms_updates"]:
        lines.append("  tap accumulators from cycle %d to %d: largest change %d, largest range %d (256 = one tap step)"
                     % fig["acc_drift"])
    return "\n".join(lines)


# LOCK SCAN

def scan_one(job):
    target, offset, phase, seed, rotation_limit, both_ways = job
    taps, gain, tau, delay, _ = design_fir(EPR4)
    writes = tap_writes(taps)
    if target != EPR4:
        taps, _, tau, delay, _ = design_fir(target, gain=gain)
        writes = [(TARGET, target_word(target))] + tap_writes(taps)
    sector = Sector(seed, GATE_START, 2000, offset, tau + phase, gain=gain,
                    rotation_limit=rotation_limit, both_ways=both_ways)
    fig = run_case(Case("scan", writes, [sector]), {sector: (tau, delay)})
    s = fig["sectors"][0]
    return job, s["lock"], s["tentative"][0], s["final"][0], s["final"][1]


def scan(rotation_limit=None, both_ways=False):
    from multiprocessing import Pool
    jobs = []
    seed = 500
    for offset in (0.0, 0.005, -0.005, OFFSET, -OFFSET, 0.0125, -0.0125, 0.015, -0.015):
        for phase in np.arange(-0.5, 0.5, 0.05):
            seed += 1
            jobs.append((EPR4, offset, round(float(phase), 2), seed, rotation_limit, both_ways))
    for target in (WIDE, (1, 2, 0, -2, -1), (2, 3, 0, -3, -2), (1, 0, -1, 0, 0), (1, 1, 0, -1, -1),
                   (2, 1, -1, -2, 0), (2, 2, -2, -2, 0), (0, 1, -1, 0, 0)):
        for offset in (OFFSET, -OFFSET):
            for phase in (-0.3, 0.2):
                seed += 1
                jobs.append((target, offset, phase, seed, rotation_limit, both_ways))
    with Pool(8) as pool:
        results = pool.map(scan_one, jobs, chunksize=1)
    if rotation_limit is not None:
        print("PHY rotation limit %d codes a cycle toward earlier%s" %
              (rotation_limit, " and later" if both_ways else ""))
    print("target offset phase: lock cycles, tentative and final errors")
    for (target, offset, phase, *_), lock, tentative, final, count in results:
        print("%-20s %+.4f %+.2f: lock %s, %d and %d of %d" %
              (" ".join(map(str, target)), offset, phase, lock, tentative, final, count))


def main():
    parser = argparse.ArgumentParser(description="Generate the block's test cases from the reference model.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--scan", action="store_true", help="scan start phase, offset and target instead")
    parser.add_argument("--rotation-limit", type=int, help="largest PHY phase step toward earlier, codes a cycle")
    parser.add_argument("--both-ways", action="store_true", help="limit the steps toward later as well")
    args = parser.parse_args()
    if args.scan:
        scan(args.rotation_limit, args.both_ways)
        return
    cases, design, taps, trained = build_cases()
    print("designed taps", taps)
    print("trained taps", [a >> 8 for a in trained], "accumulators", [a & 0xFFFF for a in trained])
    for case in cases:
        if args.only and case.name not in args.only:
            continue
        fig = run_case(case, design, args.out)
        print(report(fig), flush=True)


if __name__ == "__main__":
    main()
