#!/usr/bin/env python3
"""Draw a placed engine's outline, macros and global-route congestion markers as a PNG."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARKER = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|FIRM|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    sys.exit(f"congestion_map: {message}")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            match = re.match(r"^MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("congestion")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the macros to draw")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    text = open(arguments.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        fail(f"no units or die area in {arguments.def_path}")
    scale = int(units.group(1))
    points = [db.DPoint(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        points = [points[0], db.DPoint(points[1].x, points[0].y), points[1], db.DPoint(points[0].x, points[1].y)]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    markers = layout.layer(3, 0)
    top.shapes(outline).insert(db.DPolygon(points))

    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    drawn = 0
    for line in section.split(";"):
        match = COMPONENT.match(line.strip("\n"))
        if not match or match.group(2) not in sizes:
            continue
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        top.shapes(macros).insert(db.DBox(x, y, x + width, y + height))
        drawn += 1
    if not drawn:
        fail(f"no macros of {sorted(sizes)} in {arguments.def_path}")

    count = 0
    for line in open(arguments.congestion):
        match = MARKER.search(line)
        if match:
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            top.shapes(markers).insert(db.DBox(x1 - 1.5, y1 - 1.5, x2 + 1.5, y2 + 1.5))
            count += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "map"
    for layer, frame, fill, pattern in ((outline, 0x000000, 0xffffff, 1), (macros, 0x505050, 0xc8c8c8, 0),
                                        (markers, 0xd00000, 0xff2020, 0)):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.png, arguments.width, height)
    print(f"congestion_map: {drawn} macros, {count} overflowed gcells in {arguments.png}")


if __name__ == "__main__":
    main()
