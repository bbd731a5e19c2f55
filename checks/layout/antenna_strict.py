#!/usr/bin/env python3
"""Derive the strict antenna deck from the kit's antenna.drc."""

import argparse
import re
import sys
from pathlib import Path

# The kit's deck marks a gate as protected when its net reaches a diffusion
# through any metal up to TopMetal2, and then applies the with-diode limits
# at every level. Here every level gets its own diode flag, taken with the
# connectivity built so far in the deck's layer loop, so a diode that only
# a higher metal joins gives no credit at the lower ones.
DIODE_LINE = re.compile(r"diode_presence = evaluate_nets\(gate, \{ 'd' => diode \}, "
                        r"\"put\('has_diode', area\(d\) > ([0-9.]+) \? 1 : 0\)\"\)")

LEVEL_FLAG = "value('#{step[:add] || ratio}_diode')"


def substitutions(kit_dir, diode_area):
    ratio_line = "\"put('#{ratio_name}', area(#{var}) / area)\""
    checks = [
        ("Ant.b", "ant_b_ratio", "== 0"),
        ("Ant.e", "ant_e_ratio", "== 1"),
        ("Ant.d", "ant_d_ratio", "== 0"),
        ("Ant.f", "ant_f_ratio", "== 1"),
    ]
    table = [
        ("rule values beside the kit",
         "  script_dir = File.expand_path(File.dirname(__FILE__))",
         f"  script_dir = '{kit_dir}'"),
        ("diffusion in each level's net",
         "    { var => eval(layer.to_s) },",
         "    { 'd' => diode, var => eval(layer.to_s) },"),
        ("diode flag at each level",
         ratio_line,
         ratio_line[:-1] + f"; put('#{{ratio_name}}_diode', area(d) > {diode_area} ? 1 : 0)\""),
    ]
    for rule, limit, state in checks:
        old = f"selected_if(\"(value('has_diode') {state} && value('#{{ratio}}') >= #{{{limit}}})\")"
        new = f"selected_if(\"({LEVEL_FLAG} {state} && value('#{{ratio}}') >= #{{{limit}}})\")"
        table.append((f"{rule} on the level's flag", old, new))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit_deck", type=Path)
    parser.add_argument("out_deck", type=Path)
    args = parser.parse_args()

    if not args.kit_deck.is_file():
        sys.exit(f"FAIL no kit deck at {args.kit_deck}")
    text = args.kit_deck.read_text()
    kit_dir = args.kit_deck.resolve().parent

    # Kit's diode threshold
    found = DIODE_LINE.findall(text)
    if len(found) != 1:
        sys.exit(f"FAIL the kit deck's diode flag matched {len(found)} times, expected exactly once")
    diode_area = found[0]

    # Substitutions
    failures = []
    for label, old, new in substitutions(kit_dir, diode_area):
        count = text.count(old)
        if count != 1:
            failures.append(f"FAIL {label}: matched {count} times, expected exactly once: {old}")
            continue
        text = text.replace(old, new)

    # The whole-net flag must be unused once every rule reads its level's flag.
    if "value('has_diode')" in text:
        failures.append("FAIL the whole-net diode flag is still read after the substitutions")
    if failures:
        print("\n".join(failures))
        sys.exit(f"FAIL {args.kit_deck} no longer matches, so the strict deck was not written")

    args.out_deck.parent.mkdir(parents=True, exist_ok=True)
    partial = args.out_deck.with_name(args.out_deck.name + ".partial")
    partial.write_text(text)
    partial.replace(args.out_deck)
    print(f"strict deck {args.out_deck} from {args.kit_deck} (diode credit from {diode_area} um2 per level)")


if __name__ == "__main__":
    main()
