#!/usr/bin/env python3
# ============================================================================
# gds_merge.py : GDS of the routed block with cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of cells and macros")
    parser.add_argument("--map", required=True, help="kit's LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may be empty")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(args):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_pins = True
    config.produce_fills = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    options.lefdef_config = config
    options.create_other_layers = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    return layout


def main():
    args = parse_args()
    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")
    placed = sum(1 for _ in top.each_inst())

    # Cell bodies come from their layouts, not from the LEF views. Vias are
    # kept, since the DEF and the technology LEF define them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    result = kdb.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    errors = []
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            errors.append(f"cell {cell.name} has no layout")
        if cell.name != args.top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is placed nowhere")

    # Signal vias and the block pins with their labels must have come
    # through. The kit numbers Via1 19, Via4 66, Metal2 10 and Metal3 30,
    # with datatype 2 for pins and 25 for their text.
    for layer, datatype, what in ((19, 0, "Via1"), (66, 0, "Via4"), (10, 2, "Metal2 pins"),
                                  (10, 25, "Metal2 pin labels"), (30, 2, "Metal3 pins"),
                                  (30, 25, "Metal3 pin labels")):
        index = result.find_layer(layer, datatype)
        if index is None or result_top.begin_shapes_rec(index).at_end():
            errors.append(f"no {what} ({layer}/{datatype}) in the layout")

    if sum(1 for _ in result_top.each_inst()) != placed:
        errors.append("instances were lost in the merge")

    for error in errors:
        print(f"gds_merge: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)

    result.write(args.out)
    print(f"gds_merge: {args.out}, {placed} instances, {result.cells()} cells")


if __name__ == "__main__":
    main()
