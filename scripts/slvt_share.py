#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import Unreadable, components, lef_macros, platform_lefs, read_text  # noqa: E402

LIMIT_PCT = 35.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", SLVT_SUFFIX)
FLAVOURS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", SLVT_SUFFIX: "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "build/platform/asap7_7m"))
    args = parser.parse_args()
    try:
        macros = lef_macros(platform_lefs(args.platform))
        instances = components(read_text(args.def_file))
    except Unreadable as error:
        print(f"FAIL: {error}")
        print("SLVT SHARE CHECK FAIL")
        return 1

    # Fill, decap (LEF class CORE SPACER) and taps (CORE WELLTAP) are left out,
    # since they carry no logic and have one threshold voltage only.
    counted = {suffix: 0 for suffix in SUFFIXES}
    excluded = 0
    blocks = 0
    for name, master, _ in instances:
        if master not in macros:
            print(f"FAIL: component {name} has master {master}, which no LEF defines")
            print("SLVT SHARE CHECK FAIL")
            return 1
        kind = macros[master][0]
        if kind.startswith("BLOCK"):
            blocks += 1
            continue
        if kind in ("CORE SPACER", "CORE WELLTAP"):
            excluded += 1
            continue
        suffix = next((suffix for suffix in SUFFIXES if master.endswith(suffix)), None)
        if suffix is None:
            print(f"FAIL: standard cell {master} has no known threshold-voltage suffix")
            print("SLVT SHARE CHECK FAIL")
            return 1
        counted[suffix] += 1

    total = sum(counted.values())
    if total == 0:
        print("FAIL: the DEF holds no standard cells")
        print("SLVT SHARE CHECK FAIL")
        return 1
    share = 100.0 * counted[SLVT_SUFFIX] / total
    print(f"{args.def_file}: {total} standard cells ({excluded} fill, decap and tap cells and {blocks} macros not counted)")
    for suffix in SUFFIXES:
        print(f"  {FLAVOURS[suffix]:5s} {counted[suffix]:7d}  {100.0 * counted[suffix] / total:5.1f}%")
    print(f"SLVT share {share:.1f}% (limit {LIMIT_PCT:.0f}%)")
    if share > LIMIT_PCT:
        print(f"FAIL: SLVT share {share:.1f}% exceeds {LIMIT_PCT:.0f}%")
        print("SLVT SHARE CHECK FAIL")
        return 1
    print("SLVT SHARE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
