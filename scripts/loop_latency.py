#!/usr/bin/env python3
import argparse
import heapq
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import Unreadable  # noqa: E402
from netlist_reader import lef_pin_directions, platform_cell_lefs, read_netlist  # noqa: E402

LIMIT_CYCLES = 12
SOURCES = re.compile(r"^(adc_sample[01]\[\d+\]|adc_read_gate)$")
TARGETS = re.compile(r"^phy_phase\[\d+\]$")

# Times count half cycles: core edge k is time 2k, the falling edge after it
# 2k + 1. A pin value set up before edge 1 starts at time 0.
RISING = re.compile(r"^(SDFH|DFFH|DFFASRH)")
FALLING = re.compile(r"^(SDFL|DFFL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO_DATA_OUTPUT = re.compile(r"^rd_out")


def next_edge(time, falling):
    # The first active edge strictly after the data arrives.
    edge = time + 1
    if (edge % 2 == 1) != falling:
        edge += 1
    return edge


def build_graph(instances, directions):
    fanout = {}
    stages = 0
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise Unreadable(f"instance {name} has master {master}, which no LEF defines")
        cell = directions[master]
        unknown = [pin for pin in pins if pin not in cell]
        if unknown:
            raise Unreadable(f"instance {name} ({master}) connects pins {unknown} that its LEF lacks")
        inputs = [pin for pin in pins if cell[pin] == "INPUT"]
        outputs = [pin for pin in pins if cell[pin] != "INPUT"]
        if CLOCK_GATE.match(master):
            continue
        if RISING.match(master) or FALLING.match(master):
            # Only the functional data pin counts: scan enable is low in use.
            if "D" not in pins:
                continue
            kind = "falling" if FALLING.match(master) else "rising"
            for output in outputs:
                fanout.setdefault(pins["D"], []).append((pins[output], kind, name))
            stages += 1
            continue
        if master == "fakeram_256x128":
            # The macro registers its inputs at the rising edge of its clock.
            for pin in inputs:
                if pin == "clk":
                    continue
                for output in outputs:
                    if MACRO_DATA_OUTPUT.match(output):
                        fanout.setdefault(pins[pin], []).append((pins[output], "rising", name))
            stages += 1
            continue
        if re.match(r"^(DHL|DLL)", master):
            raise Unreadable(f"latch {name} ({master}) is not counted by this check")
        for pin in inputs:
            for output in outputs:
                fanout.setdefault(pins[pin], []).append((pins[output], None, name))
    return fanout, stages


def shortest(fanout, starts):
    best = {net: 0 for net in starts}
    previous = {}
    queue = [(0, net) for net in starts]
    heapq.heapify(queue)
    while queue:
        time, net = heapq.heappop(queue)
        if time > best.get(net, time):
            continue
        for target, kind, instance in fanout.get(net, []):
            arrival = time if kind is None else next_edge(time, kind == "falling")
            if arrival < best.get(target, arrival + 1):
                best[target] = arrival
                previous[target] = (net, kind, instance)
                heapq.heappush(queue, (arrival, target))
    return best, previous


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist, structural Verilog (.v) or DEF")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "build/platform/asap7_7m"))
    args = parser.parse_args()
    try:
        directions = lef_pin_directions(platform_cell_lefs(args.platform))
        ports, instances = read_netlist(args.netlist)
        fanout, stages = build_graph(instances, directions)
        sources = {name: net for name, (direction, net) in ports.items() if SOURCES.match(name) and direction == "input"}
        targets = {name: net for name, (direction, net) in ports.items() if TARGETS.match(name) and direction == "output"}
        if len(sources) != 13 or len(targets) != 8:
            raise Unreadable(f"found {len(sources)} of 13 ADC inputs and {len(targets)} of 8 phy_phase outputs")
    except Unreadable as error:
        print(f"FAIL: {error}")
        print("LOOP LATENCY CHECK FAIL")
        return 1

    print(f"{args.netlist}: {len(instances)} instances, {stages} registers and macros")
    best, previous = shortest(fanout, set(sources.values()))
    reached = {name: best[net] for name, net in targets.items() if net in best}
    if len(reached) != len(targets):
        missing = sorted(set(targets) - set(reached))
        print(f"FAIL: no path from the ADC inputs reaches {', '.join(missing)}")
        print("LOOP LATENCY CHECK FAIL")
        return 1
    for name in sorted(reached, key=lambda item: int(re.search(r"\d+", item.split("[")[1])[0])):
        print(f"  {name}: edge {reached[name] / 2:g}")

    # The path to the earliest output, one line a register stage.
    first = min(reached, key=reached.get)
    net = targets[first]
    path = []
    while net in previous:
        net, kind, instance = previous[net]
        if kind is not None:
            path.append((kind, instance))
    edges = reached[first] / 2
    print(f"fewest stages: {first} moves at edge {edges:g} after a pin captured at edge 1"
          f" ({len(path)} registers on the path)")
    for kind, instance in reversed(path):
        print(f"    {kind:7s} {instance}")
    print(f"loop latency {edges:g} core cycles (limit {LIMIT_CYCLES})")
    if edges > LIMIT_CYCLES:
        print(f"FAIL: loop latency {edges:g} cycles exceeds {LIMIT_CYCLES}")
        print("LOOP LATENCY CHECK FAIL")
        return 1
    print("LOOP LATENCY CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
