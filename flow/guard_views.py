#!/usr/bin/env python3
"""Add a guard band to a partition's timing view.

The timing model's output arcs take the output slew from the driving
cell's own table, so the wire between that cell and the partition's pin
is left out; against flat timing, without a guard, the views of the
closure layouts came out up to 2.0 ps optimistic on setup at the slow
corner (check-views-timing), and hold matched flat timing to its 0.1 ps
resolution on some pins. A Liberty table serves late and early paths
alike, so the guard is written as parallel arcs moved in the pessimistic
direction: each clock-to-output arc gets a copy later and a copy earlier
by the guard, and each setup and hold check a copy larger by it. The
timer takes the latest of parallel arcs for late paths and the earliest
for early ones, and every check arc, so setup reads the late copy and
hold the early one. Output slews are those of the original arcs.

Usage: guard_views.py LIBERTY GUARD_NS (rewrites LIBERTY in place)
"""

import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
# timing_type -> tables that the guard moves, and the signs of the copies
GUARDED = {
    "rising_edge": (DELAY_TABLES, (+1, -1)),
    "falling_edge": (DELAY_TABLES, (+1, -1)),
    "setup_rising": (CHECK_TABLES, (+1,)),
    "setup_falling": (CHECK_TABLES, (+1,)),
    "hold_rising": (CHECK_TABLES, (+1,)),
    "hold_falling": (CHECK_TABLES, (+1,)),
}
COPY_NOTE = {(DELAY_TABLES, +1): "later, for late paths", (DELAY_TABLES, -1): "earlier, for early paths"}
MARK = "guard band"


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit(f"unbalanced group at offset {start}")


def shift_values(block, tables, guard):
    """Add guard to every number of the named tables' values."""
    moved = 0

    def shift_table(match):
        nonlocal moved
        moved += 1
        body = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                      lambda number: f"{float(number.group()) + guard:.6g}", match.group(2))
        return match.group(1) + body + match.group(3)

    pattern = r"(\b(?:%s)\s*\([^)]*\)\s*\{\s*values\s*\()([^;]*)(\)\s*;)" % "|".join(tables)
    block = re.sub(pattern, shift_table, block)
    return block, moved


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    path, guard = sys.argv[1], float(sys.argv[2])
    if not 0 < guard < 0.1:
        raise SystemExit(f"a guard of {guard} ns is outside 0 to 0.1 ns")
    with open(path) as channel:
        text = channel.read()
    if MARK in text:
        raise SystemExit(f"{path} already has a guard band")

    pieces = []
    position = 0
    counts = {kind: 0 for kind in GUARDED}
    for match in re.finditer(r"^[ \t]*timing\s*\(\s*\)\s*\{", text, re.MULTILINE):
        if match.start() < position:
            raise SystemExit(f"nested timing group at offset {match.start()}")
        end = group_end(text, match.start())
        block = text[match.start():end]
        kind = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", block)
        if kind is None:
            raise SystemExit(f"timing group without a timing_type at offset {match.start()}")
        pieces.append(text[position:end])
        position = end
        if kind.group(1) not in GUARDED:
            continue
        tables, signs = GUARDED[kind.group(1)]
        plain = re.sub(r"^[ \t]*sdf_cond\s*:.*\n", "", block, flags=re.MULTILINE)
        indent = re.match(r"[ \t]*", block).group()
        for sign in signs:
            copy, moved = shift_values(plain, tables, sign * guard)
            if moved == 0:
                raise SystemExit(f"{kind.group(1)} group at offset {match.start()} has no "
                                 f"{' or '.join(tables)} table")
            note = COPY_NOTE.get((tables, sign), "larger")
            pieces.append(f"\n{indent}/* {MARK}: {guard * 1000:g} ps {note} */\n{copy}")
        counts[kind.group(1)] += 1
    pieces.append(text[position:])

    for kinds in (("rising_edge", "falling_edge"), ("setup_rising", "setup_falling"),
                  ("hold_rising", "hold_falling")):
        if sum(counts[kind] for kind in kinds) == 0:
            raise SystemExit(f"{path}: no {' or '.join(kinds)} arc to guard ({counts})")
    header = (f"/* Written by the timer's timing model writer; {MARK} of {guard * 1000:g} ps "
              f"added by guard_views.py */\n")
    with open(path, "w") as channel:
        channel.write(header + "".join(pieces))
    print(f"{path}: {MARK} of {guard * 1000:g} ps on "
          + ", ".join(f"{count} {kind}" for kind, count in counts.items() if count))


if __name__ == "__main__":
    main()
