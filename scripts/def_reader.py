import glob
import os
import re


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    with open(path) as handle:
        return handle.read()


def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise Unreadable(f"the DEF has no {name} section")
    return int(match[1]), match[2]


def units(text):
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise Unreadable("the DEF has no UNITS DISTANCE MICRONS line")
    return int(match[1])


# COMPONENTS
# Each statement must be a name, a master and known options, and their
# number must match the section's count.
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
OPTION = re.compile(r"\+\s*(SOURCE\s+\w+|WEIGHT\s+\d+|UNPLACED|REGION\s+\S+|HALO(\s+SOFT)?(\s+-?\d+){4}|"
                    r"ROUTEHALO\s+\d+\s+\S+\s+\S+|EEQMASTER\s+\S+|GENERATE\s+\S+(\s+\S+)?|MASKSHIFT\s+\d+)")


def components(text):
    count, body = section(text, "COMPONENTS")
    result = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", statement)
        if not head:
            raise Unreadable(f"unparsed COMPONENTS statement: {statement[:120]}")
        name, master, rest = head.groups()
        placement = PLACEMENT.search(rest)
        leftover = OPTION.sub("", PLACEMENT.sub("", rest)).strip()
        if leftover:
            raise Unreadable(f"unparsed text in component {name}: {leftover[:120]}")
        place = (int(placement[2]), int(placement[3]), placement[4]) if placement else None
        result.append((name, master, place))
    if len(result) != count:
        raise Unreadable(f"COMPONENTS declares {count} entries, {len(result)} were read")
    return result


def core_box(text):
    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise Unreadable("the DEF has no ROW lines")
    scale = units(text)
    boxes = []
    for x, y, across, up, step_x, step_y in rows:
        x, y, across, up, step_x, step_y = map(int, (x, y, across, up, step_x, step_y))
        boxes.append((x, y, x + across * step_x if across > 1 else x + step_x, y + up * step_y if up > 1 else y))
    heights = sorted({box[1] for box in boxes})
    gaps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
    if not gaps:
        raise Unreadable("the row height cannot be found from a single row")
    site_height = min(gaps)
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[1] for box in boxes) + site_height
    return x0 / scale, y0 / scale, x1 / scale, y1 / scale


# LEF MACROS
def lef_macros(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                raise Unreadable(f"LEF macro {name} in {path} has no CLASS or SIZE")
            macros[name] = (kind[1], float(size[1]), float(size[2]))
    return macros


def platform_lefs(platform_dir):
    paths = sorted(glob.glob(os.path.join(platform_dir, "lef", "*.lef")))
    cells = [path for path in paths if "tech" not in os.path.basename(path)]
    if not cells:
        raise Unreadable(f"no cell LEF under {platform_dir}/lef")
    return cells
