#!/usr/bin/env python3
"""Layer-by-layer comparison of two merged GDS files for a metal-only change."""

import argparse
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# Layers that a metal-only change may touch in the top cell, and the metal above them that it may not
ROUTING = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
           "TopVia1", "TopMetal1")
FROZEN_METAL = ("TopVia2", "TopMetal2")

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LAYER_MAPS = [
    os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "sg13g2.lyp"),
    os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"),
    os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "sg13g2.map"),
]
SHAPE_KINDS = ("polygon", "box", "path", "text", "edge", "edge_pair")
NAME_PROPERTY = 1


class CannotRun(Exception):
    pass


# Layer names

def read_layer_names(path):
    """{(layer, datatype): name} from KLayout layer properties (.lyp) or a stream layer map."""
    if not os.path.isfile(path):
        raise CannotRun(f"missing layer map {path}")
    names = {}
    if path.endswith(".lyp"):
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        for entry in root.iter("properties"):
            name, source = entry.findtext("name"), entry.findtext("source")
            match = re.match(r"^\s*(\d+)/(\d+)", source or "")
            if name and match:
                names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    else:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 4 or words[0].startswith("#") or not (words[2].isdigit() and words[3].isdigit()):
                    continue
                name = f"{words[1]} text" if words[0] == "NAME" else f"{words[0]} {words[1].lower()}"
                names.setdefault((int(words[2]), int(words[3])), name)
    if not names:
        raise CannotRun(f"no layer names in {path}")
    return names


def stem(name):
    return re.split(r"[ ./]", name, 1)[0]


def layer_numbers(names, wanted):
    numbers = {}
    for (layer, _), name in names.items():
        if stem(name) in wanted:
            numbers.setdefault(stem(name), set()).add(layer)
    missing = [name for name in wanted if name not in numbers]
    if missing:
        raise CannotRun(f"the layer map names no {', '.join(missing)}")
    return {layer for layers in numbers.values() for layer in layers}


# Layouts

def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CannotRun(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{path} holds no cell {top_name}")
    return layout, top


def instance_name(layout, prop_id):
    if not prop_id:
        return None
    for key, value in layout.properties_array(prop_id) if hasattr(layout, "properties_array") \
            else layout.properties(prop_id):
        if key == NAME_PROPERTY:
            return str(value)
    return None


class Side:
    """One GDS: its via cells and the shapes that its top cell carries on each layer."""

    def __init__(self, path, top_name, routing_layers):
        self.path = path
        self.layout, self.top = read_gds(path, top_name)
        self.dbu = self.layout.dbu

        # Via cells
        # The router writes each via as an instance of a small cell with metal and cut shapes
        # only, so those instances are routing and count with the top's own shapes.
        self.via_shapes = {}
        for cell in self.layout.each_cell():
            if cell.child_cells() or cell.cell_index() == self.top.cell_index():
                continue
            counts = {}
            for index in self.layout.layer_indexes():
                size = cell.shapes(index).size()
                if size:
                    counts[index] = size
            info_layers = {self.layout.get_info(index).layer for index in counts}
            if counts and info_layers <= routing_layers:
                self.via_shapes[cell.cell_index()] = counts

        self.via_count = Counter()
        self.instances = 0
        for instance in self.top.each_inst():
            self.instances += 1
            if instance.cell_index in self.via_shapes:
                self.via_count[instance.cell_index] += instance.size if instance.is_regular_array() else 1

    def shapes_on(self, info):
        index = self.layout.find_layer(info)
        if index is None:
            return 0
        total = self.top.shapes(index).size()
        for cell, count in self.via_count.items():
            total += count * self.via_shapes[cell].get(index, 0)
        return total

    def region(self, info):
        index = self.layout.find_layer(info)
        if index is None:
            return db.Region()
        return db.Region(self.top.shapes(index))


# Comparison

class Comparison:
    def __init__(self, base, eco, names, allowed):
        self.base, self.eco = base, eco
        self.names = names
        self.allowed = allowed
        self.faults = []
        self.cell = None
        self.layer = None
        self.only = {"base": defaultdict(Counter), "eco": defaultdict(Counter)}
        self.cells_only = {"base": [], "eco": []}
        self.top_instances = {"base": [], "eco": []}
        self.cell_instances = defaultdict(Counter)
        self.via_changes = defaultdict(Counter)
        self.via_regions = {"base": defaultdict(db.Region), "eco": defaultdict(db.Region)}

    def run(self):
        # Both layouts get every layer of the other, so that the diff compares shapes on a
        # layer that only one of them holds instead of summarizing the layer.
        infos = {self.base.layout.get_info(i) for i in self.base.layout.layer_indexes()}
        infos |= {self.eco.layout.get_info(i) for i in self.eco.layout.layer_indexes()}
        for info in infos:
            self.base.layout.layer(info)
            self.eco.layout.layer(info)
        if abs(self.base.dbu - self.eco.dbu) > 1e-12:
            self.faults.append(f"database units differ: {self.base.dbu} and {self.eco.dbu} um")

        diff = db.LayoutDiff()
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        diff.on_cell_in_a_only(lambda cell: self.cells_only["base"].append(cell.name))
        diff.on_cell_in_b_only(lambda cell: self.cells_only["eco"].append(cell.name))
        diff.on_instance_in_a_only(lambda array, prop_id: self.instance("base", array, prop_id))
        diff.on_instance_in_b_only(lambda array, prop_id: self.instance("eco", array, prop_id))
        for kind in SHAPE_KINDS:
            getattr(diff, f"on_{kind}_in_a_only")(lambda shape, prop_id: self.shape("base", shape))
            getattr(diff, f"on_{kind}_in_b_only")(lambda shape, prop_id: self.shape("eco", shape))
        flags = db.LayoutDiff.Verbose | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.BoxesAsPolygons \
            | db.LayoutDiff.PathsAsPolygons
        diff.compare(self.base.top, self.eco.top, flags)
        return infos

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, side, shape):
        self.only[side][self.cell][self.layer] += 1

    def instance(self, side, array, prop_id):
        layout = (self.base if side == "base" else self.eco).layout
        owner = self.base if side == "base" else self.eco
        if self.cell == self.base.top.name and array.cell_index in owner.via_shapes:
            via = layout.cell(array.cell_index)
            self.via_changes[via.name][side] += 1
            for index, count in owner.via_shapes[array.cell_index].items():
                info = layout.get_info(index)
                self.only[side][self.cell][(info.layer, info.datatype)] += count
                self.via_regions[side][(info.layer, info.datatype)].insert(
                    db.Region(via.shapes(index)).transformed(array.cplx_trans))
            return
        if self.cell == self.base.top.name:
            self.top_instances[side].append({
                "cell": layout.cell(array.cell_index).name, "name": instance_name(layout, prop_id),
                "x_um": array.trans.disp.x * layout.dbu, "y_um": array.trans.disp.y * layout.dbu,
                "transformation": str(array.trans)})
        else:
            self.cell_instances[self.cell][side] += 1

    def layer_name(self, pair):
        return self.names.get(pair, f"{pair[0]}/{pair[1]}")


def pair_moves(removed, added):
    """Instances only in the base and only in the ECO, matched by name (or cell) as moves."""
    moves, left = [], list(added)
    for was in removed:
        match = next((now for now in left if (now["name"], now["cell"]) == (was["name"], was["cell"])), None)
        if match is not None:
            left.remove(match)
            moves.append((was, match))
    moved = [pair[0] for pair in moves]
    return moves, [was for was in removed if was not in moved], left


def describe(record):
    label = f"{record['name']} ({record['cell']})" if record["name"] else record["cell"]
    return f"{label} at ({record['x_um']:.3f}, {record['y_um']:.3f}) {record['transformation'].split()[0]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base release's merged GDS")
    parser.add_argument("--eco", required=True, help="the change's merged GDS")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--map", help="layer names, KLayout layer properties (.lyp) or a stream layer map "
                                      "(default: the kit's)")
    parser.add_argument("--json", help="the result as JSON")
    parser.add_argument("-v", "--verbose", action="store_true", help="list unchanged layers too")
    args = parser.parse_args()

    start = time.time()
    try:
        map_path = args.map or next((path for path in LAYER_MAPS if os.path.isfile(path)), None)
        if map_path is None:
            raise CannotRun(f"no layer map among {', '.join(LAYER_MAPS)}")
        names = read_layer_names(map_path)
        allowed = layer_numbers(names, ROUTING)
        frozen = layer_numbers(names, FROZEN_METAL)
        base = Side(args.base, args.top, allowed | frozen)
        eco = Side(args.eco, args.top, allowed | frozen)
        comparison = Comparison(base, eco, names, allowed)
        infos = comparison.run()
    except CannotRun as error:
        print(f"gds_compare {args.top}: CANNOT RUN: {error}")
        return 2
    except Exception as error:
        # A crash must not read as a pass or a list of changes
        print(f"gds_compare {args.top}: CANNOT RUN: {error!r}")
        return 2

    faults = list(comparison.faults)
    top = args.top
    print(f"GDS comparison of {top}: base {args.base}, ECO {args.eco}")
    print(f"  layer names from {map_path}; the top may change on {', '.join(ROUTING)}")
    print()

    # Top cell's layers
    only = comparison.only
    rows = []
    print(f"Top cell's shapes by layer, its own and those of its via instances")
    print(f"  {'layer':<20} {'l/d':>7} {'base':>9} {'ECO':>9} {'only base':>9} {'only ECO':>9} "
          f"{'XOR um2':>10} {'XOR polys':>9}  verdict")
    for info in sorted(infos, key=lambda i: (i.layer, i.datatype)):
        pair = (info.layer, info.datatype)
        in_base, in_eco = base.shapes_on(info), eco.shapes_on(info)
        gone, new = only["base"][top][pair], only["eco"][top][pair]
        changed = bool(gone or new or in_base != in_eco)
        if not changed and not args.verbose:
            continue
        area, polygons = 0.0, 0
        if changed:
            xor = (base.region(info) + comparison.via_regions["base"][pair]) ^ \
                (eco.region(info) + comparison.via_regions["eco"][pair])
            area, polygons = xor.area() * base.dbu * base.dbu, xor.count()
        if not changed:
            verdict = "unchanged"
        elif info.layer in allowed:
            verdict = "changed ok"
        else:
            verdict = "FAIL"
            faults.append(f"layer {comparison.layer_name(pair)} ({info.layer}/{info.datatype}) changed in {top}: "
                          f"{gone} shapes only in the base, {new} only in the ECO")
        print(f"  {comparison.layer_name(pair):<20} {info.layer:>3}/{info.datatype:<3} {in_base:>9} {in_eco:>9} "
              f"{gone:>9} {new:>9} {area:>10.3f} {polygons:>9}  {verdict}")
        rows.append({"layer": comparison.layer_name(pair), "gds": [info.layer, info.datatype],
                     "base": in_base, "eco": in_eco, "only_base": gone, "only_eco": new,
                     "xor_um2": round(area, 4), "xor_polygons": polygons, "verdict": verdict})
    if not rows:
        print("  no layer changed")
    if comparison.via_changes:
        print("  via instances that changed: " + ", ".join(
            f"{name} -{count['base']} +{count['eco']}" for name, count in sorted(comparison.via_changes.items())))
    print()

    # Top cell's instances
    removed, added = comparison.top_instances["base"], comparison.top_instances["eco"]
    moves, removed_only, added_only = pair_moves(removed, added)
    print(f"Top cell's instances: {base.instances} in the base, {eco.instances} in the ECO "
          f"(via instances counted with the layers above)")
    print(f"  {len(moves)} moved, {len(removed_only)} removed, {len(added_only)} added")
    for was, now in moves:
        faults.append(f"instance {describe(was)} moved to ({now['x_um']:.3f}, {now['y_um']:.3f}) "
                      f"{now['transformation'].split()[0]}")
    for was in removed_only:
        faults.append(f"instance {describe(was)} is only in the base")
    for now in added_only:
        faults.append(f"instance {describe(now)} is only in the ECO")
    print()

    # Cells
    cells_base = base.layout.cells()
    cells_eco = eco.layout.cells()
    changed_cells = sorted(cell for cell in set(only["base"]) | set(only["eco"])
                           if cell != top and (sum(only["base"][cell].values()) or sum(only["eco"][cell].values())))
    changed_cells = sorted(set(changed_cells) | set(comparison.cell_instances))
    print(f"Cells: {cells_base} in the base, {cells_eco} in the ECO, "
          f"{len(comparison.cells_only['base'])} only in the base, {len(comparison.cells_only['eco'])} only in "
          f"the ECO, {len(changed_cells)} changed")
    # A via cell on the routing layers may come or go with the change's wires
    for side, owner in (("base", base), ("eco", eco)):
        where = "base" if side == "base" else "ECO"
        for name in comparison.cells_only[side]:
            index = owner.layout.cell(name).cell_index()
            layers = {owner.layout.get_info(i).layer for i in owner.via_shapes.get(index, {})}
            if layers and layers <= allowed:
                print(f"  via cell {name} is only in the {where}, its instances counted as routing")
            else:
                faults.append(f"cell {name} is only in the {where}")
    cell_rows = []
    for name in changed_cells:
        layers = sorted(set(only["base"][name]) | set(only["eco"][name]))
        detail = ", ".join(f"{comparison.layer_name(pair)} -{only['base'][name][pair]} +{only['eco'][name][pair]}"
                           for pair in layers)
        instances = comparison.cell_instances.get(name)
        if instances:
            detail += (", " if detail else "") + f"instances -{instances['base']} +{instances['eco']}"
        faults.append(f"cell {name} changed: {detail}")
        cell_rows.append({"cell": name, "detail": detail})
    print()

    for fault in faults:
        print(f"FAIL {fault}")
    changed_layers = [row["layer"] for row in rows if row["verdict"] != "unchanged"]
    if not faults:
        print(f"PASS {top}: no cell changed or moved, and the top changed on "
              f"{', '.join(changed_layers) or 'no layer'}")
    verdict = "FAIL" if faults else "PASS"
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"top": top, "base": args.base, "eco": args.eco, "layer_map": map_path,
                       "layers": rows, "via_changes": {name: dict(count) for name, count in
                                                       comparison.via_changes.items()},
                       "instances": {"base": base.instances, "eco": eco.instances,
                                     "moved": [[was, now] for was, now in moves],
                                     "only_base": removed_only, "only_eco": added_only},
                       "cells": {"base": cells_base, "eco": cells_eco, "only_base": comparison.cells_only["base"],
                                 "only_eco": comparison.cells_only["eco"], "changed": cell_rows},
                       "faults": faults, "verdict": verdict}, handle, indent=1)
    print(f"gds_compare {top}: {verdict} ({len(faults)} faults, {len(changed_layers)} layers changed, "
          f"{time.time() - start:.1f} s)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
