#!/usr/bin/env python3
"""Cells added, removed, resized and moved between the start and final DEF of an ECO."""

import argparse
import collections
import json
import os
import re
import sys

CLASSES = ["logic", "fill", "diodes", "blocks"]
COLUMNS = ["start", "final", "added", "removed", "resized", "moved", "status"]
PLACEMENTS = {"PLACED", "FIXED", "COVER", "UNPLACED"}
OTHER_KEYWORDS = {"EEQMASTER", "SOURCE", "MASKSHIFT", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
FLOP = re.compile(r"sg13g2_s?df")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")


class CheckError(Exception):
    pass


def class_of(master):
    if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        return "fill"
    if master == "sg13g2_antennanp":
        return "diodes"
    if master.startswith("RM_IHPSG13_") or master == "road_engine":
        return "blocks"
    if master.startswith("sg13g2_"):
        return "logic"
    return None


def parse_entry(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[2] == "+":
        raise CheckError(f"{where}: cannot parse entry '{' '.join(tokens)}'")
    name, master = tokens[1], tokens[2]
    cell_class = class_of(master)
    if not cell_class:
        raise CheckError(f"{where}: {name} has master {master}, which is in no known class")

    # OpenROAD writes no status at all for an unplaced cell
    status, location = None, None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            raise CheckError(f"{where}: cannot parse entry of {name} at '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in PLACEMENTS:
            if status:
                raise CheckError(f"{where}: {name} has two placement statuses")
            status = keyword
            point = tokens[index:index + 5]
            if keyword == "UNPLACED" and point[:1] != ["("]:
                continue
            if (len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS
                    or not all(re.fullmatch(r"-?\d+", value) for value in point[1:3])):
                raise CheckError(f"{where}: cannot parse the location of {name}: '{' '.join(point)}'")
            location = (int(point[1]), int(point[2]), point[4])
            index += 5
        elif keyword in OTHER_KEYWORDS:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise CheckError(f"{where}: {name} has an unknown placement status or keyword '{keyword}'")
    return name, {"master": master, "class": cell_class, "status": status or "UNPLACED", "location": location}


def read_def(path):
    header = {}
    cells = {}
    declared = None
    tokens, first_line = [], 0
    state = "header"
    try:
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if state == "header":
                    if words[:1] in (["UNITS"], ["DIEAREA"]):
                        if words[-1] != ";":
                            raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
                        header[words[0]] = " ".join(words[1:-1])
                    elif words[:1] == ["COMPONENTS"]:
                        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                            raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
                        declared = int(words[1])
                        state = "components"
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    if tokens:
                        raise CheckError(f"{path}:{first_line}: entry has no closing ';'")
                    state = "done"
                    break
                if words[:1] == ["END"]:
                    raise CheckError(f"{path}:{number}: COMPONENTS section ends with '{line.strip()}'")
                for word in words:
                    if word.startswith("#"):
                        break
                    if not tokens:
                        first_line = number
                    if word != ";":
                        tokens.append(word)
                        continue
                    name, cell = parse_entry(tokens, f"{path}:{first_line}")
                    if name in cells:
                        raise CheckError(f"{path}:{first_line}: instance {name} appears twice")
                    cells[name] = cell
                    tokens = []
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")

    if state == "header":
        raise CheckError(f"{path}: no COMPONENTS section")
    if state == "components":
        raise CheckError(f"{path}: COMPONENTS section has no END COMPONENTS (truncated file?)")
    if not cells:
        raise CheckError(f"{path}: COMPONENTS section is empty")
    if len(cells) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared} cells but {len(cells)} entries were read")
    for keyword in ("UNITS", "DIEAREA"):
        if keyword not in header:
            raise CheckError(f"{path}: no {keyword} statement before COMPONENTS")
    return header, cells


def compare(start, final):
    counts = {name: dict.fromkeys(COLUMNS, 0) for name in CLASSES}
    added = collections.defaultdict(collections.Counter)
    removed = collections.defaultdict(collections.Counter)
    moved = []
    for side, cells in (("start", start), ("final", final)):
        for cell in cells.values():
            counts[cell["class"]][side] += 1

    for name, old in start.items():
        new = final.get(name)
        if new is None or new["class"] != old["class"]:
            removed[old["class"]][old["master"]] += 1
            if new:
                added[new["class"]][new["master"]] += 1
            continue
        row = counts[old["class"]]
        row["resized"] += new["master"] != old["master"]
        row["status"] += new["status"] != old["status"]
        if new["location"] != old["location"]:
            row["moved"] += 1
            if old["class"] != "fill":
                moved.append(name)
    for name, new in final.items():
        if name not in start:
            added[new["class"]][new["master"]] += 1

    for name in CLASSES:
        counts[name]["added"] = sum(added[name].values())
        counts[name]["removed"] = sum(removed[name].values())
    return counts, added["logic"], removed["logic"], sorted(moved)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--max-added", type=int, default=300, help="logic cells added (default 300)")
    parser.add_argument("--max-removed", type=int, default=100, help="logic cells removed (default 100)")
    parser.add_argument("--max-moved", type=int, default=0, help="cells other than fill moved (default 0)")
    parser.add_argument("--json", metavar="FILE", help="write the figures to FILE")
    args = parser.parse_args()

    # Drop an old result first, so that a run that stops on an error leaves no figures behind
    if args.json and os.path.exists(args.json):
        os.remove(args.json)

    try:
        start_header, start_cells = read_def(args.start)
        final_header, final_cells = read_def(args.final)
        if start_header["UNITS"] != final_header["UNITS"]:
            raise CheckError(f"units differ: {start_header['UNITS']} in {args.start}, "
                             f"{final_header['UNITS']} in {args.final}")
    except CheckError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    counts, added, removed, moved = compare(start_cells, final_cells)
    failures = []
    if start_header["DIEAREA"] != final_header["DIEAREA"]:
        failures.append(f"die area changed from {start_header['DIEAREA']} to {final_header['DIEAREA']}")
    if counts["logic"]["added"] > args.max_added:
        failures.append(f"logic cells added: {counts['logic']['added']}, over {args.max_added}")
    if counts["logic"]["removed"] > args.max_removed:
        failures.append(f"logic cells removed: {counts['logic']['removed']}, over {args.max_removed}")
    if len(moved) > args.max_moved:
        failures.append(f"cells moved other than fill: {len(moved)}, over {args.max_moved} "
                        f"({' '.join(moved[:5])}{' ...' if len(moved) > 5 else ''})")
    sequential = {}
    for group, pattern in (("flops", FLOP), ("clock_gates", CLOCK_GATE)):
        sequential[group] = {change: sum(number for master, number in masters.items() if pattern.match(master))
                             for change, masters in (("added", added), ("removed", removed))}

    # Table
    print(f"start {args.start}\nfinal {args.final}\n")
    print(f"{'class':8}" + "".join(f"{column:>9}" for column in COLUMNS))
    for name in CLASSES:
        print(f"{name:8}" + "".join(f"{counts[name][column]:9d}" for column in COLUMNS))
    for title, masters in (("logic added", added), ("logic removed", removed)):
        print(f"\n{title}: {sum(masters.values())}")
        for master, number in sorted(masters.items()):
            print(f"  {master:28}{number:6d}")
    print()
    for name, figures in sequential.items():
        print(f"{name.replace('_', ' ')}: {figures['added']} added, {figures['removed']} removed")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("verdict: " + ("fail" if failures else "pass"))

    if args.json:
        figures = {"start": args.start, "final": args.final, "units": start_header["UNITS"],
                   "die_area": {"start": start_header["DIEAREA"], "final": final_header["DIEAREA"]},
                   "classes": counts, "logic_added": dict(sorted(added.items())),
                   "logic_removed": dict(sorted(removed.items())), "moved": moved, **sequential,
                   "limits": {"added": args.max_added, "removed": args.max_removed, "moved": args.max_moved},
                   "failures": failures}
        with open(args.json, "w") as handle:
            handle.write(json.dumps(figures, indent=2) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
