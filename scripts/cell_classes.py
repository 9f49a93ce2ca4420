#!/usr/bin/env python3

import glob
import os
import re
import sys

# CLASSES
# Checked in order: the first rule that matches a cell's name or master gives its class.
RULES = [
    ("macro", "master", r"^fake"),
    ("fill", "master", r"^(FILLER|DECAP)"),
    ("tap", "master", r"^TAPCELL"),
    ("spare tie", "name", r"^spare_tie_"),
    ("spare", "name", r"^spare_"),
    ("clock gate", "master", r"^ICG"),
    ("clock buffer", "name", r"^(clkbuf|clkload)"),
    ("hold buffer", "name", r"^hold\d"),
    ("repair buffer", "name", r"^(rebuffer|split|load_slew|max_cap|max_length|wire)\d"),
    ("port buffer", "name", r"^(input|output)\d"),
    ("flop", "master", r"^(DFF|SDF)"),
    ("logic", "master", r""),
]


def master_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = float(match.group(1)) * float(match.group(2))
    return sizes


def components(def_path):
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    yield match.group(1), match.group(2)
    raise SystemExit(f"cell_classes: {def_path} has no complete COMPONENTS section")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: cell_classes.py LAYOUT.def")
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = master_sizes(lef_dir)
    counts = {name: 0 for name, _, _ in RULES}
    areas = {name: 0.0 for name, _, _ in RULES}
    for name, master in components(sys.argv[1]):
        if master not in sizes:
            raise SystemExit(f"cell_classes: no size for master {master} of {name}")
        for label, field, pattern in RULES:
            if re.search(pattern, name if field == "name" else master):
                counts[label] += 1
                areas[label] += sizes[master]
                break
    if not counts["flop"]:
        raise SystemExit("cell_classes: no flops found")
    print(f"{'class':<14} {'cells':>8} {'area_um2':>10}")
    for label, _, _ in RULES:
        print(f"{label:<14} {counts[label]:>8} {areas[label]:>10.1f}")


main()
