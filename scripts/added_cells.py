#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from collections import Counter

# CELL CLASSES
# Names that the layout gives to the cells it adds, first match wins. Spare cells are a class of
# their own, so that no repair count holds them.
CLASSES = [
    ("spare cells", re.compile(r"^spare_")),
    ("hold buffers", re.compile(r"^hold(\d|_port_|_fork_)")),
    ("timing repair buffers", re.compile(r"^rebuffer\d")),
    ("clock tree", re.compile(r"^clk(buf|load)")),
    ("port buffers", re.compile(r"^(input|output|port_)")),
    ("macro input buffers", re.compile(r"\.u_macro_\d+$")),
    ("slew, load and length repair", re.compile(r"^(max_length|load_slew|split|wire)\d")),
    ("resized or remapped", re.compile(r"^remap\d")),
]
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(")
NEAR_UM = 15.0


def instances(path):
    names = {}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                names[match.group(2).lstrip("\\")] = match.group(1)
    if not names:
        sys.exit(f"added_cells: no standard cell in {path}")
    return names


def lef_sizes(lef_paths):
    sizes = {}
    blocks = set()
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 2 and fields[0] == "CLASS" and fields[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes, blocks


# The kit's cell LEFs, where no --lef gives standard cells.
def platform_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    paths = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"added_cells: no cell LEF at {path}; set PLATFORM_DIR or pass --lef")
    return paths


def area(names, cells, sizes):
    total = 0.0
    for name in names:
        cell = cells[name]
        if cell not in sizes:
            sys.exit(f"added_cells: no size for cell {cell} ({name}) in the LEFs")
        width, height = sizes[cell]
        total += width * height
    return total


def placements(def_path):
    units = None
    places = {}
    text = open(def_path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"added_cells: no UNITS line in {def_path}")
    units = float(match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"added_cells: no COMPONENTS in {def_path}")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
    return places


def distance_to_box(x, y, box):
    x0, y0, x1, y1 = box
    dx = max(x0 - x, 0.0, x - x1)
    dy = max(y0 - y, 0.0, y - y1)
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="the synthesized netlist")
    parser.add_argument("--final", required=True, help="the final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros")
    arguments = parser.parse_args()

    synthesized = instances(arguments.synth)
    final = instances(arguments.final)
    added = [name for name in final if name not in synthesized]
    removed = [name for name in synthesized if name not in final]

    sizes, blocks = lef_sizes(arguments.lef)
    if not any(master not in blocks for master in sizes):
        sizes.update(lef_sizes(platform_lefs())[0])

    members = {label: [] for label, _ in CLASSES + [("other", None)]}
    for name in added:
        for label, pattern in CLASSES:
            if pattern.search(name):
                members[label].append(name)
                break
        else:
            members["other"].append(name)

    print(f"synthesized cells {len(synthesized)} area {area(synthesized, synthesized, sizes):.2f} um2")
    print(f"final cells {len(final)} area {area(final, final, sizes):.2f} um2")
    print(f"removed or renamed {len(removed)} area {area(removed, synthesized, sizes):.2f} um2")
    for label, names in members.items():
        print(f"added {label} {len(names)} area {area(names, final, sizes):.2f} um2")

    # HOLD BUFFERS BY PLACE
    places = placements(arguments.def_path)
    boxes = {}
    for name, (master, x, y, orient) in places.items():
        if master in blocks:
            width, height = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            boxes[name] = (master, (x, y, x + width, y + height))
    if blocks and not boxes:
        sys.exit("added_cells: no macro of the LEFs is placed in the DEF")

    where = Counter()
    where_area = Counter()
    for name in members["hold buffers"]:
        if name not in places:
            sys.exit(f"added_cells: hold buffer {name} is not placed in the DEF")
        _, x, y, _ = places[name]
        nearest = min(boxes.items(), key=lambda item: distance_to_box(x, y, item[1][1]), default=None)
        if nearest and distance_to_box(x, y, nearest[1][1]) <= NEAR_UM:
            label = f"within {NEAR_UM:.0f} um of {nearest[1][0]}"
        else:
            label = "elsewhere"
        where[label] += 1
        where_area[label] += area([name], final, sizes)
    for label, count in sorted(where.items(), key=lambda item: -item[1]):
        print(f"hold buffers {label} {count} area {where_area[label]:.2f} um2")


if __name__ == "__main__":
    main()
