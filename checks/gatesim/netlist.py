"""Reader for the flat Verilog netlists that the router writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F_xz]+|[{}(),.;]|\[\d+:\d+\]")
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


def net_key(token):
    # Escaped names keep their backslash, so they never clash with a bit of a bus port
    return token.rstrip()


def pin_directions(model_files):
    """Cell name -> {pin: (direction, width)} from the kit's Verilog models."""
    cells = {}
    for path in model_files:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            pins = {}
            for declaration in DIRECTION.finditer(body):
                direction, msb, lsb, names = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                for pin in names.split(","):
                    pin = pin.strip()
                    if pin:
                        pins[pin] = (direction, width)
            cells[name] = pins
    return cells


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.instances = {}      # name -> (cell, {pin: [bit nets, msb first]})

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]

    def directions(self):
        return {port: (direction, 1 if msb is None else abs(msb - lsb) + 1)
                for port, (direction, msb, lsb) in self.ports.items()}


def read(path):
    text = strip_comments(open(path).read())
    match = re.search(r"\bmodule\s+(\w+)", text)
    if not match:
        raise NetlistError(f"{path}: no module")
    module = Module(match.group(1))
    if text.count("\nmodule ") + text.startswith("module ") > 1:
        raise NetlistError(f"{path}: more than one module")

    header_end = text.index(";", match.end())
    body = text[header_end + 1:text.rindex("endmodule")]

    for declaration in DIRECTION.finditer(body):
        direction, msb, lsb, names = declaration.groups()
        for port in names.split(","):
            port = port.strip()
            if port:
                module.ports[port] = (direction,
                                      None if msb is None else int(msb),
                                      None if lsb is None else int(lsb))

    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign"):
            raise NetlistError(f"{path}: assign statements are not read: {statement[:80]}")
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            raise NetlistError(f"{path}: unread statement: {statement[:120]}")
        cell, name = tokens[0], net_key(tokens[1])
        pins = {}
        position = 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise NetlistError(f"{path}: {name}: unread connection near {tokens[position:position + 4]}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 0
            while True:
                token = tokens[position]
                position += 1
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token == ")" and depth == 0:
                    break
                elif token != ",":
                    nets.append(net_key(token))
            pins[pin] = nets
        if position != len(tokens) - 1:
            raise NetlistError(f"{path}: {name}: text after the connections")
        if name in module.instances:
            raise NetlistError(f"{path}: instance {name} twice")
        module.instances[name] = (cell, pins)
    return module


class Connectivity:
    """Drivers and loads of every bit net of one module."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for port, (direction, _, _) in module.ports.items():
            for bit in module.port_bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", port, bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", port, bit))
        for name, (cell, pins) in module.instances.items():
            if cell not in cells:
                raise NetlistError(f"cell {cell} of {name} has no model")
            for pin, nets in pins.items():
                if not nets:
                    continue
                if pin not in cells[cell]:
                    raise NetlistError(f"{name}: pin {pin} is not on {cell}")
                direction, width = cells[cell][pin]
                if len(nets) != width:
                    raise NetlistError(f"{name}.{pin}: {len(nets)} nets on a pin of width {width}")
                for index, net in enumerate(nets):
                    bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    if direction == "output":
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (name, cell, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, cell, bit))

    def pin_net(self, instance, bit):
        cell, pins = self.module.instances[instance]
        if "[" in bit:
            pin, index = bit[:-1].split("[")
            nets = pins.get(pin)
            if nets is None:
                return None
            return nets[len(nets) - 1 - int(index)]
        nets = pins.get(bit)
        return nets[0] if nets else None


def rtl_name(instance):
    """Instance name as the RTL gives it: no escape and no synthesis suffix."""
    return re.sub(r"\$_\w+$", "", instance.lstrip("\\"))


def find_instance(module, rtl):
    """The one instance whose RTL name is rtl."""
    found = [name for name in module.instances if rtl_name(name) == rtl]
    if len(found) != 1:
        raise NetlistError(f"{len(found)} instances named {rtl}")
    return found[0]


def sequential_cells(model_files):
    """Names of the cells whose model holds a sequential primitive: flops, latches and clock gates."""
    sequential = set()
    texts = [strip_comments(open(path).read()) for path in model_files]
    for text in texts:
        for match in re.finditer(r"\bprimitive\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendprimitive", text, re.S):
            output = match.group(2).split(",")[0].strip()
            if re.search(r"\breg\s+" + re.escape(output) + r"\s*;", match.group(3)):
                sequential.add(match.group(1))
    if not sequential:
        raise NetlistError("no sequential primitive in the models")
    found = set()
    for text in texts:
        for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule", text, re.S):
            if any(call in sequential for call in re.findall(r"^\s*(\w+)\s*(?:\w+\s*)?\(", match.group(2), re.M)):
                found.add(match.group(1))
    return found


def read_values(nets_path, values_path):
    """Net -> value character, from the order file and the simulator's dump of one instant."""
    names = [line.rstrip("\n") for line in open(nets_path) if line.strip()]
    text = "".join(line.strip() for line in open(values_path))
    if len(text) != len(names):
        raise NetlistError(f"{values_path}: {len(text)} values for {len(names)} nets")
    return dict(zip(names, text.lower()))


class Cause:
    """Where the X on an unknown register comes from, traced back through its combinational fan-in.

    The trace stops at registers, top inputs and blocks (cells with bus pins: SRAMs and partitions)."""

    def __init__(self, connectivity, sequential, values, unpowered):
        self.net = connectivity
        self.cells = connectivity.cells
        self.sequential = sequential
        self.values = values
        self.unpowered = set(unpowered)

    def known(self, net):
        if re.match(r"\d+'[bh]", net):
            return "x" not in net.lower() and "z" not in net.lower()
        value = self.values.get(net)
        if value is None:
            raise NetlistError(f"no value for net {net}")
        return value in "01"

    def input_nets(self, instance, cell):
        pins = self.net.module.instances[instance][1]
        for pin, nets in pins.items():
            direction, width = self.cells[cell][pin]
            if direction != "input":
                continue
            for index, net in enumerate(nets):
                yield (pin if width == 1 else f"{pin}[{width - 1 - index}]"), net

    def sources(self, register):
        """Unknown inputs of a register and the sources that their X comes from."""
        cell = self.net.module.instances[register][0]
        unknown_pins = [(pin, net) for pin, net in self.input_nets(register, cell) if not self.known(net)]
        found = set()
        seen = set()
        pending = [net for _, net in unknown_pins]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.net.driver.get(net)
            if driver is None:
                found.add(("undriven", net))
                continue
            instance, cell, pin = driver
            if instance == "port":
                found.add(("input", pin))
            elif instance == register:
                found.add(("itself", register))
            elif cell in self.sequential:
                found.add(("register", instance))
            elif instance in self.unpowered:
                found.add(("unpowered", f"{instance}.{pin}"))
            elif any(width > 1 for _, width in self.cells[cell].values()):
                found.add(("block", f"{instance}.{pin}"))
            else:
                pending += [inner for _, inner in self.input_nets(instance, cell) if not self.known(inner)]
        return [pin for pin, _ in unknown_pins], found

    def describe(self, register):
        pins, found = self.sources(register)
        if not pins:
            return "every input known, but no edge has loaded it since they became known"
        kinds = {}
        for kind, name in found:
            kinds.setdefault(kind, []).append(name)
        words = {"unpowered": "X from the unpowered partition pin",
                 "block": "X from the block pin",
                 "input": "X from the top input",
                 "undriven": "X from the undriven net",
                 "register": "X from the unknown register",
                 "itself": "holds its own X, never loaded"}
        parts = []
        for kind in ("unpowered", "block", "input", "undriven", "register", "itself"):
            names = sorted(kinds.get(kind, []))
            if not names:
                continue
            if kind == "itself":
                parts.append(words[kind])
                continue
            shown = ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
            parts.append(f"{words[kind]}{'s' if len(names) > 1 else ''} {shown}")
        return f"unknown {', '.join(pins)}: " + "; ".join(parts)
