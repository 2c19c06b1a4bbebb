#!/usr/bin/env python3
"""Picture of a metal-only change: the changed nets' wires over the placement, used spares marked."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_picture  # noqa: E402
import spare_report  # noqa: E402

CORE_CELL = (205, 215, 228)
SPARE = (235, 170, 170)
USED_SPARE = (215, 0, 0)
LOGIC = (255, 140, 0)
WIRE = (20, 60, 200)
TIE_NET = re.compile(r"^spare_g\d+_(lo|hi)_\d+$")


def routed_segments(text, names, scale):
    """Wire segments of the named nets in the NETS section, in microns."""
    body = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not body:
        raise spare_report.CannotRun("no NETS section")
    segments = {}
    for statement in body.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or spare_report.unescape(words[1]) not in names:
            continue
        name = spare_report.unescape(words[1])
        segments[name] = []
        routing = re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]
        for path in routing:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else float(x) / scale,
                               last[1] if y == "*" else float(y) / scale))
            segments[name].extend(zip(points, points[1:]))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the changed level's DEF")
    parser.add_argument("--base", required=True, help="the base DEF, whose spares were all free")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layout = spare_report.read_def(args.def_path)
        base = spare_report.read_def(args.base)
        masters = {c["master"] for c in layout["components"].values()}
        macros = spare_report.load_views(masters, args.lef)
        with open(args.nets) as handle:
            names = {spare_report.unescape(line.strip()) for line in handle if line.strip()}
        with open(args.def_path) as handle:
            text = handle.read()
        units = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
        signal_nets = {name for name in names if not TIE_NET.match(name)}
        segments = routed_segments(text, signal_nets, units)
        missing = sorted(signal_nets - set(segments))
        if missing:
            raise spare_report.CannotRun(f"changed nets without a NETS entry: {missing[:5]}")
    except (OSError, spare_report.CannotRun) as error:
        print(f"eco picture: CANNOT RUN: {error}")
        return 2

    # A spare is used when one of its pins is on another net than in the base
    def pins_by_instance(nets):
        found = {}
        for net, terms in nets.items():
            for instance, pin in terms:
                found.setdefault(instance, {})[pin] = net
        return found

    now = pins_by_instance(layout["nets"])
    before = pins_by_instance(base["nets"])
    used = sorted(name for name in layout["components"]
                  if name.startswith("spare_") and now.get(name, {}) != before.get(name, {})
                  and any(not TIE_NET.match(net) for net in now.get(name, {}).values()))
    touched = {instance for net in signal_nets for instance, _ in layout["nets"].get(net, [])
               if instance != "PIN" and not instance.startswith("spare_")}

    xs = [x for x, _ in layout["die"]]
    ys = [y for _, y in layout["die"]]
    scale = args.width / (max(xs) - min(xs))
    canvas = spare_picture.Canvas(args.width, int((max(ys) - min(ys)) * scale) + 1)
    to_pixels = lambda box: [(value - (min(xs) if i % 2 == 0 else min(ys))) * scale for i, value in enumerate(box)]

    marked = []
    for name, component in layout["components"].items():
        if component["x"] is None:
            continue
        macro = macros[component["master"]]
        box = to_pixels(spare_report.placed_box(component, macro))
        if macro["class"] == "BLOCK":
            canvas.box(*box, spare_picture.MACRO)
            canvas.box(*box, spare_picture.MACRO_EDGE, fill=False)
        elif name in used:
            marked.append((box, USED_SPARE, 3))
        elif name in touched:
            marked.append((box, LOGIC, 2))
        elif name.startswith("spare_"):
            canvas.box(*box, SPARE)
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            canvas.box(*box, CORE_CELL)
    for net in sorted(segments):
        for (x0, y0), (x1, y1) in segments[net]:
            left, bottom, right, top = to_pixels([min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)])
            canvas.box(left, bottom, right + 1, top + 1, WIRE)
    for box, colour, margin in marked:
        x0, y0, x1, y1 = box
        canvas.box(x0 - margin, y0 - margin, max(x1, x0 + 2) + margin, max(y1, y0 + 2) + margin, colour)
    canvas.box(0, 0, canvas.width - 1, canvas.height - 1, spare_picture.OUTLINE, fill=False)
    canvas.write(args.out)
    print(f"eco picture: {args.out}, {canvas.width} x {canvas.height} pixels, {len(used)} used spares, "
          f"{len(touched)} other cells on the changed nets, {len(segments)} nets drawn")
    for name in used:
        print(f"  used {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
