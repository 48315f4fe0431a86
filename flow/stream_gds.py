"""Stream the routed DEF to GDS, merged with the kit's cell layouts."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
    parser.add_argument("--empty", default="", help="cells that may stay empty (a regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The .lyt names its LEF relative to the DEF's folder, so the LEF
    # list is given here in full. A missing via LEF only warns, and the
    # GDS would then lose its vias.
    lef_files = [os.path.abspath(path) for path in args.lef]
    for path in lef_files + args.gds + [args.def_file, args.tech]:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: no file {path}")
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"stream_gds: the DEF has no cell {args.top}")
    top_index = layout.cell(args.top).cell_index()

    # Cell views from the LEF are dropped and filled from the GDS. The
    # DEF reader's own via cells stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = 0
    allowed = re.compile(args.empty) if args.empty else None
    empty = []
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                print(f"stream_gds: ERROR cell {cell.name} has no layout in the GDS files")
                errors += 1
        elif cell.parent_cells() == 0:
            print(f"stream_gds: ERROR cell {cell.name} is not placed under {args.top}")
            errors += 1
    for name in sorted(empty):
        print(f"stream_gds: {name} left empty (a black box)")

    merged.write(args.out)
    print(f"stream_gds: {args.out}, {merged.cells()} cells, {os.path.getsize(args.out)} bytes")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
