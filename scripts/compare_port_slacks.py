#!/usr/bin/env python3
"""Compare port slacks of a block's timing model with those of its flat timing."""

import argparse
import csv
import sys
from pathlib import Path

ARCS = {
    ("from", "setup"): ("setup constraint", -1),
    ("from", "hold"): ("hold constraint", -1),
    ("to", "setup"): ("clock to output, late", -1),
    ("to", "hold"): ("clock to output, early", 1),
}


def read_table(path):
    text = Path(path).read_text() if Path(path).is_file() else ""
    lines = text.splitlines()
    if not lines or lines[-1] != "complete":
        sys.exit(f"FAIL: {path} is missing or incomplete")
    rows = {}
    for row in csv.DictReader(lines[:-1], delimiter="\t"):
        key = (row["point"], row["port"], row["side"], row["data_edge"], row["check"])
        rows[key] = row
    if not rows:
        sys.exit(f"FAIL: {path} holds no port slack")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat", help="port slacks of the routed netlist")
    parser.add_argument("model", help="port slacks of the Liberty model")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--point", required=True, action="append", help="an operating point that is judged, e.g. 0ps/5fF")
    args = parser.parse_args()

    flat = read_table(args.flat)
    model = read_table(args.model)
    points = sorted({key[0] for key in flat}, key=lambda point: point not in args.point)
    for point in args.point:
        if point not in points:
            sys.exit(f"FAIL: {args.flat} has no rows at {point}")

    failures = []
    for point in points:
        judged = point in args.point
        print(f"{point} ({'judged' if judged else 'shown only'})")
        print(f"  {'arc':24} {'count':>5} {'model - flat (ps)':>18}  worst port")
        for (side, check), (name, sign) in ARCS.items():
            keys = [key for key in flat if key[0] == point and key[2] == side and key[4] == check]
            worst = None
            for key in keys:
                if key not in model:
                    if judged:
                        failures.append(f"{point} {key[1]} {name} ({key[3]}): no arc in the model")
                    continue
                difference = sign * (float(model[key]["slack_ps"]) - float(flat[key]["slack_ps"]))
                estimate = flat[key]["macro"] == "1"
                label = f"{key[1]} {key[3]}" + (" (estimate, through an SRAM)" if estimate else "")
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, label)
                if judged and abs(difference) > args.tolerance:
                    failures.append(f"{point} {label} {name}: model {difference:+.2f} ps from flat")
            if worst:
                print(f"  {name:24} {len(keys):5d} {worst[0]:+18.2f}  {worst[1]}")
            else:
                print(f"  {name:24} {len(keys):5d} {'-':>18}")
        if judged:
            for key in model:
                if key[0] == point and key not in flat:
                    failures.append(f"{point} {key[1]} {key[4]} ({key[3]}): model arc with no flat path")
    estimates = sum(1 for row in flat.values() if row["macro"] == "1")
    print(f"paths through an SRAM, marked as estimates: {estimates}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: every arc at {' and '.join(args.point)} within {args.tolerance} ps of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
