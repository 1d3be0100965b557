#!/usr/bin/env python3
"""Compare the worst slacks that two SDCs give on the same netlist and parasitics."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^SLACK (\S+) (setup|hold) (clock|ports) (\S+) (\S+)$")


def read_slacks(path):
    if not Path(path).is_file():
        sys.exit(f"FAIL: {path} does not exist")
    text = Path(path).read_text()
    if "SLACKS COMPLETE" not in text.splitlines():
        sys.exit(f"FAIL: {path} is not a complete slack listing")
    found = {}
    for line in text.splitlines():
        if not line.startswith("SLACK ") or line == "SLACKS COMPLETE":
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"FAIL: {path}: unreadable line: {line}")
        corner, check, kind, name, value = match.groups()
        found[(corner, check, kind, name)] = None if value == "none" else float(value)
    if not any(key[2] == "clock" and found[key] is not None for key in found):
        sys.exit(f"FAIL: {path} holds no clock slack")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="slacks from the project's SDC")
    parser.add_argument("candidate", help="slacks from the stand-alone SDC")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ps")
    args = parser.parse_args()

    reference = read_slacks(args.reference)
    candidate = read_slacks(args.candidate)
    failures = []
    print(f"{'corner':6} {'check':5} {'clock or ports':16} {'project (ps)':>13} {'stand-alone':>13}")
    for key in sorted(set(reference) | set(candidate)):
        corner, check, kind, name = key
        left = reference.get(key, "missing")
        right = candidate.get(key, "missing")
        label = name if kind == "clock" else f"{name} ports"
        shown = [f"{value:13.4f}" if isinstance(value, float) else f"{str(value):>13}" for value in (left, right)]
        print(f"{corner:6} {check:5} {label:16} {shown[0]} {shown[1]}")
        if isinstance(left, float) and isinstance(right, float):
            if abs(left - right) > args.tolerance:
                failures.append(f"{corner} {check} {label}: {left:.4f} against {right:.4f} ps")
        elif left != right:
            failures.append(f"{corner} {check} {label}: {left} against {right}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: {len(reference)} slacks equal within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
