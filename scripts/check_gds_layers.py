#!/usr/bin/env python3
"""Fail if a GDS file holds any shape on a layer that the seven-metal stack removes."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

REMOVED = ("M8", "M9", "V7", "V8")


def removed_layers(technology):
    """Layer and datatype pairs that the technology's layer map gives the removed layers."""
    text = Path(technology).read_text()
    pairs = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        if name.split(".")[0] in REMOVED:
            pairs[(int(layer), int(datatype))] = name
    missing = set(REMOVED) - {name.split(".")[0] for name in pairs.values()}
    if missing:
        sys.exit(f"{technology}: no layer map entry for {', '.join(sorted(missing))}")
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--technology", required=True, help="the platform's .lyt file")
    args = parser.parse_args()

    forbidden = removed_layers(args.technology)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"{args.gds}: no top cell")

    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in forbidden:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            found[forbidden[key]] = found.get(forbidden[key], 0) + count

    checked = ", ".join(f"{name} {layer}/{datatype}" for (layer, datatype), name in sorted(forbidden.items()))
    if found:
        for name, count in sorted(found.items()):
            print(f"{args.gds}: {count} shapes on {name}")
        print(f"FAIL: shapes on removed layers ({checked})")
        return 1
    print(f"PASS: no shape on {checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
