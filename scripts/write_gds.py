# =============================================================================
# write_gds.py : streams the final DEF with the cells' layouts
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    # Every cell takes its layout from the GDS files, never from its LEF
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.gds

    layout = db.Layout()
    layout.read(args.def_file, options)

    top_cells = list(layout.each_top_cell())
    if len(top_cells) != 1:
        sys.exit(f"write_gds: {len(top_cells)} top cells, one expected")
    top = layout.cell(top_cells[0])

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"write_gds: {cell.name} has no layout and stays a black box")
            else:
                empty.append(cell.name)
    if empty:
        sys.exit(f"write_gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    layout.write(args.output)
    print(f"write_gds: {top.name} with {len(list(top.each_child_cell()))} cell masters -> {args.output}")


if __name__ == "__main__":
    main()
