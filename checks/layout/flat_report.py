#!/usr/bin/env python3
"""Judge the flat sessions' tables: slack, clock slew, clock arrival."""

import argparse
import math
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
            for side, value, bar in (("setup", setup, args.setup_bar), ("hold", hold, args.hold_bar)):
                if value < bar:
                    faults.append(f"{side} slack {mode} {corner}: {value:+.3f} ns, "
                                  f"{bar - value:.3f} ns short of {bar:+.2f} ns")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"flat timing: setup at least {args.setup_bar:+.2f} ns and hold at least {args.hold_bar:+.2f} ns "
          f"in every mode")


def parse_limits(path):
    """{mode: [(clock names, rise, fall, limit)]} from the SDC lines the timer wrote back."""
    if not path.is_file():
        sys.exit(f"missing {path}")
    limits = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        mode, command = line.split("\t", 1)
        match = re.match(r"set_max_transition\s+(.*?)\s*([0-9.]+(?:[eE][-+]?\d+)?)\s+\[get_clocks\s+(.*)\]\s*$",
                         command)
        if not match or "-clock_path" not in match.group(1).split():
            sys.exit(f"{path}: cannot read {command!r}")
        flags, value, target = match.groups()
        clocks = set(target.replace("{", " ").replace("}", " ").split())
        rise = "-fall" not in flags.split()
        fall = "-rise" not in flags.split()
        limits.setdefault(mode, []).append((clocks, rise, fall, float(value)))
    return limits


def clock_limit(limits, clocks, edge):
    """Tightest limit on a pin for one edge, or None where no clock of the pin has one."""
    found = [limit for names, rise, fall, limit in limits
             if names & clocks and (rise if edge == "rise" else fall)]
    return min(found) if found else None


def slew(args):
    faults = []
    shown = 20
    for folder in args.folders:
        folder = Path(folder)
        limits = parse_limits(folder / "clock_slew_limits.txt")
        rows = read_table(folder / "clock_slew.tsv")
        groups = {}
        for row in rows:
            groups.setdefault((row["mode"], row["corner"]), []).append(row)
        # A pin that case analysis cuts off in one mode (a clock gate whose
        # enable is held low there) is judged in the modes that reach it; it
        # fails only where no mode of the corner reaches it.
        reached = {}
        for row in rows:
            if any(filter(None, row["clocks"].split(","))):
                reached.setdefault(row["corner"], set()).add(row["pin"])
        for (mode, corner), group in sorted(groups.items()):
            mode_limits = limits.get(mode, [])
            stopped = 0
            if not mode_limits:
                faults.append(f"{mode} {corner}: the SDC sets no clock-path slew limit")
            over = []
            over_pins = set()
            unlimited = set()
            worst = None
            for row in group:
                clocks = set(filter(None, row["clocks"].split(",")))
                if not clocks:
                    if row["pin"] in reached.get(corner, set()):
                        stopped += 1
                        continue
                    faults.append(f"{mode} {corner} {row['pin']} ({row['cell']}): no clock reaches this tree pin")
                for edge in ("rise", "fall"):
                    measured = float(row[f"{edge}_ns"])
                    limit = clock_limit(mode_limits, clocks, edge)
                    if limit is None:
                        unlimited.update((clock, edge) for clock in clocks or {"(none)"})
                        continue
                    margin = limit - measured
                    if worst is None or margin < worst[0]:
                        worst = (margin, measured, limit, edge, row)
                    if margin < 0:
                        over_pins.add(row["pin"])
                        over.append(f"{mode} {corner} {row['pin']} ({row['cell']}): {edge} slew "
                                    f"{measured * 1000:.1f} ps over the limit of {limit * 1000:.1f} ps "
                                    f"by {-margin * 1000:.1f} ps")
            for clock, edge in sorted(unlimited):
                faults.append(f"{mode} {corner}: no clock-path slew limit covers the {edge} edge of {clock}")
            if worst is None:
                print(f"{args.name} {mode:5} {corner:4}: {len(group)} clock pins, none under a limit")
            else:
                margin, measured, limit, edge, row = worst
                print(f"{args.name} {mode:5} {corner:4}: {len(group)} clock pins, worst {edge} slew "
                      f"{measured * 1000:.1f} ps at {row['pin']} ({row['cell']}), limit {limit * 1000:.1f} ps, "
                      f"{margin * 1000:.1f} ps in hand, {len(over_pins)} pins over")
            if stopped:
                print(f"{args.name} {mode:5} {corner:4}: {stopped} tree pins stopped by case analysis, "
                      f"judged in the modes that reach them")
            faults.extend(over[:shown])
            if len(over) > shown:
                faults.append(f"{mode} {corner}: {len(over) - shown} more edges over the limit")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"clock slew: {len(faults)} faults")
        sys.exit(1)
    print("clock slew: every tree pin within its clock-path limit")


def arrival(args):
    print(f"{'mode':5} {'corner':4} {'clock':8} {'registers':>9} {'min':>6} {'mean':>6} {'max':>6} "
          f"{'skew':>6} {'top':>6} {'ports':>6}  earliest / latest register")
    for folder in args.folders:
        groups = {}
        stopped = {}
        for row in read_table(Path(folder) / "arrivals.tsv"):
            key = (row["mode"], row["corner"], row["clock"])
            early, late = float(row["early_ns"]), float(row["late_ns"])
            # Case analysis stops the clock of gated banks in some modes
            if not (math.isfinite(early) and math.isfinite(late)):
                stopped[key] = stopped.get(key, 0) + 1
                continue
            groups.setdefault(key, []).append(((early + late) / 2, row["level"], row["register"]))
        for key, count in sorted(stopped.items()):
            if key not in groups:
                sys.exit(f"{folder}: no register of {' '.join(key)} has a clock arrival")
            print(f"{' '.join(key)}: {count} registers without a clock arrival, left out")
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
command.add_argument("--setup-bar", type=float, required=True)
command.add_argument("--hold-bar", type=float, required=True)
command.add_argument("folders", nargs="+")
command = commands.add_parser("slew")
command.add_argument("--name", default="ohp_top")
command.add_argument("folders", nargs="+")
command = commands.add_parser("arrival")
command.add_argument("folders", nargs="+")
args = parser.parse_args()
{"timing": timing, "slew": slew, "arrival": arrival}[args.command](args)
