#!/usr/bin/env python3
"""Block GDS from a routed DEF and the kit's cell layouts."""

import argparse
import re
import sys

import klayout.db as db


def read_def(path, technology, lefs):
    """The DEF as a layout, with the technology's layer map and these LEFs."""
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    # The technology names its LEFs relative to the DEF's folder, which would
    # lose every via of a DEF streamed from elsewhere: give them by full path.
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell, the design's name")
    parser.add_argument("--technology", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the kit's cells")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    print(f"merge_gds.py: reading {args.def_file}")
    layout = read_def(args.def_file, args.technology, args.lef)
    if not layout.has_cell(args.top):
        sys.exit(f"merge_gds.py: the DEF has no design {args.top}")
    top = layout.cell(args.top)

    # Empty the cells that the LEFs drew, so that the kit's layouts fill them.
    # The vias that the DEF reader made stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    for path in args.gds:
        print(f"merge_gds.py: reading {path}")
        layout.read(path)

    # Copy the design alone into the output, leaving the libraries' other cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty, failures = [], 0
    for cell in merged.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            print(f"merge_gds.py: error: {cell.name} has no layout")
            failures += 1
    for name in sorted(empty):
        print(f"merge_gds.py: {name} stays empty, as its abstract has no layout")
    for cell in merged.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"merge_gds.py: error: {cell.name} is placed nowhere")
            failures += 1
    if failures:
        sys.exit(f"merge_gds.py: {failures} errors, no GDS written")

    # Write without time stamps, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"merge_gds.py: wrote {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
