#!/usr/bin/env python3
"""Holds the placed ohp_port and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if match and not match.group(2).startswith("["):
                    settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(paths):
    """Size, class and pins of every macro: {name: {size, cls, pins: {pin: [(x0, y0, x1, y1)]}}}."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            cls = re.search(r"CLASS (\w+)", body)
            pins = {}
            outputs = set(pin.group(1) for pin in re.finditer(
                r"PIN (\S+)\s+DIRECTION OUTPUT", body))
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE SIGNAL" not in pin.group(2) and "USE CLOCK" not in pin.group(2) \
                        and "USE" in pin.group(2):
                    continue
                rects = [tuple(float(v) for v in r.split())
                         for r in re.findall(r"RECT ([\d.\- ]+) ;", pin.group(2))]
                pins[pin.group(1)] = rects
            macros[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "cls": cls.group(1) if cls else "",
                "pins": pins,
                "outputs": outputs,
            }
    return macros


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) \d+ ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path, row_height):
        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in
               re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = tuple(die)
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)",
                                 text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            x, y = float(x) / self.dbu, float(y) / self.dbu
            width = int(count_x) * float(step_x) / self.dbu
            self.rows.append((x, y, x + width, y + row_height * int(count_y)))
        parts = sections(text)
        self.components = {}
        for match in re.finditer(r"- (\S+) (\S+)(.*?);", parts.get("COMPONENTS", ""), re.S):
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", match.group(3))
            self.components[unescape(match.group(1))] = {
                "master": match.group(2),
                "location": (float(placed.group(2)) / self.dbu, float(placed.group(3)) / self.dbu)
                if placed else None,
                "orientation": placed.group(4) if placed else None,
            }
        self.pins = {}
        for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", parts.get("PINS", ""), re.S):
            body = match.group(3)
            layer = re.search(r"\+ LAYER (\S+)", body)
            placed = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", body)
            self.pins[unescape(match.group(1))] = {
                "net": unescape(match.group(2)),
                "special": "+ SPECIAL" in body,
                "input": "+ DIRECTION INPUT" in body,
                "layer": layer.group(1) if layer else None,
                "location": (float(placed.group(2)) / self.dbu, float(placed.group(3)) / self.dbu)
                if placed else None,
            }
        self.nets = {}
        for match in re.finditer(r"- (\S+)((?:\s*\( [^)]* \))*)", parts.get("NETS", "")):
            members = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
            self.nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in members]
        self.pin_net = {}
        for net, members in self.nets.items():
            for member in members:
                self.pin_net[member] = net


def box_of(design, macros, name):
    component = design.components[name]
    width, height = macros[component["master"]]["size"]
    if ORIENTATIONS.get(component["orientation"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_side(macro, orientation):
    """Edge of the placed macro that holds all its signal pins, or None."""
    width, height = macro["size"]
    edges = set()
    for rects in macro["pins"].values():
        for x0, y0, x1, y1 in rects:
            turn = ORIENTATIONS.get(orientation, "R0")
            if turn in ("MX", "R180"):
                y0, y1 = height - y1, height - y0
            if turn in ("MY", "R180"):
                x0, x1 = width - x1, width - x0
            if turn not in ("R0", "MX", "MY", "R180"):
                return None
            if y0 <= 1e-6:
                edges.add("south")
            elif y1 >= height - 1e-6:
                edges.add("north")
            elif x0 <= 1e-6:
                edges.add("west")
            elif x1 >= width - 1e-6:
                edges.add("east")
            else:
                edges.add("inside")
    return edges.pop() if len(edges) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF after the scan swap")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="flow Tcl files with set lines")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lefs(args.lef)
    faults = []
    results = []

    def expect(condition, text):
        (results if condition else faults).append(text)

    # Settings
    target = float(settings["target_utilization"])
    expect(abs(target - 0.52) < 1e-9, f"target utilization setting {target}")
    layers = settings.get("signal_layers", "").split()
    expect(layers == ["Metal1", "Metal5"], f"signal layers {'-'.join(layers)}")
    chains = int(settings["scan_chains"])
    expect(chains == 2, f"scan chains setting {chains}")
    halo_side = float(settings["halo_side"])
    halo_pin_side = float(settings["halo_pin_side"])
    expect(halo_side > 0 and halo_pin_side > 0, f"halos {halo_side} um, {halo_pin_side} um on the pin side")

    # Utilization at the start
    row_height = float(settings["row_height"])
    start = Design(args.start, row_height)
    core = (min(r[0] for r in start.rows), min(r[1] for r in start.rows),
            max(r[2] for r in start.rows), max(r[3] for r in start.rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in start.components.values():
        width, height = macros[component["master"]]["size"]
        area += width * height
    utilization = area / core_area
    expect(abs(utilization - 0.52) <= 0.01, f"utilization at the start {100 * utilization:.1f}%")

    placed = Design(args.placed, row_height)
    die = placed.die
    blocks = sorted(name for name, c in placed.components.items()
                    if macros[c["master"]]["cls"].startswith("BLOCK"))
    expect(len(blocks) == 2, f"{len(blocks)} SRAMs")

    # SRAMs: north corners, pins facing south, keep-outs free of rows and cells
    boxes = {name: box_of(placed, macros, name) for name in blocks}
    for name in blocks:
        box = boxes[name]
        component = placed.components[name]
        corner = "west" if box[0] - core[0] < 1.0 else "east" if core[2] - box[2] < 1.0 else None
        expect(corner is not None and core[3] - box[3] < row_height,
               f"{name} in the {corner or 'wrong'} north corner")
        side = pin_side(macros[component["master"]], component["orientation"])
        expect(side == "south", f"{name} ({component['orientation']}) pins face {side}")
        keepout = (box[0] - halo_side, box[1] - halo_pin_side, box[2] + halo_side, box[3])
        rows = [row for row in placed.rows if overlaps(row, keepout)]
        expect(not rows, f"{name} keep-out holds {len(rows)} rows")
        intruders = [other for other, c in placed.components.items()
                     if other not in blocks and c["location"] is not None
                     and overlaps(box_of(placed, macros, other), keepout)]
        expect(not intruders, f"{name} keep-out holds {len(intruders)} cells")
    if len(blocks) == 2:
        expect(not overlaps(boxes[blocks[0]], boxes[blocks[1]]), "SRAMs apart")

    # Framer region: one box on the core's south edge at the centre, holding
    # every framer register and its logic, and filled at least as densely as
    # the rows outside it
    patterns = settings["framer_registers"].split()
    with open(args.placed) as handle:
        placed_sections = sections(handle.read())
    region_text = placed_sections.get("REGIONS", "")
    boxes_found = re.findall(r"-\s+framer((?:\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)", region_text)
    region = None
    if boxes_found:
        corners = [float(v) / placed.dbu for v in re.findall(r"-?\d+", boxes_found[0])]
        if len(corners) == 4:
            region = tuple(corners)
    expect(region is not None, "framer region with a single box")
    if region is not None:
        middle = (region[0] + region[2]) / 2
        site_width = float(settings["site_width"])
        expect(abs(region[1] - core[1]) < 1e-3 and abs(middle - (core[0] + core[2]) / 2) <= site_width,
               f"framer region {region[2] - region[0]:.1f} x {region[3] - region[1]:.1f} um at the south centre")
        group_text = placed_sections.get("GROUPS", "")
        group = re.search(r"-\s+framer\s+(.*?)\+\s*REGION\s+framer", group_text, re.S)
        members = set(unescape(name) for name in group.group(1).split()) if group else set()

        def is_register(name):
            pins = macros[placed.components[name]["master"]]["pins"]
            return "CLK" in pins and "GCLK" not in pins

        framer_registers = {name for name in placed.components
                            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) and is_register(name)}
        logic = {name for name in members if name in placed.components and not is_register(name)}
        expect(framer_registers and framer_registers <= members,
               f"framer group holds {len(framer_registers & members)} of {len(framer_registers)} framer registers")
        expect(len(logic) > 0, f"framer group holds {len(logic)} logic cells")

        def inside(box):
            return (region[0] - 1e-3 <= box[0] and box[2] <= region[2] + 1e-3
                    and region[1] - 1e-3 <= box[1] and box[3] <= region[3] + 1e-3)

        outside = [name for name in members
                   if name in placed.components and not inside(box_of(placed, macros, name))]
        expect(not outside, f"{len(outside)} framer cells outside the region")

        def cell_area(names):
            total = 0.0
            for name in names:
                master = macros[placed.components[name]["master"]]
                if not master["cls"].startswith("BLOCK"):
                    total += master["size"][0] * master["size"][1]
            return total

        region_area = (region[2] - region[0]) * (region[3] - region[1])
        row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in placed.rows)
        inside_fill = cell_area(members & set(placed.components)) / region_area
        outside_fill = cell_area(set(placed.components) - members) / (row_area - region_area)
        expect(inside_fill >= outside_fill,
               f"framer region {100 * inside_fill:.1f}% full, rows outside it {100 * outside_fill:.1f}%")

    # Pins
    west_end = max(boxes[n][2] for n in blocks if boxes[n][0] < (die[0] + die[2]) / 2)
    east_end = min(boxes[n][0] for n in blocks if boxes[n][0] >= (die[0] + die[2]) / 2)
    misplaced = []
    for name, pin in sorted(placed.pins.items()):
        if pin["special"]:
            expect(pin["layer"] == "TopMetal1", f"supply pin {name} on {pin['layer']}")
            continue
        if pin["location"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        if not re.match(r"Metal[1-5]$", pin["layer"] or ""):
            misplaced.append(f"{name} on {pin['layer']}")
        if name.startswith("rx_"):
            third = (die[2] - die[0]) / 3
            if y > die[1] + 1.0 or not die[0] + third <= x <= die[2] - third:
                misplaced.append(f"{name} not at the south centre ({x:.1f}, {y:.1f})")
        elif y < die[3] - 1.0 or not west_end + halo_side <= x <= east_end - halo_side:
            misplaced.append(f"{name} not on the north edge between the SRAMs ({x:.1f}, {y:.1f})")
    expect(not misplaced, f"pin sides ({len(placed.pins)} pins)")
    faults.extend(misplaced)

    # Scan chains, traced back from each scan data pin through buffers
    masters_with = {name for name, m in macros.items() if "SCD" in m["pins"]}
    buffers = {name for name in macros if re.match(r"sg13g2_(buf|dlygate)", name)}
    registers = {name for name, c in placed.components.items() if c["master"] in masters_with}

    def source_of(member):
        net = placed.pin_net.get(member)
        while net is not None:
            drivers = [(inst, pin) for inst, pin in placed.nets[net]
                       if (inst == "PIN" and placed.pins[pin]["input"])
                       or (inst != "PIN" and pin in macros[placed.components[inst]["master"]]["outputs"])]
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            if inst == "PIN" or inst in registers:
                return drivers[0]
            if placed.components[inst]["master"] not in buffers:
                return drivers[0]
            net = placed.pin_net.get((inst, "A"))
        return None

    following = {}
    for register in registers:
        source = source_of((register, "SCD"))
        if source is None:
            faults.append(f"{register} has no single scan source")
            continue
        if source in following:
            faults.append(f"{source[0]} feeds two scan data pins")
        following[source] = register
    reached = set()
    for chain in range(chains):
        order = []
        member = ("PIN", f"scan_in[{chain}]")
        while member in following:
            register = following[member]
            if register in reached:
                break
            reached.add(register)
            order.append(register)
            member = (register, "Q")
        end = source_of(("PIN", f"scan_out[{chain}]"))
        expect(order and end == (order[-1], "Q"),
               f"chain {chain}: scan_in[{chain}] to scan_out[{chain}], {len(order)} registers")
        if order and re.search(r"(^|[./])meta(\[\d+\])?(\$|$)", order[-1]):
            faults.append(f"chain {chain} ends on a synchronizer's first stage {order[-1]}")
    missing = registers - reached
    expect(not missing, f"registers on the chains {len(reached)} of {len(registers)}")
    # Spare flops come after the stitch and stay off the chains
    plain = {name for name, c in placed.components.items()
             if {"CLK", "D"} <= set(macros[c["master"]]["pins"]) and c["master"] not in masters_with}
    stray = sorted(name for name in plain if not name.startswith("spare_"))
    expect(not stray, f"flops without scan are spares ({len(plain)}) {stray[:5] or ''}")
    extra = [p for p in placed.pins if re.match(r"scan_(in|out)\[(\d+)\]", p)
             and int(re.search(r"\d+", p).group()) >= chains]
    expect(not extra, f"no scan ports beyond {chains} chains {extra or ''}")

    for line in results:
        print(f"pass  {line}")
    for line in faults:
        print(f"FAIL  {line}")
    print(f"{len(results)} passed, {len(faults)} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
