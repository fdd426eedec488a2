#!/usr/bin/env python3
"""Read a block's GDS back and hold its top cell to the block's DEF and LEF."""

import argparse
import os
import re
import sys
from collections import Counter
from fractions import Fraction

import klayout.db as kdb

from compare_lef import ParseError, read_macro

TOKEN = re.compile(r'"[^"]*"|;|[^\s;"]+')
COMMENT = re.compile(r'(^|\s)#.*')
SHOWN = 10
GDS_HEADER = bytes([0, 6, 0, 2])


# DEF HEADER AND COMPONENTS
# Statements end at a semicolon, except that END and a section name close a section alone.
def statements(source):
    words = []
    start = 0
    for number, line in enumerate(source, 1):
        for token in TOKEN.findall(COMMENT.sub("", line)):
            if not words:
                start = number
            if token != ";":
                words.append(token)
                if len(words) == 2 and words[0] == "END":
                    yield start, words
                    words = []
                continue
            yield start, words
            words = []


# The file is read only as far as the end of COMPONENTS, because the nets that follow make up
# most of a routed DEF.
def read_def(path):
    design = None
    units = None
    die = None
    components = Counter()
    declared = None
    inside = False
    try:
        source = open(path, errors="replace")
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    with source:
        for line, words in statements(source):
            if inside:
                if words == ["END", "COMPONENTS"]:
                    break
                if len(words) < 3 or words[0] != "-":
                    raise ParseError(f"{path} line {line}: '{' '.join(words[:4])}' is not a component")
                components[words[2]] += 1
            elif not words:
                continue
            elif words[0] == "DESIGN" and len(words) == 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4:
                units = words[3]
            elif words[0] == "DIEAREA":
                die = die_box(path, line, words[1:])
            elif words[0] == "COMPONENTS":
                if len(words) != 2 or not words[1].isdigit():
                    raise ParseError(f"{path} line {line}: COMPONENTS is not followed by a count")
                declared = int(words[1])
                inside = True
        else:
            if inside:
                raise ParseError(f"{path}: file ends inside COMPONENTS")
            raise ParseError(f"{path}: no COMPONENTS section")

    read = sum(components.values())
    if read != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared}, {read} read")
    if design is None or units is None or die is None:
        fields = (("DESIGN", design), ("UNITS", units), ("DIEAREA", die))
        missing = [name for name, value in fields if value is None]
        raise ParseError(f"{path}: no {' or '.join(missing)} ahead of COMPONENTS")
    if not units.isdigit() or int(units) == 0:
        raise ParseError(f"{path}: UNITS DISTANCE MICRONS {units} is not a whole number")
    return design, int(units), die, components


def die_box(path, line, words):
    points = len(words) // 4
    if len(words) % 4 or points < 2 or words[0::4] != ["("] * points or words[3::4] != [")"] * points:
        raise ParseError(f"{path} line {line}: DIEAREA is not a list of points: {' '.join(words)}")
    try:
        xs = [int(word) for word in words[1::4]]
        ys = [int(word) for word in words[2::4]]
    except ValueError:
        raise ParseError(f"{path} line {line}: DIEAREA holds a coordinate that is not an integer")
    return min(xs), min(ys), max(xs), max(ys)


# UNIT CONVERSION
# Both the LEF's microns and the DEF's units must land on the GDS grid exactly, since a
# rounded outline would hide an off-grid abstract.
def to_grid(value, scale):
    scaled = Fraction(value) * scale
    return int(scaled) if scaled.denominator == 1 else None


def box_text(box):
    return "(none)" if box is None else f"({box[0]},{box[1]};{box[2]},{box[3]})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", action="append", default=[], metavar="PATTERN",
                        help="cells whose names match may have no shapes (black boxes)")
    arguments = parser.parse_args()

    # INPUTS
    try:
        for path in (arguments.gds, arguments.def_file, arguments.lef):
            if not os.path.isfile(path):
                raise ParseError(f"no file {path}")
        outline, lef_pins, _ = read_macro(arguments.lef, arguments.top)
        design, def_units, die, components = read_def(arguments.def_file)
        if design != arguments.top:
            raise ParseError(f"{arguments.def_file} is the DEF of {design}, not of {arguments.top}")
        if outline["ORIGIN"] != "0 0":
            raise ParseError(f"{arguments.lef}: ORIGIN {outline['ORIGIN']} is not read")
        # The reader guesses the format from the content and would take a DEF or an OASIS file
        # as well, so the GDSII header record is required first.
        with open(arguments.gds, "rb") as stream:
            if stream.read(4) != GDS_HEADER:
                raise ParseError(f"{arguments.gds} does not begin with a GDSII header record")
        layout = kdb.Layout()
        try:
            layout.read(arguments.gds)
        except RuntimeError as error:
            raise ParseError(f"cannot read {arguments.gds}: {str(error).splitlines()[0]}")
    except ParseError as error:
        print(f"gds read-back: cannot run: {error}", file=sys.stderr)
        sys.exit(2)

    # The stored database unit is a float such as 0.00025, so its inverse is taken as the
    # whole number of units per micron and held to it.
    per_micron = round(1 / layout.dbu)
    if per_micron < 1 or abs(per_micron * layout.dbu - 1) > 1e-9:
        print(f"gds read-back: cannot run: database unit {layout.dbu} um is not a whole fraction of a micron",
              file=sys.stderr)
        sys.exit(2)

    print(f"gds {arguments.gds}: {layout.cells()} cells, {per_micron} units per um")
    print(f"def {arguments.def_file}: {sum(components.values())} components of {len(components)} masters")
    print(f"lef {arguments.lef}: MACRO {arguments.top}, SIZE {outline['SIZE']}, {len(lef_pins)} pins")
    results = []

    def report(passed, text, details=()):
        results.append(passed)
        print(f"{'pass' if passed else 'FAIL'} {text}")
        details = list(details)
        for line in details[:SHOWN]:
            print(f"  {line}")
        if len(details) > SHOWN:
            print(f"  and {len(details) - SHOWN} more")

    # TOP CELL
    tops = layout.top_cells()
    names = sorted(cell.name for cell in tops)
    top = next((cell for cell in tops if cell.name == arguments.top), tops[0] if len(tops) == 1 else None)
    if len(tops) == 1 and tops[0].name == arguments.top:
        report(True, f"top cell: {arguments.top} is the only top cell")
    elif len(tops) == 1:
        report(False, f"top cell: {tops[0].name}, expected {arguments.top}")
    else:
        report(False, f"top cell: {len(tops)} top cells ({', '.join(names[:SHOWN]) or 'none'}), "
               f"expected {arguments.top} alone")
    if top is None:
        for check in ("bounding box", "pin labels", "instances", "cell contents"):
            report(False, f"{check}: not checked, no top cell to read")
        print(f"gds read-back: {results.count(False)} failures")
        sys.exit(1)

    # BOUNDING BOX
    width, _, height = outline["SIZE"].split()
    lef_box = (0, 0, to_grid(width, per_micron), to_grid(height, per_micron))
    def_scale = Fraction(per_micron, def_units)
    def_box = tuple(to_grid(value, def_scale) for value in die)
    box = top.bbox()
    gds_box = None if box.empty() else (box.left, box.bottom, box.right, box.top)
    problems = []
    if None in lef_box:
        problems.append(f"LEF SIZE {outline['SIZE']} is off the grid of 1/{per_micron} um")
    if None in def_box:
        problems.append(f"DEF DIEAREA {box_text(die)} at {def_units} per um is off the grid of 1/{per_micron} um")
    if gds_box is not None and gds_box != lef_box:
        die_region = kdb.Box(*lef_box) if None not in lef_box else kdb.Box()
        for index in layout.layer_indexes():
            extent = top.bbox_per_layer(index)
            if extent.empty() or extent.inside(die_region):
                continue
            problems.append(f"layer {layout.get_info(index)} spans {extent}")
            problems += [f"layer {layout.get_info(index)} shape {shape.bbox()} of {top.name} is outside the LEF SIZE"
                         for shape in top.shapes(index).each() if not shape.bbox().inside(die_region)]
        problems += [f"instance of {instance.cell.name} at {instance.trans} is outside the LEF SIZE"
                     for instance in top.each_inst()
                     if not instance.bbox().empty() and not instance.bbox().inside(die_region)]
    if not problems and gds_box == lef_box == def_box:
        report(True, f"bounding box: {box_text(gds_box)} equals the LEF SIZE and the DEF DIEAREA")
    else:
        report(False, f"bounding box: GDS {box_text(gds_box)}, LEF SIZE {box_text(lef_box)}, "
               f"DEF DIEAREA {box_text(def_box)}, in units of 1/{per_micron} um", problems)

    # PIN LABELS
    labels = Counter()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            labels[shape.text_string] += 1
    missing = sorted(set(lef_pins) - set(labels))
    extra = sorted(set(labels) - set(lef_pins))
    details = [f"no label for pin {name}" for name in missing] + [f"label {name} names no pin" for name in extra]
    if details:
        report(False, f"pin labels: {len(missing)} of {len(lef_pins)} pins without a label, "
               f"{len(extra)} of {len(labels)} labels without a pin", details)
    else:
        report(True, f"pin labels: {len(lef_pins)} pins, each with a label, {sum(labels.values())} labels")

    # INSTANCES
    # The reader places every via of the routing as an instance of a cell of its own (VIA_*),
    # and those have no component in the DEF.
    instances = Counter()
    vias = 0
    for instance in top.each_inst():
        name = instance.cell.name
        count = instance.cell_inst.size()
        if name.startswith("VIA_") and name not in components:
            vias += count
        else:
            instances[name] += count
    details = [f"{name}: GDS {instances[name]}, DEF {components[name]}"
               for name in sorted(set(instances) | set(components)) if instances[name] != components[name]]
    if details:
        report(False, f"instances: {len(details)} of {len(set(instances) | set(components))} masters differ, "
               f"GDS {sum(instances.values())}, DEF {sum(components.values())}", details)
    else:
        report(True, f"instances: {sum(instances.values())} of {len(instances)} masters equal the DEF's COMPONENTS "
               f"({vias} via instances left out)")

    # CELL CONTENTS
    # Every cell below the top, hardened blocks and their own cells included, must hold shapes
    # at some level of its hierarchy.
    called = [layout.cell(index) for index in top.called_cells()]
    black_boxes = [cell.name for cell in called
                   if any(re.fullmatch(pattern, cell.name) for pattern in arguments.empty)]
    empty = sorted(cell.name for cell in called if cell.bbox().empty() and cell.name not in black_boxes)
    if empty:
        report(False, f"cell contents: {len(empty)} of {len(called)} cells below {top.name} have no shapes",
               [f"{name} is empty" for name in empty])
    else:
        blocks = [cell for cell in called if cell.child_cells() and cell.name not in black_boxes]
        inside = "".join(f", {block.name} with {len(list(block.called_cells()))} cells" for block in blocks)
        boxes = f"black boxes {', '.join(sorted(black_boxes))}" if black_boxes else "no black boxes"
        report(True, f"cell contents: {len(called) - len(black_boxes)} cells below {top.name} hold shapes"
               f"{inside}, {boxes}")

    failures = results.count(False)
    if failures:
        print(f"gds read-back: {failures} failure{'s' if failures > 1 else ''}")
        sys.exit(1)
    print("gds read-back: pass")


if __name__ == "__main__":
    main()
