#!/usr/bin/env python3
"""Timing of a mode under the hand-off SDC against the project's own."""

import argparse
import math
import re
import sys
from pathlib import Path


class Fault(Exception):
    pass


def read_slack(path):
    """Worst setup and hold, and {endpoint: (setup, hold)} with INF as math.inf."""
    if not path.is_file():
        raise Fault(f"{path} is missing")
    lines = path.read_text().splitlines()
    head = re.match(r"^# worst setup (\S+) hold (\S+)$", lines[0]) if lines else None
    if not head or len(lines) < 2 or lines[1] != "endpoint\tsetup_ns\thold_ns":
        raise Fault(f"{path} does not begin with the worst slack and the column names")
    worst = tuple(float(value) for value in head.groups())
    endpoints = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        try:
            if len(fields) != 3:
                raise ValueError
            endpoints[fields[0]] = tuple(math.inf if value == "INF" else float(value) for value in fields[1:])
        except ValueError:
            raise Fault(f"{path}:{number} is not an endpoint row: {line!r}")
    if not endpoints:
        raise Fault(f"{path} lists no endpoint")
    return worst, endpoints


def read_unconstrained(path):
    """Endpoints of check_setup's unconstrained list."""
    if not path.is_file():
        raise Fault(f"{path} is missing")
    names = []
    count = 0
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$", line)
        if match:
            count = int(match.group(1))
        elif line.startswith("  ") and count:
            names.append(line.strip())
        else:
            raise Fault(f"{path} has a line that is not part of the unconstrained list: {line!r}")
    if len(names) != count:
        raise Fault(f"{path} counts {count} unconstrained endpoints and lists {len(names)}")
    return names


def read_limits(path):
    """The worst pin of each design rule limit, as the timer reports it."""
    if not path.is_file():
        raise Fault(f"{path} is missing")
    lines = [line.rstrip() for line in path.read_text().splitlines() if line.strip()]
    for heading in ("max slew", "max capacitance", "max fanout"):
        if heading not in lines:
            raise Fault(f"{path} has no {heading} section")
    return lines


def timed(endpoints):
    return sum(1 for setup, hold in endpoints.values() if setup != math.inf or hold != math.inf)


def show(value):
    return "INF" if value == math.inf else f"{value:.4f}"


def compare(project, handoff, tolerance):
    project_worst, project_slack = read_slack(project)
    handoff_worst, handoff_slack = read_slack(handoff)
    project_free = read_unconstrained(project.with_suffix(".unconstrained.rpt"))
    handoff_free = read_unconstrained(handoff.with_suffix(".unconstrained.rpt"))
    project_limits = read_limits(project.with_suffix(".limits.rpt"))
    handoff_limits = read_limits(handoff.with_suffix(".limits.rpt"))
    figures = {"setup": (project_worst[0], handoff_worst[0]), "hold": (project_worst[1], handoff_worst[1]),
               "timed": (timed(project_slack), timed(handoff_slack)),
               "unconstrained": (len(project_free), len(handoff_free))}
    faults = []

    for side in ("setup", "hold"):
        ours, theirs = figures[side]
        if abs(ours - theirs) > tolerance:
            faults.append(f"worst {side} slack {theirs:.4f} ns, the project's {ours:.4f} ns")
    if figures["timed"][0] != figures["timed"][1]:
        faults.append(f"{figures['timed'][1]} timed endpoints, the project's {figures['timed'][0]}")
    # Registers behind a clock gate that a mode's case analysis holds off
    # have no clock there under either SDC; only a difference is a fault.
    if set(handoff_free) != set(project_free):
        only_handoff = sorted(set(handoff_free) - set(project_free))
        only_project = sorted(set(project_free) - set(handoff_free))
        faults.append(f"unconstrained endpoints {', '.join(only_handoff[:5]) or 'none'} only under the hand-off SDC, "
                      f"{', '.join(only_project[:5]) or 'none'} only under the project's")
    if project_limits != handoff_limits:
        changed = [(ours, theirs) for ours, theirs in zip(project_limits, handoff_limits) if ours != theirs]
        if changed:
            faults.append(f"design rule limits differ: {changed[0][1].strip()!r}, the project's {changed[0][0].strip()!r}")
        else:
            faults.append(f"design rule limits differ: {len(handoff_limits)} report lines, the project's {len(project_limits)}")

    missing = sorted(set(project_slack) - set(handoff_slack))
    extra = sorted(set(handoff_slack) - set(project_slack))
    if missing or extra:
        faults.append(f"endpoints {missing[:5]} only under the project's SDC, {extra[:5]} only under the hand-off SDC")
    moved = []
    for name in sorted(set(project_slack) & set(handoff_slack)):
        for side, ours, theirs in zip(("setup", "hold"), project_slack[name], handoff_slack[name]):
            if ours != theirs and not abs(ours - theirs) <= tolerance:
                moved.append(f"{name} {side} {show(theirs)} ns, the project's {show(ours)} ns")
    if moved:
        faults.append(f"{len(moved)} endpoint slacks differ, such as:")
        faults.extend(f"  {line}" for line in moved[:10])
    return figures, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("project", type=Path, help="figures under the project's SDC (.tsv)")
    parser.add_argument("handoff", type=Path, help="figures under the hand-off SDC (.tsv)")
    parser.add_argument("--label", required=True, help="level, mode and corner, for the result line")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest slack difference in ns")
    options = parser.parse_args()
    try:
        figures, faults = compare(options.project, options.handoff, options.tolerance)
    except Fault as fault:
        print(f"FAIL {options.label}: {fault}")
        return 1
    row = (f"{options.label}: setup {figures['setup'][1]:.4f} ({figures['setup'][0]:.4f}) ns, "
           f"hold {figures['hold'][1]:.4f} ({figures['hold'][0]:.4f}) ns, "
           f"timed {figures['timed'][1]} ({figures['timed'][0]}), "
           f"unconstrained {figures['unconstrained'][1]} ({figures['unconstrained'][0]})")
    if faults:
        print(f"FAIL {row}")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print(f"PASS {row}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
