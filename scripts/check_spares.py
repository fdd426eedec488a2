#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys

SWAPPED = {"W", "E", "FW", "FE"}
SPARE = re.compile(r"^spare_([a-z]+\d+)_(\w+)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Every cluster holds exactly these roles, each on a cell of the given kind. Gates and the tie are
# dont_touch and must keep x1 or x2 drive. The flops stay free for the clock tree builder, so repair
# may size them up like any other scan flop; their drive is reported, not judged. The AO22 serves as
# the multiplexer, with an inverter on its select.
MIX = {
    "flop_0": "SDFH", "flop_1": "SDFH",
    "xnor": "XNOR2|XOR2", "ao22": "AO22", "ao21": "AO21", "oa21": "OA21",
    "nand": "NAND2", "nor": "NOR2",
    "inv": "INV", "invx2": "INV", "buf": "BUF", "tie": "TIELO",
}
LEVELS = {
    "tile": {"reach": 20.0, "channels": 0},
    "engine": {"reach": 30.0, "channels": 6},
    "engine_rect": {"reach": 30.0, "channels": 6},
}


class ParseError(Exception):
    pass


def fail(reason):
    print(f"FAIL spares: {reason}")
    sys.exit(1)


def read(path):
    try:
        with open(path, errors="replace") as source:
            return source.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")


# Size and pin directions of every macro, by name.
def lef_macros(paths):
    macros = {}
    for path in paths:
        text = read(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if not size:
                raise ParseError(f"{path}: macro {match.group(1)} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    if not macros:
        raise ParseError("the LEF files hold no macro")
    return macros


# The spares an ECO took into use, by cell, in the order of the list. Every field is required, and a
# field that is not known stops the check, so a change of the format cannot pass unread.
def read_used(path):
    try:
        used = json.loads(read(path))
    except json.JSONDecodeError as error:
        raise ParseError(f"{path}: not JSON ({error})")
    if not isinstance(used, dict) or set(used) != {"level", "cells"}:
        raise ParseError(f"{path}: the list must hold exactly 'level' and 'cells'")
    if not isinstance(used["level"], str) or not isinstance(used["cells"], list) or not used["cells"]:
        raise ParseError(f"{path}: 'level' must be a name and 'cells' a list of at least one cell")
    cells = {}
    for index, entry in enumerate(used["cells"]):
        where = f"{path}: cell {index + 1}"
        if not isinstance(entry, dict) or set(entry) != {"cell", "master", "cluster", "pins"}:
            raise ParseError(f"{where} must hold exactly 'cell', 'master', 'cluster' and 'pins'")
        if not all(isinstance(entry[key], str) and entry[key] for key in ("cell", "master", "cluster")):
            raise ParseError(f"{where}: 'cell', 'master' and 'cluster' must be names")
        pins = entry["pins"]
        if (not isinstance(pins, dict) or not pins or
                not all(isinstance(pin, str) and isinstance(net, str) and pin and net for pin, net in pins.items())):
            raise ParseError(f"{where} ({entry['cell']}): 'pins' must map each connected pin to its net")
        if entry["cell"] in cells:
            raise ParseError(f"{path}: {entry['cell']} is listed twice")
        cells[entry["cell"]] = entry
    return used["level"], cells


def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise ParseError(f"no {name} section")
    statements = [item.strip() for item in match.group(2).split(";") if item.strip()]
    if len(statements) != int(match.group(1)):
        raise ParseError(f"{name} says {match.group(1)}, {len(statements)} read")
    return statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF", help="final layout of the level")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells or macros; repeatable")
    parser.add_argument("--reach", type=float, help="farthest cell from a complete cluster in um")
    parser.add_argument("--channels", type=int, help="crossbar channels, each with one cluster")
    parser.add_argument("--channel-master", default="fakeram_256x128", help="macros that flank the channels")
    parser.add_argument("--mid-height", type=float, default=2.16,
                        help="largest offset of a channel cluster from its row's mid-height in um")
    parser.add_argument("--halo", type=float, default=1.08, help="macro halo in um")
    parser.add_argument("--min-share", type=float, default=0.5, help="percent of the placed cells")
    parser.add_argument("--max-share", type=float, default=2.0, help="percent of the placed cells")
    parser.add_argument("--used", metavar="FILE", help="spares that an ECO took into use (JSON)")
    arguments = parser.parse_args()
    reach = arguments.reach if arguments.reach is not None else LEVELS[arguments.level]["reach"]
    channels_wanted = arguments.channels if arguments.channels is not None else LEVELS[arguments.level]["channels"]
    if not arguments.lef:
        fail("no LEF given (--lef)")

    used = {}
    title = arguments.level
    if arguments.used:
        try:
            title, used = read_used(arguments.used)
        except ParseError as error:
            fail(str(error))
        if title != arguments.level and not title.startswith(f"{arguments.level}_"):
            fail(f"{arguments.used} lists the spares of {title}, which is not {arguments.level} or an ECO of it")

    try:
        macros = lef_macros(arguments.lef)
        text = read(arguments.def_file)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise ParseError("no UNITS DISTANCE MICRONS")
        dbu = float(units.group(1))

        # COMPONENTS
        # Each one's box and centre in microns; an unplaced component is a fault of its own.
        components = {}
        for statement in section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
            if not match:
                raise ParseError(f"cannot read component '{statement[:60]}'")
            name, master, rest = match.groups()
            if master not in macros:
                raise ParseError(f"no LEF gives the size of {master} ({name})")
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            if not place:
                if re.search(r"\+\s*UNPLACED", rest) or "+" not in rest:
                    components[name] = (master, None)
                    continue
                raise ParseError(f"cannot read the place of {name}: '{statement[:80]}'")
            width, height, _ = macros[master]
            if place.group(4) in SWAPPED:
                width, height = height, width
            x, y = int(place.group(2)) / dbu, int(place.group(3)) / dbu
            components[name] = (master, (x, y, x + width, y + height), place.group(4))

        # NETS
        # Only the nets that reach a spare cell are kept, with the net of every spare pin.
        spare_pins = {}
        spare_nets = {}
        for statement in section(text, "NETS"):
            match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
            if not match:
                raise ParseError(f"cannot read net '{statement[:60]}'")
            if "spare_" not in statement:
                continue
            connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
            spare_nets[match.group(1)] = [component for component, pin in members]
            for component, pin in members:
                if component.startswith("spare_"):
                    spare_pins[(component, pin)] = match.group(1)
    except ParseError as error:
        fail(f"{arguments.def_file}: {error}")

    # CELLS
    # Placed cells are the standard cells, spares included, without fill, decap and taps. Logic
    # cells are the placed cells that are not spares.
    unplaced = sorted(name for name, entry in components.items() if entry[1] is None)
    if unplaced:
        fail(f"{len(unplaced)} components unplaced, first {unplaced[0]}")
    cell_masters = {master for master in macros if "_ASAP7_75t_" in master}
    blocks = {name: entry for name, entry in components.items() if entry[0] not in cell_masters}
    placed = {name: entry for name, entry in components.items()
              if entry[0] in cell_masters and not PHYSICAL.match(entry[0])}
    clusters = collections.defaultdict(dict)
    strays = []
    for name, entry in placed.items():
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)][match.group(2)] = (name, entry)
        elif name.startswith("spare_"):
            strays.append(name)
    spare_count = sum(len(members) for members in clusters.values())
    logic = [(name, entry) for name, entry in placed.items() if not name.startswith("spare_")]
    if not logic:
        fail(f"{arguments.def_file}: no placed logic cells")

    failures = []

    def verdict(item, ok, detail):
        print(f"  {'ok   ' if ok else 'FAIL '} {item}: {detail}")
        if not ok:
            failures.append(item)

    def center(box):
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    # MIX AND WIRING
    # A cluster is complete when every role is there on a cell of its kind, each gate input and
    # each flop's D is on the cluster's tie net, which nothing outside the cluster uses, every gate
    # output is open, and each flop's clock pin is connected. On an ECO layout a listed cell must
    # have exactly its listed pins connected, each on its listed net, and a cluster that holds one
    # is in use rather than incomplete. Its free cells are judged as before.
    complete = {}
    in_use = {}
    used_faults = []
    for name, entry in used.items():
        spare = SPARE.match(name)
        if name not in placed:
            used_faults.append(f"{name} is not a placed cell of the layout")
        elif not spare:
            used_faults.append(f"{name} is not named as a spare cell")
        elif spare.group(1) != entry["cluster"]:
            used_faults.append(f"{name} is listed in cluster {entry['cluster']}")
        elif placed[name][0] != entry["master"]:
            used_faults.append(f"{name} is {placed[name][0]}, listed {entry['master']}")
        else:
            master_pins = macros[entry["master"]][2]
            for pin, net in entry["pins"].items():
                if pin not in master_pins:
                    used_faults.append(f"{name} has no pin {pin}")
                elif spare_pins.get((name, pin)) != net:
                    used_faults.append(f"{name} {pin} on {spare_pins.get((name, pin), 'no net')}, listed {net}")
            for pin in master_pins:
                if pin not in entry["pins"] and (name, pin) in spare_pins:
                    used_faults.append(f"{name} {pin} on {spare_pins[(name, pin)]}, not listed")
    incomplete = []
    vts = collections.Counter()
    resized = []
    mix_seen = collections.defaultdict(collections.Counter)
    for cluster, members in sorted(clusters.items()):
        faults = []
        missing = sorted(set(MIX) - set(members))
        extra = sorted(set(members) - set(MIX))
        if missing:
            faults.append(f"no {', '.join(missing)}")
        if extra:
            faults.append(f"unknown roles {', '.join(extra)}")
        tie_net = None
        if "tie" in members:
            tie_name, tie_entry = members["tie"]
            outputs = [pin for pin, direction in macros[tie_entry[0]][2].items() if direction == "OUTPUT"]
            tie_net = spare_pins.get((tie_name, outputs[0])) if outputs else None
            if tie_net is None:
                faults.append("tie output open")
        for role, (name, entry) in members.items():
            master = entry[0]
            kind = re.match(r"^(\w+?)x(\d+|p\d+)\w*_ASAP7_75t_(SL|L|R)$", master)
            if role in MIX and (not kind or not re.fullmatch(MIX[role], kind.group(1)) or
                                (kind.group(2) not in ("1", "2") and not role.startswith("flop"))):
                faults.append(f"{role} is {master}")
            if role.startswith("flop") and kind and kind.group(2) not in ("1", "2"):
                resized.append(name)
            if kind:
                vts[kind.group(3)] += 1
            mix_seen[role][master] += 1
            if role == "tie" or name in used:
                continue
            for pin, direction in macros[master][2].items():
                net = spare_pins.get((name, pin))
                if role.startswith("flop"):
                    if pin == "D" and (net is None or net != tie_net):
                        faults.append(f"{role} D not tied")
                    if pin == "CLK" and net is None:
                        faults.append(f"{role} clock open")
                elif direction == "OUTPUT" and net is not None:
                    faults.append(f"{role} output on {net}")
                elif direction == "INPUT" and (net is None or net != tie_net):
                    faults.append(f"{role} {pin} not tied")
        if tie_net is not None:
            outside = [component for component in spare_nets[tie_net] if not component.startswith(f"spare_{cluster}_")]
            if outside:
                faults.append(f"tie net {tie_net} reaches {outside[0]}")
        if faults:
            incomplete.append(f"{cluster} ({'; '.join(faults[:3])})")
        else:
            points = [center(entry[1]) for name, entry in members.values()]
            middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            if any(name in used for name, entry in members.values()):
                in_use[cluster] = middle
            else:
                complete[cluster] = middle

    mix_text = ", ".join(f"{role} {'/'.join(sorted(mix_seen[role]))}" for role in MIX if role in mix_seen)
    vt_text = ", ".join(f"{vt}VT {count}" for vt, count in sorted(vts.items()))
    detail = f"{len(complete)} of {len(clusters)} clusters complete"
    if used:
        detail += f", {len(in_use)} in use ({' '.join(sorted(in_use)) or 'none'})"
    detail += f", a mix of {len(MIX)} cells ({vt_text})"
    if incomplete:
        detail += f"; incomplete: {', '.join(incomplete[:3])}{' ...' if len(incomplete) > 3 else ''}"
    if strays:
        detail += f"; {len(strays)} spare cells outside any cluster name, first {strays[0]}"
    verdict("clusters", bool(complete or in_use) and not incomplete and not strays, detail)
    print(f"        mix: {mix_text}")
    if resized:
        print(f"        flops sized above x2 by repair: {len(resized)} ({', '.join(sorted(resized)[:4])}"
              f"{' ...' if len(resized) > 4 else ''})")

    # USED CELLS
    if used:
        used_clusters = sorted({entry["cluster"] for entry in used.values()})
        detail = (f"{len(used)} cells of {len(used_clusters)} clusters ({' '.join(used_clusters)}) "
                  f"listed in {os.path.basename(arguments.used)}")
        if used_faults:
            detail += (f"; {len(used_faults)} not as listed: {'; '.join(used_faults[:3])}"
                       f"{' ...' if len(used_faults) > 3 else ''}")
        else:
            detail += ", each with exactly its listed pins connected, on the listed nets"
        verdict("used", not used_faults, detail)

    # SHARE
    share = 100.0 * spare_count / len(placed)
    verdict("share", arguments.min_share <= share <= arguments.max_share,
            f"{spare_count} spare cells of {len(placed)} placed cells, {share:.2f}% "
            f"(band {arguments.min_share:g} to {arguments.max_share:g}%; placed cells are standard cells "
            f"without fill, decap and taps)")

    # DISTANCE
    # From the centre of each placed logic cell to the centre of the nearest complete cluster, the
    # mean of its cells' centres, in a straight line. On an ECO layout the figure is reported and
    # not judged, because the reach limit is a rule of the base layout.
    if complete:
        worst = (-1.0, "", None, "")
        for name, entry in logic:
            x, y = center(entry[1])
            distance, nearest = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in complete.items())
            if distance > worst[0]:
                worst = (distance, name, (x, y), nearest)
        distance, name, point, nearest = worst
        detail = (f"worst {distance:.2f} um from {name} at ({point[0]:.2f}, {point[1]:.2f}) to cluster {nearest} "
                  f"at ({complete[nearest][0]:.2f}, {complete[nearest][1]:.2f}), over {len(logic)} logic cells")
        if used:
            reach_text = f"{distance:.2f} um"
            print(f"  info  distance: {detail}, to the {len(complete)} clusters with every cell free; not judged "
                  f"on an ECO layout (base layout limit {reach:g} um)")
        else:
            verdict("distance", distance <= reach, f"{detail}, limit {reach:g} um centre to centre")
    elif used:
        reach_text = "none"
        print("  info  distance: no cluster with every cell free")
    else:
        verdict("distance", False, "no complete cluster to measure from")

    # KEEP-OUTS
    # No spare cell on a macro or tile or in its halo.
    halo = arguments.halo
    intruders = []
    for members in clusters.values():
        for name, entry in members.values():
            box = entry[1]
            for block, block_entry in blocks.items():
                grown = block_entry[1]
                if (box[0] < grown[2] + halo and grown[0] - halo < box[2] and
                        box[1] < grown[3] + halo and grown[1] - halo < box[3]):
                    intruders.append(f"{name} by {block}")
    verdict("keep-outs", not intruders,
            f"{len(intruders)} spare cells in a macro or its {halo:g} um halo" +
            (f", first {intruders[0]}" if intruders else ""))

    # CHANNELS
    # Gaps between neighbouring channel macros of one row. Each holds exactly one cluster, whose
    # centre lies within the mid-height offset of the row's middle. A cluster is in a channel when
    # its centre is; a flop of a cluster at a channel mouth may be legalized a row or two into it.
    if channels_wanted or any(entry[0] == arguments.channel_master for entry in blocks.values()):
        rows = collections.defaultdict(list)
        for entry in blocks.values():
            if entry[0] == arguments.channel_master:
                rows[(entry[1][1], entry[1][3])].append((entry[1][0], entry[1][2]))
        channels = []
        for (bottom, top), edges in sorted(rows.items()):
            edges.sort()
            for west, east in zip(edges, edges[1:]):
                if east[0] - west[1] > 1.0:
                    channels.append((west[1], bottom, east[0], top))
        faults = []
        held = []
        for x0, y0, x1, y1 in channels:
            inside = []
            for cluster, members in sorted(clusters.items()):
                points = [center(entry[1]) for name, entry in members.values()]
                x = sum(point[0] for point in points) / len(points)
                y = sum(point[1] for point in points) / len(points)
                if x0 < x < x1 and y0 < y < y1:
                    inside.append(cluster)
            where = f"channel ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"
            if len(inside) != 1:
                faults.append(f"{where} holds {len(inside)} clusters {' '.join(inside)}".rstrip())
                continue
            cluster = inside[0]
            if cluster not in complete and cluster not in in_use:
                faults.append(f"{where} holds incomplete cluster {cluster}")
                continue
            offset = {**complete, **in_use}[cluster][1] - (y0 + y1) / 2
            held.append(f"{cluster} {offset:+.2f}")
            if abs(offset) > arguments.mid_height:
                faults.append(f"{cluster} {offset:+.2f} um off the mid-height of {where}")
        if len(channels) != channels_wanted:
            faults.append(f"{len(channels)} channels between {arguments.channel_master}, {channels_wanted} expected")
        detail = f"{len(channels)} channels, clusters at mid-height offsets {', '.join(held) or 'none'} um"
        if faults:
            detail += f"; {'; '.join(faults[:3])}"
        verdict("channels", not faults, detail)

    # VERDICT
    summary = (f"{spare_count} spare cells in {len(clusters)} clusters, {share:.2f}% of {len(placed)} placed cells")
    if failures:
        print(f"FAIL spares {title}: {', '.join(failures)}; {summary}")
        sys.exit(1)
    if used:
        print(f"PASS spares {title}: {summary}, {len(used)} in use as listed, free cells tied and open, "
              f"worst reach to a free cluster {reach_text} (not judged)")
        return
    print(f"PASS spares {arguments.level}: {summary}, every logic cell within {reach:g} um of a complete cluster")


if __name__ == "__main__":
    main()
