#!/usr/bin/env python3
"""Compare the partition views' boundary timing with flat timing, pin by pin."""

import argparse
import csv
import re
import sys
from pathlib import Path

KEY = ("mode", "corner", "partition", "pin", "check")


def read_table(path):
    if not path.is_file():
        sys.exit(f"missing {path}")
    with open(path) as channel:
        rows = list(csv.DictReader(channel, delimiter="\t"))
    if not rows:
        sys.exit(f"{path} holds no rows")
    return {tuple(row[key] for key in KEY): row for row in rows}


def view_guard_ps(path):
    """The guard band that guard_views.py wrote into a view's first line."""
    if not path.is_file():
        sys.exit(f"missing {path}")
    with open(path) as channel:
        first = channel.readline()
    match = re.search(r"guard band of ([0-9.]+) ps", first)
    if match is None:
        sys.exit(f"{path} names no guard band in its first line")
    return float(match.group(1))


parser = argparse.ArgumentParser()
parser.add_argument("--tolerance-ps", type=float, default=1.0,
                    help="how far a view may be optimistic before it fails")
parser.add_argument("--worst", type=int, default=3, help="paths listed per direction and check")
parser.add_argument("--views", type=Path, required=True,
                    help="folder of the views ohp_port_CORNER.lib, whose guard band the spread leaves out")
parser.add_argument("folders", nargs="+", help="folders holding views/boundary.tsv and flat/boundary.tsv")
args = parser.parse_args()

faults = []
summary = []
spread = []
worst_optimism = 0.0
guards = {}
print(f"{'mode':5} {'corner':6} {'dir':3} {'check':5} {'views':>8} {'flat':>8} {'diff':>7}  pin  (views, flat endpoint)")
for folder in args.folders:
    views = read_table(Path(folder) / "views" / "boundary.tsv")
    flat = read_table(Path(folder) / "flat" / "boundary.tsv")
    for key in sorted(set(flat) - set(views)):
        faults.append(f"{' '.join(key)}: timed flat at {float(flat[key]['slack_ns']):.3f} ns, "
                      "but the views have no such path")
    pairs = {}
    for key in set(views) & set(flat):
        row = views[key]
        pairs.setdefault((row["mode"], row["corner"], row["direction"], row["check"]), []).append(
            (float(row["slack_ns"]), float(flat[key]["slack_ns"]), key, row, flat[key]))
    for (mode, corner, direction, check), rows in sorted(pairs.items(), key=lambda item: (
            item[0][0], item[0][1] != "slow", item[0][2] != "out", item[0][3] != "setup")):
        rows.sort(key=lambda row: row[1])
        for view_slack, flat_slack, key, view_row, flat_row in rows[:args.worst]:
            print(f"{mode:5} {corner:6} {direction:3} {check:5} {view_slack:8.3f} {flat_slack:8.3f} "
                  f"{(view_slack - flat_slack) * 1000:+6.1f}  {key[3]}  "
                  f"({view_row['endpoint']}, {flat_row['endpoint']})")
        worst_view = min(row[0] for row in rows)
        worst_flat = rows[0][1]
        optimism = max(rows, key=lambda row: row[0] - row[1])
        summary.append((mode, corner, direction, check, len(rows), worst_view, worst_flat,
                        max(0.0, optimism[0] - optimism[1]), optimism[2][3],
                        min(row[0] - row[1] for row in rows)))
        if corner not in guards:
            guards[corner] = view_guard_ps(args.views / f"ohp_port_{corner}.lib")
        # Every guard arc moves its slack by exactly the guard, so adding it
        # back gives the views' own error.
        errors = sorted(((view_slack - flat_slack) * 1000 + guards[corner], key[3])
                        for view_slack, flat_slack, key, _, _ in rows)
        spread.append((mode, corner, direction, check, len(rows), errors[-1], errors[0][0]))
        for view_slack, flat_slack, key, _, _ in rows:
            if (view_slack - flat_slack) * 1000 > args.tolerance_ps:
                worst_optimism = max(worst_optimism, view_slack - flat_slack)
                faults.append(f"{' '.join(key)}: the view's slack {view_slack:.4f} ns is "
                              f"{(view_slack - flat_slack) * 1000:.1f} ps above flat timing's {flat_slack:.4f} ns")
    only_views = sorted(set(views) - set(flat))
    if only_views:
        print(f"{folder}: {len(only_views)} pin checks timed by the views alone, "
              f"for example {' '.join(only_views[0])}")

print()
print(f"{'mode':5} {'corner':6} {'dir':3} {'check':5} {'pins':>4} {'views':>8} {'flat':>8} "
      f"{'optimism':>8} {'pessimism':>9}  most optimistic pin")
for mode, corner, direction, check, count, view, flat, optimism, pin, least in summary:
    print(f"{mode:5} {corner:6} {direction:3} {check:5} {count:4} {view:8.3f} {flat:8.3f} "
          f"{optimism * 1000:6.1f}ps {max(0.0, -least) * 1000:7.1f}ps  {pin if optimism > 0 else '-'}")

print()
print("Spread without the guard band, view minus flat slack (positive: the view is optimistic)")
print(f"{'mode':5} {'corner':6} {'dir':3} {'check':5} {'pins':>4} {'largest':>8} {'smallest':>8}  pin of the largest")
for mode, corner, direction, check, count, (largest, pin), smallest in spread:
    print(f"{mode:5} {corner:6} {direction:3} {check:5} {count:4} {largest:6.1f}ps {smallest:6.1f}ps  {pin}")
if spread:
    mode, corner, direction, check, _, (largest, pin), _ = max(spread, key=lambda row: row[5][0])
    print(f"largest optimism without the guard band: {largest:.1f} ps ({mode} {corner} {direction} {check} "
          f"at {pin}); guard band in the views: "
          + ", ".join(f"{guard:g} ps at {corner}" for corner, guard in sorted(guards.items()))
          + f"; {min(guards.values()) - largest:.1f} ps left for the change from layout to layout")

for fault in faults[:40]:
    print(f"FAIL {fault}")
if faults:
    print(f"{len(faults)} pin checks where the views are optimistic by over {args.tolerance_ps:g} ps "
          f"(at most {worst_optimism * 1000:.1f} ps) or miss a path")
    sys.exit(1)
print(f"views against flat timing: no view optimistic by over {args.tolerance_ps:g} ps")
