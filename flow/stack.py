#!/usr/bin/env python3
"""Derive the seven-metal ASAP7 platform from the installed kit."""

import argparse
import os
import re
import shutil
from pathlib import Path

CUT_ROUTING = {"M8", "M9", "Pad"}
CUT_VIAS = {"V7", "V8", "V9"}
TOP_LEVEL = 7

VT_ORDER = ["LVT", "RVT", "SLVT"]
VT_TAG = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
LIB_FAMILIES = [
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SIMPLE", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
]
CORNERS = ["SS", "TT", "FF"]
MACROS = ["fakeram_256x128"]


# TECHNOLOGY LEF

def split_lef(text):
    """Split a LEF into top-level statements, keeping their text."""
    pattern = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+).*?^END\s+\2\s*$\n?", re.M | re.S)
    pieces = []
    position = 0
    for match in pattern.finditer(text):
        pieces.append(("text", None, text[position:match.start()]))
        pieces.append((match.group(1), match.group(2), match.group(0)))
        position = match.end()
    pieces.append(("text", None, text[position:]))
    return pieces


def used_layers(block):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", block, re.M))


def cut_tech_lef(source, target):
    removed = CUT_ROUTING | CUT_VIAS
    kept = []
    dropped = []
    for kind, name, block in split_lef(source.read_text()):
        if kind == "LAYER" and name in removed:
            dropped.append(name)
            continue
        if kind in ("VIA", "VIARULE") and used_layers(block) & removed:
            dropped.append(name)
            continue
        kept.append(block)
    target.write_text("".join(kept))
    return dropped


# LAYER RESISTANCE
# The kit's technology LEF states no resistance, so each kept layer takes the
# kit's own RC data (setRC.tcl): ohms a micron times the minimum width gives
# ohms a square, and a via's figure is ohms a cut. The power-grid analysis
# reads these from the derived LEF.

def add_resistance(tech_lef, set_rc):
    ohms = {}
    for line in set_rc.read_text().splitlines():
        match = re.search(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            ohms[match.group(2)] = (match.group(1), float(match.group(3)) * 1000.0)
    pieces = []
    for kind, name, block in split_lef(tech_lef.read_text()):
        if kind == "LAYER" and name in ohms:
            kind_of_rc, value = ohms[name]
            if kind_of_rc == "layer":
                width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block, re.M).group(1))
                line = f"  RESISTANCE RPERSQ {value * width:.4f} ;\n"
            else:
                line = f"  RESISTANCE {value:.4f} ;\n"
            block = re.sub(r"(^\s*TYPE\s+\w+\s*;\s*\n)", lambda found: found.group(1) + line, block, count=1, flags=re.M)
        pieces.append(block)
    tech_lef.write_text("".join(pieces))


# RC DATA

def cut_set_rc(source, target):
    lines = []
    for line in source.read_text().splitlines():
        match = re.search(r"-(layer|via)\s+(\S+)", line)
        if match and match.group(2) in CUT_ROUTING | CUT_VIAS:
            continue
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")


def cut_rcx_rules(source, target):
    """Keep the extraction tables of M1 to M7 and shape M7 as the top level."""
    text = source.read_text()
    head, _, body = text.partition("\nMetal 1 RESOVER\n")
    body = "Metal 1 RESOVER\n" + body
    tail_marker = "END DensityModel"
    body, _, tail = body.partition(tail_marker)
    head = re.sub(r"LayerCount\s+\d+", f"LayerCount {TOP_LEVEL}", head)

    blocks = re.split(r"\n(?=Metal \d+ )", body.strip("\n"))
    output = []
    for block in blocks:
        header = block.splitlines()[0].split()
        level = int(header[1])
        if level > TOP_LEVEL:
            continue
        kind = header[2]
        numbers = [int(word) for word in header[3:] if word.isdigit()]
        section = len(header) == 3
        if section and level == TOP_LEVEL and kind == "OVERUNDER":
            continue
        if section and level == TOP_LEVEL and kind in ("UNDER", "DIAGUNDER"):
            output.append(f"Metal {level} {kind}\nWIDTH Table 0 entries: \n")
            continue
        if not section:
            if kind in ("UNDER", "DIAGUNDER") and numbers[0] > TOP_LEVEL:
                continue
            if kind == "OVER" and "UNDER" in header and numbers[-1] > TOP_LEVEL:
                continue
        output.append(block.rstrip("\n") + "\n")
    target.write_text(head + "\n" + "\n".join(output) + "\n" + tail_marker + tail)


# ROUTER LAYERS AND TRACKS

def cut_tracks(source, target):
    lines = [line for line in source.read_text().splitlines()
             if not re.match(r"\s*make_tracks\s+(M8|M9|Pad)\b", line)]
    target.write_text("\n".join(lines) + "\n")


def write_route_layers(target):
    target.write_text(
        "set_routing_layers -signal M2-M7 -clock M4-M7\n"
        "set_global_routing_layer_adjustment M2-M7 0.25\n")


# LIBERTY AND LEF LISTS

def liberty_list(kit, corner):
    paths = []
    for vt in VT_ORDER:
        for family, stamp, suffix in LIB_FAMILIES:
            paths.append(kit / "lib" / "NLDM" / f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{stamp}{suffix}")
    paths += [kit / "lib" / "NLDM" / f"{macro}.lib" for macro in MACROS]
    for path in paths:
        if not path.exists():
            raise SystemExit(f"missing Liberty file {path}")
    return paths


def copy_cell_lefs(kit, target):
    copied = []
    for vt in VT_ORDER:
        name = f"asap7sc7p5t_28_{VT_TAG[vt]}_1x_220121a.lef"
        shutil.copyfile(kit / "lef" / name, target / name)
        copied.append(target / name)
    for macro in MACROS:
        shutil.copyfile(kit / "lef" / f"{macro}.lef", target / f"{macro}.lef")
        copied.append(target / f"{macro}.lef")
    return copied


# KLAYOUT

def write_klayout(kit, target, lefs):
    text = (kit / "KLayout" / "asap7.lyt").read_text()
    entries = "".join(f"<lef-files>{path}</lef-files>" for path in lefs)
    text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: entries, text, count=1)
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{target}</base-path>", text)
    (target / "asap7.lyt").write_text(text)
    shutil.copyfile(kit / "KLayout" / "asap7.lyp", target / "asap7.lyp")


# PLATFORM SETTINGS FOR THE FLOW

def tcl_list(paths):
    return " ".join("{" + str(path) + "}" for path in paths)


def write_platform_tcl(target, tech_lef, cell_lefs, liberty):
    lines = [
        f"set platform_dir {{{target}}}",
        f"set tech_lef {{{tech_lef}}}",
        f"set cell_lefs [list {tcl_list(cell_lefs)}]",
    ]
    for corner, paths in liberty.items():
        lines.append(f"set liberty({corner}) [list {tcl_list(paths)}]")
    lines += [
        f"set rc_tcl {{{target / 'setRC.tcl'}}}",
        f"set rcx_rules {{{target / 'rcx_patterns.rules'}}}",
        f"set tracks_tcl {{{target / 'make_tracks.tcl'}}}",
        f"set route_tcl {{{target / 'route_layers.tcl'}}}",
        "set site asap7sc7p5t",
        "set tap_cell TAPCELL_ASAP7_75t_R",
        "set min_route_layer M2",
        "set max_route_layer M7",
    ]
    (target / "platform.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    kit = Path(arguments.kit)
    target = Path(arguments.out).resolve()
    if target.exists():
        shutil.rmtree(target)
    (target / "lef").mkdir(parents=True)
    (target / "lib").mkdir()

    tech_lef = target / "lef" / "asap7_tech_7m.lef"
    dropped = cut_tech_lef(kit / "lef" / "asap7_tech_1x_201209.lef", tech_lef)
    cut_set_rc(kit / "setRC.tcl", target / "setRC.tcl")
    add_resistance(tech_lef, target / "setRC.tcl")
    cut_rcx_rules(kit / "rcx_patterns.rules", target / "rcx_patterns.rules")
    cut_tracks(kit / "openRoad" / "make_tracks.tcl", target / "make_tracks.tcl")
    write_route_layers(target / "route_layers.tcl")

    cell_lefs = copy_cell_lefs(kit, target / "lef")
    liberty = {}
    for corner in CORNERS:
        liberty[corner] = liberty_list(kit, corner)
        (target / "lib" / f"{corner}.list").write_text("".join(f"{path}\n" for path in liberty[corner]))
    write_klayout(kit, target, [tech_lef] + cell_lefs)
    write_platform_tcl(target, tech_lef, cell_lefs, liberty)

    print(f"platform written to {target}")
    print(f"removed from the technology LEF: {' '.join(dropped)}")


if __name__ == "__main__":
    main()
