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


# A plain SDC holds SDC commands alone, with object queries in brackets
# and every name in braces, as write_sdc gives it.
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_area", "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow",
    "set_max_transition", "set_min_delay", "set_min_pulse_width", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_port_fanout_number", "set_propagated_clock",
    "set_resistance", "set_sense", "set_timing_derate", "set_units", "set_wire_load_mode", "set_wire_load_model",
}
SDC_QUERIES = {"all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells",
               "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "list"}


def check_sdc(path, top, options):
    text = re.sub(r"\\\n", " ", path.read_text())
    commands = {}
    for number, line in enumerate(text.splitlines(), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        # Names in braces are taken literally, so they are left out first.
        bare = line
        while True:
            stripped = re.sub(r"\{[^{}]*\}", "{}", bare)
            if stripped == bare:
                break
            bare = stripped
        command = bare.split()[0]
        if command not in SDC_COMMANDS:
            raise Fault(f"{path}:{number} runs {command}, which is no SDC command")
        if "$" in bare:
            raise Fault(f"{path}:{number} reads a variable: {line.strip()[:80]}")
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in SDC_QUERIES:
                raise Fault(f"{path}:{number} calls {query}, which is no SDC query")
        commands[command] = commands.get(command, 0) + 1
    if not re.search(rf"^current_design\s+{re.escape(top)}\s*$", text, re.M):
        raise Fault(f"{path} does not set {top} as its current design")
    if not commands.get("create_clock"):
        raise Fault(f"{path} creates no clock")
    clocks = commands['create_clock']
    return (f"plain SDC of {top}, {clocks} clock{'s' if clocks != 1 else ''}, "
            f"{commands.get('set_input_delay', 0)} input and {commands.get('set_output_delay', 0)} output delays")


def def_figures(path, top):
    """Design name, component and net counts and the signal pins of a DEF."""
    figures = {}
    pins = {}
    section = None
    with path.open() as design:
        for line in design:
            if line.startswith("DESIGN "):
                figures["design"] = line.split()[1]
            match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) (\d+) ;", line)
            if match:
                section = match.group(1)
                figures[section] = int(match.group(2))
            elif line.startswith("END "):
                section = None
            elif section == "PINS" and line.lstrip().startswith("- "):
                name = line.split()[1]
                use = re.search(r"\+ USE (\w+)", line)
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                if not (use and use.group(1) in ("POWER", "GROUND")):
                    pins[name.replace("\\", "")] = direction.group(1).lower() if direction else None
    if figures.get("design") != top:
        raise Fault(f"{path} is the layout of {figures.get('design')}, not {top}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in figures:
            raise Fault(f"{path} has no {section} section")
    return figures, pins


def check_def(path, top, options):
    figures, pins = def_figures(path, top)
    count = compare_ports(path, pins, options.netlist, top)
    return f"design {top}, {figures['COMPONENTS']} components, {figures['NETS']} nets, {count} signal pins"


# The database is binary: a layout session writes its figures into a
# summary, which must agree with the DEF of the same stage.
def check_odb(path, top, options):
    if not options.summary or not options.layout:
        raise Fault(f"a database is checked against its session summary and DEF: give --summary and --layout")
    summary = {}
    for line in options.summary.read_text().splitlines():
        key, _, value = line.partition(" ")
        summary[key] = value
    figures, _ = def_figures(options.layout, top)
    wanted = {"design": top, "instances": str(figures["COMPONENTS"]), "pins": str(figures["PINS"]),
              "nets": str(figures["NETS"])}
    for key, value in wanted.items():
        if summary.get(key) != value:
            raise Fault(f"{path} reads as {key} {summary.get(key)}, its DEF has {value}")
    return f"design {top}, {summary['instances']} instances and {summary['nets']} nets, as in {options.layout.name}"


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
          "spef": check_spef, "sdc": check_sdc, "upf": check_upf, "manifest": check_manifest,
          "def": check_def, "odb": check_odb}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(CHECKS))
    parser.add_argument("view", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, help="netlist whose ports a LEF, Liberty or DEF view must have")
    parser.add_argument("--summary", type=Path, help="a layout session's figures of a database")
    parser.add_argument("--layout", type=Path, help="DEF of the same stage as a database")
    options = parser.parse_args()
    try:
        if not options.view.is_file():
            raise Fault(f"{options.view} is missing")
        if options.view.stat().st_size == 0:
            raise Fault(f"{options.view} is empty")
        if options.kind in ("lef", "lib", "def") and not options.netlist:
            raise Fault(f"a {options.kind} view is checked against a netlist: give --netlist")
        summary = CHECKS[options.kind](options.view, options.top, options)
    except Fault as fault:
        print(f"view check failed: {fault}", file=sys.stderr)
        return 1
    print(f"{options.view}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
