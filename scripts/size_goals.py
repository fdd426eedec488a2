#!/usr/bin/env python3

import argparse
import re
import sys

LINE = re.compile(r"^(final cells|added hold buffers|added spare cells) (\d+) area ([\d.]+) um2$")


def fail(message):
    sys.exit(f"size_goals: {message}")


def read_report(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = LINE.match(line)
        if match:
            figures[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    for key in ("final cells", "added hold buffers", "added spare cells"):
        if key not in figures:
            fail(f"no '{key}' line in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Size goals that the sign-off command gives no figure for.")
    parser.add_argument("--tile", required=True, help="the tile's added-cells report")
    parser.add_argument("--engine", required=True, help="the hub's added-cells report")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances in the engine")
    parser.add_argument("--max-placed", type=int, required=True, help="whole engine's placed cells, at most")
    parser.add_argument("--max-hold", nargs=4, type=float, required=True,
                        metavar=("TILE_CELLS", "TILE_UM2", "HUB_CELLS", "HUB_UM2"), help="hold repair, at most")
    arguments = parser.parse_args()

    tile = read_report(arguments.tile)
    engine = read_report(arguments.engine)
    placed = arguments.tiles * tile["final cells"][0] + engine["final cells"][0]
    tile_cells, tile_area, hub_cells, hub_area = arguments.max_hold
    goals = [
        ("whole engine placed cells", placed, arguments.max_placed, placed <= arguments.max_placed),
        ("tile hold buffers", tile["added hold buffers"][0], tile_cells, tile["added hold buffers"][0] <= tile_cells),
        ("tile hold buffer area um2", tile["added hold buffers"][1], tile_area, tile["added hold buffers"][1] <= tile_area),
        ("hub hold buffers", engine["added hold buffers"][0], hub_cells, engine["added hold buffers"][0] <= hub_cells),
        ("hub hold buffer area um2", engine["added hold buffers"][1], hub_area, engine["added hold buffers"][1] <= hub_area),
    ]
    print(f"placed cells hold the spare cells, {tile['added spare cells'][0]} a tile and "
          f"{engine['added spare cells'][0]} in the hub; the hold buffers hold none")
    missed = 0
    for name, value, bound, met in goals:
        print(f"{'PASS' if met else 'FAIL'} {name} {value:g} against {bound:g}")
        missed += not met
    if missed:
        fail(f"{missed} size goals missed")


if __name__ == "__main__":
    main()
