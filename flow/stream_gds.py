#!/usr/bin/env python3
"""Aalst-ENC GDS merge"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--abstract", nargs="*", default=[], help="macros without a layout, drawn from their LEF pins")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # take the platform's LEF/DEF layer map, with LEF paths given in full
    # The technology file names its LEFs relative to the DEF's folder, which drops every via when the DEF lies elsewhere.
    technology = db.Technology()
    technology.load(args.tech)

    def lefdef_options(resolution, lefs):
        options = technology.load_layout_options
        config = options.lefdef_config
        config.lef_files = lefs
        config.read_lef_with_def = False
        config.macro_resolution_mode = resolution
        config.produce_obstructions = False
        options.lefdef_config = config
        return options

    options = lefdef_options(0, [args.tech_lef] + args.lef)

    # read the routed design
    print(f"reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"  top cell {top.name}, {top.child_instances()} instances, {layout.cells()} cells")

    # merge the cell layouts into the placeholders
    for path in args.gds:
        print(f"merging {path}")
        layout.read(path)

    # drop the library cells that the design does not use
    unused = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for cell in unused:
        cell.prune_cell()
    print(f"  {len(unused)} unused library cells dropped, {layout.cells()} cells left")

    # draw each macro without a layout from its LEF pins, obstructions left out
    for name in args.abstract:
        cell = layout.cell(name)
        if cell is None:
            print(f"  macro {name} is not used")
            continue
        view = db.Layout()
        view_lefs = [lef for lef in args.lef if lef.endswith(f"/{name}.lef")]
        view_options = lefdef_options(1, [args.tech_lef])
        for lef in view_lefs:
            view.read(lef, view_options)
        source = view.cell(name)
        if source is None:
            print(f"no LEF view of macro {name}")
            return 1
        cell.ghost_cell = False
        cell.clear()
        cell.copy_tree(source)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"  macro {name} drawn from its LEF pins: {shapes} shapes")

    # stop on a second top cell or on any cell still without a layout
    if len(layout.top_cells()) != 1:
        print(f"{len(layout.top_cells())} top cells")
        return 1
    empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or (cell.is_empty() and cell.name != top.name)]
    if empty:
        print(f"{len(empty)} cells have no layout, such as {sorted(empty)[:5]}")
        return 1

    print(f"writing {args.output}")
    layout.write(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
