#!/usr/bin/env python3
"""Compare two LEF abstracts of one macro in pins, outline and obstructions."""

import argparse
import fnmatch
import re
import sys
from decimal import Decimal

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_FIELDS = ("DIRECTION", "USE", "SHAPE", "PORTS")


class ParseError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        try:
            with open(path, errors="replace") as source:
                lines = source.read().splitlines()
        except OSError as error:
            raise ParseError(f"cannot read {path}: {error.strerror}")
        self.path = path
        self.items = []
        for number, line in enumerate(lines, 1):
            for match in re.finditer(r'"[^"]*"|;|[^\s;"]+', line.split("#", 1)[0]):
                self.items.append((match.group(0), number))
        self.position = 0

    def error(self, message, line=None):
        if line is None:
            line = self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0
        return ParseError(f"{self.path} line {line}: {message}")

    def next(self, what):
        if self.position >= len(self.items):
            raise self.error(f"file ends inside {what}")
        token, line = self.items[self.position]
        self.position += 1
        return token, line

    # Tokens up to the next semicolon, which is dropped.
    def statement(self, keyword, line):
        words = []
        while True:
            token, _ = self.next(f"the {keyword} statement of line {line}")
            if token == ";":
                return words
            words.append(token)

    def find_macro(self, name):
        starts = [index + 2 for index in range(len(self.items) - 1)
                  if self.items[index][0] == "MACRO" and self.items[index + 1][0] == name]
        if not starts:
            raise ParseError(f"{self.path}: no MACRO {name}")
        if len(starts) > 1:
            raise ParseError(f"{self.path}: MACRO {name} is given {len(starts)} times")
        self.position = starts[0]


def number(token, tokens, line):
    if not NUMBER.match(token):
        raise tokens.error(f"'{token}' is not a number", line)
    value = Decimal(token) + 0
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def numbers(words, tokens, line):
    return [number(word, tokens, line) for word in words]


# LAYER, RECT and POLYGON statements up to a bare END
def geometry(tokens, where):
    shapes = set()
    layer = None
    while True:
        keyword, line = tokens.next(where)
        if keyword == "END":
            return shapes
        words = tokens.statement(keyword, line)
        if keyword == "LAYER":
            if len(words) != 1:
                raise tokens.error(f"LAYER with options is not read: {' '.join(words)}", line)
            layer = words[0]
            continue
        if keyword not in ("RECT", "POLYGON"):
            raise tokens.error(f"{keyword} in {where} is not read", line)
        if layer is None:
            raise tokens.error(f"{keyword} before any LAYER in {where}", line)
        values = numbers(words, tokens, line)
        if keyword == "RECT":
            if len(values) != 4:
                raise tokens.error(f"RECT needs 4 numbers, {len(values)} given", line)
            xs = sorted(values[0::2], key=Decimal)
            ys = sorted(values[1::2], key=Decimal)
            values = [xs[0], ys[0], xs[1], ys[1]]
        elif len(values) < 6 or len(values) % 2:
            raise tokens.error(f"POLYGON needs 3 or more points, {len(values)} numbers given", line)
        shapes.add((layer, f"{keyword} {' '.join(values)}"))


def read_pin(tokens, name):
    pin = {field: "(none)" for field in PIN_FIELDS}
    pin["shapes"] = set()
    ports = 0
    while True:
        keyword, line = tokens.next(f"PIN {name}")
        if keyword == "END":
            closing, _ = tokens.next(f"PIN {name}")
            if closing != name:
                raise tokens.error(f"PIN {name} closed by END {closing}", line)
            break
        if keyword == "PORT":
            pin["shapes"] |= geometry(tokens, f"a PORT of PIN {name}")
            ports += 1
        elif keyword in ("DIRECTION", "USE", "SHAPE"):
            pin[keyword] = " ".join(tokens.statement(keyword, line))
        else:
            raise tokens.error(f"{keyword} in PIN {name} is not read", line)
    if not pin["shapes"]:
        raise tokens.error(f"PIN {name} has no port shape", line)
    pin["PORTS"] = str(ports)
    return pin


def read_macro(path, name):
    tokens = Tokens(path)
    tokens.find_macro(name)
    outline = {field: "(none)" for field in OUTLINE}
    outline["ORIGIN"] = "0 0"
    sites = []
    pins = {}
    obstructions = set()
    obstruction_sections = 0
    while True:
        keyword, line = tokens.next(f"MACRO {name}")
        if keyword == "END":
            closing, _ = tokens.next(f"MACRO {name}")
            if closing != name:
                raise tokens.error(f"MACRO {name} closed by END {closing}", line)
            break
        if keyword == "PIN":
            pin_name, _ = tokens.next("a PIN name")
            if pin_name in pins:
                raise tokens.error(f"PIN {pin_name} is given twice", line)
            pins[pin_name] = read_pin(tokens, pin_name)
        elif keyword == "OBS":
            obstructions |= geometry(tokens, "OBS")
            obstruction_sections += 1
        elif keyword in OUTLINE:
            words = tokens.statement(keyword, line)
            if keyword == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise tokens.error(f"SIZE is not 'width BY height': {' '.join(words)}", line)
                value = f"{number(words[0], tokens, line)} BY {number(words[2], tokens, line)}"
            elif keyword == "ORIGIN":
                if len(words) != 2:
                    raise tokens.error(f"ORIGIN needs 2 numbers, {len(words)} given", line)
                value = " ".join(numbers(words, tokens, line))
            elif keyword == "FOREIGN":
                if len(words) not in (1, 3, 4):
                    raise tokens.error(f"FOREIGN is not 'name [x y [orientation]]': {' '.join(words)}", line)
                value = " ".join(words[:1] + numbers(words[1:3], tokens, line) + words[3:])
            elif keyword == "SYMMETRY":
                value = " ".join(sorted(words))
            else:
                value = " ".join(words)
            if keyword == "SITE":
                sites.append(value)
                continue
            outline[keyword] = value
        else:
            raise tokens.error(f"{keyword} in MACRO {name} is not read", line)

    # EMPTY SECTIONS
    if outline["SIZE"] == "(none)":
        raise ParseError(f"{path}: MACRO {name} has no SIZE")
    if not pins:
        raise ParseError(f"{path}: MACRO {name} has no PIN")
    if not obstruction_sections:
        raise ParseError(f"{path}: MACRO {name} has no OBS")
    if not obstructions:
        raise ParseError(f"{path}: the OBS of MACRO {name} holds no shape")
    if sites:
        outline["SITE"] = ", ".join(sorted(sites))
    return outline, pins, obstructions


# Shapes on one layer that are missing on one side and extra on the other, one each, are
# reported as one changed shape, so that a moved rectangle counts once.
def shape_differences(reference, candidate, label):
    lines = []
    missing = reference - candidate
    extra = candidate - reference
    for layer in sorted({layer for layer, _ in missing | extra}):
        gone = sorted(shape for shape_layer, shape in missing if shape_layer == layer)
        added = sorted(shape for shape_layer, shape in extra if shape_layer == layer)
        if len(gone) == 1 and len(added) == 1:
            lines.append(f"changed {label} {layer}: {gone[0]} -> {added[0]}")
            continue
        lines += [f"missing {label} {layer}: {shape}" for shape in gone]
        lines += [f"extra {label} {layer}: {shape}" for shape in added]
    return lines


def summary(role, path, pins, obstructions):
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    return f"{role} {path}: {len(pins)} pins, {shapes} pin shapes, {len(obstructions)} obstruction shapes"


def plain(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


# Signal pins by die edge, in order along it: name, layer, shape size, and the step from the
# pin before. The place of the row along the edge and the outline do not count. Returns the
# rows and the place of each row's first pin.
def edge_rows(outline, pins, tokens_path):
    width, height = (Decimal(value) for value in outline["SIZE"].split(" BY "))
    rows = {}
    for name, pin in pins.items():
        if pin["USE"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise ParseError(f"{tokens_path}: PIN {name} has {len(pin['shapes'])} shapes, one expected")
        layer, shape = next(iter(pin["shapes"]))
        kind, *values = shape.split()
        if kind != "RECT":
            raise ParseError(f"{tokens_path}: PIN {name} is not a rectangle")
        x1, y1, x2, y2 = (Decimal(value) for value in values)
        edges = [edge for edge, on in (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0),
                                        ("north", y2 == height)) if on]
        if len(edges) != 1:
            raise ParseError(f"{tokens_path}: PIN {name} lies on {len(edges)} die edges")
        along = (y1 + y2) / 2 if edges[0] in ("west", "east") else (x1 + x2) / 2
        rows.setdefault(edges[0], []).append((along, name, layer, x2 - x1, y2 - y1, pin["DIRECTION"], pin["USE"]))
    table = {}
    starts = {}
    for edge, row in rows.items():
        row.sort()
        table[edge] = [(name, layer, f"{plain(w)} x {plain(h)}", direction, use,
                        "-" if index == 0 else plain(along - row[index - 1][0]))
                       for index, (along, name, layer, w, h, direction, use) in enumerate(row)]
        starts[edge] = row[0][0]
    return table, starts


def selected(pins, patterns):
    if not patterns:
        return pins
    return {name: pin for name, pin in pins.items() if any(fnmatch.fnmatchcase(name, item) for item in patterns)}


def compare_pin_rows(reference, candidate, arguments):
    differences = []
    old_pins = selected(reference[1], arguments.pins)
    new_pins = selected(candidate[1], arguments.pins)
    if not old_pins:
        raise ParseError(f"{arguments.reference}: no pin matches {' '.join(arguments.pins)}")
    old_rows, old_starts = edge_rows(reference[0], old_pins, arguments.reference)
    new_rows, new_starts = edge_rows(candidate[0], new_pins, arguments.candidate)
    for edge in sorted(set(old_rows) | set(new_rows)):
        old, new = old_rows.get(edge, []), new_rows.get(edge, [])
        if old and new:
            offset = new_starts[edge] - old_starts[edge]
            print(f"{edge} edge: {len(old)} pins -> {len(new)}, first at {plain(old_starts[edge])} -> "
                  f"{plain(new_starts[edge])} um, offset {'+' if offset > 0 else ''}{plain(offset)} um")
        if len(old) != len(new):
            differences.append(f"{edge} edge: {len(old)} pins -> {len(new)}")
        for index, (first, second) in enumerate(zip(old, new)):
            if first != second:
                differences.append(f"{edge} edge pin {index}: {' '.join(first)} -> {' '.join(second)}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", metavar="REFERENCE.lef")
    parser.add_argument("candidate", metavar="CANDIDATE.lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--pin-rows", action="store_true",
                        help="compare only the signal pins' names, layers, sizes, order and steps along each edge")
    parser.add_argument("--pins", nargs="+", metavar="PATTERN",
                        help="with --pin-rows, only the pins whose names match one of these patterns")
    arguments = parser.parse_args()
    if arguments.pins and not arguments.pin_rows:
        parser.error("--pins needs --pin-rows")

    try:
        reference = read_macro(arguments.reference, arguments.macro)
        candidate = read_macro(arguments.candidate, arguments.macro)
    except ParseError as error:
        print(f"lef compare: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
    print(summary("reference", arguments.reference, reference[1], reference[2]))
    print(summary("candidate", arguments.candidate, candidate[1], candidate[2]))

    if arguments.pin_rows:
        try:
            differences = compare_pin_rows(reference, candidate, arguments)
        except ParseError as error:
            print(f"lef compare: cannot run: {error}", file=sys.stderr)
            sys.exit(2)
        for line in differences:
            print(f"  {line}")
        if differences:
            print(f"lef compare: {len(differences)} pin row difference{'s' if len(differences) > 1 else ''}")
            sys.exit(1)
        print("lef compare: pin rows equal")
        return

    # OUTLINE
    differences = []
    for field in OUTLINE:
        if reference[0][field] != candidate[0][field]:
            differences.append(f"changed outline {field}: {reference[0][field]} -> {candidate[0][field]}")

    # PINS
    reference_pins, candidate_pins = reference[1], candidate[1]
    differences += [f"missing pin {name}" for name in sorted(set(reference_pins) - set(candidate_pins))]
    differences += [f"extra pin {name}" for name in sorted(set(candidate_pins) - set(reference_pins))]
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        old, new = reference_pins[name], candidate_pins[name]
        for field in PIN_FIELDS:
            if old[field] != new[field]:
                differences.append(f"changed pin {name} {field}: {old[field]} -> {new[field]}")
        differences += shape_differences(old["shapes"], new["shapes"], f"pin {name} shape")

    # OBSTRUCTIONS
    differences += shape_differences(reference[2], candidate[2], "obstruction")

    for line in differences:
        print(f"  {line}")
    if differences:
        print(f"lef compare: {len(differences)} differences")
        sys.exit(1)
    print("lef compare: equal")


if __name__ == "__main__":
    main()
