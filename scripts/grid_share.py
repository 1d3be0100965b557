#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import Unreadable, core_box, read_text, section, units  # noqa: E402

LIMITS_PCT = {"M6": 20.0, "M7": 30.0}
WINDOW_UM = 20.0


# TECHNOLOGY
def read_layer_rules(path, names):
    text = read_text(path)
    rules = {}
    for name in names:
        body = re.search(rf"^LAYER\s+{name}\s*$(.*?)^END\s+{name}\b", text, re.M | re.S)
        if not body:
            raise Unreadable(f"{path} has no layer {name}")
        body = body[1]
        direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)(\s+[\d.]+)?\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if not (direction and pitch and width and spacing):
            raise Unreadable(f"layer {name} lacks DIRECTION, PITCH, WIDTH or SPACING in {path}")
        table = []
        match = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.M | re.S)
        if match:
            lengths = [float(value) for value in match[1].split()]
            for row in re.findall(r"WIDTH\s+([\d.\s]+)", match[2]):
                values = [float(value) for value in row.split()]
                if len(values) != len(lengths) + 1:
                    raise Unreadable(f"layer {name}: spacing table row '{row.strip()}' does not match its lengths")
                table.append((values[0], values[1:]))
        rules[name] = dict(horizontal=direction[1] == "HORIZONTAL", pitch=float(pitch[1]), width=float(width[1]),
                           spacing=float(spacing[1]), lengths=lengths if match else [], table=table)
    return rules


def required_spacing(rule, width, length):
    # The spacing to a track wire follows the wider of the two, and the table
    # row applies to wires wider than its width.
    spacing = rule["spacing"]
    wider = max(width, rule["width"])
    for row_width, values in rule["table"]:
        if wider > row_width or row_width == 0.0:
            column = max([index for index, value in enumerate(rule["lengths"]) if length > value or value == 0.0] or [0])
            spacing = max(rule["spacing"], values[column])
    return spacing


def read_tech_vias(path):
    text = read_text(path)
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)(?:\s+DEFAULT)?\s*$(.*?)^END\s+\1\b", text, re.M | re.S | re.I):
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", body):
            for rect in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", rects):
                x0, y0, x1, y1 = map(float, rect)
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        vias[name] = shapes
    return vias


# DEF VIAS
def read_def_vias(text, scale):
    try:
        _, body = section(text, "VIAS")
    except Unreadable:
        return {}
    vias = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = re.match(r"^-\s+(\S+)\s*(.*)$", statement)
        if not head:
            raise Unreadable(f"unparsed VIAS statement: {statement[:120]}")
        name, rest = head.groups()
        shapes = []
        if "VIARULE" in rest:
            fields = dict(re.findall(r"\+\s*(\w+)\s+([^+]*)", rest))
            needed = ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")
            unknown = set(fields) - set(needed) - {"ROWCOL", "ORIGIN", "OFFSET", "PATTERN"}
            if any(key not in fields for key in needed) or unknown:
                raise Unreadable(f"unparsed generated via {name}: {rest[:120]}")
            cut_x, cut_y = map(int, fields["CUTSIZE"].split())
            bottom, _, top = fields["LAYERS"].split()
            space_x, space_y = map(int, fields["CUTSPACING"].split())
            enclosure = list(map(int, fields["ENCLOSURE"].split()))
            rows, columns = map(int, fields.get("ROWCOL", "1 1").split())
            origin = list(map(int, fields.get("ORIGIN", "0 0").split()))
            offset = list(map(int, fields.get("OFFSET", "0 0 0 0").split()))
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                half_x = span_x / 2 + enclose_x
                half_y = span_y / 2 + enclose_y
                center_x = origin[0] + shift_x
                center_y = origin[1] + shift_y
                shapes.append((layer, (center_x - half_x) / scale, (center_y - half_y) / scale,
                               (center_x + half_x) / scale, (center_y + half_y) / scale))
        else:
            rects = re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            leftover = re.sub(r"\+\s*RECT\s+\S+\s*\([^)]*\)\s*\([^)]*\)", "", rest).strip()
            if leftover:
                raise Unreadable(f"unparsed via {name}: {leftover[:120]}")
            for layer, x0, y0, x1, y1 in rects:
                x0, y0, x1, y1 = (int(value) / scale for value in (x0, y0, x1, y1))
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        vias[name] = shapes
    return vias


# SPECIALNETS
# Each net is read token by token. Wires are paths of a width between points
# (no end extension in special wiring), or vias placed at a point.
SKIPPED_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "VOLTAGE": 1, "PATTERN": 1, "ESTCAP": 1, "ORIGINAL": 1,
                   "FIXEDBUMP": 0}


def read_supply_shapes(text, scale, vias, layers):
    count, body = section(text, "SPECIALNETS")
    statements = [" ".join(statement.split()) for statement in body.split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != count:
        raise Unreadable(f"SPECIALNETS declares {count} nets, {len(statements)} were read")
    shapes = []
    for statement in statements:
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if tokens[:1] != ["-"] or len(tokens) < 2:
            raise Unreadable(f"unparsed SPECIALNETS statement: {statement[:120]}")
        net = tokens[1]
        position = 2
        while position < len(tokens) and tokens[position] == "(":
            end = tokens.index(")", position)
            position = end + 1
        while position < len(tokens):
            if tokens[position] != "+":
                raise Unreadable(f"net {net}: unparsed text at '{' '.join(tokens[position:position + 8])}'")
            keyword = tokens[position + 1]
            position += 2
            if keyword in SKIPPED_OPTIONS:
                position += SKIPPED_OPTIONS[keyword]
            elif keyword == "PROPERTY":
                position += 2
            elif keyword in ("ROUTED", "FIXED", "COVER"):
                position = read_wiring(tokens, position, net, scale, vias, layers, shapes)
            elif keyword in ("RECT", "POLYGON"):
                layer = tokens[position]
                position += 1
                points = []
                while position < len(tokens) and tokens[position] == "(":
                    points.append((int(tokens[position + 1]) / scale, int(tokens[position + 2]) / scale))
                    position += 4
                if len(points) < 2:
                    raise Unreadable(f"net {net}: {keyword} on {layer} without points")
                if layer in layers:
                    # A polygon counts by its bounding box.
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            else:
                raise Unreadable(f"net {net}: unknown option + {keyword}")
    return shapes


def read_wiring(tokens, position, net, scale, vias, layers, shapes):
    def expect_number(index):
        try:
            return int(tokens[index])
        except (IndexError, ValueError):
            raise Unreadable(f"net {net}: expected a number at '{' '.join(tokens[index:index + 8])}'")

    while True:
        layer = tokens[position]
        width = expect_number(position + 1) / scale
        position += 2
        while tokens[position] == "+":
            keyword = tokens[position + 1]
            if keyword == "SHAPE" or keyword == "STYLE" or keyword == "MASK":
                position += 3
            else:
                break
        previous = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if len(values) not in (2, 3):
                    raise Unreadable(f"net {net}: unparsed point ( {' '.join(values)} )")
                x = previous[0] if values[0] == "*" else int(values[0]) / scale
                y = previous[1] if values[1] == "*" else int(values[1]) / scale
                if previous is not None and layer in layers:
                    half = width / 2
                    shapes.append((layer, min(previous[0], x) - (half if previous[0] == x else 0),
                                   min(previous[1], y) - (half if previous[1] == y else 0),
                                   max(previous[0], x) + (half if previous[0] == x else 0),
                                   max(previous[1], y) + (half if previous[1] == y else 0)))
                previous = (x, y)
                position = end + 1
            elif token in ("NEW", "+", ) or token == ";":
                break
            elif token == "DO":
                raise Unreadable(f"net {net}: via arrays (DO) are not read")
            else:
                if token not in vias:
                    raise Unreadable(f"net {net}: via {token} is defined neither in the DEF nor in the technology LEF")
                if previous is None:
                    raise Unreadable(f"net {net}: via {token} without a point")
                for via_layer, x0, y0, x1, y1 in vias[token]:
                    if via_layer in layers:
                        shapes.append((via_layer, previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1))
                position += 1
                if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if tokens[position] != "N":
                        raise Unreadable(f"net {net}: rotated via {token} is not read")
                    position += 1
        if position < len(tokens) and tokens[position] == "NEW":
            position += 1
            continue
        return position


# TRACKS
def read_tracks(text, scale, layer, horizontal):
    axis = "Y" if horizontal else "X"
    match = re.search(rf"^\s*TRACKS\s+{axis}\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+{layer}\s*;", text, re.M)
    if not match:
        raise Unreadable(f"the DEF has no TRACKS {axis} line for {layer}")
    start, number, step = int(match[1]), int(match[2]), int(match[3])
    return [(start + index * step) / scale for index in range(number)], step / scale


def merged_length(intervals):
    total = 0.0
    end = None
    start = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            if end is not None:
                total += end - start
            start, end = low, high
        else:
            end = max(end, high)
    if end is not None:
        total += end - start
    return total


def layer_share(layer, rule, tracks, shapes, core, use_table):
    x0, y0, x1, y1 = core
    horizontal = rule["horizontal"]
    low_edge, high_edge = (y0, y1) if horizontal else (x0, x1)
    along_low, along_high = (x0, x1) if horizontal else (y0, y1)
    tracks = [track for track in tracks if low_edge <= track <= high_edge]
    if not tracks:
        raise Unreadable(f"no {layer} track lies in the core")
    blocked = [[] for _ in tracks]
    for _, sx0, sy0, sx1, sy1 in shapes:
        cross_low, cross_high = (sy0, sy1) if horizontal else (sx0, sx1)
        start, end = (sx0, sx1) if horizontal else (sy0, sy1)
        start, end = max(start, along_low), min(end, along_high)
        if end <= start:
            continue
        width = min(sx1 - sx0, sy1 - sy0)
        spacing = required_spacing(rule, width, end - start) if use_table else rule["spacing"]
        reach = spacing + rule["width"] / 2
        first = bisect.bisect_right(tracks, cross_low - reach + 1e-9)
        last = bisect.bisect_left(tracks, cross_high + reach - 1e-9)
        for index in range(first, last):
            blocked[index].append((start, end))
    length = along_high - along_low
    taken = [merged_length(intervals) / length for intervals in blocked]
    whole = 100.0 * sum(taken) / len(tracks)
    pitch = tracks[1] - tracks[0] if len(tracks) > 1 else rule["pitch"]
    per_window = max(1, int(round(WINDOW_UM / pitch)))
    prefix = [0.0]
    for value in taken:
        prefix.append(prefix[-1] + value)
    worst, worst_at = 0.0, tracks[0]
    for index in range(0, max(1, len(tracks) - per_window + 1)):
        stop = min(len(tracks), index + per_window)
        share = 100.0 * (prefix[stop] - prefix[index]) / (stop - index)
        if share > worst:
            worst, worst_at = share, tracks[index]
    return whole, worst, worst_at, len(tracks), sum(1 for value in taken if value > 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PLATFORM_DIR", "build/platform/asap7_7m"),
                                                          "lef", "asap7_tech_7m.lef"))
    args = parser.parse_args()
    layers = list(LIMITS_PCT)
    failures = []
    try:
        rules = read_layer_rules(args.tech_lef, layers)
        text = read_text(args.def_file)
        scale = units(text)
        core = core_box(text)
        vias = read_tech_vias(args.tech_lef)
        vias.update(read_def_vias(text, scale))
        shapes = read_supply_shapes(text, scale, vias, set(layers))
        results = {}
        for layer in layers:
            rule = rules[layer]
            tracks, step = read_tracks(text, scale, layer, rule["horizontal"])
            if abs(step - rule["pitch"]) > 1e-6:
                raise Unreadable(f"{layer} tracks step {step} um in the DEF, the LEF pitch is {rule['pitch']} um")
            layer_shapes = [shape for shape in shapes if shape[0] == layer]
            if not layer_shapes:
                raise Unreadable(f"the DEF has no supply shape on {layer}")
            results[layer] = (rule, layer_shapes,
                              layer_share(layer, rule, tracks, layer_shapes, core, True),
                              layer_share(layer, rule, tracks, layer_shapes, core, False))
    except Unreadable as error:
        print(f"FAIL: {error}")
        print("GRID SHARE CHECK FAIL")
        return 1

    print(f"{args.def_file}: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, window {WINDOW_UM:.0f} um")
    for layer, (rule, layer_shapes, table, minimum) in results.items():
        whole, worst, worst_at, count, touched = table
        direction = "horizontal" if rule["horizontal"] else "vertical"
        axis = "y" if rule["horizontal"] else "x"
        print(f"{layer} ({direction}, pitch {rule['pitch']} um, spacing {rule['spacing']} um, wide-wire spacing"
              f" {required_spacing(rule, 1.0, 1000.0)} um): {len(layer_shapes)} supply shapes, {touched} of {count} tracks touched")
        print(f"  share {whole:.1f}% of the core, worst window {worst:.1f}% from {axis} = {worst_at:.2f} um"
              f" (limit {LIMITS_PCT[layer]:.0f}%)")
        print(f"  with the minimum spacing only: {minimum[0]:.1f}% of the core, worst window {minimum[1]:.1f}%")
        for name, value in (("core", whole), ("worst window", worst)):
            if value > LIMITS_PCT[layer]:
                failures.append(f"{layer} {name} share {value:.1f}% exceeds {LIMITS_PCT[layer]:.0f}%")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("GRID SHARE CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
