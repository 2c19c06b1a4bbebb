#!/usr/bin/env python3
"""Copies a sign-off run's ir files and record, with the largest current of one net raised."""

import argparse
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("--out", required=True, help="folder for the copy")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--factor", type=float, default=100.0)
    args = parser.parse_args()

    source_ir = os.path.join(args.run, "ir")
    if not os.path.isdir(source_ir):
        sys.exit(f"no folder {source_ir}")
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(os.path.join(args.out, "power"))
    shutil.copytree(source_ir, os.path.join(args.out, "ir"))
    shutil.copy(os.path.join(args.run, "power", "power.tcl"), os.path.join(args.out, "power"))
    shutil.copy(os.path.join(args.run, "report.json"), args.out)

    path = os.path.join(args.out, "ir", f"{args.net}.current.csv")
    with open(path) as handle:
        lines = handle.read().splitlines()
    currents = [abs(float(line.rsplit(",", 1)[1])) for line in lines[1:]]
    row = 1 + currents.index(max(currents))
    head, value = lines[row].rsplit(",", 1)
    lines[row] = f"{head},{float(value) * args.factor:.4e}"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{path} line {row + 1}: {value} A raised to {float(value) * args.factor:.4e} A")


if __name__ == "__main__":
    main()
