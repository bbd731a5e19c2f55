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

Before the guard, the arcs of each mode's own model (written with that
mode's pins tied) join the view as parallel arcs wherever they differ
from the view's own, so that the view is as pessimistic as the worst mode.

Usage: guard_views.py LIBERTY GUARD_NS [MODE=MODE_LIBERTY ...] (rewrites LIBERTY in place)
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
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
# Two tables that differ by no more than this (ns) count as the same
SAME_NS = 5e-5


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
        body = re.sub(NUMBER, lambda number: f"{float(number.group()) + guard:.6g}", match.group(2))
        return match.group(1) + body + match.group(3)

    pattern = r"(\b(?:%s)\s*\([^)]*\)\s*\{\s*values\s*\()([^;]*)(\)\s*;)" % "|".join(tables)
    block = re.sub(pattern, shift_table, block)
    return block, moved


def timing_groups(text):
    """(start, end, pin, block) of every timing group, with the pin that holds it."""
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)]
    found = []
    for match in re.finditer(r"^[ \t]*timing\s*\(\s*\)\s*\{", text, re.MULTILINE):
        end = group_end(text, match.start())
        owners = [name for start, name in pins if start < match.start()]
        if not owners:
            raise SystemExit(f"timing group outside a pin at offset {match.start()}")
        found.append((match.start(), end, owners[-1], text[match.start():end]))
    return found


def templates(text):
    """{name: body} of the table templates, and the offset past the last one."""
    found = {}
    last = None
    for match in re.finditer(r"^[ \t]*lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text, re.MULTILINE):
        end = group_end(text, match.start())
        found[match.group(1)] = " ".join(text[text.index("{", match.start()) + 1:end - 1].split())
        last = end
    if last is None:
        raise SystemExit("no table template")
    return found, last


def group_shape(block):
    """The group without sdf_cond and numbers, the numbers, and the group's kind."""
    plain = re.sub(r"^[ \t]*sdf_cond\s*:.*\n", "", block, flags=re.MULTILINE)
    related = re.search(r'\brelated_pin\s*:\s*"?([^";]+)"?\s*;', plain)
    kind = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", plain)
    numbers = [float(number) for number in re.findall(NUMBER, plain)]
    shape = " ".join(re.sub(NUMBER, "#", plain).split())
    return (related.group(1) if related else "", kind.group(1) if kind else ""), shape, numbers


def merge_mode(text, mode, mode_text):
    """Add the mode model's arcs that differ from the view's own as parallel arcs."""
    view_templates, templates_end = templates(text)
    by_body = {body: name for name, body in view_templates.items()}
    mode_templates, _ = templates(mode_text)
    renamed = {}
    added = []
    for name, body in mode_templates.items():
        if body in by_body:
            renamed[name] = by_body[body]
        else:
            renamed[name] = f"{name}_{mode}"
            added.append(f"  lu_table_template({renamed[name]}) {{\n    {body}\n  }}\n")

    known = {}
    for _, _, pin, block in timing_groups(text):
        key, shape, numbers = group_shape(block)
        known.setdefault((pin,) + key, []).append((shape, numbers))
    pin_ends = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        brace = group_end(text, match.start()) - 1
        pin_ends[match.group(1)] = text.rindex("\n", 0, brace) + 1

    insertions = {}
    count = 0
    for _, _, pin, block in timing_groups(mode_text):
        key, _, _ = group_shape(block)
        if key[1] not in GUARDED:
            continue
        block = re.sub(r"(\b\w+\s*\(\s*)(\w+)(\s*\)\s*\{)",
                       lambda match: match.group(1) + renamed.get(match.group(2), match.group(2)) + match.group(3),
                       block)
        block = re.sub(r"^[ \t]*sdf_cond\s*:.*\n", "", block, flags=re.MULTILINE)
        _, shape, numbers = group_shape(block)
        same = any(shape == other_shape and len(numbers) == len(other_numbers)
                   and all(abs(a - b) <= SAME_NS for a, b in zip(numbers, other_numbers))
                   for other_shape, other_numbers in known.get((pin,) + key, []))
        if same:
            continue
        if pin not in pin_ends:
            raise SystemExit(f"the {mode} model has a pin {pin} that the view lacks")
        indent = re.match(r"[ \t]*", block).group()
        insertions.setdefault(pin_ends[pin], []).append(f"{indent}/* {mode} mode */\n{block}\n")
        count += 1

    pieces = []
    position = 0
    for offset in sorted(list(insertions) + [templates_end]):
        pieces.append(text[position:offset])
        if offset == templates_end:
            pieces.append("\n" + "".join(added))
        pieces.extend(insertions.get(offset, []))
        position = offset
    pieces.append(text[position:])
    return "".join(pieces), count


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    path, guard = sys.argv[1], float(sys.argv[2])
    modes = [argument.split("=", 1) for argument in sys.argv[3:]]
    if any(len(mode) != 2 for mode in modes):
        raise SystemExit(__doc__)
    if not 0 < guard < 0.1:
        raise SystemExit(f"a guard of {guard} ns is outside 0 to 0.1 ns")
    with open(path) as channel:
        text = channel.read()
    if MARK in text:
        raise SystemExit(f"{path} already has a guard band")

    merged = []
    for mode, mode_path in modes:
        with open(mode_path) as channel:
            text, count = merge_mode(text, mode, channel.read())
        merged.append(f"{count} {mode}")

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
    modes_note = f", arcs of the {', '.join(mode for mode, _ in modes)} mode models" if modes else ""
    header = (f"/* Written by the timer's timing model writer; {MARK} of {guard * 1000:g} ps"
              f"{modes_note} added by guard_views.py */\n")
    with open(path, "w") as channel:
        channel.write(header + "".join(pieces))
    print(f"{path}: {MARK} of {guard * 1000:g} ps on "
          + ", ".join(f"{count} {kind}" for kind, count in counts.items() if count)
          + (f"; mode arcs added: {', '.join(merged)}" if merged else ""))


if __name__ == "__main__":
    main()
