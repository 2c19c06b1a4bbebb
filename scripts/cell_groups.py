#!/usr/bin/env python3
"""Placed cells of a level's DEF by group, from instance and cell names."""

import argparse
import collections
import re
import sys

GROUPS = ["flops", "logic", "repair buffers", "hold buffers", "clock tree", "balance chains",
          "port, slew and SRAM buffers", "antenna diodes", "fill"]


def group_of(name, master):
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if name.startswith("clock_delay"):
        return "balance chains"
    if name.startswith("rebuffer"):
        return "repair buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(clkbuf|clkload|clock_|cts)", name):
        return "clock tree"
    if re.match(r"sg13g2_(sdf|df|dll|dlh)", master):
        return "flops"
    if re.match(r"(input|output|load_slew|split|wire|max_cap|max_length|sram_)", name):
        return "port, slew and SRAM buffers"
    return "logic"


def count(def_file):
    groups = collections.Counter()
    inside = False
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return groups
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    name, master = match.groups()
                    if master.startswith("RM_") or master == "road_engine":
                        continue
                    groups[group_of(name, master)] += 1
    raise SystemExit(f"CANNOT RUN: {def_file} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="DEF")
    args = parser.parse_args()
    counts = [count(path) for path in args.defs]
    print(f"{'group':<30}" + "".join(f"{index + 1:>10}" for index in range(len(counts))))
    for group in GROUPS:
        print(f"{group:<30}" + "".join(f"{c[group]:>10}" for c in counts))
    print(f"{'placed, without fill':<30}" + "".join(
        f"{sum(c.values()) - c['fill']:>10}" for c in counts))
    for index, path in enumerate(args.defs):
        print(f"{index + 1}: {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
