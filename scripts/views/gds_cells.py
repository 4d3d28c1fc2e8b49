#!/usr/bin/env python3
"""Lists the cells of the block GDS that hold no layout, which the top must merge."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="coniston_lfu")
    parser.add_argument("--allow-empty", nargs="*", default=[],
                        help="cells that may be empty because the platform has no layout for them")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL: cannot read {args.gds}: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL: top cells {tops}, expected only {args.top}")
        return 1
    top = layout.cell(args.top)

    # Instances of each cell below the top, however deep
    counts = {}
    for instance in top.begin_instances_rec():
        name = layout.cell(instance.inst_cell().cell_index()).name
        counts[name] = counts.get(name, 0) + 1

    failed = False
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    for name in empty:
        print(f"gds_empty_cell: {name} ({counts.get(name, 0)} instances)")
        if name not in args.allow_empty:
            print(f"FAIL: {name} has no layout and is not one of the cells allowed empty")
            failed = True
    bbox = top.dbbox()
    print(f"gds_top_cell: {args.top} {bbox.width():.3f} x {bbox.height():.3f} um, {layout.cells()} cells")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
