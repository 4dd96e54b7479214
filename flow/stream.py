import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell layouts into one GDS.")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    # READ THE ROUTED DEF
    # The technology file names its LEF relative to a folder of its own, so the LEF files are given in full.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The LEF abstracts are emptied and the cells' own layouts read over them. Vias made from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # CHECKS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"{cell.name} has no layout and stays a black box")
            else:
                print(f"error: {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"{errors} cells without layout or parent")

    merged.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()
