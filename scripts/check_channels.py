#!/usr/bin/env python3
import argparse
import os
import re
import sys

SWAPPED = {"W", "E", "FW", "FE"}


class ParseError(Exception):
    pass


def fail(reason):
    print(f"FAIL channels: {reason}")
    sys.exit(1)


def read(path):
    try:
        with open(path, errors="replace") as source:
            return source.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")


# Sizes of macros and sites in microns, by name.
def lef_sizes(paths):
    macros = {}
    sites = {}
    for path in paths:
        text = read(path)
        for kind, table in (("MACRO", macros), ("SITE", sites)):
            for match in re.finditer(rf"^\s*{kind}\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
                if not size:
                    raise ParseError(f"{path}: {kind.lower()} {match.group(1)} has no SIZE")
                table[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return macros, sites


def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise ParseError(f"no {name} section")
    statements = [item.strip() for item in match.group(2).split(";") if item.strip()]
    if len(statements) != int(match.group(1)):
        raise ParseError(f"{name} says {match.group(1)}, {len(statements)} read")
    return statements


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def inside(box, area):
    return overlap(box[0], box[2], area[0], area[2]) > 0 and overlap(box[1], box[3], area[1], area[3]) > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the tile's macro; repeatable")
    parser.add_argument("--master", default="dsl_tile")
    parser.add_argument("--limit", type=float, default=10.0, help="widest channel in microns")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances expected")
    parser.add_argument("--channels", type=int, help="channels expected, where the floorplan sets their number")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lefs = [os.path.join(platform, "lef/asap7sc7p5t_28_L_1x_220121a.lef")] + arguments.lef

    try:
        macros, sites = lef_sizes(lefs)
        if arguments.master not in macros:
            raise ParseError(f"no LEF gives the size of {arguments.master}")
        text = read(arguments.def_file)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise ParseError("no UNITS DISTANCE MICRONS")
        dbu = float(units.group(1))

        # TILES AND OTHER COMPONENTS
        tiles = {}
        others = []
        for statement in section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            if not match:
                raise ParseError(f"cannot read component '{statement[:60]}'")
            name, master = match.groups()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if master != arguments.master:
                if place:
                    others.append((name, int(place.group(2)) / dbu, int(place.group(3)) / dbu))
                continue
            if not place:
                raise ParseError(f"tile {name} is not placed")
            width, height = macros[master]
            if place.group(4) in SWAPPED:
                width, height = height, width
            x, y = int(place.group(2)) / dbu, int(place.group(3)) / dbu
            tiles[name] = (x, y, x + width, y + height)

        # ROWS
        rows = []
        for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
            site, x, y, orientation, columns, lines, step_x, step_y = match.groups()
            if site not in sites:
                raise ParseError(f"no LEF gives the size of site {site}")
            width, height = sites[site]
            if orientation in SWAPPED:
                width, height = height, width
            x, y = int(x) / dbu, int(y) / dbu
            step_x = int(step_x) / dbu if step_x else width
            step_y = int(step_y) / dbu if step_y else height
            rows.append((x, y, x + (int(columns) - 1) * step_x + width, y + (int(lines) - 1) * step_y + height))
        if len(rows) != len(re.findall(r"^\s*ROW\s", text, re.M)):
            raise ParseError("a ROW line cannot be read")
    except ParseError as error:
        fail(f"{arguments.def_file}: {error}")

    if len(tiles) != arguments.tiles:
        fail(f"{len(tiles)} instances of {arguments.master}, {arguments.tiles} expected")
    names = sorted(tiles)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if inside(tiles[first], tiles[second]):
                fail(f"{first} overlaps {second}")

    # GAPS BETWEEN NEIGHBORS
    # Two tiles are neighbors when their facing edges overlap and no third tile lies between them.
    # A gap over rows holds logic (the hub band) and is not a channel.
    gaps = []
    for first in names:
        for second in names:
            a, b = tiles[first], tiles[second]
            for axis, direction in ((1, "vertical"), (0, "horizontal")):
                across = 1 - axis
                if b[axis] < a[axis + 2] or overlap(a[across], a[across + 2], b[across], b[across + 2]) <= 0:
                    continue
                low = max(a[across], b[across])
                high = min(a[across + 2], b[across + 2])
                if axis == 1:
                    area = (low, a[3], high, b[1])
                else:
                    area = (a[2], low, b[0], high)
                if any(inside(tiles[third], area) for third in names if third not in (first, second)):
                    continue
                width = b[axis] - a[axis + 2]
                if width > 0 and any(inside(row, area) for row in rows):
                    kind = "logic"
                else:
                    kind = "channel"
                cells = [name for name, x, y in others if area[0] < x < area[2] and area[1] < y < area[3]]
                gaps.append((width, first, second, direction, kind, cells))

    channels = [gap for gap in gaps if gap[4] == "channel"]
    for width, first, second, direction, kind, cells in sorted(gaps, key=lambda gap: (gap[1], gap[2])):
        note = f", holds {len(cells)} cells ({cells[0]} ...)" if kind == "channel" and cells else ""
        print(f"  {first} | {second}: {direction} {kind} {width:.3f} um{note}")
    if not channels:
        fail(f"no channel between the {len(tiles)} tiles")
    widest = max(channels)
    summary = (f"widest {widest[0]:.3f} um ({widest[1]} | {widest[2]}, {widest[3]}) of {len(channels)} channels, "
               f"limit {arguments.limit:g} um")
    crowded = [gap for gap in channels if gap[5]]
    if widest[0] > arguments.limit + 1e-6:
        fail(summary)
    if arguments.channels is not None and len(channels) != arguments.channels:
        fail(f"{len(channels)} channels, {arguments.channels} expected; {summary}")
    if crowded:
        fail(f"{len(crowded)} channels hold cells, first {crowded[0][1]} | {crowded[0][2]}; {summary}")
    print(f"PASS channels: {summary}")


if __name__ == "__main__":
    main()
