#!/usr/bin/env python3
"""DC current density of the supply grid against the technology LEF's limits."""

import argparse
import csv
import glob
import hashlib
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

# The SG13G2 Process Specification (section 2.15, Maximum Current Densities, with measurement
# condition A.v) rates the LEF's values for 11 years at 105 C, while the design's slow corner is
# at 125 C. The kit gives no derating to 125 C, so the limits are used as they are and every
# result carries that caveat.
RATED_TEMPERATURE_C = 105.0
HOTTEST_CORNER_C = 125.0
BUCKET_UM = 20.0
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CheckError(Exception):
    """The check could not run."""


# Technology and macro LEFs

def lef_blocks(text, keyword):
    return re.finditer(rf"^\s*{keyword} (\S+)(.*?)^\s*END \1\s*$", text, re.S | re.M)


def read_tech_lef(path):
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    layers = {}
    order = []
    for block in lef_blocks(text, "LAYER"):
        name, body = block.group(1), block.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layer = {"type": kind.group(1), "density": None, "width": None}
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width:
            layer["width"] = float(width.group(1))
        density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density:
            words = density.group(1).split()
            if len(words) != 1:
                raise CheckError(f"{path}: the DCCURRENTDENSITY table of {name} is not read, only a single value")
            layer["density"] = float(words[0])
        layers[name] = layer
        order.append(name)
    if not order:
        raise CheckError(f"{path}: no routing or cut layer")

    vias = {}
    for block in lef_blocks(text, "VIA"):
        cuts = defaultdict(int)
        current = None
        for line in block.group(2).splitlines():
            layer = re.match(r"\s*LAYER\s+(\S+)", line)
            if layer:
                current = layer.group(1)
            elif re.match(r"\s*RECT", line) and current in layers and layers[current]["type"] == "CUT":
                cuts[current] += 1
        for cut_layer, count in cuts.items():
            vias[block.group(1).split()[0]] = (cut_layer, count)
    return layers, order, vias


def read_macro_lef(path, macros):
    with open(path) as handle:
        text = handle.read()
    for block in lef_blocks(text, "MACRO"):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(2))
        if not size:
            raise CheckError(f"{path}: macro {block.group(1)} has no SIZE")
        pins = {}
        for pin in lef_blocks(block.group(2), "PIN"):
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            if not use or use.group(1) not in ("POWER", "GROUND"):
                continue
            rects = []
            layer = None
            for line in pin.group(2).splitlines():
                match = re.match(r"\s*LAYER\s+(\S+)", line)
                if match:
                    layer = match.group(1)
                match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                if match:
                    rects.append((layer, [float(value) for value in match.groups()]))
            pins[pin.group(1)] = rects
        macros[block.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}


def place(rect, x, y, orient, width, height):
    """A macro's rectangle at its DEF placement (lower left corner of the placed outline)."""
    x0, y0, x1, y1 = rect
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "E":
            qx, qy = py, width - px
        elif orient == "W":
            qx, qy = height - py, px
        elif orient == "FE":
            qx, qy = py, px
        else:
            qx, qy = height - py, width - px
        corners.append((x + qx, y + qy))
    (ax, ay), (bx, by) = corners
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# Routed DEF

def def_section(text, section, needed=True):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        if needed:
            raise CheckError(f"the DEF has no {section} section")
        return ""
    return match.group(1)


def read_def(path, layers, lef_vias, macros):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    scale = float(units.group(1))

    vias = dict(lef_vias)
    for statement in def_section(text, "VIAS", needed=False).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        cut_layer = re.search(r"\+ LAYERS \S+ (\S+) \S+", statement)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        if cut_layer and rowcol:
            vias[words[1]] = (cut_layer.group(1), int(rowcol.group(1)) * int(rowcol.group(2)))
        elif cut_layer:
            vias[words[1]] = (cut_layer.group(1), 1)
        else:
            cuts = defaultdict(int)
            for layer in re.findall(r"\+ RECT (\S+)", statement):
                if layer in layers and layers[layer]["type"] == "CUT":
                    cuts[layer] += 1
            if len(cuts) != 1:
                raise CheckError(f"{path}: via {words[1]} has no single cut layer")
            vias[words[1]] = next(iter(cuts.items()))

    # Supply wires and vias
    nets = {}
    for statement in def_section(text, "SPECIALNETS").split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        net = {"rects": [], "vias": [], "pins": []}
        nets[words[1]] = net
        header = statement.split("+")[0]
        net["pins"] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            part = re.sub(r"\+ (SHAPE|STYLE|MASK)\s+\S+", "", part).split("+")[0]
            match = re.match(r"\s*(\S+)\s+(\d+)(.*)", part, re.S)
            if not match:
                continue
            layer, width, rest = match.group(1), float(match.group(2)) / scale, match.group(3)
            points = []
            previous = None
            for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(\s+\S+)?\s*\)\s*(\w+)?", rest):
                x = previous[0] if point.group(1) == "*" else float(point.group(1)) / scale
                y = previous[1] if point.group(2) == "*" else float(point.group(2)) / scale
                previous = (x, y)
                points.append((x, y))
                if point.group(4):
                    if point.group(4) not in vias:
                        raise CheckError(f"{path}: via {point.group(4)} is not defined")
                    net["vias"].append((x, y, point.group(4)))
            if width > 0:
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    half = width / 2
                    net["rects"].append((layer, min(ax, bx) - half, min(ay, by) - half,
                                         max(ax, bx) + half, max(ay, by) + half))
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            net["rects"].append((layer, *(float(value) / scale for value in (x0, y0, x1, y1))))

    # Macro supply pins
    components = []
    for statement in def_section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in macros:
            continue
        place_match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place_match or place_match.group(3) not in ORIENTATIONS:
            raise CheckError(f"{path}: macro {words[1]} is not placed")
        components.append((words[1], words[2], float(place_match.group(1)) / scale,
                           float(place_match.group(2)) / scale, place_match.group(3)))
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            for component, master, x, y, orient in components:
                if instance not in ("*", component):
                    continue
                macro = macros[master]
                for layer, rect in macro["pins"].get(pin, []):
                    net["rects"].append((layer, *place(rect, x, y, orient, macro["width"], macro["height"])))
    return nets, vias


# Geometry lookup

class Shapes:
    def __init__(self, net, vias):
        self.rects = defaultdict(list)
        self.vias = defaultdict(list)
        for rect in net["rects"]:
            layer, x0, y0, x1, y1 = rect
            for key in self.keys(layer, x0, y0, x1, y1):
                self.rects[key].append(rect)
        for x, y, name in net["vias"]:
            cut_layer, cuts = vias[name]
            self.vias[(cut_layer, math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM))].append((x, y, cuts))

    @staticmethod
    def keys(layer, x0, y0, x1, y1):
        for i in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
            for j in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
                yield (layer, i, j)

    def width(self, layer, ax, ay, bx, by):
        """Widest drawn shape that holds the whole segment, across the segment's direction."""
        tolerance = 0.002
        best = None
        key = (layer, math.floor(ax / BUCKET_UM), math.floor(ay / BUCKET_UM))
        for _, x0, y0, x1, y1 in self.rects.get(key, []):
            if all(x0 - tolerance <= x <= x1 + tolerance and y0 - tolerance <= y <= y1 + tolerance
                   for x, y in ((ax, ay), (bx, by))):
                if ay == by and ax != bx:
                    across = y1 - y0
                elif ax == bx and ay != by:
                    across = x1 - x0
                else:
                    across = min(x1 - x0, y1 - y0)
                best = across if best is None else max(best, across)
        return best

    def cuts(self, cut_layer, ax, ay, bx, by):
        """Cuts of the via array at one of the two nodes, or else between them."""
        tolerance = 0.002
        nearby = []
        for key in self.keys(cut_layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)):
            nearby += self.vias.get(key, [])
        for px, py in ((ax, ay), (bx, by)):
            found = [cuts for x, y, cuts in nearby if abs(x - px) <= tolerance and abs(y - py) <= tolerance]
            if found:
                return min(found)
        found = [cuts for x, y, cuts in nearby
                 if min(ax, bx) - tolerance <= x <= max(ax, bx) + tolerance
                 and min(ay, by) - tolerance <= y <= max(ay, by) + tolerance]
        return min(found) if found else None


# Limits

def limit(layer, size):
    """Current limit in mA of a wire of this width (um) or a via of this many cuts."""
    return layer["density"] * size


def run_corner(run, corner):
    """Liberty file and temperature of the run's power analysis, which must be at this corner."""
    script = os.path.join(run, "power", "power.tcl")
    try:
        with open(script) as handle:
            libraries = re.findall(r'"([^"]+\.lib)"', handle.read())
    except OSError:
        raise CheckError(f"no power analysis in {run} ({script})")
    if not libraries:
        raise CheckError(f"{script} names no Liberty")
    liberty = os.path.basename(libraries[0])
    if not liberty.endswith(f"_{corner}.lib"):
        raise CheckError(f"the run's power analysis read {liberty}, not the {corner} corner")
    with open(libraries[0]) as handle:
        match = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", handle.read(200000))
    if not match:
        raise CheckError(f"{libraries[0]} has no nom_temperature")
    return liberty, float(match.group(1))


def read_record(run, def_path):
    """The run's record, which must hold passed power and drop checks on this DEF as it is now."""
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            record = json.load(handle)
    except (OSError, ValueError):
        raise CheckError(f"no readable record of the run ({path})")
    for check in ("power", "ir"):
        status = record.get("checks", {}).get(check, {}).get("status")
        if status != "pass":
            raise CheckError(f"the run's {check} check did not pass ({status})")
    if "name" not in record or "power_mw" not in record.get("figures", {}):
        raise CheckError(f"{path} gives no name or no power_mw")
    recorded = record.get("inputs", {}).get(def_path)
    if recorded is None:
        raise CheckError(f"the run did not read {def_path}")
    with open(def_path, "rb") as handle:
        if hashlib.sha256(handle.read()).hexdigest() != recorded:
            raise CheckError(f"{def_path} has changed since the run read it")
    return record



def routed_def(config):
    """The [files] def of a configuration or of the files it includes."""
    with open(config, "rb") as handle:
        table = tomllib.load(handle)
    found = table.get("files", {}).get("def")
    includes = table.get("include", [])
    for path in [includes] if isinstance(includes, str) else includes:
        if not found:
            found = routed_def(path)
    return found

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the sign-off run's folder, with ir/ and power/")
    parser.add_argument("--corner", required=True, help="the power corner that the run must be at")
    parser.add_argument("--config", required=True, help="the sign-off configuration, whose [files] def the run read")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--worst", type=int, default=10, help="rows of the worst segments to print")
    args = parser.parse_args()

    try:
        layers, order, lef_vias = read_tech_lef(args.tech_lef)
        macros = {}
        for path in args.macro_lef:
            read_macro_lef(path, macros)
        def_path = routed_def(args.config)
        if not def_path:
            raise CheckError(f"{args.config} names no routed DEF ([files] def)")
        liberty, temperature = run_corner(args.run, args.corner)
        nets, vias = read_def(def_path, layers, lef_vias, macros)
        files = sorted(glob.glob(os.path.join(args.run, "ir", "*.current.csv")))
        if not files:
            raise CheckError(f"no current file in {os.path.join(args.run, 'ir')}")
        record = read_record(args.run, def_path)

        results = []
        estimated = defaultdict(int)
        for path in files:
            net_name = os.path.basename(path)[:-len(".current.csv")]
            if net_name not in nets:
                raise CheckError(f"{path}: net {net_name} is not in the DEF's SPECIALNETS")
            shapes = Shapes(nets[net_name], vias)
            with open(path, newline="") as handle:
                rows = csv.reader(handle)
                header = next(rows, None)
                if not header or len(header) != 7 or header[-1].strip() != "Current":
                    raise CheckError(f"{path}: unexpected header {header}")
                count = 0
                for number, row in enumerate(rows, 2):
                    try:
                        layer_a, ax, ay, layer_b, bx, by, amperes = row
                        ax, ay, bx, by, amperes = float(ax), float(ay), float(bx), float(by), float(amperes)
                    except ValueError:
                        raise CheckError(f"{path}:{number}: unread line {','.join(row)}")
                    count += 1
                    milliamps = abs(amperes) * 1000.0
                    if layer_a == layer_b:
                        layer = layers.get(layer_a)
                        if layer is None or layer["type"] != "ROUTING":
                            raise CheckError(f"{path}:{number}: {layer_a} is no routing layer of the LEF")
                        if layer["density"] is None:
                            raise CheckError(f"the LEF gives no DCCURRENTDENSITY for {layer_a}")
                        width = shapes.width(layer_a, ax, ay, bx, by)
                        if width is None and not layer["width"]:
                            raise CheckError(f"{path}:{number}: no width for {layer_a}")
                        if width is None:
                            width = layer["width"]
                            estimated[(net_name, layer_a)] += 1
                            drawn = False
                        else:
                            drawn = True
                        results.append((milliamps / limit(layer, width), net_name, layer_a, milliamps,
                                        f"{width:g} um", ax, ay, bx, by, drawn))
                        continue
                    low, high = sorted((layer_a, layer_b), key=lambda name: order.index(name)
                                       if name in order else -1)
                    if low not in order or high not in order:
                        raise CheckError(f"{path}:{number}: unknown layer {layer_a} or {layer_b}")
                    between = [name for name in order[order.index(low) + 1:order.index(high)]
                               if layers[name]["type"] == "CUT"]
                    if not between:
                        raise CheckError(f"{path}:{number}: no cut layer between {low} and {high}")
                    for cut_name in between:
                        cut_layer = layers[cut_name]
                        if cut_layer["density"] is None:
                            raise CheckError(f"the LEF gives no DCCURRENTDENSITY for {cut_name}")
                        cuts = shapes.cuts(cut_name, ax, ay, bx, by)
                        drawn = cuts is not None
                        if not drawn:
                            cuts = 1
                            estimated[(net_name, cut_name)] += 1
                        results.append((milliamps / limit(cut_layer, cuts), net_name, cut_name, milliamps,
                                        f"{cuts} cuts", ax, ay, bx, by, drawn))
                if count == 0:
                    raise CheckError(f"{path}: no segment")
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR {error}")
        print("ELECTROMIGRATION ERROR")
        return 2

    # Report
    level = record["name"]
    figures = record["figures"]
    print(f"{level}: run {args.run} on {def_path}")
    print(f"currents at {args.corner} ({liberty}, {temperature:g} C), power {figures['power_mw']:.3f} mW "
          f"of which macros {figures.get('macro_power_mw', 0.0):.3f} mW")
    print(f"limits: the technology LEF's DCCURRENTDENSITY, rated for 11 years at {RATED_TEMPERATURE_C:g} C")
    print(f"caveat: the kit gives no derating from {RATED_TEMPERATURE_C:g} C to the specification's "
          f"{HOTTEST_CORNER_C:g} C, so operation above {RATED_TEMPERATURE_C:g} C is not covered")
    worst_by_layer = {}
    for result in results:
        key = (result[1], result[2])
        if key not in worst_by_layer or result[0] > worst_by_layer[key][0]:
            worst_by_layer[key] = result
    print(f"{'net':6} {'layer':10} {'segments':>9} {'worst mA':>10} {'at':>12} {'ratio':>7}  estimated")
    counts = defaultdict(int)
    for result in results:
        counts[(result[1], result[2])] += 1
    for key in sorted(worst_by_layer, key=lambda item: (item[0], order.index(item[1]))):
        ratio, net, layer, milliamps, size, *_ = worst_by_layer[key]
        print(f"{net:6} {layer:10} {counts[key]:9d} {milliamps:10.4f} {size:>12} {ratio:7.3f}  "
              f"{estimated.get(key, 0)}")
    over = [result for result in results if result[0] > 1.0]
    results.sort(reverse=True)
    print(f"worst {min(args.worst, len(results))} of {len(results)} segments and vias:")
    for ratio, net, layer, milliamps, size, ax, ay, bx, by, drawn in results[:args.worst]:
        print(f"  {net} {layer} {milliamps:.4f} mA through {size}{'' if drawn else ' (estimated)'}, "
              f"({ax:g}, {ay:g}) to ({bx:g}, {by:g}): ratio {ratio:.3f}")
    if estimated:
        print("estimated: segments held by no drawn shape take the layer's minimum width, and vias "
              "found in no drawn array one cut: " +
              ", ".join(f"{net} {layer} {count}" for (net, layer), count in sorted(estimated.items())))
        worst_drawn = next((result for result in results if result[-1]), None)
        if worst_drawn:
            ratio, net, layer, milliamps, size, ax, ay, bx, by, _ = worst_drawn
            print(f"worst on drawn shapes: {net} {layer} {milliamps:.4f} mA through {size}, "
                  f"({ax:g}, {ay:g}) to ({bx:g}, {by:g}): ratio {ratio:.3f}")
    worst = results[0][0]
    summary = f"{level} at {args.corner}, limits at {RATED_TEMPERATURE_C:g} C: worst ratio {worst:.3f}"
    if over:
        print(f"ELECTROMIGRATION FAIL {summary}, {len(over)} segments or vias over their limit")
        return 1
    print(f"ELECTROMIGRATION PASS {summary}, margin {100.0 * (1.0 - worst):.1f}% of the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
