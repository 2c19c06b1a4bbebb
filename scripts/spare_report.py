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
TIE_FANOUT = 8
LEAF_SINKS = 8
CLOCK_PORT = "clk"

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


def reach(a, b):
    return max(abs(a[0] - b[0]), abs(a[1] - b[1]))


# Level

class Level:
    def __init__(self, args):
        self.args = args
        self.design = read_def(args.def_file)
        if self.design["design"] != args.level:
            raise CannotRun(f"the DEF holds {self.design['design']}, not {args.level}")
        self.components = self.design["components"]
        self.ports = self.design["ports"]
        masters = {c["master"] for c in self.components.values()}
        self.macros = load_views(masters, args.lef)
        self.faults = []
        self.figures = {"level": args.level, "def": args.def_file}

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
            raise CannotRun("no spare cells (spare_gNN_FUNCTION_K) in the DEF")

        self.logic = [inst for inst, c in self.components.items()
                      if self.macros[c["master"]]["class"] == "CORE" and inst not in self.spares
                      and not NOT_LOGIC.match(c["master"])]
        if not self.logic:
            raise CannotRun("no logic cells in the DEF")
        unplaced = [inst for inst in self.logic + list(self.spares) if self.components[inst]["x"] is None]
        if unplaced:
            raise CannotRun(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")

    def fault(self, group, text):
        self.faults.append(f"{group}: {text}")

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
            view = self.macros[self.master(inst)]
            for pin, pin_view in sorted(view["pins"].items()):
                if pin_view["use"] in ("POWER", "GROUND"):
                    continue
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

        widest = (0, "-")
        for net, (number, function, inst) in sorted(tie_nets.items()):
            loads = self.loads[net]
            if len(loads) > widest[0]:
                widest = (len(loads), net)
            if len(loads) > TIE_FANOUT:
                self.fault("ties", f"{net} ({inst}) carries {len(loads)} input pins, over {TIE_FANOUT}")
            for load in loads:
                if load[0] not in self.spares or self.spares[load[0]][0] != number:
                    self.fault("ties", f"{net} of g{number} reaches {load[0]} {load[1]} outside its group")
        fixed = sum(1 for inst in self.spares if self.components[inst]["status"] == "FIXED")
        self.figures["ties"] = {"inputs": counts["inputs"], "tielo": counts["tielo"], "tiehi": counts["tiehi"],
                                "tie_nets": len(tie_nets), "largest_tie_net": widest[0],
                                "fixed": fixed, "cells": counts["cells"]}
        print(f"Ties and pins: {counts['inputs']} spare inputs, {counts['tielo']} on their group's "
              f"tie-lows and {counts['tiehi']} on its tie-high")
        print(f"  {len(tie_nets)} tie nets, the largest with {widest[0]} input pins ({widest[1]}), "
              f"limit {TIE_FANOUT}")
        print(f"  {fixed} of {counts['cells']} spares FIXED")
        print()

    # Reach

    def check_reach(self):
        centres = [(inst, self.centre(inst)) for inst in self.logic]
        by_function = defaultdict(list)
        for inst, (number, function) in self.spares.items():
            if function not in TIES:
                by_function[function].append(self.centre(inst))
        self.figures["reach"] = {}
        print(f"Reach: largest distance from a logic cell to the nearest spare, the larger of |dx| and |dy| "
              f"({len(centres)} logic cells, limit {REACH_UM:.0f} um)")
        print(f"  {'function':<10} {'spares':>6} {'um':>8}  set by")
        for function, _, _ in SPARE_GROUP:
            if function in TIES:
                continue
            points = by_function[function]
            if not points:
                self.fault("reach", f"no {function} spare at all")
                print(f"  {function:<10} {0:>6} {'-':>8}")
                continue
            worst, worst_inst, at = -1.0, None, None
            for inst, (x, y) in centres:
                nearest = min(max(abs(x - px), abs(y - py)) for px, py in points)
                if nearest > worst:
                    worst, worst_inst, at = nearest, inst, (x, y)
            print(f"  {function:<10} {len(points):>6} {worst:>8.1f}  {worst_inst} ({self.master(worst_inst)}) "
                  f"at ({at[0]:.1f}, {at[1]:.1f})")
            self.figures["reach"][function] = {"spares": len(points), "largest_um": round(worst, 2),
                                               "cell": worst_inst, "at": [round(at[0], 2), round(at[1], 2)]}
            if worst > REACH_UM:
                self.fault("reach", f"{function}: {worst_inst} lies {worst:.1f} um from the nearest "
                           f"{function} spare, over {REACH_UM:.0f} um")
        print()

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
                                 "ungated_small": len(small), "flops": {}}
        print(f"Clock leaves of {CLOCK_PORT}: {len(leaves)} leaves, {len(ungated)} ungated, "
              f"{len(small)} of those with fewer than {LEAF_SINKS} sinks")

        pins = {net: [(term, self.pin_at(*term)) for term in self.loads[net] + [self.driver[net]]]
                for net in small if net in self.driver}
        flops = sorted(inst for inst, (number, function) in self.spares.items() if function == FLOP)
        print(f"  {'spare flop':<22} {'um':>7} {'sinks':>5}  nearest leaf and pin")
        for flop in flops:
            at = self.pin_at(flop, "CLK")
            best = None
            for net, terms in pins.items():
                for term, place in terms:
                    distance = reach(at, place)
                    if best is None or distance < best[0]:
                        best = (distance, net, term)
            if best is None:
                self.fault("clock", f"{flop} has no ungated leaf with fewer than {LEAF_SINKS} sinks")
                print(f"  {flop:<22} {'-':>7}")
                continue
            distance, net, term = best
            sinks = len(self.sinks(net))
            gates = any(self.is_gate_clock(*term) for term in self.sinks(net))
            print(f"  {flop:<22} {distance:>7.1f} {sinks:>5}  {net} at {term[0]} {term[1]}"
                  + ("  (feeds clock gates)" if gates else ""))
            self.figures["clock"]["flops"][flop] = {"net": net, "sinks": sinks, "um": round(distance, 2),
                                                    "pin": list(term)}
            if distance > REACH_UM:
                self.fault("clock", f"{flop} lies {distance:.1f} um from the nearest ungated leaf with "
                           f"fewer than {LEAF_SINKS} sinks ({net}), over {REACH_UM:.0f} um")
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
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "cell", "group", "x_um", "y_um", "orientation"])
            handle.write(f"# generated by scripts/spare_report.py from {self.args.def_file}\n")
            for inst, group in cells:
                component = self.components[inst]
                writer.writerow([inst, component["master"], group, f"{component['x']:.3f}",
                                 f"{component['y']:.3f}", component["orient"]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(MIN_GROUPS))
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="a LEF view beyond the kit's cells and SRAMs (repeatable)")
    parser.add_argument("--min-groups", type=int, help="fewest groups (road_engine 18, roif_top 40)")
    parser.add_argument("--inventory", help="CSV of every spare and revision cell")
    parser.add_argument("--json", help="the figures as JSON")
    args = parser.parse_args()
    if args.min_groups is None:
        args.min_groups = MIN_GROUPS[args.level]

    start = time.time()
    try:
        level = Level(args)
        print(f"Spare cells of {args.level} in {args.def_file}")
        print()
        level.check_groups()
        level.check_ties()
        level.check_reach()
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

    for fault in level.faults:
        print(f"FAIL {fault}")
    verdict = "FAIL" if level.faults else "PASS"
    level.figures["faults"] = level.faults
    level.figures["verdict"] = verdict
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(level.figures, handle, indent=1)
    print(f"spare_report {args.level}: {verdict} ({len(level.faults)} faults, {time.time() - start:.0f} s)")
    return 1 if level.faults else 0


if __name__ == "__main__":
    sys.exit(main())
