#!/usr/bin/env python3

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.1

# CELL NAMES
# The clock network is the tree that layout builds (instances clkbuf_*) and the clock gates.
CLOCK_TREE = re.compile(r"^clkbuf_")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(S?DFF|SDF[HL]|DHL|DLL|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LAYOUT_ADDED = re.compile(r"^(hold|rebuffer|input|output|remap|max_length|load_slew|split|wire|clkload)\d+$"
                          r"|^port_\w+\d+$")
ADDED_CLASSES = [
    ("hold buffers", re.compile(r"^hold(\d|_fork_)")),
    ("timing repair buffers", re.compile(r"^rebuffer\d")),
    ("clock tree", re.compile(r"^clk(buf|load)_")),
    ("port buffers", re.compile(r"^(input|output)\d|^port_")),
    ("slew, load and length repair", re.compile(r"^(max_length|load_slew|split|wire)\d")),
    ("resized or remapped", re.compile(r"^remap\d")),
]
SYNTHESIZED = re.compile(r"^_\d+_$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
NET = re.compile(r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(?:\s*\[\d+\])?")
CONSTANT = re.compile(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def readable(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    return path


def read_config(path):
    with open(readable(path), "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    power = {}
    for include in includes:
        candidate = include if os.path.isfile(include) else os.path.join(root, include)
        with open(readable(candidate), "rb") as handle:
            power.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
    power.update(config.get("power", {}).get("macro_mw", {}))
    return power


def read_report(run):
    path = readable(os.path.join(run, "report.json"))
    try:
        figures = json.load(open(path))["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: no figure {name}")
    return figures


def read_instances(run):
    path = readable(os.path.join(run, "power", "instances.tsv"))
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            name, cell, *values = [fields[i] for i in index]
            try:
                internal, switching, leakage, total = [float(value) for value in values]
            except ValueError:
                fail(f"{path} line {number}: unparsed power value in {fields}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path} line {number}: power is not a finite number")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path} line {number}: total_w is not the sum of its parts")
            rows[name] = (cell, total * 1e3)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def pin_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        for line in open(readable(path)):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro, pin = fields[1], None
            elif macro and len(fields) >= 2 and fields[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", fields[1])
            elif macro and pin and len(fields) >= 2 and fields[0] == "DIRECTION":
                directions[macro][pin] = fields[1].upper()
    return directions


# NETLIST
# Each leaf instance with its pins' nets, split into inputs and outputs by the LEF pin directions.
def read_netlist(path, directions):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(readable(path)).read(), flags=re.S)
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path}: no module")
    instances = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        if cell not in directions:
            fail(f"{path}: no LEF gives the pins of {cell} ({name})")
        inputs, outputs = [], []
        for pin, expression in CONNECTION.findall(connections):
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"{path}: {cell} has no pin {pin} in its LEF ({name})")
            nets = [re.sub(r"\s+", "", net).lstrip("\\") for net in NET.findall(CONSTANT.sub("", expression))]
            (outputs if direction == "OUTPUT" else inputs).extend(nets)
        instances[name] = (cell, inputs, outputs)
    if not instances:
        fail(f"{path}: no instance")
    return instances


def first_unit(name, expand):
    parts = name.split(".")
    if parts[0] in expand and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=RUN",
                        help="a hardened block and the sign-off run that gives its power")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros")
    parser.add_argument("--expand", action="append", default=[], help="unit counted by its sub-units")
    arguments = parser.parse_args()

    macro_mw = read_config(arguments.config)
    figures = read_report(arguments.run)
    rows = read_instances(arguments.run)
    blocks = {}
    for entry in arguments.block:
        master, _, run = entry.partition("=")
        if not run:
            fail(f"--block {entry}: expected MASTER=RUN")
        blocks[master] = read_report(run)["power_mw"]

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lefs = arguments.lef or [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                             for vt in ("L", "SL", "R")]
    netlist = read_netlist(os.path.join(arguments.run, "layout", "final.v"), pin_directions(lefs))

    # CHECK THE TABLE AGAINST THE NETLIST
    for name, (cell, _, _) in netlist.items():
        if name not in rows:
            fail(f"instance {name} of the netlist has no power row")
        if rows[name][0] != cell:
            fail(f"instance {name} is {cell} in the netlist and {rows[name][0]} in the power table")
    for name, (cell, _) in rows.items():
        if name not in netlist and not PHYSICAL.match(cell):
            fail(f"power row {name} ({cell}) is not in the netlist")
    for cell in {cell for cell, _ in rows.values()}:
        if cell in blocks and cell in macro_mw:
            fail(f"{cell} is both a block and a memory")
    for cell in {cell for cell, _ in rows.values() if not re.search(r"_ASAP7_75t_", cell)}:
        if cell not in blocks and cell not in macro_mw:
            fail(f"no power for macro {cell}: neither [power] macro_mw nor --block names it")

    # NAMED CELLS
    owner = {}
    for name, (cell, _) in rows.items():
        if cell in macro_mw:
            owner[name] = ("memories", re.sub(r"_\d+$", "_*", name.split(".")[0]) + f" memories ({cell})")
        elif cell in blocks:
            owner[name] = ("tiles", f"{cell} instances (block power_mw)")
        elif PHYSICAL.match(cell):
            owner[name] = ("physical", "fill, tap and decap cells")
        elif "." in name:
            owner[name] = ("unit", first_unit(name, arguments.expand))
        elif CLOCK_TREE.match(name):
            owner[name] = ("clock tree", "clock tree (clkbuf_*)")
        elif not SYNTHESIZED.match(name) and not LAYOUT_ADDED.match(name):
            owner[name] = ("unit", "top level (own logic)")
    hub_units = {label for kind, label in owner.values() if kind == "unit"}

    # CELLS WITHOUT A UNIT NAME
    # They take the unit of the cells they drive, or of their drivers where they drive only ports,
    # tiles or memories outside a unit. A memory inside a unit counts for that unit.
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, (_, inputs, outputs) in netlist.items():
        for net in inputs:
            loads[net].append(name)
        for net in outputs:
            drivers[net].append(name)

    def direct_unit(name):
        kind, label = owner.get(name, (None, None))
        if kind == "unit":
            return label
        if kind == "memories":
            prefix = first_unit(name, arguments.expand)
            return prefix if prefix in hub_units else None
        return None

    sys.setrecursionlimit(100000)
    chosen = {"forward": {}, "backward": {}}

    def walk(name, way):
        memo = chosen[way]
        if name in memo:
            return memo[name]
        memo[name] = None
        _, inputs, outputs = netlist[name]
        votes = Counter()
        neighbours = ([load for net in outputs for load in loads[net]] if way == "forward"
                      else [driver for net in inputs for driver in drivers[net]])
        for other in neighbours:
            unit = direct_unit(other)
            if unit is None and other not in owner:
                unit = walk(other, way)
            if unit:
                votes[unit] += 1
        if votes:
            memo[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        return memo[name]

    traced = Counter()
    found = {}
    for name in rows:
        if name in owner:
            continue
        unit = walk(name, "forward") or walk(name, "backward")
        if unit:
            traced[unit] += 1
        found[name] = unit or ("layout-added, no unit" if LAYOUT_ADDED.match(name) else "synthesized, no unit")
    owner.update({name: ("unit", unit) for name, unit in found.items()})

    # ROWS BY UNIT
    table = defaultdict(lambda: {"cells": 0, "liberty": 0.0, "fixed": 0.0, "kind": None})
    groups = defaultdict(lambda: {"cells": 0, "power": 0.0})
    for name, (cell, power) in rows.items():
        kind, label = owner[name]
        row = table[label]
        row["kind"] = kind
        row["cells"] += 1
        row["liberty"] += power
        fixed = macro_mw.get(cell, 0.0) + blocks.get(cell, 0.0)
        row["fixed"] += fixed
        if cell in macro_mw:
            group = "memories"
        elif cell in blocks:
            group = "tiles"
        elif CLOCK_TREE.match(name) or CLOCK_GATE.match(cell):
            group = "clock network"
        elif REGISTER.match(cell):
            group = "registers"
        else:
            group = "combinational logic"
        groups[group]["cells"] += 1
        groups[group]["power"] += power + fixed

    total = sum(row["liberty"] + row["fixed"] for row in table.values())
    reported = figures["power_mw"]
    unit_line = "{:46s} {:>7} {:>7} {:>9} {:>9} {:>9} {:>6}".format
    lines = [f"power at TT on the workload, sign-off run {os.path.abspath(arguments.run)}", ""]
    lines.append(unit_line("unit", "cells", "traced", "cells mW", "fixed mW", "total mW", "share"))
    order = ["unit", "clock tree", "memories", "tiles", "physical"]
    for label, row in sorted(table.items(), key=lambda item: (order.index(item[1]["kind"]),
                                                               -item[1]["liberty"] - item[1]["fixed"])):
        power = row["liberty"] + row["fixed"]
        lines.append(unit_line(label, row["cells"], traced[label], f"{row['liberty']:.3f}", f"{row['fixed']:.3f}",
                               f"{power:.3f}", f"{100 * power / total:.1f}%"))
    liberty = sum(row["liberty"] for row in table.values())
    lines.append(unit_line("total", sum(row["cells"] for row in table.values()), sum(traced.values()),
                           f"{liberty:.3f}", f"{total - liberty:.3f}", f"{total:.3f}", ""))
    lines += [
        "",
        "cells mW: the run's power table. fixed mW: each memory's [power] macro_mw of the configuration, and",
        "each block's power_mw from its own run. traced: cells without a unit in their name, given the unit of",
        "the cells they drive in the final netlist, or of their drivers where they feed only ports, blocks",
        "or memories outside a unit.",
    ]
    lines += [f"block {master}: {power:.3f} mW a copy from its own run" for master, power in sorted(blocks.items())]
    lines += [f"memory {master}: {power:.3f} mW a copy on top of its Liberty power"
              for master, power in sorted(macro_mw.items())]

    # GROUPS
    group_line = "{:24s} {:>7} {:>9} {:>6}".format
    lines += ["", group_line("group", "cells", "total mW", "share")]
    for group in ["clock network", "registers", "combinational logic", "memories", "tiles"]:
        entry = groups[group]
        lines.append(group_line(group, entry["cells"], f"{entry['power']:.3f}", f"{100 * entry['power'] / total:.1f}%"))
    lines += [
        "",
        "clock network: instances named clkbuf_* (the tree's buffers and inverters) and ICG* clock gates",
        "registers: SDFH, SDFL, DFF and ASYNC_DFF flops, DHL and DLL latches",
        "memories: masters under [power] macro_mw, with that add-on",
        "tiles: masters given with --block, at their runs' power_mw",
        "combinational logic: every other cell, layout's data-path buffers included (fill, tap and decap at 0)",
        "",
        f"{'layout-added cells, counted above':46s} {'cells':>7s} {'total mW':>9s}",
    ]
    for label, pattern in ADDED_CLASSES:
        powers = [power for name, (_, power) in rows.items() if pattern.match(name)]
        lines.append(f"{label:46s} {len(powers):7d} {sum(powers):9.3f}")
    lines += [
        "",
        "the run's own split: clock {clock_power_mw:.3f}, sequential {sequential_power_mw:.3f}, "
        "combinational {combinational_power_mw:.3f}, macro {macro_power_mw:.3f} mW".format(**figures),
        f"reconciliation: rows {total:.3f} mW, report.json power_mw {reported:.3f} mW, "
        f"difference {total - reported:+.3f} mW",
    ]
    print("\n".join(lines))
    if abs(total - reported) > TOLERANCE_MW:
        fail(f"the rows give {total:.3f} mW against power_mw {reported:.3f} mW, more than {TOLERANCE_MW} mW apart")


if __name__ == "__main__":
    main()
