#!/usr/bin/env python3
"""Report the clk_core tree from the clock tree sessions' tables."""

import argparse
import collections
import csv
import re
import statistics
import sys
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_table(path):
    if not path.is_file():
        sys.exit(f"missing {path}")
    with open(path) as channel:
        rows = list(csv.DictReader(channel, delimiter="\t"))
    if not rows:
        sys.exit(f"{path} holds no rows")
    return rows


def size(cell):
    match = re.search(r"_(\d+)$", cell)
    return int(match.group(1)) if match else 0


def cell_mix(rows):
    counts = collections.Counter(row["cell"].replace("sg13g2_", "") for row in rows)
    return ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items(), key=lambda item: -item[1]))


def spread(values):
    return f"{min(values):6.3f} {statistics.mean(values):6.3f} {max(values):6.3f}"


parser = argparse.ArgumentParser()
parser.add_argument("--top-layout", required=True, help="layout that the top's figures come from")
parser.add_argument("--port-layout", required=True, help="layout that the partition's figures come from")
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("folder")
args = parser.parse_args()
folder = Path(args.folder)

trees = {corner: read_table(folder / corner / "tree.tsv") for corner in args.corners}
sinks = {corner: read_table(folder / corner / "sinks.tsv") for corner in args.corners}
derates = {corner: read_table(folder / corner / "boundary_derate.tsv") for corner in args.corners}
wires = {scope: read_table(folder / f"wires_{scope}.tsv") for scope in ("top", "port")}
pin_places = {row["partition"]: (float(row["x_um"]), float(row["y_um"]))
              for row in read_table(folder / "partition_pins.tsv")}

length = collections.defaultdict(float)
driver_place = {}
rules = {}
for scope, rows in wires.items():
    for row in rows:
        length[row["net"]] += float(row["length_um"])
        driver_place[row["net"]] = (float(row["x_um"]), float(row["y_um"]))
        rules[row["net"]] = row["rule"]
        if row["layer"] not in LAYERS:
            sys.exit(f"wires_{scope}.tsv: unknown layer {row['layer']}")

first = args.corners[0]
scopes = {"top": [row for row in trees[first] if row["scope"] == "top"],
          "u_port0": [row for row in trees[first] if row["scope"] == "u_port0"]}
for scope, rows in scopes.items():
    missing = [row["net"] for row in rows if row["net"] not in length]
    if missing:
        sys.exit(f"{len(missing)} {scope} tree nets have no wires, for example {missing[0]}")

print(f"Clock tree of clk_core: top from {args.top_layout}, partition from {args.port_layout}")

# Structure by scope
for scope, title in (("top", "top"), ("u_port0", "partition (u_port0 as timed, wires from the partition's layout)")):
    rows = scopes[scope]
    levels = collections.defaultdict(list)
    for row in rows:
        levels[int(row["level"])].append(row)
    root_net = "clk_core" if scope == "top" else "u_port0/clk_core"
    nets = [root_net] + [row["net"] for row in rows]
    per_layer = collections.Counter()
    by_rule = {True: collections.Counter(), False: collections.Counter()}
    for row in wires["top" if scope == "top" else "port"]:
        per_layer[row["layer"]] += float(row["length_um"])
        by_rule[row["rule"] != "default"][row["layer"]] += float(row["length_um"])
    ruled = sum(length[net] for net in nets if rules.get(net, "default") != "default")
    total = sum(per_layer.values())
    small = [row for row in rows if 0 < size(row["cell"]) <= 2 and "lgcp" not in row["cell"]]
    print()
    print(f"== {title}")
    print(f"{len(rows)} tree cells in {max(levels)} levels: {cell_mix(rows)}")
    print(f"cells of size 1 or 2: {len(small)}, clock gates: {sum('lgcp' in row['cell'] for row in rows)}")
    print(f"wire {total / 1000:.1f} mm: " + ", ".join(
        f"{layer} {per_layer[layer] / 1000:.1f} mm ({100 * per_layer[layer] / total:.0f}%)"
        for layer in LAYERS if per_layer[layer] > 0) + f"; {100 * ruled / total:.0f}% under a non-default rule")
    for ruled_nets, name in ((True, "non-default rule"), (False, "default rule")):
        part = by_rule[ruled_nets]
        if sum(part.values()) > 0:
            print(f"  {name}: " + ", ".join(f"{layer} {part[layer] / 1000:.1f} mm"
                                           for layer in LAYERS if part[layer] > 0))

    # Root chain: single-fanout cells from the scope's root to the first branch
    children = collections.defaultdict(list)
    for row in rows:
        children[row["parent"]].append(row)
    chain = []
    node = "clk_core" if scope == "top" else "u_port0/clk_core"
    while len(children[node]) == 1:
        chain.append(children[node][0])
        node = chain[-1]["output"]
    if chain:
        chain_wire = sum(length[row["net"]] for row in chain[:-1]) + length[root_net]
        print(f"root chain of {len(chain)} single cells ({cell_mix(chain)}), "
              f"{float(chain[-1]['output_ns']) - float(chain[0]['input_ns']):.3f} ns at {first}, "
              f"{chain_wire:.0f} um of wire, first branch at {chain[-1]['instance']} "
              f"({driver_place[chain[-1]['net']][0]:.0f}, {driver_place[chain[-1]['net']][1]:.0f}) um")

    print(f"{'level':>5} {'cells':>5} {'out ' + first + ' min/mean/max ns':>26}  cells")
    for level in sorted(levels):
        group = levels[level]
        print(f"{level:5} {len(group):5} {spread([float(row['output_ns']) for row in group]):>26}  {cell_mix(group)}")

# Partition clock pins
tree_by_output = {row["output"]: row for row in trees[first]}
die_pin = driver_place["clk_core"]
pin_rows = {corner: {row["pin"]: row for row in sinks[corner] if row["kind"] == "partition_pin"}
            for corner in args.corners}
if len(pin_rows[first]) != len(pin_places):
    sys.exit(f"{len(pin_rows[first])} partition clock pins timed, {len(pin_places)} placed")
print()
print(f"== partition clock pins, from the die's clk_core pin at ({die_pin[0]:.0f}, {die_pin[1]:.0f}) um")
print(f"{'pin':16} {'depth':>5} " + " ".join(f"{corner + ' ns':>8}" for corner in args.corners)
      + f" {'wire um':>8} {'distance um':>11} {'ratio':>5} {'size 1-2 cells':>14}")
for pin, row in sorted(pin_rows[first].items()):
    wire = length["clk_core"]
    small = 0
    node = row["parent"]
    while node != "clk_core":
        cell = tree_by_output[node]
        wire += length[cell["net"]]
        small += 0 < size(cell["cell"]) <= 2
        node = cell["parent"]
    x, y = pin_places[pin.split("/")[0]]
    distance = abs(x - die_pin[0]) + abs(y - die_pin[1])
    arrivals = " ".join(f"{float(pin_rows[corner][pin]['mean_ns']):8.3f}" for corner in args.corners)
    print(f"{pin:16} {row['depth']:>5} {arrivals} {wire:8.0f} {distance:11.0f} {wire / distance:5.2f} {small:14}")

# Arrival at the sinks, and the partition's own insertion from its pin
print()
print("== clock arrival at the registers and SRAMs, min mean max (ns)")
print(f"{'corner':6} {'scope':8} {'sinks':>5} {'depth':>7} {'arrival':>20} {'from its pin':>20}")
for corner in args.corners:
    groups = collections.defaultdict(list)
    for row in sinks[corner]:
        if row["kind"] != "partition_pin":
            groups[row["scope"]].append(row)
    for scope, rows in sorted(groups.items()):
        times = [float(row["mean_ns"]) for row in rows]
        depths = [int(row["depth"]) for row in rows]
        inner = f"{'-':>20}"
        if scope != "top":
            origin = float(pin_rows[corner][f"{scope}/clk_core"]["mean_ns"])
            inner = f"{spread([time - origin for time in times]):>20}"
        print(f"{corner:6} {scope:8} {len(rows):5} {min(depths):3}-{max(depths):<3} {spread(times):>20} {inner}")

# Derate on the uncommon clock paths of the worst boundary paths
print()
print("== clock-path derate on the worst paths between the partitions and the top's registers")
print(f"{'corner':6} {'dir':3} {'part':7} {'check':5} {'slack':>7} {'common':>7} {'launch':>7} {'capture':>7} "
      f"{'credit':>7} {'derate':>7}  common pin")
for corner in args.corners:
    for row in derates[corner]:
        common = float(row["launch_nominal_ns"]) - float(row["launch_uncommon_ns"])
        print(f"{corner:6} {row['direction']:3} {row['partition']:7} {row['check']:5} {float(row['slack_ns']):7.3f} "
              f"{common:7.3f} {float(row['launch_uncommon_ns']):7.3f} {float(row['capture_uncommon_ns']):7.3f} "
              f"{float(row['reconvergence_ns']):7.3f} {float(row['derate_cost_ns']):7.3f}  {row['common_pin']}")
    for check in ("setup", "hold"):
        worst = min((row for row in derates[corner] if row["check"] == check),
                    key=lambda row: float(row["slack_ns"]))
        print(f"{corner} worst {check}: {float(worst['slack_ns']):.3f} ns, of which the derate on "
              f"{float(worst['launch_uncommon_ns']) + float(worst['capture_uncommon_ns']):.3f} ns of uncommon "
              f"clock path takes {float(worst['derate_cost_ns']) * 1000:.0f} ps "
              f"({worst['startpoint']} to {worst['endpoint']})")
print()
print("Times are the rising edge of clk_core at the pin, midway between the early and late arrivals. "
      "Common is the shared clock path up to the common pin, launch and capture the paths below it, "
      "credit the reconvergence credit there, all undrated.")
