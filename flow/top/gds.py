#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def clean_lef(path, folder):
    # KLayout skips every MACRO of a LEF file that opens with a comment line, so such a file is read from a copy
    # without its comments.
    with open(path) as handle:
        text = handle.read()
    if not text.lstrip().startswith("#"):
        return path
    copy = os.path.join(folder, f"{len(os.listdir(folder))}_{os.path.basename(path)}")
    with open(copy, "w") as handle:
        handle.write(re.sub(r"^\s*#.*\n", "", text, flags=re.MULTILINE))
    return copy


def same_shapes(first, second):
    layout = first.layout()
    other = second.layout()
    for index in other.layer_indexes():
        ours = db.Region(first.begin_shapes_rec(layout.layer(other.get_info(index))))
        theirs = db.Region(second.begin_shapes_rec(index))
        if not (ours ^ theirs).is_empty():
            return False
    return True


def main():
    parser = argparse.ArgumentParser(
        description="Stream the top's routed DEF to GDS with the cell layouts and the hardened blocks' own GDS. "
        "Cells of a block's GDS are merged by name with those of the top, so each cell is defined once.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts, then the blocks' GDS")
    parser.add_argument("--empty", default="^$", help="pattern of macros that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # The LEF paths in the technology file count from the DEF's folder, so they are replaced here; without the
    # technology LEF the vias would be lost with a warning only.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    with tempfile.TemporaryDirectory() as folder:
        config.lef_files = [clean_lef(path, folder) for path in args.lef]
        config.read_lef_with_def = False
        config.macro_resolution_mode = 1
        config.dbu = technology.dbu
        layout = db.Layout()
        layout.dbu = technology.dbu
        layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    top = layout.cell(args.top)

    # LIBRARY
    # A cell that a later file holds again (the kit's cells inside a block) keeps its first layout.
    library = db.Layout()
    for number, path in enumerate(args.gds):
        reading = db.LoadLayoutOptions()
        reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        library.read(path, reading)
        if abs(library.dbu - layout.dbu) > 1e-9:
            sys.exit(f"gds: {path} has a database unit of {library.dbu} um, the design {layout.dbu} um")

    macros = set()
    for path in args.lef:
        with open(path) as handle:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))

    # CELL LAYOUTS
    # A macro's abstract is replaced by its layout. The cells below a block's layout are taken over by name: a
    # cell of the top with that name is the same kit cell or via, which is checked for vias. Macros with no
    # layout are empty cells here and inside the blocks, which sign-off takes as black boxes at their LEF pins.
    imported = {}
    empty = re.compile(args.empty)

    def take_over(name):
        if name in imported:
            return imported[name]
        if empty.search(name):
            target = layout.cell(name) if layout.has_cell(name) else layout.create_cell(name)
            target.clear()
            print(f"gds: {name} is left empty")
            imported[name] = target
            return target
        source = library.cell(name)
        if layout.has_cell(name):
            target = layout.cell(name)
            if name not in macros and not same_shapes(target, source):
                sys.exit(f"gds: the top and a block define {name} with different shapes")
            if name not in macros:
                imported[name] = target
                return target
            target.clear()
        else:
            target = layout.create_cell(name)
        for index in library.layer_indexes():
            target.shapes(layout.layer(library.get_info(index))).insert(source.shapes(index))
        for instance in source.each_inst():
            child = take_over(instance.cell.name)
            array = instance.cell_inst.dup()
            array.cell_index = child.cell_index()
            target.insert(array)
        imported[name] = target
        return target

    missing = []
    for index in list(top.called_cells()):
        name = layout.cell(index).name
        if name not in macros or name in imported:
            continue
        if library.has_cell(name) or empty.search(name):
            take_over(name)
        else:
            missing.append(name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    # WRITE
    # Only the design's own tree is written, without the unused cells of the libraries.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
    if renamed:
        sys.exit(f"gds: {len(renamed)} cells were renamed on import, such as {renamed[0]}")
    layout.write(args.output)
    print(f"gds: {args.output}, {len(imported)} cell layouts, {layout.cells()} cells, dbu {layout.dbu} um")


if __name__ == "__main__":
    main()
