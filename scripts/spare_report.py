#!/usr/bin/env python3
"""Spare cells of a routed level: groups, ties, reach and clock leaves."""

import argparse
import csv
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

# Function word, kit cell and count of one group
SPARE_GROUP = [
    ("inv", "sg13g2_inv_1", 2),
    ("buf", "sg13g2_buf_4", 1),
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("a21oi", "sg13g2_a21oi_1", 1),
    ("o21ai", "sg13g2_o21ai_1", 1),
    ("mux2", "sg13g2_mux2_1", 1),
    ("xor2", "sg13g2_xor2_1", 1),
    ("dly", "sg13g2_dlygate4sd3_1", 1),
    ("sdfrbpq", "sg13g2_sdfrbpq_1", 1),
    ("antennanp", "sg13g2_antennanp", 2),
    ("tielo", "sg13g2_tielo", 4),
    ("tiehi", "sg13g2_tiehi", 1),
]
CELL_OF = {function: cell for function, cell, _ in SPARE_GROUP}
COUNT_OF = {function: count for function, _, count in SPARE_GROUP}
TIES = ("tielo", "tiehi")
DIODE = "antennanp"
FLOP = "sdfrbpq"

MIN_GROUPS = {"road_engine": 18, "roif_top": 40}
REACH_UM = 150.0
REVISION_BITS = 8
TIE_FANOUT = 8
LEAF_SINKS = 8
CLOCK_PORT = "clk"

# Fault groups that a row of the pending list can hold open, with the row's last key word
PENDING_PART = {"reach": "reach", "clock": "leaf"}

SPARE_NAME = re.compile(r"^spare_g(\d{2,})_([a-z0-9]+)_(\d+)$")
REVISION_NAME = re.compile(r"^u_ring\.u_register_file\.gen_revision\[(\d+)\]\.u_bit\.u_(high|low)$")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")
REGISTER = re.compile(r"^sg13g2_(sdf|df)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
REPEATER_OUT = [(re.compile(r"^sg13g2_buf_"), "X"), (re.compile(r"^sg13g2_inv_"), "Y")]

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_LEF = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
SRAM_LEF_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
ENGINE_LEF = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "road_engine", "abstract",
                          "road_engine.lef")


class CannotRun(Exception):
    pass


# LEF

def read_lef(path, macros):
    if not os.path.isfile(path):
        raise CannotRun(f"missing LEF {path}")
    with open(path) as handle:
        text = handle.read()
    found = 0
    for block in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
        name, body = block.groups()
        size = re.search(r"^[ \t]*SIZE[ \t]+([\d.]+)[ \t]+BY[ \t]+([\d.]+)", body, re.M)
        kind = re.search(r"^[ \t]*CLASS[ \t]+(\w+)", body, re.M)
        if not size or not kind:
            raise CannotRun(f"{path}: macro {name} has no SIZE or CLASS")
        pins = {}
        for pin in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.S | re.M):
            pin_body = pin.group(2)
            direction = re.search(r"^[ \t]*DIRECTION[ \t]+(\w+)", pin_body, re.M)
            use = re.search(r"^[ \t]*USE[ \t]+(\w+)", pin_body, re.M)
            rects = [[float(v) for v in rect] for rect in
                     re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin_body)]
            if rects:
                centre = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                          (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
            else:
                centre = (float(size.group(1)) / 2, float(size.group(2)) / 2)
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
                "centre": centre,
            }
        macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                        "class": kind.group(1), "pins": pins}
        found += 1
    if not found:
        raise CannotRun(f"{path} holds no MACRO")


def load_views(masters, extra_lefs):
    macros = {}
    read_lef(KIT_LEF, macros)
    for path in extra_lefs:
        read_lef(path, macros)
    for master in sorted(masters - set(macros)):
        candidates = [os.path.join(SRAM_LEF_DIR, master + ".lef")]
        if master == "road_engine":
            candidates.append(ENGINE_LEF)
        for path in candidates:
            if os.path.isfile(path):
                read_lef(path, macros)
                break
        if master not in macros:
            raise CannotRun(f"no LEF view of {master} (give it with --lef)")
    return macros


# DEF

def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\s*$", text, re.S | re.M)
    if not match:
        raise CannotRun(f"no complete {name} section")
    statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
    for statement in statements:
        if not statement.startswith("-"):
            raise CannotRun(f"{name}: cannot read '{statement[:60]}'")
    if len(statements) != int(match.group(1)):
        raise CannotRun(f"{name} declares {match.group(1)} entries but holds {len(statements)}")
    return statements


def connections(statement):
    """Terms of a NETS statement, read from its head before the first '+' option."""
    head = statement
    cut = re.search(r"\s\+\s", statement)
    if cut:
        head = statement[:cut.start()]
        if head.count("(") != head.count(")"):
            head = statement
    words = head.split()
    name = words[1]
    terms = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            break
        if word != "(":
            raise CannotRun(f"net {name}: cannot read '{word}'")
        close = words.index(")", index)
        inner = words[index + 1:close]
        if len(inner) < 2:
            raise CannotRun(f"net {name}: a connection without an instance and pin")
        terms.append((unescape(inner[0]), unescape(inner[1])))
        index = close + 1
    return unescape(name), terms


def read_def(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing DEF {path}")
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not design or not units or not die:
        raise CannotRun("no DESIGN, UNITS DISTANCE MICRONS or DIEAREA")
    scale = float(units.group(1))
    points = [(float(x) / scale, float(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) < 2:
        raise CannotRun("cannot read DIEAREA")

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3:
            raise CannotRun(f"COMPONENTS: cannot read '{statement[:60]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    ports = {}
    for statement in section(text, "PINS"):
        words = statement.split()
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        if not net:
            raise CannotRun(f"PINS: {words[1]} has no NET")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+\S+\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        at = None
        if place:
            at = [float(place.group(1)), float(place.group(2))]
            if layer:
                at[0] += (float(layer.group(1)) + float(layer.group(3))) / 2
                at[1] += (float(layer.group(2)) + float(layer.group(4))) / 2
            at = (at[0] / scale, at[1] / scale)
        ports[unescape(words[1])] = {"net": unescape(net.group(1)),
                                     "direction": direction.group(1) if direction else None, "at": at}

    nets = {}
    for statement in section(text, "NETS"):
        name, terms = connections(statement)
        nets[name] = terms

    return {"design": design.group(1), "die": points, "components": components,
            "ports": ports, "nets": nets}


# Geometry

def placed_box(component, macro):
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(component, macro, point):
    """A point of the macro's own frame, placed with the component's orientation."""
    x, y = component["x"], component["y"]
    width, height = macro["width"], macro["height"]
    px, py = point
    return {
        "N": (x + px, y + py),
        "S": (x + width - px, y + height - py),
        "FN": (x + width - px, y + py),
        "FS": (x + px, y + height - py),
        "W": (x + height - py, y + px),
        "E": (x + py, y + width - px),
        "FW": (x + py, y + px),
        "FE": (x + height - py, y + width - px),
    }[component["orient"]]


def wire_length(a, b):
    """Distance along x plus y, the wire that a metal change lays between two points."""
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def per_axis(a, b):
    return max(abs(a[0] - b[0]), abs(a[1] - b[1]))


# Pending list

def read_pending(path, level):
    """Rows of the pending list under this level's keys, {key: reason}. A missing list has no rows."""
    keys = {f"spare_report:{level}:{part}" for part in PENDING_PART.values()}
    rows = {}
    if not path or not os.path.exists(path):
        return rows
    if not os.path.isfile(path):
        raise CannotRun(f"the pending list {path} is not a file")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split(None, 1)
            if words[0] not in keys:
                continue
            if len(words) < 2:
                raise CannotRun(f"{path} line {number}: {words[0]} has no reason")
            rows.setdefault(words[0], words[1])
    return rows


# Level

class Level:
    def __init__(self, args, def_file, macros=None):
        self.args = args
        self.def_file = def_file
        self.design = read_def(def_file)
        if self.design["design"] != args.level:
            raise CannotRun(f"{def_file} holds {self.design['design']}, not {args.level}")
        self.components = self.design["components"]
        self.ports = self.design["ports"]
        masters = {c["master"] for c in self.components.values()}
        if macros is None or masters - set(macros):
            macros = load_views(masters, args.lef)
        self.macros = macros
        self.faults = []
        self.used = {}
        self.moved_bits = set()
        self.figures = {"level": args.level, "def": def_file}

        # Connections
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, terms in self.design["nets"].items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    if net in self.driver:
                        raise CannotRun(f"net {net} has two drivers, {self.driver[net]} and {(inst, pin)}")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

        # Spares and revision bits
        self.groups = defaultdict(list)
        self.revision = []
        for inst in sorted(self.components):
            match = SPARE_NAME.match(inst)
            if match:
                self.groups[match.group(1)].append((match.group(2), int(match.group(3)), inst))
            elif inst.startswith("spare_"):
                self.fault("groups", f"{inst} is not named as a group's cell")
            elif REVISION_NAME.match(inst):
                self.revision.append(inst)
        self.spares = {inst: (number, function)
                       for number, cells in self.groups.items() for function, _, inst in cells}
        if not self.spares:
            raise CannotRun(f"no spare cells (spare_gNN_FUNCTION_K) in {def_file}")

        self.logic = [inst for inst, c in self.components.items()
                      if self.macros[c["master"]]["class"] == "CORE" and inst not in self.spares
                      and not NOT_LOGIC.match(c["master"])]
        if not self.logic:
            raise CannotRun(f"no logic cells in {def_file}")
        unplaced = [inst for inst in self.logic + list(self.spares) if self.components[inst]["x"] is None]
        if unplaced:
            raise CannotRun(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")

    def fault(self, group, text):
        self.faults.append((group, text))

    def master(self, inst):
        return self.components[inst]["master"]

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.ports.get(pin)
            if port is None:
                raise CannotRun(f"a net names the unknown port {pin}")
            return "OUTPUT" if port["direction"] == "INPUT" else "INPUT"
        component = self.components.get(inst)
        if component is None:
            raise CannotRun(f"a net names the unknown instance {inst}")
        view = self.macros[component["master"]]["pins"].get(pin)
        if view is None:
            raise CannotRun(f"no pin {pin} on {component['master']} ({inst})")
        if view["direction"] is None:
            raise CannotRun(f"pin {pin} of {component['master']} has no DIRECTION in its LEF")
        return view["direction"]

    def centre(self, inst):
        component = self.components[inst]
        box = placed_box(component, self.macros[component["master"]])
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def pin_at(self, inst, pin):
        if inst == "PIN":
            at = self.ports[pin]["at"]
            if at is None:
                raise CannotRun(f"port {pin} is not placed")
            return at
        component = self.components[inst]
        macro = self.macros[component["master"]]
        return transform(component, macro, macro["pins"][pin]["centre"])

    def others_on(self, inst, pin):
        net = self.net_of.get((inst, pin))
        if net is None:
            return None, []
        terms = self.loads[net] + ([self.driver[net]] if net in self.driver else [])
        return net, [term for term in terms if term != (inst, pin)]

    def wired_net(self, inst, pin):
        """The pin's net, or None when it is open or alone on its net."""
        net, others = self.others_on(inst, pin)
        return net if others else None

    def signal_pins(self, inst):
        view = self.macros[self.master(inst)]
        return [(pin, pin_view) for pin, pin_view in sorted(view["pins"].items())
                if pin_view["use"] not in ("POWER", "GROUND")]

    # Against the base

    def compare_base(self, base):
        kept = sorted(set(base.spares) | set(base.revision))
        differ = 0
        for inst in kept:
            was = base.components[inst]
            now = self.components.get(inst)
            if now is None:
                self.fault("eco", f"{inst} of the base is missing")
                differ += 1
                continue
            if now["master"] != was["master"]:
                self.fault("eco", f"{inst} is {now['master']}, {was['master']} in the base")
                differ += 1
            elif (now["x"], now["y"], now["orient"]) != (was["x"], was["y"], was["orient"]):
                self.fault("eco", f"{inst} moved from ({was['x']:.3f}, {was['y']:.3f}) {was['orient']} "
                           f"to ({now['x']:.3f}, {now['y']:.3f}) {now['orient']}")
                differ += 1
        added = sorted((set(self.spares) | set(self.revision)) - set(kept))
        for inst in added:
            self.fault("eco", f"{inst} is not in the base, so the change adds a cell")

        # Used spares
        # A tie cell keeps its net while the change takes pins off it, so it counts as used only
        # once its net reaches a pin outside the spares.
        for inst, (number, function) in sorted(self.spares.items()):
            if inst not in base.spares:
                continue
            changed = {}
            for pin, _ in self.signal_pins(inst):
                before, after = base.wired_net(inst, pin), self.wired_net(inst, pin)
                if function in TIES:
                    outside = [term for term in self.loads.get(after, [])
                               if term[0] == "PIN" or term[0] not in self.spares] if after else []
                    if outside:
                        changed[pin] = (before, after)
                elif before != after:
                    changed[pin] = (before, after)
            if changed:
                self.used[inst] = changed

        self.figures["base"] = base.def_file
        self.figures["compared"] = {"cells": len(kept), "differ": differ, "added": len(added)}
        print(f"Against the base {base.def_file}: {len(kept)} spare and revision cells, "
              f"{differ} missing, moved or changed, {len(added)} added")
        print()

    def used_table(self):
        records = []
        print(f"Used spares: {len(self.used) or 'none'} of {len(self.spares)} "
              f"(a pin on another net than in the base)")
        if self.used:
            print(f"  {'instance':<22} {'function':<10} {'group':<6} {'x':>9} {'y':>9} {'orient':<6}  "
                  f"pins, base -> ECO")
        for inst in sorted(self.used):
            number, function = self.spares[inst]
            component = self.components[inst]
            pins = ", ".join(f"{pin} {before or 'open'} -> {after or 'open'}"
                             for pin, (before, after) in sorted(self.used[inst].items()))
            print(f"  {inst:<22} {function:<10} g{number:<5} {component['x']:>9.3f} {component['y']:>9.3f} "
                  f"{component['orient']:<6}  {pins}")
            records.append({"instance": inst, "function": function, "group": number,
                            "x_um": component["x"], "y_um": component["y"], "orientation": component["orient"],
                            "pins": {pin: {"base": before, "eco": after}
                                     for pin, (before, after) in sorted(self.used[inst].items())}})
        self.figures["used"] = records
        print()

    # Groups and cells

    def check_groups(self):
        numbers = sorted(self.groups, key=int)
        minimum = self.args.min_groups
        self.figures["groups"] = len(numbers)
        self.figures["min_groups"] = minimum
        if len(numbers) < minimum:
            self.fault("groups", f"{len(numbers)} groups, fewer than {minimum}")
        missing = sorted(set(range(1, int(numbers[-1]) + 1)) - {int(n) for n in numbers})
        if missing:
            self.fault("groups", "groups are missing from the numbering: " +
                       ", ".join(f"g{n:02d}" for n in missing))
        totals = Counter()
        for number in numbers:
            cells = self.groups[number]
            held = defaultdict(list)
            for function, index, inst in cells:
                totals[function] += 1
                held[function].append(index)
                if function not in CELL_OF:
                    self.fault("groups", f"g{number}: {inst} has an unknown function")
                elif self.master(inst) != CELL_OF[function]:
                    self.fault("groups", f"g{number}: {inst} is {self.master(inst)}, not {CELL_OF[function]}")
            for function, count in COUNT_OF.items():
                if sorted(held[function]) != list(range(1, count + 1)):
                    have = len(held[function])
                    self.fault("groups", f"g{number} is incomplete: {have} {function} "
                               f"({', '.join(str(i) for i in sorted(held[function])) or 'none'}), not {count}")
        self.figures["cells"] = {function: totals[function] for function in COUNT_OF}

        print(f"Groups and cells: {len(numbers)} groups (at least {minimum}), "
              f"{len(self.spares)} cells")
        print(f"  {'function':<10} {'cell':<22} {'in a group':>10} {'cells':>7}")
        for function, cell, count in SPARE_GROUP:
            print(f"  {function:<10} {cell:<22} {count:>10} {totals[function]:>7}")
        if self.revision or self.args.level == "roif_top":
            print(f"  revision bits: {len(self.revision)} tie cells, left out of the figures above")
        print()

    # Ties and pins

    def check_ties(self):
        tie_nets = {}
        counts = Counter()
        for inst, (number, function) in sorted(self.spares.items()):
            component = self.components[inst]
            if component["status"] != "FIXED":
                self.fault("placement", f"{inst} is {component['status']}, not FIXED")
            counts["cells"] += 1
            if inst in self.used:
                self.check_used_inputs(inst, function)
                continue
            for pin, pin_view in self.signal_pins(inst):
                net, others = self.others_on(inst, pin)
                if function in TIES:
                    if net is not None:
                        tie_nets[net] = (number, function, inst)
                    continue
                if function == DIODE or pin_view["direction"] == "OUTPUT":
                    if others:
                        self.fault("ties", f"{inst} {pin} is connected ({net}, with {len(others)} more pins)")
                    continue
                counts["inputs"] += 1
                if net is None:
                    self.fault("ties", f"{inst} {pin} is open")
                    continue
                driver = self.driver.get(net)
                wanted = "tiehi" if pin == "RESET_B" else "tielo"
                if driver is None or driver[0] not in self.spares:
                    self.fault("ties", f"{inst} {pin} is on {net}, which no spare tie cell drives")
                    continue
                driver_group, driver_function = self.spares[driver[0]]
                if driver_group != number:
                    self.fault("ties", f"{inst} {pin} is on {net} of group g{driver_group}, not its own")
                elif driver_function != wanted:
                    self.fault("ties", f"{inst} {pin} is on {net} ({driver_function}), not on a {wanted}")
                else:
                    counts[wanted] += 1

        # A used spare may keep some inputs on its group's ties, so it is no load outside the group
        widest = (0, "-")
        for net, (number, function, inst) in sorted(tie_nets.items()):
            loads = self.loads[net]
            if len(loads) > widest[0]:
                widest = (len(loads), net)
            if len(loads) > TIE_FANOUT:
                self.fault("ties", f"{net} ({inst}) carries {len(loads)} input pins, over {TIE_FANOUT}")
            for load in loads:
                if load[0] in self.used:
                    continue
                if load[0] not in self.spares or self.spares[load[0]][0] != number:
                    self.fault("ties", f"{net} of g{number} reaches {load[0]} {load[1]} outside its group")
        fixed = sum(1 for inst in self.spares if self.components[inst]["status"] == "FIXED")
        self.figures["ties"] = {"inputs": counts["inputs"], "tielo": counts["tielo"], "tiehi": counts["tiehi"],
                                "tie_nets": len(tie_nets), "largest_tie_net": widest[0],
                                "fixed": fixed, "cells": counts["cells"], "used_left_out": len(self.used)}
        unused = " unused" if self.args.base else ""
        print(f"Ties and pins: {counts['inputs']}{unused} spare inputs, {counts['tielo']} on their group's "
              f"tie-lows and {counts['tiehi']} on its tie-high")
        print(f"  {len(tie_nets)} tie nets, the largest with {widest[0]} input pins ({widest[1]}), "
              f"limit {TIE_FANOUT}")
        if self.args.base:
            print(f"  {len(self.used)} used spares left out of the tie checks")
        print(f"  {fixed} of {counts['cells']} spares FIXED")
        print()

    def check_used_inputs(self, inst, function):
        if function in TIES or function == DIODE:
            return
        for pin, pin_view in self.signal_pins(inst):
            if pin_view["direction"] == "OUTPUT":
                continue
            net = self.net_of.get((inst, pin))
            if net is None:
                self.fault("ties", f"{inst} {pin} is open on a used spare")
            elif net not in self.driver:
                self.fault("ties", f"{inst} {pin} is on {net}, which nothing drives, on a used spare")

    # Revision field

    def revision_bits(self):
        cells = defaultdict(dict)
        for inst in self.revision:
            match = REVISION_NAME.match(inst)
            cells[int(match.group(1))][match.group(2)] = inst
        bits = {}
        for bit in sorted(cells):
            if set(cells[bit]) != {"high", "low"}:
                self.fault("revision", f"bit {bit} lacks its tie-" + ("high" if "high" not in cells[bit] else "low"))
                continue
            read = {}
            for side, pin in (("low", "L_LO"), ("high", "L_HI")):
                net = self.net_of.get((cells[bit][side], pin))
                read[side] = (net, sorted(self.loads[net]) if net else [])
            if read["low"][1] and not read["high"][1]:
                value, side = 0, "low"
            elif read["high"][1] and not read["low"][1]:
                value, side = 1, "high"
            else:
                state = "both ties" if read["low"][1] else "neither tie"
                self.fault("revision", f"bit {bit} is read from {state}")
                bits[bit] = {"value": None, "net": None, "pins": []}
                continue
            bits[bit] = {"value": value, "net": read[side][0], "pins": [list(term) for term in read[side][1]],
                         "cells": cells[bit]}
        if sorted(bits) != list(range(REVISION_BITS)):
            self.fault("revision", f"the field holds bits {', '.join(str(b) for b in sorted(cells))}, "
                       f"not 0 to {REVISION_BITS - 1}")
        return bits

    def check_revision(self, base):
        if not self.revision and not (base and base.revision):
            return
        bits = self.revision_bits()
        value = field_value(bits)
        if base is None:
            self.figures["revision"] = {"value": value}
            print(f"Revision field: REVISION {value}, bits 7..0 "
                  f"{''.join(str(bits.get(bit, {}).get('value', '?')) for bit in reversed(range(REVISION_BITS)))}")
            print()
            return

        base_bits = base.revision_bits()
        base_value = field_value(base_bits)
        moved = []
        print("Revision field: the net of each bit's read pins, 0 on the tie-low and 1 on the tie-high")
        print(f"  {'bit':>3} {'base':>4} {'ECO':>4}  read pins, ECO net")
        for bit in reversed(range(REVISION_BITS)):
            was, now = base_bits.get(bit), bits.get(bit)
            if was is None or now is None:
                print(f"  {bit:>3} {'-':>4} {'-':>4}")
                continue
            pins = ", ".join(" ".join(term) for term in now["pins"])
            changed = (was["value"], was["pins"]) != (now["value"], now["pins"])
            print(f"  {bit:>3} {bit_text(was):>4} {bit_text(now):>4}  {pins or '-'} on {now['net']} "
                  f"(tie-{SIDE[now['value']]})"
                  + (f", moved from {was['net']} (tie-{SIDE[was['value']]})" if changed else ""))
            if changed:
                moved.append({"bit": bit, "base": was["value"], "eco": now["value"],
                              "base_net": was["net"], "eco_net": now["net"], "pins": now["pins"]})
                self.moved_bits.update(now.get("cells", {}).values())
        print(f"  REVISION {base_value} in the base, {value} in the ECO, "
              f"{len(moved) or 'no'} bit{'s' if len(moved) != 1 else ''} moved")
        print()
        self.figures["revision"] = {"base": base_value, "eco": value, "moved": moved}

    # Reach

    def reach_figures(self, spares):
        """For each function, the logic cell farthest from its nearest spare among those given."""
        centres = [(inst, self.centre(inst)) for inst in self.logic]
        by_function = defaultdict(list)
        for inst in spares:
            number, function = self.spares[inst]
            if function not in TIES:
                by_function[function].append((self.centre(inst), inst))
        figures = {}
        for function, _, _ in SPARE_GROUP:
            if function in TIES:
                continue
            points = by_function[function]
            if not points:
                figures[function] = {"spares": 0}
                continue
            along = (-1.0, None, None)
            axis = (-1.0, None, None)
            for inst, (x, y) in centres:
                nearest = min(points, key=lambda point: abs(x - point[0][0]) + abs(y - point[0][1]))
                distance = abs(x - nearest[0][0]) + abs(y - nearest[0][1])
                if distance > along[0]:
                    along = (distance, inst, nearest[1])
                distance = min(max(abs(x - px), abs(y - py)) for (px, py), _ in points)
                if distance > axis[0]:
                    axis = (distance, inst, None)
            at = self.centre(along[1])
            figures[function] = {
                "spares": len(points), "largest_um": round(along[0], 2), "cell": along[1],
                "master": self.master(along[1]), "at": [round(at[0], 2), round(at[1], 2)],
                "nearest_spare": along[2], "per_axis_um": round(axis[0], 2), "per_axis_cell": axis[1]}
        return figures

    def print_reach(self, figures, title, column):
        print(title)
        print(f"  {'function':<10} {column:>6} {'x+y um':>8} {'per axis':>8}  set by (x plus y), nearest spare")
        for function, _, _ in SPARE_GROUP:
            if function in TIES:
                continue
            row = figures[function]
            if not row["spares"]:
                print(f"  {function:<10} {0:>6} {'-':>8} {'-':>8}")
                continue
            print(f"  {function:<10} {row['spares']:>6} {row['largest_um']:>8.1f} {row['per_axis_um']:>8.1f}  "
                  f"{row['cell']} ({row['master']}) at ({row['at'][0]:.1f}, {row['at'][1]:.1f}), "
                  f"{row['nearest_spare']}")
        print()

    def check_reach(self, figures):
        for function, row in figures.items():
            if not row["spares"]:
                self.fault("reach", f"no {function} spare at all")
            elif row["largest_um"] > REACH_UM:
                self.fault("reach", f"{function}: {row['cell']} lies {row['largest_um']:.1f} um along x plus y "
                           f"from the nearest {function} spare ({row['nearest_spare']}), over {REACH_UM:.0f} um")

    # Clock leaves

    def clock_nets(self):
        """Nets below the clock port through buffers, inverters and gates: {net: gated}."""
        port = self.ports.get(CLOCK_PORT)
        if port is None:
            raise CannotRun(f"no {CLOCK_PORT} port")
        found = {}
        pending = [(port["net"], False)]
        while pending:
            net, gated = pending.pop()
            if net in found:
                continue
            found[net] = gated
            for inst, pin in self.loads[net]:
                if inst == "PIN":
                    continue
                master = self.master(inst)
                if CLOCK_GATE.match(master) and pin == "CLK":
                    out = self.net_of.get((inst, "GCLK"))
                    if out:
                        pending.append((out, True))
                    continue
                for pattern, output in REPEATER_OUT:
                    if pattern.match(master) and pin == "A":
                        out = self.net_of.get((inst, output))
                        if out:
                            pending.append((out, gated))
        return found

    def is_register_clock(self, inst, pin):
        return inst != "PIN" and REGISTER.match(self.master(inst)) and pin == "CLK"

    def sinks(self, net):
        """The net's loads but antenna diodes, which the fanout limit leaves aside."""
        return [(inst, pin) for inst, pin in self.loads[net]
                if inst == "PIN" or self.master(inst) != CELL_OF[DIODE]]

    def is_gate_clock(self, inst, pin):
        return inst != "PIN" and CLOCK_GATE.match(self.master(inst)) and pin == "CLK"

    def is_leaf(self, net):
        """An end of the tree: the clock pins of registers and clock gates only, or nothing yet
        (a leaf built for a spare flop). A net into an SRAM or a block runs ahead of the
        registers, and one into a buffer or inverter is a branch."""
        return all(self.is_register_clock(inst, pin) or self.is_gate_clock(inst, pin)
                   for inst, pin in self.sinks(net))

    def check_clock(self):
        clock = self.clock_nets()
        leaves = {net: gated for net, gated in clock.items() if self.is_leaf(net)}
        if not any(self.is_register_clock(*term) for net in leaves for term in self.sinks(net)):
            raise CannotRun(f"no register clock pin below {CLOCK_PORT}")
        ungated = [net for net, gated in leaves.items() if not gated]
        small = sorted(net for net in ungated if len(self.sinks(net)) < LEAF_SINKS)
        self.figures["clock"] = {"clock_nets": len(clock), "leaves": len(leaves), "ungated": len(ungated),
                                 "ungated_small": len(small), "flops": {}, "used_flops": {}}
        print(f"Clock leaves of {CLOCK_PORT}: {len(leaves)} leaves, {len(ungated)} ungated, "
              f"{len(small)} of those with fewer than {LEAF_SINKS} sinks")
        print(f"  distance from a spare flop's CLK to the nearest pin of such a leaf along x plus y "
              f"(limit {REACH_UM:.0f} um), and per axis")

        pins = {net: [(term, self.pin_at(*term)) for term in self.loads[net] + [self.driver[net]]]
                for net in small if net in self.driver}
        flops = sorted(inst for inst, (number, function) in self.spares.items() if function == FLOP)
        print(f"  {'spare flop':<22} {'x+y um':>7} {'per axis':>8} {'sinks':>5}  nearest leaf and pin")
        for flop in flops:
            if flop in self.used:
                net = self.net_of.get((flop, "CLK"))
                if net in leaves and not leaves[net]:
                    kind = "an ungated leaf"
                elif net in clock:
                    kind = "a gated clock net" if clock[net] else "a clock net above the leaves"
                else:
                    kind = f"not a clock net of {CLOCK_PORT}"
                print(f"  {flop:<22} {'used':>7} {'':>8} {'':>5}  CLK on {net or 'no net'}, {kind}")
                self.figures["clock"]["used_flops"][flop] = {"net": net, "kind": kind}
                continue
            at = self.pin_at(flop, "CLK")
            best = None
            axis = None
            for net, terms in pins.items():
                for term, place in terms:
                    distance = wire_length(at, place)
                    if best is None or distance < best[0]:
                        best = (distance, net, term)
                    distance = per_axis(at, place)
                    if axis is None or distance < axis:
                        axis = distance
            if best is None:
                self.fault("clock", f"{flop} has no ungated leaf with fewer than {LEAF_SINKS} sinks")
                print(f"  {flop:<22} {'-':>7}")
                continue
            distance, net, term = best
            sinks = len(self.sinks(net))
            gates = any(self.is_gate_clock(*term) for term in self.sinks(net))
            print(f"  {flop:<22} {distance:>7.1f} {axis:>8.1f} {sinks:>5}  {net} at {term[0]} {term[1]}"
                  + ("  (feeds clock gates)" if gates else ""))
            self.figures["clock"]["flops"][flop] = {"net": net, "sinks": sinks, "um": round(distance, 2),
                                                    "per_axis_um": round(axis, 2), "pin": list(term)}
            if distance > REACH_UM:
                self.fault("clock", f"{flop} lies {distance:.1f} um along x plus y from the nearest ungated "
                           f"leaf with fewer than {LEAF_SINKS} sinks ({net}), over {REACH_UM:.0f} um")
        print()

    # Group places

    def group_table(self):
        rows = []
        print("Group places (lower-left and size of each group's box, um)")
        print(f"  {'group':<6} {'x':>8} {'y':>8} {'width':>7} {'height':>7}")
        for number in sorted(self.groups, key=int):
            boxes = [placed_box(self.components[inst], self.macros[self.master(inst)])
                     for _, _, inst in self.groups[number]]
            left, bottom = min(b[0] for b in boxes), min(b[1] for b in boxes)
            width, height = max(b[2] for b in boxes) - left, max(b[3] for b in boxes) - bottom
            print(f"  g{number:<5} {left:>8.2f} {bottom:>8.2f} {width:>7.2f} {height:>7.2f}")
            rows.append({"group": number, "x": round(left, 3), "y": round(bottom, 3),
                         "width": round(width, 3), "height": round(height, 3)})
        self.figures["group_places"] = rows

        # Shared places
        # Overlapping boxes mean that groups were pushed into one patch of free sites, which the
        # reach figures may not show while the patch's neighbours still cover the area.
        shared = set()
        for first in rows:
            for second in rows:
                if first is second:
                    continue
                if (first["x"] < second["x"] + second["width"] and second["x"] < first["x"] + first["width"]
                        and first["y"] < second["y"] + second["height"]
                        and second["y"] < first["y"] + first["height"]):
                    shared.add(first["group"])
        self.figures["overlapping_groups"] = sorted(shared, key=int)
        print(f"  groups whose boxes overlap another group's: "
              f"{', '.join('g' + n for n in sorted(shared, key=int)) or 'none'}")
        print()

    def write_inventory(self, path):
        cells = [(inst, number) for inst, (number, _) in sorted(self.spares.items())]
        cells += [(inst, "revision") for inst in sorted(self.revision)]
        header = ["instance", "cell", "group", "x_um", "y_um", "orientation"]
        if self.args.base:
            header.append("used")
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            handle.write(f"# generated by scripts/spare_report.py from {self.def_file}"
                         + (f" against {self.args.base}" if self.args.base else "") + "\n")
            for inst, group in cells:
                component = self.components[inst]
                row = [inst, component["master"], group, f"{component['x']:.3f}",
                       f"{component['y']:.3f}", component["orient"]]
                if self.args.base:
                    row.append("yes" if inst in self.used or inst in self.moved_bits else "no")
                writer.writerow(row)


def field_value(bits):
    if any(bits.get(bit, {}).get("value") is None for bit in range(REVISION_BITS)):
        return "unknown"
    return f"0x{sum(bits[bit]['value'] << bit for bit in range(REVISION_BITS)):02X}"


SIDE = {0: "low", 1: "high", None: "?"}


def bit_text(bit):
    return "?" if bit["value"] is None else str(bit["value"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(MIN_GROUPS))
    parser.add_argument("--def", dest="def_file", required=True,
                        help="the level's routed DEF, the change's DEF with --base")
    parser.add_argument("--base", help="the level's base DEF, for a metal-only change given by --def")
    parser.add_argument("--lef", action="append", default=[],
                        help="a LEF view beyond the kit's cells and SRAMs (repeatable)")
    parser.add_argument("--min-groups", type=int, help="fewest groups (road_engine 18, roif_top 40)")
    parser.add_argument("--pending", help="pending list, rows of KEY and reason (a missing file has no rows)")
    parser.add_argument("--inventory", help="CSV of every spare and revision cell")
    parser.add_argument("--json", help="the figures as JSON")
    args = parser.parse_args()
    if args.min_groups is None:
        args.min_groups = MIN_GROUPS[args.level]

    start = time.time()
    try:
        pending = read_pending(args.pending, args.level)
        level = Level(args, args.def_file)
        base = None
        if args.base:
            base = Level(args, args.base, level.macros)
            base.faults = level.faults
        print(f"Spare cells of {args.level} in {args.def_file}")
        print()
        if base:
            level.compare_base(base)
        level.check_groups()
        if base:
            level.used_table()
        level.check_ties()
        level.check_revision(base)

        title = ("Reach: largest distance from any of {} logic cells to the nearest {}, along x plus y "
                 f"(|dx| + |dy|, the wire that a metal change lays, limit {REACH_UM:.0f} um) "
                 "and per axis (the larger of |dx| and |dy|)")
        if base:
            figures = base.reach_figures(base.spares)
            base.print_reach(figures, title.format(len(base.logic), "spare of the base"), "spares")
            base.check_reach(figures)
            unused = [inst for inst in level.spares if inst not in level.used]
            level.figures["reach_unused"] = level.reach_figures(unused)
            level.print_reach(level.figures["reach_unused"],
                              f"Reach of the unused spares: the same figures in the ECO for the "
                              f"{len(unused)} spares that it leaves unused, no limit", "unused")
        else:
            figures = level.reach_figures(level.spares)
            level.print_reach(figures, title.format(len(level.logic), "spare"), "spares")
            level.check_reach(figures)
        level.figures["reach"] = figures

        level.check_clock()
        level.group_table()
        if args.inventory:
            level.write_inventory(args.inventory)
    except CannotRun as error:
        print(f"spare_report {args.level}: CANNOT RUN: {error}")
        return 2
    except Exception as error:
        # A crash must not read as a list of faults, so it stops the report like a missing input
        print(f"spare_report {args.level}: CANNOT RUN: {error!r}")
        return 2

    # Pending rows
    # A fault under a pending row is printed OPEN, and a row with nothing under it is stale.
    failed, held = [], []
    for group, text in level.faults:
        key = f"spare_report:{args.level}:{PENDING_PART[group]}" if group in PENDING_PART else None
        (held if key in pending else failed).append((group, text, key))
    stale = sorted(key for key in pending if not any(row[2] == key for row in held))
    for group, text, _ in failed:
        print(f"FAIL {group}: {text}")
    for key in stale:
        print(f"FAIL pending: {key} is pending, but nothing fails under it (stale row: {pending[key]})")
    for group, text, key in held:
        print(f"OPEN {group}: {text} (pending {key}: {pending[key]})")

    open_keys = sorted({key for _, _, key in held})
    if failed or stale:
        verdict = "FAIL"
    elif held:
        verdict = "OPEN"
    else:
        verdict = "PASS"
    level.figures["faults"] = [f"{group}: {text}" for group, text, _ in failed] + \
        [f"pending: {key} is stale" for key in stale]
    level.figures["open"] = [f"{group}: {text}" for group, text, _ in held]
    level.figures["pending"] = pending
    level.figures["verdict"] = verdict
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(level.figures, handle, indent=1)
    count = len(failed) + len(stale)
    seconds = f"{time.time() - start:.0f} s"
    if verdict == "OPEN":
        print(f"spare_report {args.level}: OPEN ({len(held)} faults held open under {', '.join(open_keys)}, "
              f"{seconds})")
    else:
        print(f"spare_report {args.level}: {verdict} ({count} faults"
              + (f", {len(held)} more held open under {', '.join(open_keys)}" if held else "")
              + f", {seconds})")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
