#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the cells and memories taken from their own GDS libraries."""

import argparse
import os
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS library of cells or macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def reader_options(args):
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    config = options.lefdef_config

    # The technology's paths count from the DEF's folder, which is not the platform's.
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.lyt)), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Masters stay empty here and take their layouts from the GDS libraries below.
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options


def main():
    args = parse_args()
    layout = db.Layout()
    layout.read(args.def_file, reader_options(args))
    top = layout.top_cell()

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, merge)

    # the libraries' unused cells go
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # every placed master must have come with its own layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and not (allowed and allowed.fullmatch(name)))
    if empty:
        sys.exit(f"stream_gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

    layout.write(args.out)
    print(f"stream_gds: {args.out}, top {top.name}, {len(used)} cells, "
          f"die {top.bbox().width() * layout.dbu:.2f} x {top.bbox().height() * layout.dbu:.2f} um")


if __name__ == "__main__":
    main()
