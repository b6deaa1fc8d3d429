#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' and the hardened blocks' own layouts."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell libraries, merged by cell name")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=GDS",
                        help="a hardened block, copied in whole under its own name")
    parser.add_argument("--allow-empty", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYOUT FROM DEF
    # Every macro is read as an empty cell of its name, to be filled from the GDS files below.
    technology = db.Technology.create_technology("flow")
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.paths_relative_to_cwd = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # CELL LIBRARIES
    for path in args.gds:
        layout.read(path)

    # HARDENED BLOCKS
    # A block's own GDS goes into a layout of its own first, because its vias and cells may share
    # names with the top's. The copy then fills the empty cell, and clashing names get a suffix.
    for entry in args.block:
        name, path = entry.split("=", 1)
        target = layout.cell(name)
        if target is None:
            sys.exit(f"the top places no {name}")
        source_layout = db.Layout()
        source_layout.read(path)
        source = source_layout.cell(name)
        if source is None:
            sys.exit(f"{path} has no cell {name}")
        if abs(source_layout.dbu - layout.dbu) > 1e-12:
            sys.exit(f"{path} has a database unit of {source_layout.dbu}, the top {layout.dbu}")
        target.clear()
        target.copy_tree(source)

    # EMPTY CELLS
    empty = []
    for cell_index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(cell_index)
        if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            empty.append(cell.name)
    if empty:
        sys.exit(f"{len(empty)} cells have no layout, such as {sorted(empty)[:10]}")

    # OUTPUT
    # Only the top's own tree is written, not the unused cells of the libraries.
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)
    # Without timestamps the same layout always merges to the same bytes.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    output.write(args.out, save)
    print(f"{args.out}: {len(list(output.each_cell()))} cells")


if __name__ == "__main__":
    main()
