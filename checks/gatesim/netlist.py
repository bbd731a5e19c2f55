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

