#!/usr/bin/env python3
"""Logic difference between two synthesized netlists of one design, as edits on the older one's layout."""

import argparse
import fnmatch
import hashlib
import json
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_directions(lef_files):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, directions):
    """Instances with their masters and pins, the nets' drivers and loads, and the ports."""
    text = open(path).read()
    head = text.index("module ")
    body = text[text.index(");", head) + 2:text.rindex("endmodule")]
    inputs = set()
    outputs = set()
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "wire", "inout"):
            declared = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declared, re.S)
            names = [unescape(name) for name in (width.group(3) if width else declared).split(",")]
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                bits = [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = names
            if words[0] == "input":
                inputs.update(bits)
            elif words[0] == "output":
                outputs.update(bits)
            continue
        if words[0] == "assign":
            raise SystemExit(f"eco_diff: {path}: an assign statement is not read: {statement[:80]}")
        match = STATEMENT.match(statement)
        if not match:
            raise SystemExit(f"eco_diff: {path}: a statement is not read: {statement[:80]}")
        master, name, pins_text = match.groups()
        if master not in directions:
            raise SystemExit(f"eco_diff: {path}: no LEF gives the pins of {master}")
        pins = {}
        for pin, connected in CONNECTION.findall(pins_text):
            if pin in directions[master]:
                pins[pin] = unescape(connected)
                continue
            width = sum(1 for name in directions[master] if name.startswith(pin + "["))
            if not width:
                raise SystemExit(f"eco_diff: {path}: {master} has no pin {pin}")
            bits = []
            for item in connected.strip().strip("{}").split(","):
                item = unescape(item)
                span = re.match(r"(.*)\[(\d+):(\d+)\]$", item)
                if span:
                    high, low = int(span.group(2)), int(span.group(3))
                    step = -1 if high >= low else 1
                    bits.extend(f"{span.group(1)}[{bit}]" for bit in range(high, low + step, step))
                else:
                    bits.append(item)
            if len(bits) != width:
                raise SystemExit(f"eco_diff: {path}: {name} pin {pin} has {len(bits)} bits, its LEF {width}")
            for index, bit in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = bit
        cells[unescape(name)] = (master, pins)
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return {"cells": cells, "drivers": drivers, "loads": loads, "inputs": inputs, "outputs": outputs}


def cell_function(master):
    """A master's function without its drive strength and Vt, so that sizing leaves the hash alone."""
    return re.sub(r"x(p)?\d+(p\d+)?f?_ASAP7_75t_(L|R|SL)$", "", master)


def register_base(name):
    return name.split("$", 1)[0]


def is_leaf_cell(master, args):
    """Registers, clock gates and macros end a cone; their names come from the RTL."""
    return any(fnmatch.fnmatch(master, pattern) for pattern in args.leaf_cells)


class Signatures:
    """A hash of what each net computes, from the registers, macros, ports and constants that end its cone."""

    def __init__(self, netlist, directions, args, leaf_names):
        self.netlist = netlist
        self.directions = directions
        self.args = args
        self.leaf_names = leaf_names
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        visiting = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key, waiting = self.try_net(current)
            if waiting:
                if current in visiting:
                    raise SystemExit(f"eco_diff: a combinational loop runs through {current}")
                visiting.add(current)
                stack.extend(waiting)
                continue
            visiting.discard(current)
            self.memo[current] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def try_net(self, net):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return f"constant {net[-1]}", []
        driver = self.netlist["drivers"].get(net)
        if driver is None:
            if net in self.netlist["inputs"]:
                return f"port {net}", []
            raise SystemExit(f"eco_diff: net {net} has no driver")
        name, pin = driver
        master, pins = self.netlist["cells"][name]
        if is_leaf_cell(master, self.args):
            return f"leaf {self.leaf_names.get(name, register_base(name))}/{pin}", []
        inputs = sorted(p for p in pins if self.directions[master][p] != "OUTPUT")
        waiting = [pins[p] for p in inputs if pins[p] not in self.memo]
        if waiting:
            return None, waiting
        function = cell_function(master)
        if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            return "=" + self.memo[pins[inputs[0]]], []
        return f"{function}/{pin}(" + ",".join(f"{p}={self.memo[pins[p]]}" for p in inputs) + ")", []


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, edits):
    """The edits as Tcl lists: renamed cells, rewired pins, new registers and cells, and old nets."""
    def pins(entry):
        return " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in sorted(entry["pins"].items()))

    lines = ["# Written by scripts/eco_diff.py from the two synthesized netlists."]
    lines.append("set eco_renamed {")
    lines.extend(f"  {{{tcl_word(r['cell'])} {tcl_word(r['as'])}}}" for r in edits["renamed"])
    lines.append("}")
    lines.append("set eco_rewired {")
    lines.extend(f"  {{{tcl_word(r['cell'])} {tcl_word(r['pin'])} {tcl_word(r['net'])}}}" for r in edits["rewired"])
    lines.append("}")
    for key, name in (("added_registers", "eco_registers"), ("cells", "eco_cells")):
        lines.append(f"set {name} {{")
        lines.extend(f"  {{{tcl_word(c['name'])} {c['master']} {{{pins(c)}}}}}" for c in edits[key])
        lines.append("}")
    lines.append("set eco_old_nets {")
    for net, place in sorted(edits["old_nets"].items()):
        if "port" in place:
            lines.append(f"  {tcl_word(net)} {{port {tcl_word(place['port'])}}}")
        else:
            lines.append(f"  {tcl_word(net)} {{pin {tcl_word(place['cell'])} {place['pin']}}}")
    lines.append("}")
    lines.append("set eco_dead_cells {")
    lines.extend(f"  {tcl_word(name)}" for name in edits["dead_cells"])
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="the netlist of the changed RTL")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with every master's pins")
    parser.add_argument("--leaf-cells", nargs="+", default=["DFF*", "SDF*", "ICG*"],
                        help="masters that end a cone, besides the macros")
    parser.add_argument("--macros", nargs="+", default=[], help="macro masters")
    parser.add_argument("--takes-place", action="append", default=[],
                        help="NEW=OLD, * allowed: the new register takes the old one's cell, place and loads, "
                             "and the old register gets a new cell")
    parser.add_argument("--out", required=True, help="the edits as JSON")
    parser.add_argument("--tcl", help="the edits as Tcl lists, for the layout's ECO stage")
    args = parser.parse_args()
    args.leaf_cells = args.leaf_cells + args.macros

    directions = read_directions(args.lef)
    old = read_netlist(args.old, directions)
    new = read_netlist(args.new, directions)

    def leaves(netlist):
        return {register_base(name): name for name, (master, _) in netlist["cells"].items()
                if is_leaf_cell(master, args)}

    old_leaves = leaves(old)
    new_leaves = leaves(new)

    # TAKEN PLACES
    # A new register that takes an old one's place is that register for the comparison, and the old
    # register, renamed, is a new one. Its loads then keep their logic, which the equivalence proof
    # of the finished layout confirms.
    fresh_suffix = "@fresh"
    places = []
    for entry in args.takes_place:
        new_pattern, old_pattern = entry.split("=")
        expression = re.compile("^" + re.escape(new_pattern).replace(r"\*", "(.*)") + "$")
        matched = [base for base in new_leaves if base not in old_leaves and expression.match(base)]
        if not matched:
            raise SystemExit(f"eco_diff: --takes-place {entry} matches no new register")
        for base in matched:
            partner = old_pattern.replace("*", expression.match(base).group(1)) if "*" in new_pattern else old_pattern
            if partner not in old_leaves or partner not in new_leaves:
                raise SystemExit(f"eco_diff: {base} takes the place of {partner}, which is not in both netlists")
            places.append((base, partner))
    renames = {}
    original = {}
    for base, partner in places:
        renames[new_leaves[partner]] = partner + fresh_suffix
        renames[new_leaves[base]] = old_leaves[partner]
        original[partner + fresh_suffix] = new_leaves[partner]
        original[old_leaves[partner]] = new_leaves[base]
    if renames:
        new["cells"] = {renames.get(name, name): cell for name, cell in new["cells"].items()}
        new["drivers"] = {net: (renames.get(name, name), pin) for net, (name, pin) in new["drivers"].items()}
        new["loads"] = {net: [(renames.get(name, name), pin) for name, pin in loads]
                        for net, loads in new["loads"].items()}
        new_leaves = leaves(new)
    for netlist in (old, new):
        netlist["directions"] = directions
        netlist["is_leaf"] = lambda master: is_leaf_cell(master, args)

    added_leaves = sorted(set(new_leaves) - set(old_leaves))
    removed_leaves = sorted(set(old_leaves) - set(new_leaves))

    old_signatures = Signatures(old, directions, args, {})
    new_signatures = Signatures(new, directions, args, {})

    old_by_signature = {}
    for net in sorted(old["drivers"]) + sorted(old["inputs"]):
        old_by_signature.setdefault(old_signatures.of(net), net)

    # SINKS
    # Every input pin of a register, clock gate or macro, and every output port.
    def sinks(netlist):
        found = {}
        for name, (master, pins) in netlist["cells"].items():
            if not is_leaf_cell(master, args):
                continue
            for pin, net in pins.items():
                if directions[master][pin] != "OUTPUT":
                    found[(register_base(name), pin)] = net
        for port in netlist["outputs"]:
            found[("port", port)] = port
        return found

    old_sinks = sinks(old)
    new_sinks = sinks(new)

    # A pin is changed when its cone reaches a new register. Synthesis restructures much of the rest
    # for timing alone, and that logic keeps its layout.
    changed_leaves = set(new_leaves[base] for base in added_leaves)
    reaches = {}

    def reaches_change(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reaches:
                stack.pop()
                continue
            driver = new["drivers"].get(current)
            if driver is None:
                reaches[current] = False
                stack.pop()
                continue
            name, _ = driver
            master, pins = new["cells"][name]
            if is_leaf_cell(master, args):
                reaches[current] = name in changed_leaves
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if directions[master][p] != "OUTPUT"]
            waiting = [n for n in inputs if n not in reaches]
            if waiting:
                stack.extend(waiting)
                continue
            reaches[current] = any(reaches[n] for n in inputs)
            stack.pop()
        return reaches[net]

    edits = {"added_registers": [], "removed_registers": removed_leaves, "rewired": [], "cells": [],
             "renamed": [], "old_nets": {}}
    needed = []
    restructured = 0
    for key in sorted(new_sinks):
        net = new_sinks[key]
        if key[0] != "port" and key[0] in set(added_leaves):
            continue
        if key not in old_sinks:
            raise SystemExit(f"eco_diff: {key[0]}/{key[1]} is a new pin of an old register")
        if old_signatures.of(old_sinks[key]) == new_signatures.of(net):
            continue
        if not reaches_change(net):
            restructured += 1
            continue
        edits["rewired"].append({"cell": old_leaves[key[0]] if key[0] != "port" else "port",
                                 "pin": key[1], "net": net})
        needed.append(net)

    for base in added_leaves:
        name = new_leaves[base]
        master, pins = new["cells"][name]
        edits["added_registers"].append({"name": original.get(name, name), "master": master, "pins": pins})
        needed.extend(net for pin, net in pins.items()
                      if directions[master][pin] != "OUTPUT" and net not in new["inputs"])

    # NEW LOGIC
    # The cone of every rewired pin and new register, down to nets that the old netlist computes.
    made = set()
    while needed:
        net = needed.pop()
        if net in made or net in ("1'b0", "1'b1"):
            continue
        signature = new_signatures.of(net)
        if signature in old_by_signature:
            edits["old_nets"][net] = old_by_signature[signature]
            continue
        driver = new["drivers"].get(net)
        if driver is None:
            raise SystemExit(f"eco_diff: net {net} of the new logic has no driver")
        name, _ = driver
        master, pins = new["cells"][name]
        if is_leaf_cell(master, args):
            if name not in changed_leaves:
                raise SystemExit(f"eco_diff: net {net} of register {name} matches no old net")
            made.add(net)
            continue
        edits["cells"].append({"name": name, "master": master, "pins": pins})
        for pin, connected in pins.items():
            if directions[master][pin] == "OUTPUT":
                made.add(connected)
            else:
                needed.append(connected)

    for base, partner in places:
        edits["renamed"].append({"cell": old_leaves[partner], "as": original[old_leaves[partner]]})

    # Nets of the old netlist that new logic reads are found in the layout by their driver's pin,
    # which buffering and renaming leave in place.
    # Layout replaces synthesis's buffers, so a buffered net is found at the buffer tree's root.
    located = {}
    for net, old_net in edits["old_nets"].items():
        while old_net in old["drivers"]:
            cell, pin = old["drivers"][old_net]
            master, pins = old["cells"][cell]
            if cell_function(master) not in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                break
            old_net = pins["A"]
        if old_net in old["inputs"]:
            located[net] = {"port": old_net}
        else:
            cell, pin = old["drivers"][old_net]
            located[net] = {"cell": cell, "pin": pin}
    edits["old_nets"] = located

    # DEAD LOGIC
    # Old cells in the cones of the rewired pins whose every load is a rewired pin or another dead
    # cell.
    rewired_pins = set((r["cell"], r["pin"]) for r in edits["rewired"] if r["cell"] != "port")
    cone = set()
    frontier = [old_sinks[(register_base(r["cell"]), r["pin"])] for r in edits["rewired"] if r["cell"] != "port"]
    while frontier:
        driver = old["drivers"].get(frontier.pop())
        if driver is None or driver[0] in cone:
            continue
        master, pins = old["cells"][driver[0]]
        if is_leaf_cell(master, args):
            continue
        cone.add(driver[0])
        frontier.extend(n for p, n in pins.items() if directions[master][p] != "OUTPUT")
    dead = set()
    changed = True
    while changed:
        changed = False
        for name in sorted(cone - dead):
            master, pins = old["cells"][name]
            outputs = [n for p, n in pins.items() if directions[master][p] == "OUTPUT"]
            if any(n in old["outputs"] for n in outputs):
                continue
            loads = [load for n in outputs for load in old["loads"].get(n, [])]
            if all(load in rewired_pins or load[0] in dead for load in loads):
                dead.add(name)
                changed = True
    edits["dead_cells"] = sorted(set(dead))

    with open(args.out, "w") as out:
        json.dump(edits, out, indent=1, sort_keys=True)

    if args.tcl:
        write_tcl(args.tcl, edits)

    summary = {
        "registers_added": len(edits["added_registers"]),
        "registers_removed": len(removed_leaves),
        "registers_renamed": len(edits["renamed"]),
        "pins_rewired": len(edits["rewired"]),
        "pins_restructured_only": restructured,
        "cells_added": len(edits["cells"]),
        "cells_dead": len(edits["dead_cells"]),
    }
    for key, value in summary.items():
        print(f"{key} {value}")


if __name__ == "__main__":
    main()
