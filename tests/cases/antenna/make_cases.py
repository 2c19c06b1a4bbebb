#!/usr/bin/env python3
"""Small GDS cases for the strict antenna check, written into the folder given.

Each case has one gate 0.13 um long and 1 um wide (0.13 um2) whose poly is joined by a
contact to a Metal1 wire of 40 um2, a ratio of about 300 against the kit's 200.
  long_wire    nothing else on the net, so any reading of the deck flags it
  late_diode   a diffusion joins the net only through Metal2, above the wire, so the kit's
               deck passes it and the strict reading flags Metal1
  early_diode  the same diffusion joined on Metal1, which protects the wire in both
"""

import argparse
import os

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Via1": (19, 0), "Metal2": (10, 0)}


def box(cell, layout, name, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[name])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def write_case(folder, name, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)

    # Gate: poly across a 1 um wide active strip, contact on the poly off the active
    box(cell, layout, "Activ", 0.0, 0.0, 1.0, 1.0)
    box(cell, layout, "GatPoly", 0.435, -0.5, 0.565, 1.8)
    box(cell, layout, "Cont", 0.41, 1.45, 0.59, 1.63)

    # Wire: Metal1, 0.2 um by 200 um
    box(cell, layout, "Metal1", 0.35, 1.39, 0.65, 1.69)
    box(cell, layout, "Metal1", 0.35, 1.49, 200.35, 1.69)

    if diode:
        # Diffusion with its own contact and Metal1 pad, 10 um right of the wire's end
        box(cell, layout, "Activ", 210.0, 0.0, 211.0, 1.0)
        box(cell, layout, "Cont", 210.41, 0.41, 210.59, 0.59)
        box(cell, layout, "Metal1", 210.35, 0.35, 210.65, 0.65)
        if diode == "early":
            box(cell, layout, "Metal1", 200.15, 0.35, 210.65, 0.65)
            box(cell, layout, "Metal1", 200.15, 0.35, 200.35, 1.69)
        else:
            box(cell, layout, "Via1", 200.16, 1.50, 200.35, 1.69)
            box(cell, layout, "Via1", 210.41, 0.41, 210.60, 0.60)
            box(cell, layout, "Metal2", 200.10, 0.35, 210.65, 0.65)
            box(cell, layout, "Metal2", 200.10, 0.35, 200.40, 1.74)

    layout.write(os.path.join(folder, f"{name}.gds"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    write_case(args.folder, "long_wire", None)
    write_case(args.folder, "late_diode", "late")
    write_case(args.folder, "early_diode", "early")


if __name__ == "__main__":
    main()
