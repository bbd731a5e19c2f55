#!/usr/bin/env python3
"""Judge the flat sessions' tables: slack, clock slew, clock arrival."""

import argparse
import csv
import json
import re
import statistics
import sys
from pathlib import Path

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def read_table(path):
    if not path.is_file():
        sys.exit(f"missing {path}")
    with open(path) as channel:
        rows = list(csv.DictReader(channel, delimiter="\t"))
    if not rows:
        sys.exit(f"{path} holds no rows")
    return rows


def timing(args):
    signoff_path = Path(args.signoff)
    if not signoff_path.is_file():
        sys.exit(f"missing {signoff_path}, the sign-off figures to compare with")
    figures = json.loads(signoff_path.read_text()).get("figures", {})
    faults = []
    print(f"{'mode':6} {'corner':6} {'setup':>8} {'sign-off':>8} {'hold':>8} {'sign-off':>8}  reference pin")
    for folder in args.folders:
        for row in read_table(Path(folder) / "slack.tsv"):
            mode, corner = row["mode"], row["corner"]
            setup, hold = float(row["setup_ns"]), float(row["hold_ns"])
            signoff = {}
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
                if key not in figures:
                    sys.exit(f"{signoff_path} has no figure {key}")
                signoff[side] = figures[key]
            print(f"{mode:6} {corner:6} {setup:8.3f} {signoff['setup']:8.3f} {hold:8.3f} "
                  f"{signoff['hold']:8.3f}  {row['reference_pin']}")
            for side, value in (("setup", setup), ("hold", hold)):
                if value < 0:
                    faults.append(f"{side} slack {mode} {corner}: {value:.3f} ns, "
                                  f"{-value:.3f} ns short of 0")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("flat timing: no negative slack")


def parse_limits(path):
    """{mode: [(clock names or None for all, rise, fall, limit)]} from the written SDC."""
    limits = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        mode, command = line.split("\t", 1)
        match = re.match(r"set_max_transition\s+(.*?)\s*(-?[0-9.eE+-]+)\s+(\[.*\])\s*$", command)
        if not match:
            sys.exit(f"{path}: cannot read {command!r}")
        flags, value, target = match.groups()
        clocks = re.findall(r"[{\s]([A-Za-z_][\w\[\]]*)", target.replace("get_clocks", " "))
        rise = "-fall" not in flags or "-rise" in flags
        fall = "-rise" not in flags or "-fall" in flags
        limits.setdefault(mode, []).append((set(clocks), rise, fall, float(value)))
    return limits


def slew(args):
    faults = []
    for folder in args.folders:
        folder = Path(folder)
        limits = parse_limits(folder / "clock_slew_limits.txt")
        rows = read_table(folder / "clock_slew.tsv")
        worst = {}
        for row in rows:
            key = (row["mode"], row["corner"])
            value = max(float(row["rise_ns"]), float(row["fall_ns"]))
            if key not in worst or value > worst[key][0]:
                worst[key] = (value, row["pin"], row["cell"])
            clocks = set(row["clocks"].split(","))
            for limit_clocks, rise, fall, limit in limits.get(row["mode"], []):
                if not limit_clocks & clocks:
                    continue
                for edge, on in (("rise", rise), ("fall", fall)):
                    measured = float(row[f"{edge}_ns"])
                    if on and measured > limit:
                        faults.append(f"{row['mode']} {row['corner']} {row['pin']} ({row['cell']}): "
                                      f"{edge} slew {measured * 1000:.1f} ps over the limit of "
                                      f"{limit * 1000:.1f} ps by {(measured - limit) * 1000:.1f} ps")
        for (mode, corner), (value, pin, cell) in sorted(worst.items()):
            count = sum(1 for row in rows if row["mode"] == mode)
            bound = limits.get(mode)
            stated = ", ".join(f"{limit * 1000:.1f} ps" for _, _, _, limit in bound) if bound else "none in the SDC"
            print(f"{args.name} {mode:5} {corner:4}: {count} clock pins, worst slew {value * 1000:.1f} ps "
                  f"at {pin} ({cell}), clock-path limit {stated}")
        if not limits:
            print(f"{args.name} {folder.name}: the SDCs set no clock-path slew limit "
                  "(set_max_transition -clock_path), so no pin is judged")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"{len(faults)} clock pins over their slew limit")
        sys.exit(1)


def arrival(args):
    print(f"{'mode':5} {'corner':4} {'clock':8} {'registers':>9} {'min':>6} {'mean':>6} {'max':>6} "
          f"{'skew':>6} {'top':>6} {'ports':>6}  earliest / latest register")
    for folder in args.folders:
        groups = {}
        for row in read_table(Path(folder) / "arrivals.tsv"):
            time = (float(row["early_ns"]) + float(row["late_ns"])) / 2
            groups.setdefault((row["mode"], row["corner"], row["clock"]), []).append(
                (time, row["level"], row["register"]))
        for (mode, corner, clock), values in sorted(groups.items()):
            times = [value[0] for value in values]
            first, last = min(values), max(values)
            means = {}
            for level in ("top", "ports"):
                chosen = [t for t, where, _ in values if (where == "top") == (level == "top")]
                means[level] = f"{statistics.mean(chosen):6.3f}" if chosen else f"{'-':>6}"
            print(f"{mode:5} {corner:4} {clock:8} {len(values):9} {first[0]:6.3f} "
                  f"{statistics.mean(times):6.3f} {last[0]:6.3f} {last[0] - first[0]:6.3f} "
                  f"{means['top']} {means['ports']}  {first[2]} / {last[2]}")
    print("No die-wide skew bound is specified, so these figures are reported only.")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("timing")
command.add_argument("--signoff", required=True)
command.add_argument("folders", nargs="+")
command = commands.add_parser("slew")
command.add_argument("--name", default="ohp_top")
command.add_argument("folders", nargs="+")
command = commands.add_parser("arrival")
command.add_argument("folders", nargs="+")
args = parser.parse_args()
{"timing": timing, "slew": slew, "arrival": arrival}[args.command](args)
