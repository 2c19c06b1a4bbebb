#!/usr/bin/env python3
"""Power of one level by group of cells and by unit, from an instance power table."""

import argparse
import csv
import json
import math
import re
import sys
from collections import OrderedDict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

GROUPS = (
    "flip-flops",
    "clock tree",
    "clock balance chains",
    "SRAMs",
    "hardened blocks",
    "repair buffers",
    "port buffers",
    "hold buffers",
    "clock gates",
    "fill and antenna",
    "other logic",
)

# Cell classes of the kit
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
REGISTER_CELL = re.compile(r"^sg13g2_(s?df\w*|dl[hl]\w*)$")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp_\d+$")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)_\d+$|^sg13g2_antennanp$")
LOGIC_CELL = re.compile(
    r"^sg13g2_(a\d+o|a\d+oi|o\d+ai|and\d|or\d|nand\d+b?|nor\d+b?|xor\d|xnor\d|mux\d"
    r"|inv|buf|dlygate4sd\d|ebufn|einvn)_\d+$|^sg13g2_(tiehi|tielo|sighold)$"
)

# Names of the cells that the layout adds, at the level's top
# clock_delay: balance chains ahead of the spine's groups and the engine taps.
# clkbuf_: the tree builder. clock_: the top's trunk, taps, feeds, and split and leaf buffers.
# The repair names are the resizer's (repair_design, repair_timing), and sram_input the
# flow's own repair of slow SRAM inputs. input and output are the port buffers.
NAME_RULES = (
    ("clock balance chains", re.compile(r"^clock_delay")),
    ("clock tree", re.compile(r"^clkbuf_|^clkload\d|^clock_")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(
        r"^(rebuffer|split|clone|buffer|fanout|load_slew|max_length|max_cap|wire|sram_input)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
)
LEVEL_ADDED = "(level, cells the layout added)"
LEVEL_SYNTHESIZED = "(level, synthesized cells)"
ADDED_GROUPS = {group for group, _ in NAME_RULES} | {"fill and antenna"}


class TableError(Exception):
    pass


def read_number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise TableError(f"{where}: '{text}' is not a finite number")
    return value


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"no table {path}")
    rows = []
    with path.open(newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise TableError(f"{path} is empty")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise TableError(f"{path}: no column {', '.join(missing)}")
        index = {name: header.index(name) for name in COLUMNS}
        for number, fields in enumerate(reader, start=2):
            where = f"{path}:{number}"
            if len(fields) != len(header):
                raise TableError(f"{where}: {len(fields)} fields, the header has {len(header)}")
            row = {name: fields[index[name]] for name in ("instance", "cell")}
            if not row["instance"] or not row["cell"]:
                raise TableError(f"{where}: empty instance or cell")
            for name in COLUMNS[2:]:
                row[name] = read_number(fields[index[name]], where)
            # The timer keeps single-precision sums, so a row's parts miss its total by up
            # to a few parts in 1e7.
            parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
            if abs(parts - row["total_w"]) > 1e-6 * abs(row["total_w"]) + 1e-11:
                raise TableError(f"{where}: total {row['total_w']:.6e} W is not the sum of its "
                                 f"parts, {parts:.6e} W")
            rows.append(row)
    if not rows:
        raise TableError(f"{path} has no instances")
    return rows


def classify(row, blocks):
    name, cell = row["instance"], row["cell"]
    if cell in blocks:
        return "hardened blocks"
    if SRAM_CELL.match(cell):
        return "SRAMs"
    if not cell.startswith("sg13g2_"):
        raise TableError(f"{name}: unknown macro {cell}; name hardened blocks with --block")
    if FILL_CELL.match(cell):
        return "fill and antenna"
    if CLOCK_GATE_CELL.match(cell):
        return "clock gates"
    if REGISTER_CELL.match(cell):
        return "flip-flops"
    if not LOGIC_CELL.match(cell):
        raise TableError(f"{name}: {cell} is no cell of the kit that we know")
    for group, pattern in NAME_RULES:
        if pattern.search(name):
            return group
    return "other logic"


def unit_of(name, group, depth):
    parts = name.split(".")
    if group == "hardened blocks":
        return name
    if len(parts) == 1:
        return LEVEL_ADDED if group in ADDED_GROUPS else LEVEL_SYNTHESIZED
    return ".".join(parts[:min(depth, len(parts) - 1)])


def block_power(spec):
    """CELL=TABLE counts each instance of CELL at the sum of TABLE, with its flops."""
    name, _, source = spec.partition("=")
    if not source:
        return name, None
    rows = read_table(source)
    flops = [row for row in rows if classify(row, {}) == "flip-flops"]
    return name, {"w": sum(row["total_w"] for row in rows), "flops": len(flops),
                  "flop_w": sum(row["total_w"] for row in flops)}


def expected_total(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"no total file {path}")
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise TableError(f"{path}: {error}")
    for keys in (("figures", "power_mw"), ("power_mw",)):
        value = data
        for key in keys:
            value = value.get(key) if isinstance(value, dict) else None
        if isinstance(value, (int, float)):
            return float(value)
    raise TableError(f"{path} gives no power_mw")


def breakdown(rows, blocks, depth):
    groups = OrderedDict((group, {"cells": 0, "mw": 0.0}) for group in GROUPS)
    units = {}
    for row in rows:
        group = classify(row, blocks)
        milliwatts = row["total_w"] * 1e3
        flops, flop_mw = (1, milliwatts) if group == "flip-flops" else (0, 0.0)
        block = blocks.get(row["cell"]) if group == "hardened blocks" else None
        if block is not None:
            milliwatts = block["w"] * 1e3
            flops, flop_mw = block["flops"], block["flop_w"] * 1e3
        groups[group]["cells"] += 1
        groups[group]["mw"] += milliwatts
        unit = units.setdefault(unit_of(row["instance"], group, depth),
                                {"cells": 0, "flops": 0, "flop_mw": 0.0, "mw": 0.0})
        unit["cells"] += 1
        unit["mw"] += milliwatts
        unit["flops"] += flops
        unit["flop_mw"] += flop_mw
    return groups, units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="instance power table (instances.tsv)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL[=TABLE]",
                        help="a hardened block's cell, counted at the sum of its own table")
    parser.add_argument("--total", metavar="JSON",
                        help="sign-off's report.json or power_corner's total.json to hold the sum to")
    parser.add_argument("--depth", type=int, default=2, help="levels of the path that name a unit")
    parser.add_argument("--title", default="", help="first line of the printed tables")
    parser.add_argument("--json", metavar="FILE", help="write the tables for a run record")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        blocks = dict(block_power(spec) for spec in args.block)
        groups, units = breakdown(rows, blocks, args.depth)
        total = sum(group["mw"] for group in groups.values())
        if total <= 0:
            raise TableError(f"{args.table}: total power is {total} mW")
        expected = None
        if args.total:
            expected = expected_total(args.total)
            if abs(total - expected) > 1e-4 * expected + 1e-4:
                raise TableError(f"the table sums to {total:.4f} mW, {args.total} gives "
                                 f"{expected:.4f} mW")
    except TableError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 2
    except OSError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 2

    if args.title:
        print(args.title)
        print()
    print(f"{'Group':<22} {'Cells':>8} {'mW':>9} {'Share':>7}")
    for name, group in groups.items():
        print(f"{name:<22} {group['cells']:>8} {group['mw']:>9.3f} {100 * group['mw'] / total:>6.1f}%")
    print(f"{'total':<22} {len(rows):>8} {total:>9.3f} {100.0:>6.1f}%")
    if expected is not None:
        print(f"{'expected':<22} {'':>8} {expected:>9.3f}")
    print()
    print(f"{'Unit':<34} {'Cells':>7} {'Flops':>6} {'Flop mW':>8} {'mW':>9} {'Share':>7}")
    ordered = sorted(units.items(), key=lambda item: -item[1]["mw"])
    for name, unit in ordered:
        print(f"{name:<34} {unit['cells']:>7} {unit['flops']:>6} {unit['flop_mw']:>8.3f} "
              f"{unit['mw']:>9.3f} {100 * unit['mw'] / total:>6.1f}%")

    if args.json:
        record = {
            "table": str(args.table),
            "total_mw": total,
            "expected_mw": expected,
            "blocks": {name: (None if block is None else block["w"] * 1e3)
                       for name, block in blocks.items()},
            "groups": [{"group": name, **group, "share": group["mw"] / total}
                       for name, group in groups.items()],
            "units": [{"unit": name, **unit, "share": unit["mw"] / total} for name, unit in ordered],
        }
        Path(args.json).write_text(json.dumps(record, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
