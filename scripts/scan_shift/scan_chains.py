#!/usr/bin/env python3
"""Expected scan chains of a level, and the testbench files that check them in a shift."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
REPEATER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCKS = ("clk", "ring_clk")
RESETS = ("rst_n", "ring_rst_n")


class CheckError(Exception):
    """The chains could not be learned."""


def plain(name):
    return name.replace("\\", "")


# Stitch stage database

def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {section} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    masters = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        masters[plain(words[1])] = words[2]
    net_pins = {}
    pin_net = {}
    for statement in def_statements(text, "NETS"):
        name = plain(statement.split()[1])
        connections = statement.split(" + ")[0]
        pins = [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        net_pins[name] = pins
        for pin in pins:
            pin_net[pin] = name
    if not masters or not net_pins:
        raise CheckError(f"{path}: no components or no nets")
    return masters, net_pins, pin_net


def read_report(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)", line.strip())
            if not match:
                raise CheckError(f"{path}:{number}: unread line: {line.strip()}")
            chains[int(match.group(1))] = {"clock": match.group(2), "length": int(match.group(3)),
                                           "first": plain(match.group(4)), "last": plain(match.group(5))}
    if not chains:
        raise CheckError(f"{path}: no chain")
    return chains


class Tracer:
    def __init__(self, masters, net_pins, pin_net, blocks=None):
        self.masters = masters
        self.net_pins = net_pins
        self.pin_net = pin_net
        self.blocks = blocks or {}

    def targets(self, net, inverted, seen):
        """Scan inputs and scan_out ports that a net reaches through repeaters, with their polarity."""
        if net in seen:
            return []
        seen.add(net)
        found = []
        for inst, pin in self.net_pins.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append((("PIN", pin), inverted))
                continue
            master = self.masters.get(inst)
            if master is None:
                raise CheckError(f"net {net} reaches {inst}, which is not a component")
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(((inst, pin), inverted))
            elif master in self.blocks and pin.startswith("scan_in["):
                found.append(((inst, pin), inverted))
            elif pin == "A" and (REPEATER.match(master) or INVERTER.match(master)):
                output = "Y" if INVERTER.match(master) else "X"
                next_net = self.pin_net.get((inst, output))
                if next_net is not None:
                    flips = INVERTER.match(master) is not None
                    found += self.targets(next_net, inverted != flips, seen)
        return found

    def chain(self, bit):
        net = self.pin_net.get(("PIN", f"scan_in[{bit}]"))
        if net is None:
            raise CheckError(f"scan_in[{bit}] has no net")
        flops = []
        polarity = []
        inverted = False
        on_chain = set()
        while True:
            found = self.targets(net, inverted, set())
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{bit}]"
                what = "no scan input" if not found else "several scan inputs: " + \
                    ", ".join(f"{inst} {pin}" for (inst, pin), _ in found[:4])
                raise CheckError(f"chain {bit}: {where} reaches {what}")
            (inst, pin), inverted = found[0]
            if inst == "PIN":
                if pin != f"scan_out[{bit}]":
                    raise CheckError(f"chain {bit} ends on {pin}")
                return flops, polarity, inverted
            if (inst, pin) in on_chain:
                raise CheckError(f"chain {bit} loops at {inst}")
            on_chain.add((inst, pin))
            if pin != "SCD":
                # Through a block's own chain, from its scan_in pin to the same bit of scan_out
                index = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
                inner = self.blocks[self.masters[inst]].get(index)
                if inner is None:
                    raise CheckError(f"chain {bit} enters {inst} on {pin}, which has no chain")
                flops += [f"{inst}/{flop}" for flop in inner["flops"]]
                polarity += [inverted != value for value in inner["polarity"]]
                inverted = inverted != inner["out_inverted"]
                net = self.pin_net.get((inst, f"scan_out[{index}]"))
                if net is None:
                    raise CheckError(f"chain {bit}: {inst} scan_out[{index}] has no net")
                continue
            flops.append(inst)
            polarity.append(inverted)
            net = self.pin_net.get((inst, "Q"))
            if net is None:
                raise CheckError(f"chain {bit}: {inst} has no Q net")


# Netlist ports

def netlist_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def macro_stubs(lef_paths, masters):
    """Empty modules for the macros, with their LEF pins; outputs held at 0."""
    text = []
    for path in lef_paths:
        with open(path) as handle:
            lef = handle.read()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", lef, re.S | re.M):
            if block.group(1) not in masters:
                continue
            buses = defaultdict(lambda: [None, -1])
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", block.group(2), re.S | re.M):
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin.group(1))
                name, index = (bus.group(1), int(bus.group(2))) if bus else (pin.group(1), -1)
                buses[name][0] = "output" if direction and direction.group(1) == "OUTPUT" else "input"
                buses[name][1] = max(buses[name][1], index)
            declarations = []
            for name, (direction, top_index) in buses.items():
                width = f"[{top_index}:0] " if top_index >= 0 else ""
                declarations.append(f"  {direction} {width}{name}")
            text.append(f"module {block.group(1)} (\n" + ",\n".join(declarations) + "\n);\n")
            for name, (direction, _) in buses.items():
                if direction == "output":
                    text.append(f"  assign {name} = '0;\n")
            text.append("endmodule\n\n")
    return "".join(text)


# Testbench files

def flop_state(flop):
    """Hierarchical name of a flop's output inside dut; block/flop for a flop inside a block."""
    block, _, name = flop.rpartition("/")
    return "dut." + (block + "." if block else "") + "\\" + name + " .Q"


def write_testbench_files(out, top, ports, chains):
    scan_width = int(re.match(r"\[(\d+):0\]", ports["scan_in"][1]).group(1)) + 1
    ordered = sorted(chains)
    max_length = max(chains[bit]["length"] for bit in ordered)

    # Chains, with the flop states by position (0 next to scan_in)
    lines = [f"// Written by scan_chains.py from the stitch stage of {top}\n"]
    lines.append(f"localparam int SCAN_WIDTH = {scan_width};\n")
    lines.append(f"localparam int CHAINS = {len(ordered)};\n")
    lines.append(f"localparam int MAX_LENGTH = {max_length};\n")
    lines.append("localparam int CHAIN_BIT [CHAINS] = '{" + ", ".join(str(bit) for bit in ordered) + "};\n")
    lines.append("localparam int CHAIN_LENGTH [CHAINS] = '{" +
                 ", ".join(str(chains[bit]["length"]) for bit in ordered) + "};\n")
    lines.append("localparam bit CHAIN_OUT_INVERTED [CHAINS] = '{" +
                 ", ".join("1'b1" if chains[bit]["out_inverted"] else "1'b0" for bit in ordered) + "};\n\n")
    lines.append("logic [MAX_LENGTH-1:0] chain_state [CHAINS];\n")
    lines.append("logic [MAX_LENGTH-1:0] chain_inverted [CHAINS];\n")
    for index, bit in enumerate(ordered):
        chain = chains[bit]
        length = chain["length"]
        terms = [flop_state(flop) for flop in reversed(chain["flops"])]
        padding = f"{{(MAX_LENGTH-{length}){{1'b0}}}},\n  " if length < max_length else ""
        lines.append(f"assign chain_state[{index}] = {{{padding}" + ",\n  ".join(terms) + "};\n")
        pattern = "".join("1" if value else "0" for value in reversed(chain["polarity"]))
        lines.append(f"assign chain_inverted[{index}] = MAX_LENGTH'({length}'b{pattern});\n")
    with open(os.path.join(out, "scan_chains.svh"), "w") as handle:
        handle.write("".join(lines))

    # Design, with every other input held at 0
    connections = []
    for name, (direction, width) in ports.items():
        if direction == "output":
            source = "scan_out" if name == "scan_out" else ""
        elif name in CLOCKS or name in RESETS or name in ("scan_en", "test_mode", "scan_in"):
            source = name
        else:
            source = "'0"
        connections.append(f"  .{name}({source})")
    with open(os.path.join(out, "scan_design.svh"), "w") as handle:
        handle.write(f"// Written by scan_chains.py from the ports of {top}\n")
        handle.write(f"{top} dut (\n" + ",\n".join(connections) + "\n);\n")


def learn_chains(tracer, report, masters, faults, level):
    """Each chain of the report, traced in the database and held to the report."""
    chains = {}
    for bit, expected in sorted(report.items()):
        flops, polarity, out_inverted = tracer.chain(bit)
        chains[bit] = dict(expected, flops=flops, polarity=polarity, out_inverted=out_inverted)
        if len(flops) != expected["length"]:
            faults.append(f"{level} chain {bit}: {len(flops)} flops in the database, "
                          f"{expected['length']} in the report")
        elif flops[0] != expected["first"] or flops[-1] != expected["last"]:
            faults.append(f"{level} chain {bit}: runs from {flops[0]} to {flops[-1]}, the report says "
                          f"{expected['first']} to {expected['last']}")
    scan_flops = sum(1 for master in masters.values() if SCAN_FLOP.match(master))
    chained = sum(len(chain["flops"]) for chain in chains.values())
    if chained != scan_flops:
        faults.append(f"{level}: {scan_flops} scan flops in the database, {chained} on the chains")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the stitch stage's DEF")
    parser.add_argument("--report", required=True, help="the stitch stage's chain report")
    parser.add_argument("--netlist", required=True, help="the netlist to simulate")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro in the netlists")
    parser.add_argument("--block-netlist", help="netlist of a hardened block, simulated inside the top")
    parser.add_argument("--block-def", help="the block's stitch stage DEF")
    parser.add_argument("--block-report", help="the block's chain report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        faults = []
        blocks = {}
        block_text = ""
        if args.block_netlist:
            if not (args.block_def and args.block_report):
                raise CheckError("a block needs its netlist, DEF and chain report")
            with open(args.block_netlist) as handle:
                block_text = handle.read()
            block = re.search(r"^module (\w+)", block_text, re.M)
            if not block:
                raise CheckError(f"{args.block_netlist}: no module")
            block_masters, block_net_pins, block_pin_net = read_def(args.block_def)
            blocks[block.group(1)] = learn_chains(Tracer(block_masters, block_net_pins, block_pin_net),
                                                  read_report(args.block_report), block_masters, faults,
                                                  block.group(1))

        masters, net_pins, pin_net = read_def(args.def_path)
        report = read_report(args.report)
        tracer = Tracer(masters, net_pins, pin_net, blocks)
        chains = learn_chains(tracer, report, masters, faults, args.top)

        # The top's other chains run through its blocks
        if blocks:
            scan_bits = sorted(int(pin[8:-1]) for inst, pin in pin_net if inst == "PIN" and
                               pin.startswith("scan_in["))
            for bit in scan_bits:
                if bit in chains:
                    continue
                flops, polarity, out_inverted = tracer.chain(bit)
                instance, _, first = flops[0].partition("/") if flops else ("", "", "")
                inner = blocks.get(masters.get(instance), {})
                index = next((index for index, chain in inner.items() if chain["flops"][0] == first), None)
                if index is None or len(flops) != inner[index]["length"] or \
                        any(not flop.startswith(instance + "/") for flop in flops):
                    faults.append(f"{args.top} chain {bit} is not exactly one chain of one block")
                    continue
                chains[bit] = dict(inner[index], flops=flops, polarity=polarity, out_inverted=out_inverted,
                                   through=f"{instance} chain {index}")
        if faults:
            for fault in faults:
                print(f"FAIL {fault}")
            return 1

        ports = netlist_ports(args.netlist, args.top)
        for needed in ("scan_in", "scan_out", "scan_en", "test_mode", "clk", "rst_n"):
            if needed not in ports:
                raise CheckError(f"{args.netlist}: {args.top} has no port {needed}")
        with open(args.netlist) as handle:
            text = handle.read()
        instantiated = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text + block_text, re.M)) - set(blocks)
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "macros.v"), "w") as handle:
            handle.write(macro_stubs(args.lef, instantiated))
        write_testbench_files(args.out, args.top, ports, chains)
        with open(os.path.join(args.out, "chains.json"), "w") as handle:
            json.dump({str(bit): chain for bit, chain in chains.items()}, handle)
    except (CheckError, OSError) as error:
        print(f"ERROR {error}")
        return 2

    for bit, chain in sorted(chains.items()):
        through = f" through {chain['through']}" if "through" in chain else ""
        inverted = sum(chain["polarity"])
        inversion = f"{inverted} flops inverted" if inverted else "no flop inverted"
        print(f"chain {bit} clock {chain['clock']} length {chain['length']}{through}, {inversion}, "
              f"scan_out {'inverted' if chain['out_inverted'] else 'not inverted'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
