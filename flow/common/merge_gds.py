#!/usr/bin/env python3
"""Streams a routed DEF to GDS, with the drawn layouts of its cells and macros."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--map", required=True, help="layer map of the LEF/DEF layers to GDS")
    parser.add_argument("--cells", action="append", required=True, help="GDS of cells and macros")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # Every cell is taken from its GDS, never drawn from its LEF abstract
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.map_file = args.map
    config.macro_layout_files = args.cells
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {len(tops)} top cells in {args.def_file}")
    top = tops[0]

    # A placed master without shapes means a GDS was missing
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} placed cells: {' '.join(sorted(empty)[:20])}")

    wires = sum(1 for layer in layout.layer_indexes() for _ in top.shapes(layer).each())
    if wires == 0:
        sys.exit(f"merge_gds: {top.name} holds no wires of its own")

    # No time stamps, so that the same DEF always gives the same file
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge_gds: {top.name} with {len(list(top.each_child_cell()))} masters and {wires} shapes "
          f"of its own written to {args.out}")


if __name__ == "__main__":
    main()
