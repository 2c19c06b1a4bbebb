#!/usr/bin/env python3
"""Flow against sign-off setup slack on sign-off's worst endpoints of one corner."""

import argparse
import statistics
import sys
from pathlib import Path


class InputError(Exception):
    pass


def worst(table, endpoint, slack, startpoint):
    if endpoint not in table or slack < table[endpoint][0]:
        table[endpoint] = (slack, startpoint)


def read_flow(path):
    table = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                raise InputError(f"{path}:{number}: expected endpoint, slack and startpoint: {line!r}")
            try:
                slack = float(fields[1])
            except ValueError:
                raise InputError(f"{path}:{number}: slack is not a number: {fields[1]!r}")
            worst(table, fields[0], slack, fields[2])
    if not table:
        raise InputError(f"{path}: no endpoints")
    return table


def read_signoff(path):
    # Rows 'slack  max|min  CHECK  ...  SLACK  ENDPOINT  STARTPOINT'; other rows are other facts.
    table = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7 or fields[1] not in ("max", "min"):
                raise InputError(f"{path}:{number}: unexpected slack row: {line.strip()!r}")
            if fields[1] != "max":
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                raise InputError(f"{path}:{number}: slack is not a number: {fields[4]!r}")
            worst(table, fields[5], slack, fields[6])
    if not table:
        raise InputError(f"{path}: no setup slack rows")
    return table


def find_facts(signoff_run, mode, corner):
    found = sorted(Path(signoff_run).glob(f"timing/{mode}/{corner}*/sta.tsv"))
    if len(found) != 1:
        raise InputError(f"{signoff_run}: expected one timing/{mode}/{corner}*/sta.tsv, found {len(found)}")
    return found[0]


def correlate(flow, signoff, count):
    ends = sorted(signoff, key=lambda end: signoff[end][0])[:count]
    missing = [end for end in ends if end not in flow]
    if missing:
        raise InputError(f"{len(missing)} of sign-off's worst {count} endpoints are not in the flow's "
                         f"report, such as {missing[0]}")
    return [(end, flow[end][0], signoff[end][0], flow[end][0] - signoff[end][0]) for end in ends]


def write_table(rows, title, out):
    differences = [row[3] for row in rows]
    out.write(f"{title}\n\n")
    out.write(f"{'rank':>4}  {'flow ns':>8}  {'sign-off ns':>11}  {'flow - sign-off':>15}  endpoint\n")
    for rank, (end, flow, signoff, difference) in enumerate(rows, 1):
        out.write(f"{rank:4d}  {flow:8.3f}  {signoff:11.3f}  {difference:+15.3f}  {end}\n")
    out.write("\n")
    out.write(f"endpoints {len(rows)}\n")
    out.write(f"worst slack, flow {min(row[1] for row in rows):.3f} ns, sign-off {min(row[2] for row in rows):.3f} ns\n")
    out.write(f"flow - sign-off, mean {statistics.mean(differences):+.3f} ns, median "
              f"{statistics.median(differences):+.3f}, least {min(differences):+.3f}, "
              f"most {max(differences):+.3f}\n")
    out.write(f"flow later than sign-off (pessimistic) at {sum(d < 0 for d in differences)}, "
              f"earlier (optimistic) at {sum(d > 0 for d in differences)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="final_endpoints_slow.rpt of the level's final report")
    parser.add_argument("--signoff", required=True, help="sign-off run folder, or its sta.tsv")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--title", default="Setup slack at slow, flow against sign-off")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    # A missing or unreadable input, or an endpoint that one side lacks, ends with 2.
    try:
        facts = Path(args.signoff)
        if facts.is_dir():
            facts = find_facts(facts, args.mode, args.corner)
        rows = correlate(read_flow(args.flow), read_signoff(facts), args.count)
    except (InputError, OSError) as error:
        print(f"CANNOT RUN: {error}", file=sys.stderr)
        return 2

    write_table(rows, args.title, sys.stdout)
    if args.out:
        with open(args.out, "w") as out:
            write_table(rows, args.title, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
