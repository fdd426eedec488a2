#!/usr/bin/env python3
"""Add the wiring that a scratch routing session gave some nets to those nets in a DEF."""
import argparse
import re
import sys


def fail(message):
    print(f"def_splice: {message}", file=sys.stderr)
    sys.exit(1)


def nets_section(text, path):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail(f"no NETS section in {path}")
    return match


def statements(section):
    """Each net's statement, keyed by name, as (start, end) offsets in the section."""
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
        found[match.group(1)] = match
    return found


def routing(statement):
    """The segments after '+ ROUTED', without the keyword, or None."""
    match = re.search(r"\+\s*ROUTED\s+(.*?)\s*(?=\+\s*[A-Z]|;\s*$)", statement, re.S)
    return match.group(1).strip() if match else None


def point(text, last):
    values = text.split()
    return tuple(last[i] if value == "*" else int(value) for i, value in enumerate(values[:2]))


def within_tap(element, tap):
    """A wire or patch of the new branch that lies on its tap segment, which the old wiring holds."""
    layer, x0, y0, x1, y1 = tap
    match = re.match(r"(\w+) (\([^)]*\))(.*)$", element.strip(), re.S)
    if not match or match.group(1) != layer:
        return False
    start = point(match.group(2)[1:-1], (0, 0))
    rest = match.group(3).strip()
    points = [start]
    for extra in re.findall(r"\(([^)]*)\)", rest if not rest.startswith("RECT") else ""):
        points.append(point(extra, points[-1]))
    if rest and not rest.startswith(("(", "RECT")):
        return False
    if len(points) > 2:
        return False
    return all(x0 <= x <= x1 and y0 <= y <= y1 for x, y in points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF whose nets take the new wiring")
    parser.add_argument("scratch", help="DEF of the scratch routing session")
    parser.add_argument("--nets", required=True, help="file naming one routed net a line")
    parser.add_argument("--taps", help="file of 'net layer x0 y0 x1 y1' in database units, one tap a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    scratch = open(args.scratch).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        fail(f"no nets in {args.nets}")

    for keyword in ("UNITS DISTANCE MICRONS", "DIEAREA"):
        lines = [re.search(rf"^{keyword} .*$", text, re.M) for text in (base, scratch)]
        if not all(lines) or lines[0].group(0) != lines[1].group(0):
            fail(f"the two DEFs differ in {keyword}")

    taps = {}
    if args.taps:
        for line in open(args.taps):
            fields = line.split()
            if fields:
                if len(fields) != 6:
                    fail(f"unreadable tap line: {line.strip()}")
                taps[fields[0]] = (fields[1], *map(int, fields[2:]))

    scratch_nets = statements(nets_section(scratch, args.scratch).group(1))
    section_match = nets_section(base, args.base)
    section = section_match.group(1)
    base_nets = statements(section)

    # Edits go from the end of the section, so that earlier offsets stay valid.
    edits = []
    for name in names:
        if name not in scratch_nets:
            fail(f"{name} is not in the scratch session")
        if name not in base_nets:
            fail(f"{name} is not in the base DEF")
        added = routing(scratch_nets[name].group(0))
        if added is None:
            fail(f"{name} has no wiring in the scratch session")
        dropped = 0
        if name in taps:
            elements = re.split(r"\s+NEW\s+", added)
            kept = [element for element in elements if not within_tap(element, taps[name])]
            dropped = len(elements) - len(kept)
            if not kept:
                fail(f"{name} has no wiring off its tap")
            added = "\n      NEW ".join(kept)
        statement = base_nets[name]
        text = statement.group(0)
        old = routing(text)
        if old is None:
            head = text.rstrip()[:-1].rstrip()
            new_text = f"{head}\n      + ROUTED {added} ;\n"
        else:
            end = text.index(old) + len(old)
            new_text = f"{text[:end]}\n      NEW {added}{text[end:]}"
        edits.append((statement.start(), statement.end(), new_text))
        print(f"{name}: {'new wiring' if old is None else 'branch added'}, "
              f"{added.count('NEW') + 1} segments" + (f", {dropped} on the tap left out" if dropped else ""))

    for start, end, new_text in sorted(edits, reverse=True):
        section = section[:start] + new_text + section[end:]
    out = base[:section_match.start(1)] + section + base[section_match.end(1):]
    open(args.out, "w").write(out)


if __name__ == "__main__":
    main()
