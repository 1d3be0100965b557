#!/usr/bin/env python3
import argparse
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import PREAMBLE_BITS, design_fir  # noqa: E402
from make_cases import EPR4, GATE_START, Case, Sector, build_cases, run_case, tap_writes  # noqa: E402
from rdc_model import ACQUIRE, HOLD, STEP, TRACK, ZERO_PHASE  # noqa: E402

RESET = -1
JUMP = -2
NAMES = {RESET: "reset", JUMP: "step", HOLD: "hold", ZERO_PHASE: "zero-phase", STEP: "coast", ACQUIRE: "acquire", TRACK: "track"}
SETTLE = 24


def shortest(step):
    return (step + 128) % 256 - 128


# ONE RUN

def decisions(run, sector):
    n = 2 * sector.cycles
    final = np.full(n, -1)
    for rec in run.block.trace:
        if rec.live:
            c = rec.cycle - 1 - sector.start
            if 0 <= c < sector.cycles:
                final[2 * c:2 * c + 2] = (rec.f0, rec.f1)
    return final


def errors(decided, bits, first, last, shift):
    idx = np.arange(first, last)
    return int(np.sum(decided[idx] != bits[idx - shift]))


def best_shift(decided, bits, first, last, base):
    return min((errors(decided, bits, first, last, s), s) for s in range(-base - 8, -base + 16))


def measure(job):
    label, group, case, designs = job
    start = time.time()
    design = {s: d for s, d in zip(case.sectors, designs)}
    fig = run_case(case, design)
    run = fig["run"]
    codes = np.array([o["phase"] for o in run.outputs])
    modes = np.array(run.modes)
    raw = np.diff(codes)
    steps = shortest(raw)
    step_modes = modes[:-1].copy()
    step_modes[1:][(modes[1:-1] == STEP) & (modes[:-2] != STEP)] = JUMP
    for cycle, width in case.resets:
        step_modes[cycle - 1:cycle + width + 4] = RESET
    out = {"label": label, "group": group, "sectors": []}
    for sector, s in zip(case.sectors, fig["sectors"]):
        window = np.arange(sector.start, min(len(steps), sector.start + sector.cycles + SETTLE))
        ch = sector.channel
        cycles = np.arange(sector.start, sector.start + sector.cycles)
        times = np.array([ch.times_log[2 * c] for c in cycles])
        periods = np.diff(times) / 2.0

        # decisions against the written bits
        bits = sector.bits[sector.lead:]
        decided = decisions(run, sector)
        n = 2 * sector.cycles
        first, last = PREAMBLE_BITS, n - 64
        base = int(np.floor((times[0] - ch.start) / ch.period + 0.5))
        total, shift = best_shift(decided, bits, first, last, base)
        edges = np.linspace(first, last, 5).astype(int)
        quarters = [best_shift(decided, bits, edges[k], edges[k + 1], base) for k in range(4)]
        late = errors(decided, bits, edges[3], edges[4], shift)

        out["sectors"].append({
            "offset": ch.offset,
            "phase": ch.phase0,
            "cycles": sector.cycles,
            "lock": s["lock"],
            "tentative": s["tentative"],
            "final": s["final"],
            "check": (total, last - first, shift),
            "quarters": quarters,
            "late": (late, edges[4] - edges[3]),
            "steps": steps[window - 1],
            "modes": step_modes[window - 1],
            "wraps": int(np.sum(raw[window - 1] != steps[window - 1])),
            "periods": periods,
            "phase_rms": s["phase_rms"],
        })
    out["whole"] = (int(steps.min()), int(steps.max()))
    out["seconds"] = time.time() - start
    return out


# JOBS

def scan_case(offset, phase, seed, cycles, rotation_limit=None, both_ways=False):
    taps, gain, tau, delay, _ = design_fir(EPR4)
    sector = Sector(seed, GATE_START, cycles, offset, tau + phase, gain=gain,
                    rotation_limit=rotation_limit, both_ways=both_ways)
    return Case("scan", tap_writes(taps), [sector]), [(tau, delay)]


def step_jobs(rotation_limit, both_ways):
    jobs = []
    if rotation_limit is None:
        cases, design, _, _ = build_cases()
        for case in cases:
            jobs.append(("case " + case.name, "cases", case, [design[s] for s in case.sectors]))
    seed = 700
    for offset in (0.01, -0.01):
        for phase in np.round(np.arange(-0.5, 0.5, 0.05), 2):
            seed += 1
            case, designs = scan_case(offset, phase, seed, 2000, rotation_limit, both_ways)
            jobs.append(("scan %+.2f%% %+.2f" % (100 * offset, phase), "scan", case, designs))
    return jobs


FULL = ((0.01, -0.40, 21), (-0.01, 0.15, 22), (-0.01, -0.45, 23), (0.01, 0.05, 24))


def sector_jobs(limits, cycles):
    jobs = []
    for rotation_limit, both_ways in limits:
        for offset, phase, seed in FULL:
            case, designs = scan_case(offset, phase, seed, cycles, rotation_limit, both_ways)
            name = "unlimited" if rotation_limit is None else "S=%d%s" % (rotation_limit, " both" if both_ways else "")
            jobs.append(("%s %+.0f%% %+.2f seed %d" % (name, 100 * offset, phase, seed), name, case, designs))
    return jobs


def limits(words):
    found = []
    for word in words:
        if word == "none":
            found.append((None, False))
        else:
            found.append((int(word.rstrip("b")), word.endswith("b")))
    return found


# LOCK SCAN WITH OTHER SEEDS

OFFSETS = (0.0, 0.005, -0.005, 0.01, -0.01, 0.0125, -0.0125)


def scan_one(job):
    offset, phase, seed, rotation_limit, both_ways = job
    case, designs = scan_case(offset, phase, seed, 2000, rotation_limit, both_ways)
    fig = run_case(case, {case.sectors[0]: designs[0]})
    s = fig["sectors"][0]
    return job, s["lock"], s["tentative"][0], s["final"][0]


def lock_scan(first_seed, settings):
    jobs = []
    for rotation_limit, both_ways in settings:
        seed = first_seed
        for offset in OFFSETS:
            for phase in np.round(np.arange(-0.5, 0.5, 0.05), 2):
                seed += 1
                jobs.append((offset, float(phase), seed, rotation_limit, both_ways))
    with Pool(8) as pool:
        results = pool.map(scan_one, jobs, chunksize=1)
    for rotation_limit, both_ways in settings:
        print("limit %s%s, seeds from %d" % (rotation_limit, " both ways" if both_ways else "", first_seed + 1))
        for offset in OFFSETS:
            sel = [r for r in results if r[0][3] == rotation_limit and r[0][4] == both_ways and r[0][0] == offset]
            good = [r for r in sel if r[1] is not None and r[2] <= 5]
            times = [r[1] for r in good]
            lost = " ".join("%+.2f(%s,%d)" % (r[0][1], r[1], r[2]) for r in sel if r not in good)
            print("  %+.4f  %2d/%d  lock %s  tentative %d  final %d  %s" %
                  (offset, len(good), len(sel), "%d to %d" % (min(times), max(times)) if times else "-",
                   sum(r[2] for r in sel), sum(r[3] for r in sel), lost))


# TABLES

def step_table(results):
    groups = {}
    for r in results:
        for s in r["sectors"]:
            sign = "+1%" if s["offset"] > 0 else ("-1%" if s["offset"] < 0 else "0")
            for mode in (ZERO_PHASE, JUMP, STEP, ACQUIRE, TRACK, HOLD, RESET):
                sel = s["steps"][s["modes"] == mode]
                groups.setdefault((sign, mode), []).append(sel)
    print("offset phase          pairs  earliest  latest  p0.1  p99.9  mean")
    order = [ZERO_PHASE, JUMP, STEP, ACQUIRE, TRACK, HOLD, RESET]
    for (sign, mode), parts in sorted(groups.items(), key=lambda k: (k[0][0], order.index(k[0][1]))):
        v = np.concatenate(parts)
        if not len(v):
            continue
        print("%-6s %-12s %7d %9d %7d %5.0f %6.0f %5.2f" %
              (sign, NAMES[mode], len(v), v.min(), v.max(), np.percentile(v, 0.1), np.percentile(v, 99.9), v.mean()))
    every = np.concatenate([s["steps"] for r in results for s in r["sectors"]])
    shortest_period = min(s["periods"].min() for r in results for s in r["sectors"])
    longest_period = max(s["periods"].max() for r in results for s in r["sectors"])
    print("whole runs: earliest %d, latest %d codes" %
          (min(r["whole"][0] for r in results), max(r["whole"][1] for r in results)))
    print("steps in the gates: earliest %d, latest %d codes; code clk period %.4f to %.4f of 2T" %
          (every.min(), every.max(), 1 + every.min() / 512.0, 1 + every.max() / 512.0))
    print("sampling clock period from the PHY's sample times: %.4f to %.4f of 2T" % (shortest_period, longest_period))


def sector_table(results):
    print("run                              cycles  wraps  lock  tentative  final (shift)      "
          "check  last quarter  quarter shifts       shortest  longest  rms")
    for r in results:
        for s in r["sectors"]:
            fe, fn, fsh = s["final"]
            te = s["tentative"][0]
            ce, cn, csh = s["check"]
            le, ln = s["late"]
            shifts = "/".join("%d:%d" % (e, sh) for e, sh in s["quarters"])
            print("%-32s %6d %6d %5s %5d %6d/%d (%d) %5d %5d/%d  %-24s %.4f  %.4f  %.3f  %.0f s" %
                  (r["label"], s["cycles"], s["wraps"], s["lock"], te, fe, fn, fsh, ce, le, ln, shifts,
                   s["periods"].min(), s["periods"].max(), s["phase_rms"], r["seconds"]))


def main():
    parser = argparse.ArgumentParser(description="PHY phase steps and rotation limit in closed loop.")
    parser.add_argument("what", choices=("steps", "sectors", "lockscan"))
    parser.add_argument("--seed", type=int, default=2000, help="first seed of the lock scan")
    parser.add_argument("--rotation-limit", type=int)
    parser.add_argument("--both-ways", action="store_true")
    parser.add_argument("--limits", nargs="*", default=["none"],
                        help="for sectors: none, S or Sb (both ways)")
    parser.add_argument("--cycles", type=int, default=18500)
    args = parser.parse_args()
    if args.what == "lockscan":
        lock_scan(args.seed, limits(args.limits))
        return
    if args.what == "steps":
        jobs = step_jobs(args.rotation_limit, args.both_ways)
    else:
        jobs = sector_jobs(limits(args.limits), args.cycles)
    with Pool(8) as pool:
        results = pool.map(measure, jobs, chunksize=1)
    for r in results:
        for s in r["sectors"]:
            print("%-28s offset %+.3f cycles %d wraps %d lock %s final %s, %.0f s" %
                  (r["label"], s["offset"], s["cycles"], s["wraps"], s["lock"], s["final"], r["seconds"]))
    groups = sorted(set(r["group"] for r in results), key=lambda g: [r["group"] for r in results].index(g))
    for group in groups:
        print("\n" + group)
        step_table([r for r in results if r["group"] == group])
    step_table(results)
    sector_table(results)


if __name__ == "__main__":
    main()
