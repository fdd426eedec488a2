#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OUTPUTS = {"Y", "GCLK"}


def fail(message):
    sys.exit(f"FAIL clock tree: {message}")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    sections = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            fail(f"no {name} section in {path}")
        sections[name] = match.group(1)

    masters = {}
    for statement in sections["COMPONENTS"].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            fail(f"unparsed component in {path}: {statement[:80]}")
        masters[match.group(1)] = match.group(2)

    nets = {}
    for statement in sections["NETS"].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^-\s+(\S+)", statement)
        if not match:
            fail(f"unparsed net in {path}: {statement[:80]}")
        head = re.split(r"\+\s+(ROUTED|FIXED|COVER|USE|SHAPE)", statement, maxsplit=1)[0]
        nets[match.group(1)] = CONNECTION.findall(head)
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description="Clock tree of one clock port: depth, cells and delay-only buffers.")
    parser.add_argument("def_file", help="the level's DEF")
    parser.add_argument("--clock", required=True, help="the clock port")
    arguments = parser.parse_args()

    masters, nets = read_def(arguments.def_file)
    if arguments.clock not in nets:
        fail(f"no net {arguments.clock} in {arguments.def_file}")
    driven = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and pin in OUTPUTS:
                driven[instance] = net

    depths = Counter()
    cells = Counter()
    delay_only = []
    pending = [(arguments.clock, 0)]
    seen = set()
    while pending:
        net, depth = pending.pop()
        if net in seen:
            fail(f"the tree of {arguments.clock} loops through {net}")
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN" or pin in OUTPUTS:
                continue
            master = masters.get(instance)
            if master is None:
                fail(f"net {net} names an unknown instance {instance}")
            if re.match(r"(BUF|ICG|CKINV|INV)", master) and instance in driven:
                cells[master] += 1
                output = driven[instance]
                loads = [(load, load_pin) for load, load_pin in nets[output] if load != instance]
                if master.startswith("BUF") and len(loads) == 1 and loads[0][0] != "PIN" \
                        and masters.get(loads[0][0], "").startswith("BUF"):
                    delay_only.append(instance)
                pending.append((output, depth + 1))
            else:
                depths[depth] += 1

    if not depths:
        fail(f"{arguments.clock} reaches no sink")
    print(f"clock tree {arguments.clock}: {sum(depths.values())} sinks")
    for depth in sorted(depths):
        print(f"  {depths[depth]} sinks behind {depth} cells")
    for master in sorted(cells):
        print(f"  {cells[master]} {master}")
    print(f"  {len(delay_only)} buffers that drive one buffer alone")
    for instance in delay_only:
        print(f"    {instance} ({masters[instance]})")
    if delay_only:
        fail(f"{len(delay_only)} buffers on {arguments.clock} only delay the next buffer")
    print(f"PASS clock tree {arguments.clock}: no buffer whose only load is another buffer")


if __name__ == "__main__":
    main()
