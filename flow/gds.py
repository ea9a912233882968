#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(
        description="Stream a routed DEF to GDS with the kit's cell layouts. Macros without a layout are "
        "written as empty cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--empty", default="^$", help="pattern of macros that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # The LEF paths in the technology file count from the DEF's folder, so they are given here. Without the
    # technology LEF the vias would be lost with a warning only. The DEF is read at the GDS unit of 0.25 nm, which
    # divides its own, and the reader warns about that.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.dbu = technology.dbu
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    top = layout.cell(args.top)

    # CELL LAYOUTS
    macros = set()
    for path in args.lef:
        with open(path) as handle:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    # Macros with no layout stay empty cells, which sign-off takes as black boxes at their LEF pins.
    empty = re.compile(args.empty)
    missing = []
    replaced = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name not in macros:
            continue
        if library.has_cell(cell.name):
            cell.clear()
            cell.copy_tree(library.cell(cell.name))
            replaced += 1
        elif empty.search(cell.name):
            cell.clear()
            print(f"gds: {cell.name} is left empty")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    # WRITE
    # Only the design's own tree is written, without the unused cells of the libraries.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()
    layout.write(args.output)
    print(f"gds: {args.output}, {replaced} cell layouts, dbu {layout.dbu} um")


if __name__ == "__main__":
    main()
