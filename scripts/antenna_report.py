#!/usr/bin/env python3
"""Markers of the strict antenna reading, judged against the ratio that may stand."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_KEYS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_KEYS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \(([-\d.]+),([-\d.]+);")


class ReportError(Exception):
    pass


def cumulative(category, values):
    """Ratio that the category judges: the metal or via sum up to its layer, or None."""
    rule, _, layer = category.partition("_")
    if rule == "Ant.b" and layer in METALS:
        keys = METAL_KEYS[:METALS.index(layer) + 1]
    elif rule == "Ant.d" and layer in VIAS:
        keys = VIA_KEYS[:VIAS.index(layer) + 1]
    else:
        return None
    missing = [key for key in keys if f"{key}_ratio" not in values]
    if missing:
        raise ReportError(f"{category}: a marker without {', '.join(missing)}")
    return sum(values[f"{key}_ratio"] for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, required=True,
                        help="metal ratio that may stand on a net without a diode")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
        categories = root.find("categories")
        items = root.find("items")
        if categories is None or items is None or not len(categories):
            raise ReportError("no categories or no items section")

        failing = []
        standing = []
        for item in items.findall("item"):
            category = item.findtext("category", "").strip("'")
            values = {}
            place = None
            for value in item.iter("value"):
                text = (value.text or "").strip()
                match = VALUE.match(text)
                if match:
                    values[match.group(1)] = float(match.group(2))
                    continue
                match = POLYGON.match(text)
                if match:
                    place = (float(match.group(1)), float(match.group(2)))
                    continue
                raise ReportError(f"{category}: unread value '{text}'")
            ratio = cumulative(category, values)
            line = f"{category} at {place}: ratio {ratio:.1f}" if ratio is not None else f"{category} at {place}"
            if category.startswith("Ant.b_") and ratio is not None and ratio <= args.limit:
                standing.append(line)
            else:
                failing.append(line)
    except (ElementTree.ParseError, OSError, ReportError) as error:
        print(f"ANTENNA CANNOT RUN: {error}")
        return 2

    for line in standing:
        print(f"stands  {line}")
    for line in failing:
        print(f"FAIL    {line}")
    verdict = "FAIL" if failing else "PASS"
    print(f"ANTENNA {verdict}: {len(failing)} markers over the limits, {len(standing)} between the kit's "
          f"ratio and {args.limit:g}, {len(categories)} rules read")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
