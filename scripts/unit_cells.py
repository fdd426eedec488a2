#!/usr/bin/env python3

import argparse
import re
import sys

MACROS = re.compile(r"^(fakeram_|fakeregfile_|dsl_tile$)")
FLOPS = re.compile(r"^(DFF|SDF)")
TOP = "dsl_engine"


def read_report(path):
    modules = {}
    name = None
    in_submodules = False
    design_cells = None
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===$", line.strip())
            if header:
                name = header.group(1).lstrip("\\")
                in_submodules = False
                if name != "design hierarchy":
                    modules[name] = {"cells": {}, "submodules": {}}
                continue
            fields = line.split()
            if name == "design hierarchy" and len(fields) == 3 and fields[2] == "cells":
                design_cells = int(fields[0])
            if name is None or name == "design hierarchy":
                continue
            if len(fields) == 3 and fields[1] == "-" and fields[2] == "submodules":
                in_submodules = True
                continue
            if len(fields) == 3 and fields[1] == "-" and in_submodules:
                modules[name]["submodules"][fields[2]] = int(fields[0])
                continue
            if len(fields) == 3 and fields[2] != "cells" and re.match(r"^\d+$", fields[0]) and re.match(r"^[\d.]+$", fields[1]):
                modules[name]["cells"][fields[2]] = int(fields[0])
    if design_cells is None:
        sys.exit(f"unit_cells: no design hierarchy total in {path}")
    return modules, design_cells


def base_name(module):
    """A variant (m$1, m__hash) counts under the unit it was written from."""
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


def flattened(modules, name, seen=()):
    if name not in modules:
        sys.exit(f"unit_cells: module {name} is instantiated but not in the report")
    if name in seen:
        sys.exit(f"unit_cells: module {name} instantiates itself")
    cells = flops = 0
    for cell, count in modules[name]["cells"].items():
        if MACROS.match(cell):
            continue
        cells += count
        if FLOPS.match(cell):
            flops += count
    for sub, count in modules[name]["submodules"].items():
        sub_cells, sub_flops = flattened(modules, sub, seen + (name,))
        cells += count * sub_cells
        flops += count * sub_flops
    return cells, flops


def macro_count(modules, name):
    count = sum(number for cell, number in modules[name]["cells"].items() if MACROS.match(cell))
    for sub, number in modules[name]["submodules"].items():
        count += number * macro_count(modules, sub)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--expand", action="append", default=[], help="a unit counted by its own units")
    arguments = parser.parse_args()

    modules, design_cells = read_report(arguments.report)
    if TOP not in modules:
        sys.exit(f"unit_cells: no module {TOP} in {arguments.report}")

    units = {}

    def add_units(parent, times):
        for sub, count in modules[parent]["submodules"].items():
            if base_name(sub) in arguments.expand:
                add_units(sub, times * count)
                continue
            cells, flops = flattened(modules, sub)
            unit = units.setdefault(base_name(sub), [0, 0])
            unit[0] += times * count * cells
            unit[1] += times * count * flops
        own = [count for cell, count in modules[parent]["cells"].items() if not MACROS.match(cell)]
        own_flops = [count for cell, count in modules[parent]["cells"].items() if FLOPS.match(cell)]
        unit = units.setdefault(parent + " (own cells)", [0, 0])
        unit[0] += times * sum(own)
        unit[1] += times * sum(own_flops)

    add_units(TOP, 1)
    missing = [name for name in arguments.expand if name not in modules]
    if missing:
        sys.exit(f"unit_cells: no module {' '.join(missing)} to expand")

    total_cells, total_flops = flattened(modules, TOP)
    if sum(unit[0] for unit in units.values()) != total_cells:
        sys.exit("unit_cells: the units do not add up to the top's flattened count")
    if total_cells + macro_count(modules, TOP) != design_cells:
        sys.exit("unit_cells: the units and macros do not add up to the report's design total")

    print(f"{'unit':32s} {'cells':>8s} {'flops':>8s}")
    for unit, (cells, flops) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{unit:32s} {cells:8d} {flops:8d}")
    print(f"{'total':32s} {total_cells:8d} {total_flops:8d}")
    print("spare cells: none counted, since layout adds them after synthesis")


if __name__ == "__main__":
    main()
