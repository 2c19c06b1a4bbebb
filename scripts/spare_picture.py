#!/usr/bin/env python3
"""Placement picture of a level with its spare groups marked, as a PNG."""

import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_report  # noqa: E402

# Colours
BACKGROUND = (255, 255, 255)
CORE_CELL = (170, 190, 215)
MACRO = (120, 120, 120)
MACRO_EDGE = (60, 60, 60)
SPARE = (220, 30, 30)
CLOCK_LEAF = (240, 150, 0)
REVISION = (20, 160, 40)
OUTLINE = (0, 0, 0)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def box(self, x0, y0, x1, y1, colour, fill=True):
        # Rows count from the top of the picture, y from the bottom of the die
        left, right = max(0, int(x0)), min(self.width - 1, int(x1))
        top, bottom = max(0, self.height - 1 - int(y1)), min(self.height - 1, self.height - 1 - int(y0))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                if fill or row in (top, bottom) or column in (left, right):
                    at = 3 * (row * self.width + column)
                    self.pixels[at:at + 3] = bytes(colour)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * row * self.width:3 * (row + 1) * self.width])
                        for row in range(self.height))
        chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layout = spare_report.read_def(args.def_path)
        masters = {c["master"] for c in layout["components"].values()}
        macros = spare_report.load_views(masters, args.lef)
    except spare_report.CannotRun as error:
        print(f"spare picture: CANNOT RUN: {error}")
        return 2

    xs = [x for x, _ in layout["die"]]
    ys = [y for _, y in layout["die"]]
    scale = args.width / (max(xs) - min(xs))
    canvas = Canvas(args.width, int((max(ys) - min(ys)) * scale) + 1)
    to_pixels = lambda box: [(value - (min(xs) if i % 2 == 0 else min(ys))) * scale for i, value in enumerate(box)]

    # Macros first, then the standard cells, then the marked cells over them
    marked = []
    for name, component in layout["components"].items():
        if component["x"] is None:
            continue
        macro = macros[component["master"]]
        box = to_pixels(spare_report.placed_box(component, macro))
        if macro["class"] == "BLOCK":
            canvas.box(*box, MACRO)
            canvas.box(*box, MACRO_EDGE, fill=False)
        elif name.startswith("spare_"):
            marked.append((box, SPARE))
        elif name.startswith("clock_leaf_"):
            marked.append((box, CLOCK_LEAF))
        elif spare_report.REVISION_NAME.match(name):
            marked.append((box, REVISION))
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            canvas.box(*box, CORE_CELL)
    for box, colour in marked:
        # At least 3 pixels, so that a group shows at a die's scale
        x0, y0, x1, y1 = box
        canvas.box(x0 - 1, y0 - 1, max(x1, x0 + 2) + 1, max(y1, y0 + 2) + 1, colour)
    canvas.box(0, 0, canvas.width - 1, canvas.height - 1, OUTLINE, fill=False)
    canvas.write(args.out)
    print(f"spare picture: {args.out}, {canvas.width} x {canvas.height} pixels, {len(marked)} cells marked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
