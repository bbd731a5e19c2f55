#!/usr/bin/env python3
"""Count the markers of an antenna run by rule, and fail on any."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SHORT = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIA_SHORT = ["v1", "v2", "v3", "v4", "tv1", "tv2"]

# Cumulative ratio that each rule compares, as the deck names it
RATIOS = {}
for index, metal in enumerate(METALS):
    ratio = "m1_ratio" if index == 0 else f"sum_m1_{METAL_SHORT[index]}"
    RATIOS[f"Ant.b_{metal}"] = RATIOS[f"Ant.e_{metal}"] = ratio
for index, via in enumerate(VIAS):
    ratio = "sum_v1" if index == 0 else f"sum_v1_{VIA_SHORT[index]}"
    RATIOS[f"Ant.d_{via}"] = RATIOS[f"Ant.f_{via}"] = ratio
RULES = ["Ant.a", "Ant.c", *RATIOS, "Ant.g", "Ant.h", "Ant.i"]

SHOWN = 5


def broken(message):
    print(f"FAIL {message}")
    sys.exit(2)


def read(path, cell):
    if not path.is_file():
        broken(f"no antenna report at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        broken(f"{path} is not readable: {error}")
    if root.tag != "report-database":
        broken(f"{path} is not a marker database (root {root.tag})")

    top = root.findtext("top-cell")
    if cell and top != cell:
        broken(f"{path} is for cell {top}, expected {cell}")

    limits = {}
    for category in root.iterfind("categories/category"):
        name = category.findtext("name")
        match = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
        limits[name] = match.group(1) if match else "-"
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        broken(f"{path} lacks {len(missing)} of the deck's {len(RULES)} rules: {' '.join(missing)}")

    items = root.find("items")
    if items is None:
        broken(f"{path} has no item list")
    markers = {rule: [] for rule in limits}
    for item in items.iterfind("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in markers:
            broken(f"{path} has a marker of an unknown rule '{rule}'")
        values = [value.text or "" for value in item.iterfind("values/value")]
        markers[rule].append(values)
    return top, limits, markers


def describe(values, ratio):
    shape = next((value for value in values if value.startswith("polygon:")), "")
    points = [tuple(map(float, point.split(","))) for point in re.findall(r"[-0-9.]+,[-0-9.]+", shape)]
    where = "at an unknown place"
    if points:
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        where = f"gate at ({x:.2f}, {y:.2f})"
    found = [value for value in values if value.startswith(f"[#{ratio}] ")] if ratio else []
    figure = f", ratio {float(found[0].split(':')[-1]):.1f}" if found else ""
    return where + figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("--cell", help="top cell that the report must name")
    args = parser.parse_args()

    top, limits, markers = read(args.report, args.cell)

    print(f"{'rule':<18} {'limit':>8} {'markers':>8}")
    for rule in limits:
        print(f"{rule:<18} {limits[rule]:>8} {len(markers[rule]):>8}")

    failed = [rule for rule in limits if markers[rule]]
    for rule in failed:
        print(f"FAIL {rule}: {len(markers[rule])} markers, rule value {limits[rule]}")
        for values in markers[rule][:SHOWN]:
            print(f"    {describe(values, RATIOS.get(rule))}")

    total = sum(len(found) for found in markers.values())
    if failed:
        print(f"FAIL {total} antenna markers in {len(failed)} of {len(limits)} rules on {top}")
        sys.exit(1)
    print(f"no antenna marker on {top} in {len(limits)} rules")


if __name__ == "__main__":
    main()
