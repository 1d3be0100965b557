#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import Unreadable, components, core_box, lef_macros, platform_lefs, read_text  # noqa: E402

FLOORPLAN_START_PCT = 53.0
ROUTABILITY_LIMIT_PCT = 70.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "build/platform/asap7_7m"))
    args = parser.parse_args()
    try:
        macros = lef_macros(platform_lefs(args.platform))
        text = read_text(args.def_file)
        instances = components(text)
        x0, y0, x1, y1 = core_box(text)
    except Unreadable as error:
        print(f"FAIL: {error}")
        print("UTILIZATION CHECK FAIL")
        return 1

    # Fill and decap (LEF class CORE SPACER) are left out: they only take
    # space that the placement left over.
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    left_out = 0
    for name, master, place in instances:
        if master not in macros:
            print(f"FAIL: component {name} has master {master}, which no LEF defines")
            print("UTILIZATION CHECK FAIL")
            return 1
        kind, width, height = macros[master]
        if kind == "CORE SPACER":
            left_out += 1
            continue
        if place is None:
            print(f"FAIL: component {name} is not placed")
            print("UTILIZATION CHECK FAIL")
            return 1
        group = "macros" if kind.startswith("BLOCK") else "taps" if kind == "CORE WELLTAP" else "cells"
        area[group] += width * height

    core_area = (x1 - x0) * (y1 - y0)
    utilization = 100.0 * sum(area.values()) / core_area
    print(f"{args.def_file}: core {x1 - x0:.2f} x {y1 - y0:.2f} um = {core_area:.1f} um2")
    print(f"  standard cells {area['cells']:.1f} um2, taps {area['taps']:.1f} um2, macros {area['macros']:.1f} um2"
          f" ({left_out} fill and decap cells not counted)")
    print(f"utilization {utilization:.1f}% (floorplan start {FLOORPLAN_START_PCT:.0f}%,"
          f" {utilization - FLOORPLAN_START_PCT:+.1f} points; routability bound {ROUTABILITY_LIMIT_PCT:.0f}%)")
    if utilization > ROUTABILITY_LIMIT_PCT:
        print(f"FAIL: utilization {utilization:.1f}% exceeds the routability bound of {ROUTABILITY_LIMIT_PCT:.0f}%")
        print("UTILIZATION CHECK FAIL")
        return 1
    print("UTILIZATION CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
