#!/usr/bin/env python3
"""Checks of one hand-off view."""

import argparse
import hashlib
import re
import sys
from pathlib import Path


class Fault(Exception):
    pass


def netlist_ports(netlist, top):
    """Signal ports of the top module as {bit name: direction}."""
    text = netlist.read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        raise Fault(f"{netlist} has no module {top}")
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module.group(0), re.M):
        if high:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise Fault(f"{netlist} declares no ports of {top}")
    return ports


def compare_ports(view, found, netlist, top):
    wanted = netlist_ports(netlist, top)
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise Fault(f"{view} lacks {len(missing)} of the netlist's {len(wanted)} ports, such as {', '.join(missing[:5])}")
    turned = sorted(name for name in wanted if found[name] not in (None, wanted[name]))
    if turned:
        raise Fault(f"{view} gives {len(turned)} ports another direction than the netlist, such as {turned[0]}")
    extra = sorted(set(found) - set(wanted))
    if extra:
        raise Fault(f"{view} has {len(extra)} ports that the netlist lacks, such as {extra[0]}")
    return len(wanted)


def check_gds(path, top, options):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise Fault(f"{path} has top cells {tops}, not {top} alone")
    return f"top cell {top}, {layout.cells()} cells"


def check_lef(path, top, options):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        raise Fault(f"{path} has no macro {top}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        pins[name] = direction.group(1).lower() if direction else None
    count = compare_ports(path, pins, options.netlist, top)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    return f"macro {top}, {count} signal pins, {size.group(1)} x {size.group(2)} um"


def check_lib(path, top, options):
    text = path.read_text()
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(top)}"?\s*\)\s*{{', text, re.M)
    if not cell:
        raise Fault(f"{path} has no cell {top}")
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*{\s*direction\s*:\s*(\w+)', text[cell.end():], re.M):
        pins[match.group(1)] = match.group(2)
    count = compare_ports(path, pins, options.netlist, top)
    arcs = len(re.findall(r"^\s*timing\s*\(\s*\)", text, re.M))
    return f"cell {top}, {count} signal pins, {arcs} timing groups"


def check_verilog(path, top, options):
    ports = netlist_ports(path, top)
    return f"module {top}, {len(ports)} signal port bits"


def check_spef(path, top, options):
    nets = 0
    with path.open() as spef:
        head = [next(spef, "") for _ in range(20)]
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
    if f'*DESIGN "{top}"\n' not in head:
        raise Fault(f"{path} is not the parasitics of {top}")
    unit = next((line.split()[1] for line in head if line.startswith("*C_UNIT")), None)
    if nets == 0:
        raise Fault(f"{path} holds no net")
    return f"design {top}, {nets} nets, capacitance unit {unit} PF"


def check_sdc(path, top, options):
    text = path.read_text()
    if not re.search(rf"\b{re.escape(top)}\b", text):
        raise Fault(f"{path} does not name {top}")
    installed = []
    for source in re.findall(r"^\s*source\s+(.+?)\s*$", text, re.M):
        # The sign-off's SDC procedures are sourced by their installed path,
        # which the receiving team must have; they are not handed off.
        if source.startswith("/"):
            if not Path(source).is_file():
                raise Fault(f"{path} sources {source}, which is not installed here")
            installed.append(source)
            continue
        name = Path(re.sub(r"^\[file join \[file dirname \[info script\]\]\s+(\S+)\]$", r"\1", source)).name
        if not (path.parent / name).is_file():
            raise Fault(f"{path} sources {name}, which is not beside it")
    needs = f", needs the installed {', '.join(installed)}" if installed else ""
    return f"names {top}, every sourced project file beside it{needs}"


def check_upf(path, top, options):
    text = path.read_text()
    if not re.search(rf"^\s*set_design_top\s+{re.escape(top)}\s*$", text, re.M):
        raise Fault(f"{path} does not set {top} as its design top")
    return f"design top {top}"


def check_manifest(path, top, options):
    lines = path.read_text().splitlines()
    if not lines or top not in lines[0]:
        raise Fault(f"{path} does not name {top}")
    if not any(re.match(r"^commit [0-9a-f]{40}\b", line) for line in lines):
        raise Fault(f"{path} names no commit")
    listed = set()
    for line in lines:
        match = re.match(r"^([0-9a-f]{64})\s+(\d+)\s+(\S+)$", line)
        if not match:
            continue
        digest, size, name = match.groups()
        view = path.parent / name
        if not view.is_file() or hashlib.sha256(view.read_bytes()).hexdigest() != digest:
            raise Fault(f"{path} lists {name}, whose content differs")
        listed.add(name)
    # The sessions' logs and reports stay beside the views, unlisted.
    present = {str(item.relative_to(path.parent)) for item in path.parent.rglob("*")
               if item.is_file() and item != path and item.relative_to(path.parent).parts[0] != "logs"}
    if present != listed:
        raise Fault(f"{path} misses {sorted(present - listed)} and lists absent {sorted(listed - present)}")
    return f"{len(listed)} views, each with its hash"


CHECKS = {"gds": check_gds, "lef": check_lef, "lib": check_lib, "verilog": check_verilog,
          "spef": check_spef, "sdc": check_sdc, "upf": check_upf, "manifest": check_manifest}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(CHECKS))
    parser.add_argument("view", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, help="netlist whose ports a LEF or Liberty view must have")
    options = parser.parse_args()
    try:
        if not options.view.is_file():
            raise Fault(f"{options.view} is missing")
        if options.view.stat().st_size == 0:
            raise Fault(f"{options.view} is empty")
        if options.kind in ("lef", "lib") and not options.netlist:
            raise Fault(f"a {options.kind} view is checked against a netlist: give --netlist")
        summary = CHECKS[options.kind](options.view, options.top, options)
    except Fault as fault:
        print(f"view check failed: {fault}", file=sys.stderr)
        return 1
    print(f"{options.view}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
