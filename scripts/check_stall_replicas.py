#!/usr/bin/env python3
"""Each tile's registered stall replica on the hub edge that faces the tile, level with it."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;", re.M)
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", re.M)
REPLICA = re.compile(r"^u_gather\.u_gather_control\.tile_stall\\\[(\d)\\\]")


def fail(reason):
    print(f"FAIL stall replicas: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--reach", type=float, default=10.0, help="um from the facing hub edge, at most")
    parser.add_argument("--known-misses", default="", help="tiles whose replica is known to miss, as 0,3")
    arguments = parser.parse_args()

    try:
        text = open(arguments.def_path).read()
        lef = open(arguments.tile_lef).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    size = re.search(r"MACRO dsl_tile.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)
    if not units or not size:
        fail("no units in the DEF or no tile size in the LEF")
    scale = int(units.group(1))
    tile_width, tile_height = float(size.group(1)), float(size.group(2))

    rows = ROW.findall(text)
    if not rows:
        fail("no rows in the DEF")
    hub_west = min(int(x) for x, _, _, _ in rows) / scale
    hub_east = max(int(x) + int(count) * int(step) for x, _, count, step in rows) / scale

    tiles = {}
    replicas = {}
    for name, master, x, y, orientation in COMPONENT.findall(text):
        if master == "dsl_tile":
            match = re.fullmatch(r"u_tile_(\d)", name)
            if not match or orientation in ("E", "W", "FE", "FW"):
                fail(f"tile {name} in orientation {orientation}")
            tiles[int(match.group(1))] = (int(x) / scale, int(y) / scale)
        match = REPLICA.match(name)
        if match:
            replicas[int(match.group(1))] = (int(x) / scale, int(y) / scale)
    if sorted(tiles) != list(range(8)) or sorted(replicas) != list(range(8)):
        fail(f"tiles {sorted(tiles)} and replicas {sorted(replicas)}, eight of each expected")

    print(f"hub band {hub_west:.3f} to {hub_east:.3f} um; reach {arguments.reach:g} um")
    missed = []
    for tile in range(8):
        tile_x, tile_y = tiles[tile]
        west = tile_x + tile_width / 2 < (hub_west + hub_east) / 2
        edge = hub_west if west else hub_east
        replica_x, replica_y = replicas[tile]
        distance = abs(replica_x - edge)
        level = tile_y <= replica_y <= tile_y + tile_height
        ok = distance <= arguments.reach and level
        print(f"  {'ok  ' if ok else 'FAIL'}  tile_stall[{tile}] at ({replica_x:.3f}, {replica_y:.3f}): "
              f"{distance:.2f} um from the {'west' if west else 'east'} hub edge, "
              f"{'level with' if level else 'outside'} u_tile_{tile} ({tile_y:.2f} to {tile_y + tile_height:.2f} um)")
        if not ok:
            missed.append(tile)
    known = sorted(int(tile) for tile in arguments.known_misses.split(",") if tile)
    if missed != known:
        print(f"FAIL stall replicas: tiles {missed} miss, {known} known to")
        sys.exit(1)
    if known:
        print(f"PASS stall replicas: {8 - len(known)} of 8 on the facing hub edge, tiles {known} miss as known")
    else:
        print("PASS stall replicas: 8 of 8 on the facing hub edge")


if __name__ == "__main__":
    main()
