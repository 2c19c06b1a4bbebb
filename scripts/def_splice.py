#!/usr/bin/env python3
"""Takes the routed nets of a DEF into another DEF of the same design, entry by entry."""

import argparse
import re
import sys


class SpliceError(Exception):
    pass


HEADER = re.compile(r"^\s*-\s+(\S+)")


def net_entries(lines, path):
    """Start and end line of the NETS section and of each entry in it, by net name."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^NETS\s+\d+\s*;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        raise SpliceError(f"{path}: no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        match = HEADER.match(lines[index])
        if not match:
            raise SpliceError(f"{path}:{index + 1}: no net entry starts here: {lines[index].strip()[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SpliceError(f"{path}: the entry of {match.group(1)} does not end")
        if match.group(1) in entries:
            raise SpliceError(f"{path}: {match.group(1)} stands twice")
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return start, end, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the DEF that takes the wiring")
    parser.add_argument("--routed", required=True, help="the DEF in which the nets were routed")
    parser.add_argument("--nets", required=True, help="the nets to take, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.nets) as handle:
            names = [line.strip() for line in handle if line.strip()]
        if not names:
            raise SpliceError(f"{arguments.nets} names no net")
        with open(arguments.base) as handle:
            base = handle.readlines()
        with open(arguments.routed) as handle:
            routed = handle.readlines()
        _, _, base_entries = net_entries(base, arguments.base)
        _, _, routed_entries = net_entries(routed, arguments.routed)
        missing = [name for name in names if name not in base_entries or name not in routed_entries]
        if missing:
            raise SpliceError(f"nets missing from the NETS sections: {missing[:10]}")

        def pins(lines, span):
            text = " ".join(line.strip() for line in lines[span[0]:span[1]])
            return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))

        for name in names:
            if pins(base, base_entries[name]) != pins(routed, routed_entries[name]):
                raise SpliceError(f"{name} has other pins in {arguments.routed}")

        replacements = {base_entries[name]: routed_entries[name] for name in names}
        output = []
        index = 0
        for (first, last) in sorted(replacements):
            output.extend(base[index:first])
            routed_first, routed_last = replacements[(first, last)]
            output.extend(routed[routed_first:routed_last])
            index = last
        output.extend(base[index:])
        with open(arguments.out, "w") as handle:
            handle.writelines(output)
    except (OSError, SpliceError) as error:
        print(f"def_splice: {error}", file=sys.stderr)
        return 2
    print(f"def_splice: {len(names)} nets taken from {arguments.routed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
