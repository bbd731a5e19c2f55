#!/usr/bin/env python3
"""Copy a SPEF with its capacitance and resistance units scaled for a corner."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--cap", type=float, required=True)
parser.add_argument("--res", type=float, required=True)
args = parser.parse_args()

scaled = {"C_UNIT": args.cap, "R_UNIT": args.res}
found = set()
with open(args.source) as source, open(args.target, "w") as target:
    for line in source:
        match = re.match(r"\*(C_UNIT|R_UNIT)\s+(\S+)\s+(\S+)", line)
        if match and match.group(1) not in found:
            unit = match.group(1)
            found.add(unit)
            line = f"*{unit} {float(match.group(2)) * scaled[unit]:g} {match.group(3)}\n"
        target.write(line)
        if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
            target.writelines(source)
            break

if found != set(scaled):
    sys.exit(f"{args.source}: no {' or '.join(sorted(set(scaled) - found))} line in the header")
