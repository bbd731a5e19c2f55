#!/usr/bin/env python3
"""Breaks the sign-off's power of both levels down by group, unit and clock gate.

Every instance of the sign-off's per-instance table is given a role from its
cell and its place in the netlist (register, clock gate, clock tree cell,
logic, SRAM, partition, physical or spare cell) and a unit. Registers take the unit
of their hierarchical name, logic cells that of the registers their fan-out
reaches first, and clock tree cells and gates that of the registers they
clock. The script fails where the groups miss the sign-off's total by more
than 0.5% or where an instance or pin cannot be placed.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

TOLERANCE = 0.005

# Units of each level, first match wins
PORT_UNITS = [
    ("receive register and LOS", r"u_rx_path\.u_los\.|u_rx_path\.[^.]+$"),
    ("framer", r"u_rx_path\.u_framer\."),
    ("B1", r"u_rx_path\.u_b1_check\."),
    ("descrambler", r"u_rx_path\.u_descrambler\."),
    ("B2 and REI-L", r"u_rx_path\.u_b2_check\."),
    ("overhead bytes", r"u_rx_path\.u_overhead\."),
    ("pointer capture and lanes", r"u_pointer\.g_lane\[|u_pointer\.[^.]+$"),
    ("merge", r"u_pointer\.u_merge\."),
    ("DCC and its SRAMs", r"u_dcc\.|u_line_sram\.|u_section_sram\."),
    ("port counters and events", r"u_counters\.|u_events\."),
    ("port registers", r"u_regs\."),
    ("output registers", r"[^.]+$"),
    ("BIST", r"u_bist\."),
]

TOP_UNITS = [
    ("bus pipeline", r"u_bus_pipe\."),
    ("APS", r"u_aps\."),
    ("BER monitors", r"g_ber\[\d+\]\.u_ber_monitor\."),
    ("counter SRAM and engine", r"u_pm_counters\."),
    ("event log SRAM and engine", r"u_event_log\."),
    ("APB slave registers", r"u_regs\."),
    ("APB bridge and reset synchronizers", r"u_apb_bridge\.|u_apb_reset_sync\.|u_core_reset_sync\."),
    ("BIST", r"u_mbist_ctrl\.|u_march_log\.|u_march_counters\."),
    ("capture registers", r"cap_[^.]+$"),
    ("other top-level registers", r"[^.]+$"),
]

# Remainders for what has no register of its own level below it
TO_PARTITIONS = "logic into the partitions"
TO_OUTPUTS = "logic into output ports"
UNLOADED = "unloaded logic"
PHYSICAL = "physical cells"
CLOCK_TO_PARTITIONS = "clock to the partitions"
SPARES = "spare cells"
SPARE_PREFIX = "spare_"

ROLES = ("register", "gate", "tree", "logic", "sram", "partition", "physical", "spare")


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


# Liberty

def read_liberty(path, cells):
    """Adds each cell's pins (direction, clock), its kind and its function."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*)\s*;?'
                       r'|(\})|\w+\s*\([^)]*\)\s*;?)')
    stack = []
    cell = None
    position = 0
    while text[position:].strip():
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}: unparsed Liberty near line {line}")
        position = match.end()
        group, argument, attribute, value, close = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "kind": "logic", "file": str(path)}
                cells[name] = cell
            elif group in ("pin", "bus") and len(stack) == 3 and cell is not None:
                cell["pins"][name] = {"direction": None, "clock": False, "function": None}
            elif group in ("ff", "latch") and len(stack) == 3 and cell is not None:
                cell["kind"] = "register"
        elif attribute:
            value = value.strip().strip('"')
            if cell is None or len(stack) < 2:
                continue
            if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell["kind"] = "gate"
            if len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                pin = cell["pins"][stack[2][1]]
                if attribute == "direction":
                    pin["direction"] = value
                elif attribute == "clock" and value == "true":
                    pin["clock"] = True
                elif attribute == "function":
                    pin["function"] = value
        elif close:
            if not stack:
                fail(f"{path}: unbalanced braces")
            if len(stack) == 2:
                cell = None
            stack.pop()
    if stack:
        fail(f"{path}: {len(stack)} groups left open")


def is_buffer(cell):
    """A single-input cell whose output is its input or its complement"""
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0]["function"]:
        return False
    function = outputs[0]["function"].replace(" ", "")
    return function in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})", f"!({inputs[0]})", f"{inputs[0]}'")


# Netlist

def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    names = []
    for part in re.findall(r"\\\S+|[^\s,]+", expression):
        if re.match(r"\d+'[bhd]", part):
            continue
        names.append(part.lstrip("\\"))
    return names


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"^\s*module\s+(\S+)\s*\(", text, re.M)
    if not module:
        fail(f"{path}: no module")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if width:
                high, low = (int(x) for x in width.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)")
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net_names(expression) for pin, expression in connection.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if re.search(r"^\s*assign\s", text, re.M):
        fail(f"{path}: assign statements are not handled")
    return module.group(1), ports, instances


# Sign-off data

def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(x) * 1e3 for x in fields[2:6])
            except ValueError:
                fail(f"{path}:{number}: not a number")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} twice")
            rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage}
    return rows


def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.startswith("set "):
            continue
        match = line_pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed activity line")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_report(path):
    figures = json.loads(Path(path).read_text()).get("figures", {})
    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return {name: float(figures[name]) for name in names}


def read_flow_report(path):
    groups = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = [float(x) * 1e3 for x in fields[1:5]]
    if "Total" not in groups:
        fail(f"{path}: no Total line")
    return groups


# One level

class Level:
    def __init__(self, name, netlist, rows, activity, cells, kit_file, units, partition_cell):
        self.name = name
        self.kit_file = kit_file
        self.gate_share = {}
        self.rows = rows
        self.activity = activity
        self.cells = cells
        self.unit_rules = [(label, re.compile(pattern)) for label, pattern in units]
        module, self.ports, self.instances = read_netlist(netlist)
        if module != name:
            fail(f"{netlist}: module {module}, not {name}")
        self.partition_cell = partition_cell
        self.check_instances()
        self.connect()
        self.classify()
        self.trace_clocks()
        self.assign_logic()

    def check_instances(self):
        netlist_names = set(self.instances)
        table_names = set(self.rows)
        for name in sorted(table_names - netlist_names)[:5]:
            print(f"FAIL {self.name}: {name} is in the power table but not in the netlist", file=sys.stderr)
        for name in sorted(netlist_names - table_names)[:5]:
            print(f"FAIL {self.name}: {name} is in the netlist but not in the power table", file=sys.stderr)
        if netlist_names != table_names:
            fail(f"{self.name}: {len(table_names - netlist_names)} instances only in the power table, "
                 f"{len(netlist_names - table_names)} only in the netlist")
        for name, (cell, _) in self.instances.items():
            if self.rows[name]["cell"] != cell:
                fail(f"{self.name}: {name} is {cell} in the netlist, {self.rows[name]['cell']} in the power table")
            if cell not in self.cells:
                fail(f"{self.name}: no Liberty for {cell} ({name})")

    def unit_of(self, name):
        for label, pattern in self.unit_rules:
            if pattern.match(name):
                return label
        fail(f"{self.name}: {name} matches no unit")

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            elif direction == "output":
                self.loads[port].append(("port", port))
        for name, (cell, pins) in self.instances.items():
            library = self.cells[cell]["pins"]
            for pin, nets in pins.items():
                if pin not in library or library[pin]["direction"] is None:
                    fail(f"{self.name}: {cell} has no pin {pin} with a direction ({name})")
                direction = library[pin]["direction"]
                for net in nets:
                    if direction == "output":
                        if net in self.driver:
                            fail(f"{self.name}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    elif direction == "input":
                        self.loads[net].append((name, pin))
                    else:
                        fail(f"{self.name}: {cell} pin {pin} is {direction}")

    def outputs(self, name):
        cell, pins = self.instances[name]
        library = self.cells[cell]["pins"]
        return [net for pin, nets in pins.items() if library[pin]["direction"] == "output" for net in nets]

    def classify(self):
        self.role = {}
        for name, (cell, pins) in self.instances.items():
            library = self.cells[cell]
            if name.startswith(SPARE_PREFIX):
                role = "spare"
            elif cell == self.partition_cell:
                role = "partition"
            elif library["file"] != self.kit_file:
                role = "sram"
            elif library["kind"] in ("register", "gate"):
                role = library["kind"]
            elif not self.outputs(name):
                role = "physical"
            else:
                role = "logic"
            self.role[name] = role

    def trace_clocks(self):
        """Marks the clock tree from every input port whose buffers reach a
        register's clock pin, and collects each gate's registers."""
        self.clocks = []
        self.clock_of = {}
        self.gate_of = {}
        self.parent_gate = {}
        self.sinks = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction != "input":
                continue
            tree, sinks = self.walk_tree(port)
            if any(self.role[inst] == "register" and self.cells[self.instances[inst][0]]["pins"][pin]["clock"]
                   for inst, pin in sinks):
                self.clocks.append(port)
                self.mark_tree(port, port, None)
        if not self.clocks:
            fail(f"{self.name}: no clock port found")
        for name, role in self.role.items():
            if role == "register" and name not in self.clock_of:
                fail(f"{self.name}: register {name} has no clock from a port")

    def walk_tree(self, net):
        tree, sinks, nets = [], [], [net]
        while nets:
            current = nets.pop()
            for inst, pin in self.loads[current]:
                if inst == "port":
                    continue
                if self.role[inst] == "logic" and is_buffer(self.cells[self.instances[inst][0]]):
                    tree.append(inst)
                    nets.extend(self.outputs(inst))
                else:
                    sinks.append((inst, pin))
        return tree, sinks

    def mark_tree(self, net, clock, gate):
        tree, sinks = self.walk_tree(net)
        root = gate if gate else ("clock", clock)
        for inst in tree:
            self.role[inst] = "tree"
            self.clock_of[inst] = clock
            self.gate_of[inst] = gate
        for inst, pin in sinks:
            role = self.role[inst]
            self.sinks[root].append((inst, pin))
            if role == "gate" and self.cells[self.instances[inst][0]]["pins"][pin]["clock"]:
                self.clock_of[inst] = clock
                self.parent_gate[inst] = gate
                self.mark_tree(self.outputs(inst)[0], clock, inst)
            elif role == "register" and self.cells[self.instances[inst][0]]["pins"][pin]["clock"]:
                self.clock_of[inst] = clock
                self.gate_of[inst] = gate

    def sink_units(self, inst, pin):
        """Unit shares that one clock sink stands for"""
        role = self.role[inst]
        if role == "gate" and self.cells[self.instances[inst][0]]["pins"][pin]["clock"]:
            return self.gate_units(inst)
        if role in ("register", "sram"):
            return {self.unit_of(inst): 1.0}
        if role == "partition":
            return {CLOCK_TO_PARTITIONS: 1.0}
        if role == "physical":
            return {}
        fail(f"{self.name}: the clock reaches {inst}/{pin}, a {role} cell")

    def gate_units(self, gate):
        if gate not in self.gate_share:
            counts = collections.Counter(self.unit_of(r) for r in self.gate_registers(gate, nested=True))
            total = sum(counts.values())
            if total == 0:
                fail(f"{self.name}: clock gate {gate} clocks no register")
            self.gate_share[gate] = {unit: count / total for unit, count in counts.items()}
        return self.gate_share[gate]

    def gate_registers(self, gate, nested):
        registers = []
        for inst, pin in self.sinks[gate]:
            if self.role[inst] == "register":
                registers.append(inst)
            elif nested and self.role[inst] == "gate":
                registers.extend(self.gate_registers(inst, nested))
        return registers

    def tree_units(self):
        """Each tree cell and gate split over units by the clock sinks below it,
        a gate counting as one sink with its registers' units"""
        shares = {}

        def below(inst):
            if inst in shares:
                return shares[inst]
            total = collections.Counter()
            for net in self.outputs(inst):
                for load, pin in self.loads[net]:
                    if load == "port":
                        total[TO_OUTPUTS] += 1.0
                    elif self.role[load] == "tree":
                        for unit, share in below(load).items():
                            total[unit] += share
                    else:
                        for unit, share in self.sink_units(load, pin).items():
                            total[unit] += share
            shares[inst] = total
            return total

        result = {}
        for inst, role in self.role.items():
            if role == "tree":
                total = below(inst)
            elif role == "gate":
                total = collections.Counter(self.gate_units(inst))
            else:
                continue
            weight = sum(total.values())
            if weight == 0:
                fail(f"{self.name}: clock cell {inst} drives no sink")
            result[inst] = {unit: share / weight for unit, share in total.items()}
        return result

    def assign_logic(self):
        """Each logic cell goes to the units of the first registers, SRAMs or
        gates its output reaches, in equal shares."""
        reach = {}
        sys.setrecursionlimit(max(10000, 4 * len(self.instances)))

        def cone(inst):
            if inst in reach:
                if reach[inst] is None:
                    fail(f"{self.name}: combinational loop through {inst}")
                return reach[inst]
            reach[inst] = None
            units = set()
            for net in self.outputs(inst):
                for load, pin in self.loads[net]:
                    if load == "port":
                        units.add(TO_OUTPUTS)
                        continue
                    role = self.role[load]
                    if role == "logic":
                        units |= cone(load)
                    elif role in ("register", "sram"):
                        units.add(self.unit_of(load))
                    elif role == "gate":
                        units |= set(self.gate_units(load))
                    elif role == "tree":
                        units |= set(self.tree_share[load])
                    elif role == "partition":
                        units.add(TO_PARTITIONS)
            reach[inst] = frozenset(units)
            return reach[inst]

        self.tree_share = self.tree_units()
        self.share = dict(self.tree_share)
        for inst, role in self.role.items():
            if role in ("register", "sram"):
                self.share[inst] = {self.unit_of(inst): 1.0}
            elif role == "physical":
                self.share[inst] = {PHYSICAL: 1.0}
            elif role == "spare":
                self.share[inst] = {SPARES: 1.0}
            elif role == "logic":
                units = cone(inst) or {UNLOADED}
                self.share[inst] = {unit: 1.0 / len(units) for unit in units}

    # Tables

    def power(self, inst):
        row = self.rows[inst]
        return row["internal"], row["switching"], row["leakage"]

    def groups(self):
        groups = collections.OrderedDict((name, 0.0) for name in (
            "clock network", "register internal power", "register output nets",
            "combinational logic", "SRAMs", "nets driven by the partitions", "leakage", SPARES))
        counts = collections.Counter()
        for inst, role in self.role.items():
            internal, switching, leakage = self.power(inst)
            counts[role] += 1
            if role == "spare":
                groups[SPARES] += internal + switching + leakage
                continue
            groups["leakage"] += leakage
            if role in ("tree", "gate"):
                groups["clock network"] += internal + switching
            elif role == "register":
                groups["register internal power"] += internal
                groups["register output nets"] += switching
            elif role in ("logic", "physical"):
                groups["combinational logic"] += internal + switching
            elif role == "sram":
                groups["SRAMs"] += internal + switching
            elif role == "partition":
                groups["nets driven by the partitions"] += internal + switching
        return groups, counts

    def classes(self):
        """Totals in the classes of the timer's own report"""
        classes = collections.Counter()
        names = {"tree": "Clock", "gate": "Clock", "register": "Sequential", "logic": "Combinational",
                 "physical": "Combinational", "sram": "Macro", "partition": "Macro"}
        for inst, role in self.role.items():
            if role == "spare":
                name = "Sequential" if self.cells[self.instances[inst][0]]["kind"] == "register" else "Combinational"
            else:
                name = names[role]
            classes[name] += sum(self.power(inst))
        return classes

    def spares(self):
        """Count, leakage and total of the spare cells"""
        names = [inst for inst, role in self.role.items() if role == "spare"]
        return len(names), sum(self.power(i)[2] for i in names), sum(sum(self.power(i)) for i in names)

    def units(self):
        table = collections.OrderedDict()
        for label, _ in self.unit_rules:
            table[label] = collections.Counter()
        for inst, role in self.role.items():
            if role == "partition":
                continue
            total = sum(self.power(inst))
            for unit, share in self.share[inst].items():
                entry = table.setdefault(unit, collections.Counter())
                column = {"register": "registers", "logic": "logic", "physical": "logic", "spare": "logic",
                          "tree": "clock", "gate": "clock", "sram": "sram"}[role]
                entry[column] += share * total
                if role == "register":
                    entry["count"] += 1
                    if self.gate_of.get(inst):
                        entry["gated"] += 1
                    else:
                        entry["ungated_registers"] += share * total
        return table

    def gates(self):
        rows = []
        for gate in sorted((i for i, r in self.role.items() if r == "gate"), key=natural):
            registers = self.gate_registers(gate, nested=False)
            units = collections.Counter(self.unit_of(r) for r in registers)
            clock = self.clock_of.get(gate)
            if clock is None:
                fail(f"{self.name}: clock gate {gate} has no clock from a port")
            try:
                enable = self.activity[f"{gate}.GATE"][1]
                clock_rate = self.activity[f"{gate}.GCLK"][0] / self.activity[clock][0]
            except KeyError as error:
                fail(f"{self.name}: no activity for {error}")
            subtree = [i for i, g in self.gate_of.items() if g == gate and self.role[i] == "tree"]
            rows.append({
                "gate": gate,
                "parent": self.parent_gate.get(gate) or "",
                "clock": clock,
                "registers": len(registers),
                "units": "; ".join(f"{u} {c}" for u, c in units.most_common()),
                "unit": units.most_common(1)[0][0] if units else self.unit_of_gate(gate),
                "enable": enable,
                "clock_share": clock_rate,
                "gate_mw": sum(self.power(gate)),
                "tree_mw": sum(sum(self.power(i)) for i in subtree),
                "registers_mw": sum(sum(self.power(r)) for r in registers),
            })
        return rows

    def unit_of_gate(self, gate):
        return max(self.gate_units(gate).items(), key=lambda item: item[1])[0]


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# Output

def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def write_tsv(path, command, header, rows):
    with open(path, "w") as table:
        table.write(f"# Generated by {command}\n")
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(str(cell) for cell in row) + "\n")


def mw(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--port-signoff", required=True, help="the partition's sign-off folder")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True,
                        help="the kit's typical Liberty first, then the SRAMs' and the partition's")
    parser.add_argument("--partition-cell", default="ohp_port")
    parser.add_argument("--port-flow", help="folder of the flow's power report on the partition")
    parser.add_argument("--top-flow", help="folder of the flow's power report on the top")
    parser.add_argument("--command", default="flow/power_breakdown.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    levels = {}
    reports = {}
    for key, name, signoff, netlist, units in (
            ("port", "ohp_port", args.port_signoff, args.port_netlist, PORT_UNITS),
            ("top", "ohp_top", args.top_signoff, args.top_netlist, TOP_UNITS)):
        signoff = Path(signoff)
        rows = read_instances(signoff / "power" / "instances.tsv")
        activity = read_activity(signoff / "activity" / "activity.tcl")
        reports[key] = read_report(signoff / "report.json")
        levels[key] = Level(name, netlist, rows, activity, cells, args.liberty[0], units, args.partition_cell)
        print(f"{name}: {len(rows)} instances, clocks {' '.join(levels[key].clocks)}")

    failures = []
    lines = [f".. Generated by {args.command}; edit the script, not this file.", ""]

    # By level
    port_mw = reports["port"]["power_mw"]
    partitions = sorted((i for i, r in levels["top"].role.items() if r == "partition"), key=natural)
    top_own = reports["top"]["power_mw"] - len(partitions) * port_mw
    level_rows = [[p, mw(port_mw), "partition sign-off, power_mw"] for p in partitions]
    level_rows.append(["top's own cells", mw(top_own), "top sign-off, power_mw less the partitions"])
    level_rows.append(["die", mw(reports["top"]["power_mw"]), "top sign-off, power_mw"])
    # The top's sign-off counts each partition at the figure of the
    # partition's own run, so its macro figure less the partitions must be
    # its SRAMs. Anything else means the two folders are of different runs.
    top_sram = reports["top"]["macro_power_mw"] - len(partitions) * port_mw
    sram_rows = sum(sum(levels["top"].power(i)) for i, r in levels["top"].role.items() if r == "sram")
    if abs(top_sram - sram_rows) > TOLERANCE * top_own:
        fail(f"ohp_top: macro power less {len(partitions)} partitions is {top_sram:.4f} mW, "
             f"its SRAMs draw {sram_rows:.4f} mW; the partition's report is not the one the top counted")
    write_tsv(out / "power_levels.tsv", args.command, ["level", "power_mw", "source"], level_rows)
    lines += ["By level", "~~~~~~~~", ""]
    lines += rst_table("Power by level, typical corner (mW)", ["Level", "Power", "Source"], level_rows)

    # By group
    for key, level in levels.items():
        groups, counts = level.groups()
        total = sum(groups.values())
        reference = top_own if key == "top" else reports[key]["power_mw"]
        error = abs(total - reference) / reference
        status = "pass" if error <= TOLERANCE else "FAIL"
        print(f"{status} {level.name}: groups add up to {total:.4f} mW against {reference:.4f} mW "
              f"from the sign-off ({100 * error:.3f}%, at most {100 * TOLERANCE:.1f}%)")
        if status == "FAIL":
            failures.append(f"{level.name}: groups {total:.4f} mW, sign-off {reference:.4f} mW")
        classes = level.classes()
        flow = None
        flow_rows = None
        folder = args.port_flow if key == "port" else args.top_flow
        if folder:
            flow = read_flow_report(Path(folder) / "report_power.txt")
            flow_level = Level(level.name, args.port_netlist if key == "port" else args.top_netlist,
                               read_instances(Path(folder) / "instances.tsv"), level.activity, cells,
                               args.liberty[0], PORT_UNITS if key == "port" else TOP_UNITS, args.partition_cell)
            flow_rows, _ = flow_level.groups()
            flow_total = sum(flow_rows.values())
            if abs(flow_total - flow["Total"][3]) > TOLERANCE * flow["Total"][3]:
                failures.append(f"{level.name}: the flow's instances add up to {flow_total:.4f} mW, "
                                f"its report says {flow['Total'][3]:.4f} mW")
        header = ["group", "signoff_mw"] + (["flow_mw"] if flow else [])
        rows = []
        for group, value in groups.items():
            rows.append([group, mw(value)] + ([mw(flow_rows[group])] if flow else []))
        rows.append(["total", mw(total)] + ([mw(sum(flow_rows.values()))] if flow else []))
        write_tsv(out / f"power_groups_{key}.tsv", args.command, header, rows)
        lines += [f"By group, {level.name}", "~" * (10 + len(level.name)), ""]
        title = f"{level.name} by group (mW); sign-off total {reference:.3f} mW"
        lines += rst_table(title, ["Group", "Sign-off"] + (["Flow"] if flow else []), rows)
        class_rows = []
        for name, figure in (("Clock", "clock_power_mw"), ("Sequential", "sequential_power_mw"),
                             ("Combinational", "combinational_power_mw"), ("Macro", "macro_power_mw")):
            signoff = reports[key][figure]
            if key == "top" and name == "Macro":
                signoff = top_sram
            class_rows.append([name, mw(classes[name]), mw(signoff)] + ([mw(flow[name][3])] if flow else []))
        lines += rst_table(f"{level.name}: the same cells in the timer's classes (mW)",
                           ["Class", "Traced here", "Sign-off figure"] + (["Flow report"] if flow else []),
                           class_rows)
        lines += [f"Instances by role: " + ", ".join(f"{r} {counts[r]}" for r in ROLES if counts[r]) + ".", ""]

    # Spare cells, which serve ECOs and not the function
    spare_rows = []
    for key, level in levels.items():
        count, leakage, total = level.spares()
        groups, _ = level.groups()
        spare_rows.append([level.name, str(count), f"{1e3 * leakage:.3f}", f"{1e3 * total:.3f}",
                           f"{1e3 * groups['leakage']:.3f}"])
    write_tsv(out / "power_spares.tsv", args.command,
              ["level", "spare_cells", "leakage_uw", "total_uw", "function_leakage_uw"], spare_rows)
    lines += ["Spare cells", "~~~~~~~~~~~", ""]
    lines += rst_table("Spare cells of one instance of each level, typical corner (uW)",
                       ["Level", "Spare cells", "Leakage", "Total", "Leakage of the function's cells"], spare_rows)

    # By unit
    for key, level in levels.items():
        table = level.units()
        rows = []
        total = 0.0
        for unit, entry in table.items():
            unit_total = entry["registers"] + entry["logic"] + entry["clock"] + entry["sram"]
            total += unit_total
            gated = f"{100 * entry['gated'] / entry['count']:.0f}%" if entry["count"] else ""
            rows.append([unit, str(entry["count"]), gated, mw(entry["registers"]), mw(entry["ungated_registers"]),
                         mw(entry["logic"]),
                         mw(entry["clock"]), mw(entry["sram"]), mw(unit_total)])
        reference = top_own if key == "top" else reports[key]["power_mw"]
        if abs(total - reference) > TOLERANCE * reference:
            failures.append(f"{level.name}: units add up to {total:.4f} mW, sign-off {reference:.4f} mW")
        write_tsv(out / f"power_units_{key}.tsv", args.command,
                  ["unit", "registers", "gated", "registers_mw", "ungated_registers_mw", "logic_mw", "clock_mw",
                   "sram_mw", "total_mw"], rows)
        lines += [f"By unit, {level.name}", "~" * (9 + len(level.name)), ""]
        lines += rst_table(f"{level.name} by unit (mW, leakage included)",
                           ["Unit", "Registers", "Gated", "Own registers", "Ungated ones", "Logic", "Clock tree",
                            "SRAM", "Total"],
                           rows + [["total", str(sum(int(r[1]) for r in rows)), "", "", "", "", "", "", mw(total)]])

    # Clock gates
    for key, level in levels.items():
        gates = level.gates()
        write_tsv(out / f"power_gates_{key}.tsv", args.command,
                  ["gate", "parent_gate", "clock", "registers", "units", "enable_high", "clock_share",
                   "gate_mw", "subtree_mw", "registers_mw"],
                  [[g["gate"], g["parent"], g["clock"], g["registers"], g["units"], f"{g['enable']:.6f}",
                    f"{g['clock_share']:.6f}", f"{g['gate_mw']:.5f}", f"{g['tree_mw']:.5f}",
                    f"{g['registers_mw']:.5f}"] for g in gates])
        summary = collections.OrderedDict()
        for g in gates:
            entry = summary.setdefault(g["unit"], collections.Counter())
            entry["gates"] += 1
            entry["registers"] += g["registers"]
            entry["enable"] += g["enable"] * g["registers"]
            entry["power"] += g["gate_mw"] + g["tree_mw"] + g["registers_mw"]
        rows = []
        for unit, entry in sorted(summary.items(), key=lambda item: -item[1]["power"]):
            mean = entry["enable"] / entry["registers"] if entry["registers"] else 0.0
            rows.append([unit, str(entry["gates"]), str(entry["registers"]), f"{100 * mean:.1f}%", mw(entry["power"])])
        lines += [f"Clock gates, {level.name}", "~" * (13 + len(level.name)), ""]
        lines += rst_table(f"{level.name}: clock gates by the unit of most of their registers",
                           ["Unit", "Gates", "Registers", "Enable high", "Gates, subtrees and registers (mW)"],
                           rows)

    (out / "power_tables.rst").write_text("\n".join(lines))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
    print(f"wrote the tables to {out}")


if __name__ == "__main__":
    main()
