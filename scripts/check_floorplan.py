#!/usr/bin/env python3
"""Holds a placed level and its layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

PLAIN_CHANNEL_UM = 40.0
LOGIC_CHANNEL_FILL = 0.25
ENGINE_UTILIZATION = (50.0, 54.0)
PLACED_FILL_MAX = 0.65
MAX_CHAIN = 1000
ENGINE_CHAINS = 4
TOP_CHAINS = {"clk": 4, "ring_clk": 1}
ENGINE_ORIENTATION = {("west", "north"): "N", ("east", "north"): "FN",
                      ("west", "south"): "FS", ("east", "south"): "S"}
TOP_PIN_SIDES = [
    ("roi_in_", "north"), ("hit_a_", "west"), ("hit_b_", "west"), ("rec_out_", "east"),
    ("ring_in_", "south"), ("ring_out_", "south"), ("scan_", "south"), ("test_mode", "south"),
    ("clk", "south"), ("rst_n", "south"), ("ring_clk", "south"), ("ring_rst_n", "south"),
]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
BANK_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SRAM_MASTERS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                "RM_IHPSG13_1P_64x64_c2_bm_bist"]


class CheckError(Exception):
    """A check that could not run."""


# Readers

def read_settings(path):
    """The plain 'set name value' lines of a layout settings file; lists keep their text under name_text."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            settings[match.group(1) + "_text"] = value
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            else:
                try:
                    value = float(value)
                except ValueError:
                    pass
            settings[match.group(1)] = value
    return settings


def read_lef(path, macros):
    """Macro sizes, pin directions, uses and pin boxes (in the macro's own frame)."""
    with open(path) as handle:
        text = handle.read()
    for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = block.group(1), block.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if not size:
            raise CheckError(f"{path}: macro {name} has no SIZE")
        macro = {"width": float(size.group(1)), "height": float(size.group(2)),
                 "class": re.search(r"CLASS (\w+)", body).group(1), "pins": {}}
        for pin in re.finditer(r"^  PIN (\S+)(.*?)^  END \1", body, re.S | re.M):
            pin_body = pin.group(2)
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            use = re.search(r"USE (\w+)", pin_body)
            rects = [(layer, [float(v) for v in rect.split()])
                     for layer, rects_text in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin_body, re.S)
                     for rect in re.findall(r"RECT ([-\d.\s]+);", rects_text)]
            macro["pins"][pin.group(1)] = {
                "direction": direction.group(1) if direction else "INOUT",
                "use": use.group(1) if use else "SIGNAL",
                "rects": rects,
            }
        macros[name] = macro
    return macros


def def_statements(text, section, needed=True):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        if not needed:
            return []
        raise CheckError(f"DEF has no {section} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        pin = {"net": re.search(r"\+ NET (\S+)", statement).group(1),
               "use": use.group(1) if use else "SIGNAL",
               "layers": set(re.findall(r"\+ LAYER (\S+)", statement)), "x": None, "y": None}
        if place and layer:
            pin["x"] = (float(place.group(2)) + (float(layer.group(2)) + float(layer.group(4))) / 2) / units
            pin["y"] = (float(place.group(3)) + (float(layer.group(3)) + float(layer.group(5))) / 2) / units
        design["pins"][words[1]] = pin
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        head = statement.split("+")[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
    for statement in def_statements(text, "SPECIALNETS", needed=False):
        # Wires only: vias stand as shapes of width 0 on their lower layer
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (\S+) [1-9]\d*", statement))
    return design


# Geometry

def box_of(component, macros):
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side_of_sram(component, macros):
    """Edge of a placed SRAM that carries its signal pins."""
    master = macros[component["master"]]
    ys = [rect[1][1] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not ys:
        raise CheckError(f"{component['master']} has no signal pins in its LEF")
    bottom = sum(ys) / len(ys) < master["height"] / 2
    flipped = component["orient"] in ("S", "FS")
    return "south" if bottom != flipped else "north"


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area_inside(box, cells):
    total = 0.0
    for cell in cells:
        width = min(box[2], cell[2]) - max(box[0], cell[0])
        height = min(box[3], cell[3]) - max(box[1], cell[1])
        if width > 0 and height > 0:
            total += width * height
    return total


# Netlist tracing

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    port = design["pins"].get(pin)
                    if port is None:
                        raise CheckError(f"net {net} names unknown port {pin}")
                    if self.is_input_port(pin):
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                direction = self.pin_direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def pin_direction(self, inst, pin):
        master = self.macros.get(self.master(inst))
        if master is None or pin not in master["pins"]:
            raise CheckError(f"no LEF pin {pin} on {self.master(inst)} ({inst})")
        return master["pins"][pin]["direction"]

    def is_input_port(self, port):
        return self.design["port_directions"].get(port) == "INPUT"

    @staticmethod
    def is_repeater(master):
        return re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)\w*", master) is not None

    def forward(self, net):
        """Loads of a net, seen through buffers and inverters."""
        found, seen, pending = [], set(), [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                if inst != "PIN" and self.is_repeater(self.master(inst)):
                    out = self.net_of.get((inst, "X")) or self.net_of.get((inst, "Y"))
                    if out:
                        pending.append(out)
                else:
                    found.append((inst, pin))
        return found

    def backward(self, net):
        """Driver of a net, seen through buffers and inverters."""
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not self.is_repeater(self.master(driver[0])):
                return driver
            net = self.net_of.get((driver[0], "A"))
        raise CheckError(f"no end to the repeaters before {net}")

    def clock_of(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(200):
            if net is None:
                raise CheckError(f"{inst} has no clock net")
            driver = self.backward(net)
            if driver is None:
                raise CheckError(f"clock net {net} of {inst} has no driver")
            if driver[0] == "PIN":
                return driver[1]
            if self.master(driver[0]).startswith("sg13g2_slgcp") or self.master(driver[0]).startswith("sg13g2_lgcp"):
                net = self.net_of.get((driver[0], "CLK"))
                continue
            raise CheckError(f"clock of {inst} comes from {driver[0]} ({self.master(driver[0])})")
        raise CheckError(f"clock of {inst} not found")


# Checks

class Checker:
    def __init__(self, args):
        self.args = args
        self.faults = []
        self.notes = []
        self.settings = read_settings(args.settings)
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
        self.macros = {}
        read_lef(os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"), self.macros)
        for name in SRAM_MASTERS:
            read_lef(os.path.join(kit, "sg13g2_sram", "lef", name + ".lef"), self.macros)
        if args.engine_lef:
            read_lef(args.engine_lef, self.macros)
        self.placed = read_def(args.placed)
        with open(args.placed) as handle:
            text = handle.read()
        self.placed["port_directions"] = {
            s.split()[1]: re.search(r"\+ DIRECTION (\w+)", s).group(1)
            for s in def_statements(text, "PINS") if "+ DIRECTION" in s}
        for inst, component in self.placed["components"].items():
            if component["master"] not in self.macros:
                raise CheckError(f"no LEF for {component['master']} ({inst})")
        self.blocks = {inst: c for inst, c in self.placed["components"].items()
                       if self.macros[c["master"]]["class"] == "BLOCK"}
        self.cells = [box_of(c, self.macros) for c in self.placed["components"].values()
                      if self.macros[c["master"]]["class"] == "CORE" and c["x"] is not None]

    def fault(self, group, text):
        self.faults.append(f"{group}: {text}")

    def core(self):
        die = self.placed["die"]
        return (die[0] + self.settings["core_margin_x"], die[1] + self.settings["core_margin_y"],
                die[2] - self.settings["core_margin_x"], die[3] - self.settings["core_margin_y"])

    def halo(self):
        return self.settings["table_halo"] if self.args.level == "road_engine" else self.settings["macro_halo"]

    # Utilization

    def check_utilization(self):
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        blocks = [box_of(c, self.macros) for c in self.blocks.values()]
        macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in blocks)
        halo = self.halo()
        kept_out = sum((b[2] - b[0] + 2 * halo) * (b[3] - b[1] + 2 * halo) for b in blocks)
        cell_area = sum((c[2] - c[0]) * (c[3] - c[1]) for c in self.cells)
        fill = cell_area / (core_area - kept_out)
        self.notes.append(f"placed cells fill {100 * fill:.1f}% of the free core "
                          f"({cell_area:.0f} of {core_area - kept_out:.0f} um2)")
        if fill > PLACED_FILL_MAX:
            self.fault("utilization", f"placed cells fill {100 * fill:.1f}% of the core outside the "
                       f"macros and halos, over {100 * PLACED_FILL_MAX:.0f}%")
        if self.args.level == "road_engine":
            floorplan = read_def(self.args.floorplan)
            synthesized = sum(self.macros[c["master"]]["width"] * self.macros[c["master"]]["height"]
                              for c in floorplan["components"].values())
            utilization = 100 * synthesized / core_area
            self.notes.append(f"engine utilization at synthesis {utilization:.1f}%")
            low, high = ENGINE_UTILIZATION
            if not low <= utilization <= high:
                self.fault("utilization", f"synthesized engine fills {utilization:.1f}% of its core, "
                           f"outside {low:.0f} to {high:.0f}%")

    # Channels and keep-outs

    def check_channels(self):
        for name in ("south_gap", "north_gap", "bank_spacing"):
            if name in self.settings and self.settings[name] > PLAIN_CHANNEL_UM:
                self.fault("channels", f"setting {name} is {self.settings[name]} um, over {PLAIN_CHANNEL_UM} um")
        boxes = {inst: box_of(c, self.macros) for inst, c in self.blocks.items()}
        for a, box_a in boxes.items():
            for b, box_b in boxes.items():
                for axis in (0, 1):
                    other = 1 - axis
                    gap = box_b[axis] - box_a[axis + 2]
                    if gap <= 0:
                        continue
                    low = max(box_a[other], box_b[other])
                    high = min(box_a[other + 2], box_b[other + 2])
                    if high - low < 1.0:
                        continue
                    channel = [0, 0, 0, 0]
                    channel[axis], channel[axis + 2] = box_a[axis + 2], box_b[axis]
                    channel[other], channel[other + 2] = low, high
                    if any(overlap(channel, box) for inst, box in boxes.items() if inst not in (a, b)):
                        continue
                    if gap <= PLAIN_CHANNEL_UM:
                        continue
                    fill = area_inside(channel, self.cells) / ((channel[2] - channel[0]) * (channel[3] - channel[1]))
                    self.notes.append(f"channel {a} to {b}: {gap:.1f} um, cells fill {100 * fill:.0f}%")
                    if fill < LOGIC_CHANNEL_FILL:
                        self.fault("channels", f"{gap:.1f} um between {a} and {b} holds cells on only "
                                   f"{100 * fill:.0f}% of it: a plain channel over {PLAIN_CHANNEL_UM:.0f} um")

    def check_halos(self):
        halo = self.halo()
        kept = [(inst, box_of(c, self.macros)) for inst, c in self.blocks.items()]
        count = 0
        for cell in self.cells:
            for inst, box in kept:
                if overlap(cell, (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)):
                    count += 1
                    if count <= 5:
                        self.fault("halos", f"a cell at ({cell[0]:.2f}, {cell[1]:.2f}) lies within {halo} um of {inst}")
        if count > 5:
            self.fault("halos", f"{count} cells in all lie within macro halos")

    # Ports

    def side(self, pin):
        die = self.placed["die"]
        if pin["x"] is None:
            return None
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        return side if distances[side] < 2.0 else None

    def check_pins(self):
        signal_pins = {name: pin for name, pin in self.placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        if self.args.level == "roif_top":
            engines = [box_of(c, self.macros) for c in self.blocks.values() if c["master"] == "road_engine"]
            arm_x = (min(b[2] for b in engines if b[0] < self.placed["die"][2] / 2),
                     max(b[0] for b in engines if b[0] > self.placed["die"][2] / 2))
            arm_y = (min(b[3] for b in engines if b[1] < self.placed["die"][3] / 2),
                     max(b[1] for b in engines if b[1] > self.placed["die"][3] / 2))
            for name, pin in signal_pins.items():
                expected = [side for prefix, side in TOP_PIN_SIDES
                            if name == prefix or (prefix.endswith("_") and name.startswith(prefix))]
                if not expected:
                    self.fault("pins", f"{name} belongs to no interface")
                    continue
                side = self.side(pin)
                if side != expected[0]:
                    self.fault("pins", f"{name} is on the {side} edge, not the {expected[0]}")
                    continue
                span, value = (arm_x, pin["x"]) if side in ("north", "south") else (arm_y, pin["y"])
                if not span[0] <= value <= span[1]:
                    self.fault("pins", f"{name} lies outside the spine's end on the {side} edge")
        else:
            table = [box_of(c, self.macros) for c in self.blocks.values()]
            die = self.placed["die"]
            east_limit = self.settings["east_pin_span"]
            for name, pin in signal_pins.items():
                side = self.side(pin)
                inner = ((side == "south" and pin["x"] >= max(b[2] for b in table)) or
                         (side == "east" and pin["y"] <= east_limit))
                if not inner:
                    self.fault("pins", f"{name} at ({pin['x']}, {pin['y']}) is outside the port corner")
            clock = signal_pins.get("clk")
            if clock is None or die[2] - clock["x"] > 2 * self.settings["clock_pin_offset"] or self.side(clock) != "south":
                self.fault("pins", "clk is not at the port corner")

    # Macros

    def check_orientation(self):
        die = self.placed["die"]
        centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
        if self.args.level == "roif_top":
            engines = {inst: c for inst, c in self.blocks.items() if c["master"] == "road_engine"}
            if len(engines) != 4:
                self.fault("macros", f"{len(engines)} engines placed, not 4")
            seen = set()
            for inst, component in engines.items():
                box = box_of(component, self.macros)
                place = ("west" if box[2] <= centre[0] else "east", "south" if box[3] <= centre[1] else "north")
                seen.add(place)
                if component["orient"] != ENGINE_ORIENTATION[place]:
                    self.fault("macros", f"{inst} at the {place[1]}-{place[0]} corner is {component['orient']}, "
                               f"not {ENGINE_ORIENTATION[place]}")
            if len(seen) != len(engines):
                self.fault("macros", "two engines share a corner")
            srams = {inst: c for inst, c in self.blocks.items() if c["master"] in SRAM_MASTERS}
            boxes = {inst: box_of(c, self.macros) for inst, c in self.blocks.items()}
            for inst, component in srams.items():
                box = boxes[inst]
                facing = pin_side_of_sram(component, self.macros)
                ahead = [(other, other_box) for other, other_box in boxes.items()
                         if other != inst and other_box[0] < box[2] and box[0] < other_box[2]
                         and ((facing == "north" and other_box[1] >= box[3]) or
                              (facing == "south" and other_box[3] <= box[1]))]
                if not ahead:
                    self.fault("macros", f"{inst} faces its pins to the die edge")
                    continue
                nearest, nearest_box = min(ahead, key=lambda item: abs(item[1][1] - box[3]) if facing == "north"
                                           else abs(box[1] - item[1][3]))
                gap = nearest_box[1] - box[3] if facing == "north" else box[1] - nearest_box[3]
                # Every SRAM of the spine faces a bank row across a logic channel
                if self.blocks[nearest]["master"] != BANK_MASTER or gap <= 2 * self.halo():
                    self.fault("macros", f"{inst} faces its pins to {nearest} across {gap:.1f} um, "
                               f"not into its logic channel")
        else:
            core = self.core()
            for inst, component in self.blocks.items():
                box = box_of(component, self.macros)
                facing = pin_side_of_sram(component, self.macros)
                if box[1] - core[1] > 1.0 or facing != "north":
                    self.fault("macros", f"{inst} must lie on the core's south edge with its pins north, "
                               f"toward the logic")

    # Scan

    def check_scan(self):
        netlist = Netlist(self.placed, self.macros)
        components = self.placed["components"]
        flops = {inst for inst, c in components.items() if c["master"].startswith("sg13g2_sdf")}
        plain = [inst for inst, c in components.items() if re.match(r"sg13g2_(df|dlh|dll)", c["master"])]
        if plain:
            self.fault("scan", f"{len(plain)} flops or latches have no scan input, such as {plain[0]} "
                       f"({components[plain[0]]['master']})")
        pattern = self.settings["sync_first_stage"]
        glob = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        clocks = {inst: netlist.clock_of(inst) for inst in flops}

        def first_stage(inst):
            if glob.match(inst):
                return True
            net = netlist.net_of.get((inst, "D"))
            driver = netlist.backward(net) if net else None
            if driver is None or driver[0] == "PIN":
                return False
            master = components[driver[0]]["master"]
            return master.startswith("sg13g2_tie") or (driver[0] in clocks and clocks[driver[0]] != clocks[inst])

        wanted = {}
        for clock, bits_text in re.findall(r"(\w+) \{([\d ]+)\}", self.settings["scan_chains_text"]):
            for bit in bits_text.split():
                wanted[int(bit)] = clock
        counts = defaultdict(int)
        for clock in wanted.values():
            counts[clock] += 1
        expected = {"clk": ENGINE_CHAINS} if self.args.level == "road_engine" else TOP_CHAINS
        if dict(counts) != expected:
            self.fault("scan", f"the chains by clock are {dict(counts)}, not {expected}")
        if self.args.level == "roif_top":
            self.check_engine_chains(netlist)
        on_chain = set()
        for bit, clock in sorted(wanted.items()):
            chain = self.trace_chain(netlist, bit)
            if chain is None:
                continue
            mixed = {clocks[inst] for inst in chain}
            if mixed != {clock}:
                self.fault("scan", f"chain {bit} runs on clocks {sorted(mixed)}, not {clock} alone")
            if len(chain) > MAX_CHAIN:
                self.fault("scan", f"chain {bit} holds {len(chain)} flops, over {MAX_CHAIN}")
            if chain and first_stage(chain[-1]):
                self.fault("scan", f"chain {bit} ends on {chain[-1]}, a synchronizer's first stage")
            if on_chain & set(chain):
                self.fault("scan", f"chain {bit} shares flops with another chain")
            on_chain |= set(chain)
            self.notes.append(f"chain {bit} on {clock}: {len(chain)} flops, last {chain[-1] if chain else '-'}")
        missing = flops - on_chain
        if missing:
            self.fault("scan", f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")

    def trace_chain(self, netlist, bit):
        port_in, port_out = f"scan_in[{bit}]", f"scan_out[{bit}]"
        if port_in not in self.placed["pins"] or port_out not in self.placed["pins"]:
            self.fault("scan", f"no port {port_in} or {port_out}")
            return None
        chain = []
        net = self.placed["pins"][port_in]["net"]
        while True:
            ends = [(inst, pin) for inst, pin in netlist.forward(net)
                    if pin == "SCD" or (inst == "PIN" and pin.startswith("scan_out"))]
            if len(ends) != 1:
                self.fault("scan", f"chain {bit} forks or breaks after {chain[-1] if chain else port_in}: {ends[:4]}")
                return chain
            inst, pin = ends[0]
            if inst == "PIN":
                if pin != port_out:
                    self.fault("scan", f"chain {bit} ends at {pin}")
                return chain
            if inst in chain or len(chain) > 100000:
                self.fault("scan", f"chain {bit} loops at {inst}")
                return chain
            chain.append(inst)
            net = netlist.net_of.get((inst, "Q"))
            if net is None:
                self.fault("scan", f"chain {bit} breaks at {inst}, whose Q is open")
                return chain

    def check_engine_chains(self, netlist):
        engines = sorted(inst for inst, c in self.blocks.items() if c["master"] == "road_engine")
        for index, engine in enumerate(engines):
            for chain in range(ENGINE_CHAINS):
                bit = 4 * int(re.sub(r"\D", "", engine) or index) + chain
                net_in = self.placed["pins"].get(f"scan_in[{bit}]", {}).get("net")
                reached = netlist.forward(net_in) if net_in else []
                if (engine, f"scan_in[{chain}]") not in reached:
                    self.fault("scan", f"scan_in[{bit}] does not reach {engine}/scan_in[{chain}]")
                net_out = netlist.net_of.get((engine, f"scan_out[{chain}]"))
                reached = netlist.forward(net_out) if net_out else []
                if ("PIN", f"scan_out[{bit}]") not in reached:
                    self.fault("scan", f"{engine}/scan_out[{chain}] does not reach scan_out[{bit}]")

    # Layers

    def check_layers(self):
        level = self.args.level
        signal_top = "Metal5" if level == "road_engine" else "TopMetal1"
        supply_top = "TopMetal1" if level == "road_engine" else "TopMetal2"
        settings = self.settings
        if settings.get("top_signal_layer") != signal_top:
            self.fault("layers", f"top_signal_layer is {settings.get('top_signal_layer')}, not {signal_top}")
        if str(settings.get("signal_layers", "")).split("-")[-1] != signal_top:
            self.fault("layers", f"signal_layers {settings.get('signal_layers')} does not end at {signal_top}")
        strap = settings.get("strap_layer") if level == "road_engine" else settings.get("top_strap_layer")
        if strap != supply_top:
            self.fault("layers", f"the supply straps are on {strap}, not {supply_top}")
        used = self.placed["special_layers"]
        allowed = set(settings.get("supply_layers", []))
        if used - allowed:
            self.fault("layers", f"the supply grid uses {sorted(used - allowed)}, outside supply_layers")
        if not used:
            self.fault("layers", "the placed DEF has no supply wiring")
        elif max(used, key=LAYER_ORDER.index) != supply_top:
            self.fault("layers", f"the supply grid's top layer is {max(used, key=LAYER_ORDER.index)}, not {supply_top}")
        for name, pin in self.placed["pins"].items():
            for layer in pin["layers"]:
                limit = supply_top if pin["use"] in ("POWER", "GROUND") else signal_top
                if LAYER_ORDER.index(layer) > LAYER_ORDER.index(limit):
                    self.fault("layers", f"pin {name} is on {layer}, above {limit}")
                if pin["use"] in ("POWER", "GROUND") and layer != supply_top:
                    self.fault("layers", f"supply pin {name} is on {layer}, not {supply_top}")
        if level == "roif_top":
            engine = self.macros.get("road_engine")
            if engine is None:
                self.fault("layers", "no engine LEF")
                return
            for name, pin in engine["pins"].items():
                layers = {layer for layer, _ in pin["rects"]}
                if pin["use"] in ("POWER", "GROUND"):
                    if layers != {"TopMetal1"}:
                        self.fault("layers", f"engine supply pin {name} is on {sorted(layers)}, not TopMetal1")
                elif any(LAYER_ORDER.index(layer) > LAYER_ORDER.index("Metal5") for layer in layers):
                    self.fault("layers", f"engine pin {name} is above Metal5")

    def run(self):
        for check in (self.check_utilization, self.check_channels, self.check_halos, self.check_pins,
                      self.check_orientation, self.check_scan, self.check_layers):
            check()
        return self.faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["road_engine", "roif_top"])
    parser.add_argument("--layout", help="the level's layout folder, with 1_floorplan.def and 6_detail_place.def")
    parser.add_argument("--placed", help="placed DEF (default: LAYOUT/6_detail_place.def)")
    parser.add_argument("--floorplan", help="floorplan DEF (default: LAYOUT/1_floorplan.def)")
    parser.add_argument("--settings", help="layout settings (default: flow/LEVEL/settings.tcl)")
    parser.add_argument("--engine-lef", help="the engine's abstract, for the top")
    args = parser.parse_args()
    args.placed = args.placed or (args.layout and os.path.join(args.layout, "6_detail_place.def"))
    args.floorplan = args.floorplan or (args.layout and os.path.join(args.layout, "1_floorplan.def"))
    args.settings = args.settings or os.path.join("flow", args.level, "settings.tcl")
    if args.level == "roif_top" and not args.engine_lef:
        parser.error("the top needs --engine-lef")
    try:
        for path in (args.placed, args.settings) + ((args.floorplan,) if args.level == "road_engine" else ()):
            if not path or not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        checker = Checker(args)
        faults = checker.run()
    except (CheckError, KeyError, AttributeError, ValueError) as error:
        print(f"check_floorplan {args.level}: could not run: {error!r}")
        return 2
    for note in checker.notes:
        print(f"  {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_floorplan {args.level}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
