#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import Unreadable  # noqa: E402
from netlist_reader import lef_pin_directions, platform_cell_lefs, read_verilog  # noqa: E402

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF([HL])x")
REPEATER = re.compile(r"^(BUF|HB\d|INV)")
# The kit's simulation models cover the regular threshold voltage only, and
# the other two flavours have the same function.
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")

# Times count cycles from the rising edge at which a bit is driven. The bench
# drives scan_in a quarter cycle after that edge and samples scan_out just
# before each rising edge.
DRIVE_TIME = 0.25


def loads_of(instances, directions):
    loads = {}
    for name, (master, pins) in instances.items():
        cell = directions.get(master)
        if cell is None:
            raise Unreadable(f"instance {name} has master {master}, which no LEF defines")
        for pin, net in pins.items():
            if cell.get(pin) == "INPUT":
                loads.setdefault(net, []).append((name, pin))
    return loads


def output_net(instances, directions, name):
    master, pins = instances[name]
    outputs = [net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"]
    if len(outputs) != 1:
        raise Unreadable(f"{name} ({master}) has {len(outputs)} connected outputs")
    return outputs[0]


def next_stage(net, loads, instances, directions, end_net):
    # Follows buffers and inverters from a net to the next SI pin or to the
    # chain's scan_out, and counts the inversions on the way.
    frontier = [(net, 0, [])]
    found = []
    for _ in range(16):
        following = []
        for current, inversions, repeaters in frontier:
            if current == end_net:
                found.append((None, inversions, repeaters))
            for instance, pin in loads.get(current, []):
                master = instances[instance][0]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append((instance, inversions, repeaters))
                elif REPEATER.match(master):
                    step = 1 if master.startswith("INV") else 0
                    following.append((output_net(instances, directions, instance), inversions + step, repeaters + [instance]))
        if found:
            break
        frontier = following
    if len(found) != 1:
        places = ", ".join(str(item[0]) for item in found) or "nothing"
        raise Unreadable(f"net {net} leads to {len(found)} chain stages ({places}), expected one")
    return found[0]


def trace(ports, instances, directions):
    loads = loads_of(instances, directions)
    chains = []
    seen = set()
    for index in range(CHAINS):
        start = ports.get(f"scan_in[{index}]")
        end = ports.get(f"scan_out[{index}]")
        if not start or not end or start[0] != "input" or end[0] != "output":
            raise Unreadable(f"the netlist lacks scan_in[{index}] or scan_out[{index}]")
        net, end_net = start[1], end[1]
        stages = []
        inversions = 0
        while True:
            flop, step, _ = next_stage(net, loads, instances, directions, end_net)
            inversions += step
            if flop is None:
                break
            if flop in seen:
                raise Unreadable(f"chain {index} reaches {flop} a second time")
            seen.add(flop)
            master, pins = instances[flop]
            edge = SCAN_FLOP.match(master)[1]
            if "QN" in pins:
                inversions += 1
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                raise Unreadable(f"scan flop {flop} drives nothing")
            stages.append("falling" if edge == "L" else "rising")
        chains.append((stages, inversions % 2 == 1))
    flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
    unchained = [name for name in flops if name not in seen]
    if unchained:
        raise Unreadable(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    return chains


def delay_cycles(stages):
    # Each flop captures at its first active edge after the bit reaches it.
    time = DRIVE_TIME
    for kind in stages:
        offset = 0.0 if kind == "rising" else 0.5
        time = math.floor(time - offset) + 1 + offset
    return math.floor(time) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for the expectations and the netlist copy")
    parser.add_argument("--expect-from", help="take the expectations from this netlist instead")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "build/platform/asap7_7m"))
    args = parser.parse_args()
    try:
        directions = lef_pin_directions(platform_cell_lefs(args.platform))
        reference = args.expect_from or args.netlist
        ports, instances = read_verilog(reference)
        chains = trace(ports, instances, directions)
        with open(args.netlist) as handle:
            text = handle.read()
    except (Unreadable, OSError) as error:
        print(f"FAIL: {error}")
        print("SCAN CHAIN TRACE FAIL")
        return 1

    os.makedirs(args.out, exist_ok=True)
    delays = [delay_cycles(stages) for stages, _ in chains]
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"// Written by scripts/scan_chains.py from {reference}.\n")
        handle.write(f"localparam int CHAINS = {CHAINS};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(s)) for s, _ in chains) + "};\n")
        handle.write("localparam int CHAIN_DELAY [CHAINS] = '{" + ", ".join(map(str, delays)) + "};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(int(i)) for _, i in chains) + "};\n")
        handle.write(f"localparam int LONGEST_DELAY = {max(delays)};\n")
    with open(os.path.join(args.out, "netlist.v"), "w") as handle:
        handle.write(VT_SUFFIX.sub("_ASAP7_75t_R", text))
    print(f"{reference}: {sum(len(s) for s, _ in chains)} scan flops in {CHAINS} chains")
    for index, ((stages, inverts), delay) in enumerate(zip(chains, delays)):
        falling = stages.count("falling")
        print(f"  chain {index}: {len(stages)} flops ({falling} on the falling edge), "
              f"out {delay} cycles after in, {'inverted' if inverts else 'not inverted'}")
    print("SCAN CHAIN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
