#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def merge_block(layout, path, library):
    """Fills a hardened block's cell with its own layout. Cells of the block that the
    libraries provide keep the libraries' layout; its other cells (its vias) are copied
    under the block's name, so that they never meet a cell of the same name above it."""
    source = db.Layout()
    source.read(path)
    if source.dbu != layout.dbu:
        sys.exit(f"merge: {path} has a database unit of {source.dbu}, the layout {layout.dbu}")
    tops = source.top_cells()
    if len(tops) != 1 or not layout.has_cell(tops[0].name):
        sys.exit(f"merge: {path} holds no single cell that the layout places")
    block = tops[0].name

    mapping = {}
    copied = []
    for cell in source.each_cell():
        if cell.name == block:
            target = layout.cell(block)
        elif cell.name in library:
            mapping[cell.cell_index()] = layout.cell(cell.name).cell_index()
            continue
        else:
            target = layout.create_cell(f"{block}_{cell.name}")
        mapping[cell.cell_index()] = target.cell_index()
        copied.append((cell, target))

    for cell, target in copied:
        for index in source.layer_indexes():
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                target.shapes(layout.layer(source.get_info(index))).insert(shapes)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            target.insert(array)
    return block, len(copied)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells, macros and blocks")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cell libraries")
    parser.add_argument("--block", action="append", default=[], help="layout of a hardened block")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--pin-datatype", type=int, help="copy the top cell's pin shapes from this datatype")
    parser.add_argument("--drawing-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, and a DEF read from elsewhere
    # loses its vias with only a warning, so every LEF is named with its full path.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"merge: the DEF holds no cell {args.top}")

    # cells from the LEF give way to their layouts
    macros = lef_macros(args.lef[1:])
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    for path in args.gds:
        layout.read(path)
    library = {cell.name for cell in layout.each_cell() if cell.name in macros and not cell.is_empty()}
    for path in args.block:
        block, count = merge_block(layout, path, library)
        print(f"merge: {block} from {path}, {count} cells of its own")

    # top cell and what it places, without the rest of the cell libraries
    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in result.each_cell()
                   if cell.is_empty() and cell.name != args.top and not (allowed and allowed.fullmatch(cell.name)))
    if empty:
        sys.exit(f"merge: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    allowed_empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != args.top)

    # Pins of the top are drawn on the pin datatype only. They are copied to the drawing
    # datatype so that the deck and the wires of a parent see their metal.
    copied = 0
    if args.pin_datatype is not None:
        for index in list(result.layer_indexes()):
            info = result.get_info(index)
            if info.datatype != args.pin_datatype:
                continue
            target = result.layer(info.layer, args.drawing_datatype)
            shapes = top.shapes(index)
            copied += shapes.size()
            top.shapes(target).insert(shapes)

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(args.out, save)
    print(f"merge: {args.out} with {sum(1 for _ in result.each_cell()) - 1} cells, "
          f"{copied} pin shapes copied, empty by allowance: {', '.join(allowed_empty) or 'none'}")


if __name__ == "__main__":
    main()
