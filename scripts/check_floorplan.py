#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# FLOORPLAN TARGETS
UTILIZATION_RANGE = (0.45, 0.65)
ASPECT_RANGE = (1.9, 2.1)
HALO_UM = 1.0
MAX_CHAINS = 8
MACRO = "fakeram_256x128"
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
FORBIDDEN_LAYERS = ["M8", "M9", "V7", "V8"]

# Port edge by name pattern, first match wins.
PORT_EDGES = [
    (r"^(clk|rst_n|reg_clk_phase|adc_\w+|phy_\w+)$", "W"),
    (r"^ldpc_\w+$", "E"),
    (r"^axi_\w+$", "N"),
    (r"^(test_mode|scan_en|scan_in|scan_out)$", "S"),
]


class Failure(list):
    def add(self, text):
        self.append(text)


def read_lef_sizes():
    sizes = {}
    files = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    files.append(os.path.join(PLATFORM, "lef", f"{MACRO}.lef"))
    for path in files:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    if MACRO not in sizes:
        raise SystemExit(f"FAIL: no LEF size for {MACRO}")
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(nx), int(sx) / units) for x, y, nx, sx in
            re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    components = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry)[1]
            components[name.replace("\\", "")] = (re.search(r"-\s+\S+\s+(\S+)", entry)[1], None, None, None)
    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section[1] if section else "").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name:
            pins[name[1]] = (int(place[2]) / units, int(place[3]) / units) if place else None, layer[1] if layer else None, \
                "USE POWER" in entry or "USE GROUND" in entry
    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section[1] if section else "").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    special_layers = set(re.findall(r"\b(M\d|V\d)\b", special[1])) if special else set()
    return dict(die=die, rows=rows, components=components, pins=pins, nets=nets, special_layers=special_layers)


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise SystemExit("FAIL: the DEF has no rows")
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[0] + r[2] * r[3] for r in rows)
    row_height = sorted({r[1] for r in rows})
    pitch = min(b - a for a, b in zip(row_height, row_height[1:])) if len(row_height) > 1 else 0.27
    y1 = max(r[1] for r in rows) + pitch
    return x0, y0, x1, y1


def check_outline(design, failures):
    x0, y0, x1, y1 = core_box(design)
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    print(f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        failures.add(f"core aspect {aspect:.3f} is not 2:1 long east to west")
    return x0, y0, x1, y1


def check_utilization(design, sizes, core, failures):
    area = 0.0
    missing = set()
    for master, *_ in design["components"].values():
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
        else:
            missing.add(master)
    if missing:
        failures.add(f"no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    print(f"utilization {100 * utilization:.1f}% of {core_area:.0f} um2")
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        failures.add(f"utilization {100 * utilization:.1f}% outside {UTILIZATION_RANGE}")


def check_macros(design, sizes, core, failures):
    width, height = sizes[MACRO]
    macros = sorted((name, placed) for name, placed in design["components"].items() if placed[0] == MACRO)
    print(f"{len(macros)} macros of {MACRO}")
    if len(macros) != 8:
        failures.add(f"{len(macros)} macros of {MACRO}, expected 8")
        return []
    boxes = []
    east_start = core[0] + 0.3 * (core[2] - core[0]) - 1.0
    ordered = sorted(macros, key=lambda item: item[1][1])
    for index, (name, (_, x, y, orient)) in enumerate(ordered):
        if x is None:
            failures.add(f"macro {name} is not placed")
            continue
        wanted = "S" if index % 2 == 0 else "FS"
        if orient != wanted:
            failures.add(f"macro {name} at x {x:.2f} has orientation {orient}, expected {wanted}")
        if abs(y + height - core[3]) > 0.5:
            failures.add(f"macro {name} top at {y + height:.2f} is not flush with the north core edge {core[3]:.2f}")
        if x < east_start:
            failures.add(f"macro {name} at x {x:.2f} lies west of the east 70% of the core")
        boxes.append((name, x, y, x + width, y + height))
    for (_, a0, _, a1, _), (_, b0, _, b1, _) in zip(boxes[0::2], boxes[1::2]):
        channel = b0 - a1
        if not 5.0 <= channel <= 15.0:
            failures.add(f"pair channel {channel:.2f} um is outside 5 to 15 um")
    return boxes


def check_keepouts(design, sizes, boxes, failures):
    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        if master == MACRO or x is None or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        for _, mx0, my0, mx1, my1 in boxes:
            if x < mx1 + HALO_UM and x + cell_width > mx0 - HALO_UM and y < my1 + HALO_UM and y + cell_height > my0 - HALO_UM:
                if not master.startswith("TAPCELL"):
                    intruders.append(name)
    print(f"{len(intruders)} cells inside the macro keep-outs")
    if intruders:
        failures.add(f"{len(intruders)} cells inside the {HALO_UM} um macro keep-out, such as {intruders[0]}")


def edge_of(point, die):
    x, y = point
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, failures):
    wrong = []
    for name, (point, layer, supply) in design["pins"].items():
        base = re.sub(r"\[\d+\]$", "", name)
        if supply:
            if layer not in ("M7", None):
                wrong.append(f"{name} supply pin on {layer}")
            elif point and edge_of(point, design["die"]) not in ("N", "S"):
                wrong.append(f"{name} supply pin not on the north or south edge")
            continue
        wanted = next((edge for pattern, edge in PORT_EDGES if re.match(pattern, base)), None)
        if wanted is None:
            wrong.append(f"{name} has no planned edge")
        elif point is None:
            wrong.append(f"{name} is not placed")
        elif edge_of(point, design["die"]) != wanted:
            wrong.append(f"{name} on the {edge_of(point, design['die'])} edge, planned {wanted}")
    print(f"{len(design['pins'])} pins checked")
    for line in wrong:
        failures.add(line)
    clock = design["pins"].get("clk")
    if clock and clock[0]:
        die = design["die"]
        if clock[0][1] - die[1] > 0.5 * (die[3] - die[1]):
            failures.add("clk is not in the south half of the west edge")


def check_chains(design, failures, stitched):
    if not stitched:
        print("scan chains not checked: the stitching stage has not run on this database")
        return
    nets = design["nets"]
    net_of = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[inst][pin] = net
    scan_flops = [name for name, placed in design["components"].items() if placed[0].startswith("SDF")]
    chains = 0
    seen = set()
    for index in range(16):
        port_net = next((net for net, pins in nets.items() if ("PIN", f"scan_in[{index}]") in pins), None)
        if port_net is None:
            continue
        chains += 1
        length = 0
        hops = scan_hops(port_net, nets, design, net_of)
        ends = False
        while True:
            flops = [hop for hop in hops if hop != "PORT"]
            ends = "PORT" in hops and not flops
            if len(flops) != 1:
                if len(flops) > 1:
                    failures.add(f"chain {index} forks after {length} flops")
                break
            flop = flops[0]
            if flop in seen:
                failures.add(f"chain {index} loops at {flop}")
                break
            seen.add(flop)
            length += 1
            output = net_of[flop].get("QN") or net_of[flop].get("Q")
            if output is None:
                break
            hops = scan_hops(output, nets, design, net_of, f"scan_out[{index}]")
        print(f"chain {index}: {length} flops, {'ends' if ends else 'does not end'} at scan_out[{index}]")
        if not ends:
            failures.add(f"chain {index} does not end at scan_out[{index}]")
    if chains == 0 or chains > MAX_CHAINS:
        failures.add(f"{chains} scan chains, expected 1 to {MAX_CHAINS}")
    unchained = [name for name in scan_flops if name not in seen]
    if unchained:
        failures.add(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")


def scan_hops(net, nets, design, net_of, port=None):
    """The scan inputs and the scan output port that a net reaches through buffers and inverters."""
    hops = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for inst, pin in nets.get(current, []):
            if inst == "PIN":
                if port is not None and pin == port:
                    hops.append("PORT")
                continue
            master = design["components"].get(inst, ("",))[0]
            if pin == "SI":
                hops.append(inst)
            elif pin == "A" and master.startswith(("BUF", "HB", "INV")):
                output = net_of[inst].get("Y")
                if output:
                    pending.append(output)
    return sorted(set(hops))


def check_settings(path, design, failures):
    text = open(path).read()
    match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
    if not match:
        failures.add(f"{path} sets no signal routing layers")
    elif (match[1], match[2]) != (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]):
        failures.add(f"signal routing layers {match[1]}-{match[2]}, expected M2-M7")
    used = design["special_layers"] & set(FORBIDDEN_LAYERS)
    if used:
        failures.add(f"supply wiring on {sorted(used)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="the flow's routing settings")
    parser.add_argument("--stitched", action="store_true", help="the scan chains are stitched")
    args = parser.parse_args()
    failures = Failure()
    sizes = read_lef_sizes()
    design = read_def(args.def_file)
    core = check_outline(design, failures)
    check_utilization(design, sizes, core, failures)
    boxes = check_macros(design, sizes, core, failures)
    check_keepouts(design, sizes, boxes, failures)
    check_pins(design, failures)
    check_chains(design, failures, args.stitched)
    check_settings(args.settings, design, failures)
    for line in failures:
        print(f"FAIL: {line}")
    print("FLOORPLAN CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
