#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as check


# REGIONS
# The crossbar between the SRAMs' halos, the rows north of the label SRAM, the rows east of it and the rows north
# of the coordinate SRAM. A cell counts in the region that holds its centre.
def regions(design, library):
    core = check.core_box(design, check.LANE_MARGINS_UM)
    srams = check.find_srams(design)
    coord = check.placed_box(design.components[srams[check.COORD_SRAM][0]], library.macros[check.COORD_SRAM])
    label = check.placed_box(design.components[srams[check.LABEL_SRAM][0]], library.macros[check.LABEL_SRAM])
    halo = 2.16
    return {
        "crossbar": (coord[2] + halo, core[1], label[0] - halo, label[3] + halo),
        "north of the label SRAM": (coord[2] + halo, label[3] + halo, core[2], core[3]),
        "east of the label SRAM": (label[2] + halo, core[1], core[2], label[3] + halo),
        "north of the coordinate SRAM": (core[0], coord[3] + halo, coord[2] + halo, core[3]),
    }


def main():
    parser = argparse.ArgumentParser(description="Cell area and density of a placed lane by floorplan region.")
    parser.add_argument("def_file", metavar="DEF")
    args = parser.parse_args()
    library = check.read_library([])
    design = check.read_def(args.def_file, library)
    boxes = regions(design, library)
    cells = {name: 0.0 for name in boxes}
    outside = 0.0
    for component in design.components.values():
        macro = library.macros[component["master"]]
        if not macro.kind.startswith("CORE") or macro.kind.startswith("CORE WELLTAP"):
            continue
        box = check.placed_box(component, macro)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        area = macro.width * macro.height
        name = next((name for name, region in boxes.items()
                     if region[0] <= x < region[2] and region[1] <= y < region[3]), None)
        if name is None:
            outside += area
        else:
            cells[name] += area
    for name, region in boxes.items():
        width = max(0.0, region[2] - region[0])
        height = max(0.0, region[3] - region[1])
        size = width * height
        density = f"{100 * cells[name] / size:5.1f}%" if size > 0 else "    -"
        print(f"{name:30s} {width:6.2f} x {height:6.2f} um  {size:7.1f} um2  cells {cells[name]:7.1f} um2  {density}")
    print(f"{'elsewhere':30s} cells {outside:.1f} um2")


if __name__ == "__main__":
    main()
