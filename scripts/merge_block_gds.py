#!/usr/bin/env python3
"""Top GDS with the layouts of its hardened blocks in their cells."""

import argparse
import re
import sys

import klayout.db as db


def differing_layers(top_layout, top_cell, block_layout, block_cell):
    """Layers on which a cell that both layouts hold is drawn differently."""
    differing = []
    layers = {}
    for layout, cell, side in ((top_layout, top_cell, 0), (block_layout, block_cell, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    for (layer, datatype), (top_index, block_index) in sorted(layers.items()):
        top_shapes = db.Region() if top_index is None else db.Region(top_cell.begin_shapes_rec(top_index))
        block_shapes = db.Region() if block_index is None else db.Region(block_cell.begin_shapes_rec(block_index))
        if not (top_shapes ^ block_shapes).is_empty():
            differing.append(f"{layer}/{datatype}")
    return differing


def insert_block(layout, name, path):
    """Fill the top's empty cell of a block from the block's own GDS; the number of errors."""
    if not layout.has_cell(name):
        print(f"merge_block_gds.py: error: the top has no cell {name}")
        return 1
    if not layout.cell(name).is_empty():
        print(f"merge_block_gds.py: error: {name} already has a layout in the top")
        return 1
    print(f"merge_block_gds.py: reading {path}")
    block_layout = db.Layout()
    block_layout.read(path)
    if not block_layout.has_cell(name):
        print(f"merge_block_gds.py: error: {path} has no cell {name}")
        return 1
    if abs(block_layout.dbu - layout.dbu) > 1e-12:
        print(f"merge_block_gds.py: error: {path} has a database unit of {block_layout.dbu}, the top {layout.dbu}")
        return 1

    # The block's own copies of cells that the top has too (the kit's cells and
    # the vias) are dropped, so they must be drawn exactly alike
    errors = 0
    for index in block_layout.cell(name).called_cells():
        block_cell = block_layout.cell(index)
        if block_cell.is_empty() or not layout.has_cell(block_cell.name):
            continue
        differing = differing_layers(layout, layout.cell(block_cell.name), block_layout, block_cell)
        if differing:
            print(f"merge_block_gds.py: error: {block_cell.name} of {name} differs from the top's on {', '.join(differing)}")
            errors += 1
    for block_cell in block_layout.each_cell():
        if block_cell.name != name and layout.has_cell(block_cell.name) and \
                layout.cell(block_cell.name).is_empty() and not block_cell.is_empty():
            print(f"merge_block_gds.py: error: {block_cell.name} is empty in the top but drawn in {name}")
            errors += 1
    if errors:
        return errors

    # Read the block into its empty cell, which a ghost cell takes in, and keep
    # the top's own cells where the names meet
    layout.cell(name).ghost_cell = True
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    cell = layout.cell(name)
    cell.ghost_cell = False
    if cell.is_empty():
        print(f"merge_block_gds.py: error: {name} is still empty after reading {path}")
        return 1
    print(f"merge_block_gds.py: {name} from {path}, {cell.child_instances()} instances in it")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS of the top, with the blocks' cells empty")
    parser.add_argument("--top", required=True, help="top cell, the design's name")
    parser.add_argument("--block", action="append", required=True, metavar="NAME=GDS",
                        help="a hardened block's cell and its own GDS")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    print(f"merge_block_gds.py: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        sys.exit(f"merge_block_gds.py: {args.gds} has no cell {args.top}")

    failures = 0
    for entry in args.block:
        name, separator, path = entry.partition("=")
        if not separator or not name or not path:
            sys.exit(f"merge_block_gds.py: --block takes NAME=GDS, not {entry}")
        failures += insert_block(layout, name, path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in layout.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            print(f"merge_block_gds.py: error: {cell.name} has no layout")
            failures += 1
    for name in sorted(empty):
        print(f"merge_block_gds.py: {name} stays empty, as its abstract has no layout")
    tops = [cell.name for cell in layout.each_cell() if cell.parent_cells() == 0]
    if tops != [args.top]:
        print(f"merge_block_gds.py: error: cells placed nowhere: {', '.join(name for name in tops if name != args.top)}")
        failures += 1
    if failures:
        sys.exit(f"merge_block_gds.py: {failures} errors, no GDS written")

    # Write without time stamps, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge_block_gds.py: wrote {args.out}, {len(list(layout.each_cell()))} cells")


if __name__ == "__main__":
    main()
