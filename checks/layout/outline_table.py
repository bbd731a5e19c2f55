#!/usr/bin/env python3
"""Outline, pins and supply taps of hardened blocks, from their LEF views.

write: print the table of every block in the LEFs.
compare: hold the LEFs to a committed table and fail on any difference.
"""

import argparse
import sys

HEADER = ("macro", "kind", "name", "direction", "layer", "x1", "y1", "x2", "y2")


def fail(path, number, text):
    sys.exit(f"{path}:{number}: {text}")


def read_lef(path):
    """Rows of (macro, kind, name, direction, layer, x1, y1, x2, y2), coordinates as printed to 0.01 um."""
    rows = []
    macro = pin = layer = direction = use = None
    in_port = False
    seen_size = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro, seen_size = words[1], False
        elif macro is None:
            continue
        elif key == "SIZE" and pin is None:
            if len(words) < 4 or words[2] != "BY":
                fail(path, number, "unparsed SIZE line")
            rows.append((macro, "outline", macro, "-", "-", "0.00", "0.00",
                         f"{float(words[1]):.2f}", f"{float(words[3]):.2f}"))
            seen_size = True
        elif key == "PIN":
            pin, direction, use, layer = words[1], None, "SIGNAL", None
            ports = 0
        elif pin is not None and key == "DIRECTION":
            direction = words[1]
        elif pin is not None and key == "USE":
            use = words[1]
        elif pin is not None and key == "PORT":
            in_port, layer = True, None
            ports += 1
        elif in_port and key == "LAYER":
            layer = words[1]
        elif in_port and key == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if layer is None or len(values) != 4:
                fail(path, number, f"unparsed RECT of pin {pin}")
            kind = "tap" if use in ("POWER", "GROUND") else "pin"
            rows.append((macro, kind, pin, direction or "-", layer, *(f"{float(v):.2f}" for v in values)))
        elif in_port and key in ("POLYGON", "VIA", "PATH"):
            fail(path, number, f"{key} in a port of pin {pin} is not read")
        elif in_port and key == "END":
            in_port = False
        elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
            if ports == 0:
                fail(path, number, f"pin {pin} has no port")
            pin = None
        elif pin is None and key == "END" and len(words) > 1 and words[1] == macro:
            if not seen_size:
                fail(path, number, f"macro {macro} has no SIZE")
            macro = None
    if not rows:
        sys.exit(f"{path}: no macro read")
    return rows


def read_table(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = tuple(line.rstrip("\n").split("\t"))
        if fields == HEADER:
            continue
        if len(fields) != len(HEADER):
            fail(path, number, "unparsed table line")
        rows.append(fields)
    if not rows:
        sys.exit(f"{path}: empty table")
    return rows


def describe(row):
    macro, kind, name, direction, layer, *box = row
    if kind == "outline":
        return f"{macro} outline {box[2]} x {box[3]} um"
    return f"{macro} {kind} {name} ({direction}) {layer} at ({box[0]}, {box[1]}) - ({box[2]}, {box[3]})"


def compare(table, rows):
    expected = sorted(table)
    built = sorted(rows)
    macros = sorted({row[0] for row in expected})
    faults = []
    for macro in macros:
        want = [row for row in expected if row[0] == macro]
        have = [row for row in built if row[0] == macro]
        if not have:
            faults.append(f"{macro} is in no LEF given")
            continue
        missing = sorted(set(want) - set(have))
        extra = sorted(set(have) - set(want))
        for row in missing:
            moved = [other for other in extra if other[:5] == row[:5]]
            if moved:
                faults.append(f"{describe(row)} is now at ({', '.join(moved[0][5:])})")
                extra.remove(moved[0])
            else:
                faults.append(f"{describe(row)} is missing")
        for row in extra:
            faults.append(f"{describe(row)} is not in the table")
        print(f"{macro}: {len(want)} table rows, {len(have)} built, "
              f"{sum(1 for row in want if row[1] == 'pin')} pin shapes, "
              f"{sum(1 for row in want if row[1] == 'tap')} tap shapes")
    for macro in sorted({row[0] for row in built} - set(macros)):
        faults.append(f"{macro} is not in the table")
    return faults


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("action", choices=("write", "compare"))
parser.add_argument("--table", help="committed table, for compare")
parser.add_argument("--source", default="", help="what the LEFs are, for the table's first line")
parser.add_argument("lefs", nargs="+")
args = parser.parse_args()

rows = [row for path in args.lefs for row in read_lef(path)]
if args.action == "write":
    print(f"# Generated by checks/layout/outline_table.py from {args.source}; edit the generator, not this file.")
    print("\t".join(HEADER))
    for row in sorted(rows):
        print("\t".join(row))
else:
    if not args.table:
        sys.exit("compare needs --table")
    faults = compare(read_table(args.table), rows)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("Outline, pins and taps equal to the table")
