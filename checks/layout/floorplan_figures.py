#!/usr/bin/env python3
"""Partition utilization at placement and at the end, and the channels between partitions."""

import argparse
import re
import sys


def read_lef(paths):
    """{macro: (width, height, class)} in um."""
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = [0.0, 0.0, ""]
            elif name and words[:1] == ["CLASS"]:
                macros[name][2] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                macros[name][0], macros[name][1] = float(words[1]), float(words[3])
    return macros


def read_def(path):
    """Database units, rows as boxes, and components as (name, master, x, y, orient)."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"{path}: no UNITS line")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x, y, x + across * step_x, y + up * max(step_y, 1)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section or not rows:
        sys.exit(f"{path}: no rows or no COMPONENTS section")
    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if placed:
            components.append((match.group(1), match.group(2), int(placed.group(1)) / scale,
                               int(placed.group(2)) / scale, placed.group(3)))
        else:
            components.append((match.group(1), match.group(2), None, None, None))
    return scale, rows, components


def utilization(path, macros):
    scale, rows, components = read_def(path)
    height = rows[0][3] - rows[0][1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale ** 2
    cells = blocks = 0.0
    for name, master, *_ in components:
        if master not in macros:
            sys.exit(f"{path}: no LEF for {master} ({name})")
        width, height_um, kind = macros[master]
        if kind.startswith("CORE SPACER"):
            continue
        if kind.startswith("BLOCK"):
            blocks += width * height_um
        else:
            cells += width * height_um
    return cells, blocks, core_area


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--partitions", nargs="+", required=True)
parser.add_argument("--utilization-pct", type=float, required=True)
parser.add_argument("--utilization-tolerance", type=float, required=True)
parser.add_argument("--channel-um", type=float, required=True)
args = parser.parse_args()

macros = read_lef(args.lef)
faults = []

print(f"{'partition':10} {'cells um2':>10} {'macros um2':>10} {'core um2':>10} {'utilization':>11}")
for stage, path in (("start", args.start), ("final", args.final)):
    cells, blocks, core = utilization(path, macros)
    share = 100 * (cells + blocks) / core
    print(f"{stage:10} {cells:10.0f} {blocks:10.0f} {core:10.0f} {share:10.1f}%")
    miss = abs(share - args.utilization_pct) - args.utilization_tolerance
    if stage == "start" and miss > 0:
        faults.append(f"utilization at the start {share:.1f}% is off {args.utilization_pct:g}% "
                      f"by {miss:.1f} points beyond the {args.utilization_tolerance:g} allowed")

# Channels: the gaps between neighbouring partitions along the row
_, _, components = read_def(args.top)
boxes = []
for name, master, x, y, orient in components:
    if name in args.partitions:
        if x is None:
            sys.exit(f"{args.top}: {name} is not placed")
        width, height, _ = macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height, name))
missing = set(args.partitions) - {box[4] for box in boxes}
if missing:
    sys.exit(f"{args.top}: no {', '.join(sorted(missing))}")
boxes.sort()
print(f"{'channel':20} {'width um':>8}")
for left, right in zip(boxes, boxes[1:]):
    width = right[0] - left[2]
    print(f"{left[4] + ' - ' + right[4]:20} {width:8.2f}")
    if width > args.channel_um:
        faults.append(f"channel {left[4]} - {right[4]} is {width:.2f} um, over {args.channel_um:g} um "
                      f"by {width - args.channel_um:.2f} um")
    if width < 0:
        faults.append(f"{left[4]} and {right[4]} overlap by {-width:.2f} um")

for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
