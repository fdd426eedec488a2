"""Streams a routed DEF to GDS, with the standard cells' own layouts in place of their LEF views."""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", action="append", default=[], metavar="PATTERN",
                        help="cells whose names match may have no layout (black boxes)")
    parser.add_argument("--no-placement-blockages", action="store_true",
                        help="leave the DEF's placement blockages out of the layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    technology = kdb.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    # The technology file names its LEFs relative to a flow folder: name them here in full.
    options.lefdef_config.lef_files = arguments.lef
    # The block's own abstract sits beside its DEF and would be read as a second definition.
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_layout_files = arguments.gds
    options.lefdef_config.macro_resolution_mode = 0
    # Placement blockages are no layout. The technology file puts them on a layer outside the kit's
    # map, where the engine's northern channel mouths reach 3 um past its die.
    if arguments.no_placement_blockages:
        options.lefdef_config.produce_placement_blockages = False

    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"def2gds: {len(tops)} top cells in {arguments.def_file}")
    top = tops[0]

    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not any(re.fullmatch(pattern, cell.name) for pattern in arguments.allow_empty):
            empty.append(cell.name)
    if empty:
        sys.exit(f"def2gds: {len(empty)} cells have no layout, first {', '.join(sorted(empty)[:10])}")

    layout.write(arguments.out)
    print(f"def2gds: {top.name} with {len(list(top.called_cells()))} cells written to {arguments.out}")


if __name__ == "__main__":
    main()
