#!/usr/bin/env python3
"""Copies a netlist with the scan inputs (SCD) of two flops swapped."""

import argparse
import re
import sys


def scan_input(text, flop):
    """Span of the net expression on the SCD pin of one instance."""
    instance = re.search(rf"^\s*\w+\s+\\?{re.escape(flop)}\s+\((.*?)\);", text, re.S | re.M)
    if not instance:
        sys.exit(f"no instance {flop}")
    pin = re.search(r"\.SCD\(([^()]*)\)", instance.group(1))
    if not pin:
        sys.exit(f"{flop} has no SCD connection")
    start = instance.start(1) + pin.start(1)
    return start, instance.start(1) + pin.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("first", help="flop name as in the chain report")
    parser.add_argument("second")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    flops = [name.replace("\\", "") for name in (args.first, args.second)]
    spans = [scan_input(text, flop) for flop in flops]
    for flop, (start, end) in zip(flops, spans):
        print(f"{flop} SCD was {text[start:end]}")
    (a_start, a_end), (b_start, b_end) = sorted(spans)
    swapped = (text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end] +
               text[b_end:])
    with open(args.out, "w") as handle:
        handle.write(swapped)


if __name__ == "__main__":
    main()
