#!/usr/bin/env python3
"""Write a broken copy of a routed netlist, for showing that the gate-level checks fail."""

import argparse
import re
import sys

import netlist
import scan_chains


def instance_span(text, name):
    """Start and end of one instance statement."""
    written = "\\" + name[1:] + " " if name.startswith("\\") else name
    match = re.search(r"\n\s*\S+\s+" + re.escape(written) + r"\s*\(", text)
    if not match:
        sys.exit(f"instance {name} not found")
    return match.start() + 1, text.index(";", match.end()) + 1


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    written = net + " " if net.startswith("\\") else net
    changed, count = re.subn(r"\." + pin + r"\((?:[^()]|\\\S+ )*\)", lambda _: f".{pin}({written})", statement)
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    return text[:start] + changed + text[end:]


def add_before_endmodule(text, lines):
    end = text.rindex("endmodule")
    return text[:end] + "".join(line + "\n" for line in lines) + text[end:]


def load(path, models, partition_path):
    partition = netlist.read(partition_path)
    cells = netlist.pin_directions(models)
    cells[partition.name] = partition.directions()
    module = netlist.read(path)
    return module, netlist.Connectivity(module, cells), cells


def swap_scan(text, arguments):
    """Swap the scan inputs of two flops, counted in netlist order."""
    module, connectivity, cells = load(arguments.netlist, arguments.models, arguments.partition)
    flops = [name for name, (cell, _) in module.instances.items() if scan_chains.is_scan_flop(cells, cell)]
    first, second = flops[arguments.first], flops[arguments.second]
    first_net = connectivity.pin_net(first, "SCD")
    second_net = connectivity.pin_net(second, "SCD")
    text = set_pin(text, first, "SCD", second_net)
    text = set_pin(text, second, "SCD", first_net)
    print(f"swapped the scan inputs of {first} and {second}")
    return text


def port_reset(text, arguments):
    """Reset a port from its software reset bit alone, in test mode too."""
    instance = f"u_port{arguments.port}"
    bit = f"\\u_regs.port_soft_reset[{arguments.port}]"
    if bit + " " not in text:
        sys.exit(f"no net {bit[1:]}")
    text = set_pin(text, instance, "rst_n", "fault_port_reset_n")
    text = add_before_endmodule(text, [
        " wire fault_port_reset_n;",
        f" sg13g2_inv_1 fault_port_reset (.A({bit} ), .Y(fault_port_reset_n));",
    ])
    print(f"{instance}.rst_n now follows {bit[1:]} alone")
    return text


def no_reset(text, arguments):
    """Make an output come from a flop that has no reset and never loads."""
    module, connectivity, cells = load(arguments.netlist, arguments.models, arguments.partition)
    tracer = scan_chains.Tracer(module, cells)
    driver, _ = tracer.back_through_buffers(arguments.output)
    instance, cell, pin = driver
    if not scan_chains.is_scan_flop(cells, cell):
        sys.exit(f"{arguments.output} is driven by {cell} {instance}, not a flop")
    q = connectivity.pin_net(instance, pin)
    text = set_pin(text, instance, "RESET_B", "1'b1")
    text = set_pin(text, instance, "D", q)
    print(f"{instance} (drives {arguments.output}) now has no reset and holds its value")
    return text


def open_clamp(text, arguments):
    """Take the enable off the clamp cells behind outputs of a port ('all' for every output)."""
    module, connectivity, cells = load(arguments.netlist, arguments.models, arguments.partition)
    instance = f"u_port{arguments.port}"
    if arguments.pin == "all":
        bits = []
        for pin, (direction, width) in cells[module.instances[instance][0]].items():
            if direction == "output":
                bits += [pin] if width == 1 else [f"{pin}[{i}]" for i in range(width)]
    else:
        bits = [arguments.pin]
    opened = 0
    for bit in bits:
        net = connectivity.pin_net(instance, bit)
        clamps = [(name, cell, pin) for name, cell, pin in connectivity.loads.get(net, []) if "clamp" in name]
        if len(clamps) != 1:
            if arguments.pin != "all":
                sys.exit(f"{instance}.{bit} feeds {len(clamps)} clamp cells")
            print(f"{instance}.{bit}: no clamp cell of its own")
            continue
        name, cell, data_pin = clamps[0]
        inputs = [pin for pin, (direction, _) in cells[cell].items() if direction == "input" and pin != data_pin]
        if len(inputs) != 1 or not re.match(r"sg13g2_(and|or)2_", cell):
            sys.exit(f"{name} is a {cell}, not a two-input clamp")
        constant = "1'b1" if "_and2_" in cell else "1'b0"
        text = set_pin(text, name, inputs[0], constant)
        opened += 1
        if arguments.pin != "all":
            print(f"{name} ({cell}) on {instance}.{bit}: {inputs[0]} tied to {constant}, the clamp is open")
    if arguments.pin == "all":
        print(f"{opened} clamp cells of {instance} opened")
    return text


def open_clamp_no_reset(text, arguments):
    """Open one clamp and take the reset off the register that captures it: X enters a register without reset."""
    module, connectivity, cells = load(arguments.netlist, arguments.models, arguments.partition)
    sequential = netlist.sequential_cells(arguments.models)
    net = connectivity.pin_net(f"u_port{arguments.port}", arguments.pin)
    clamps = [name for name, _, _ in connectivity.loads.get(net, []) if "clamp" in name]
    if len(clamps) != 1:
        sys.exit(f"u_port{arguments.port}.{arguments.pin} feeds {len(clamps)} clamp cells")
    captures = []
    pending = [connectivity.pin_net(clamps[0], pin) for pin, (direction, _) in
               cells[module.instances[clamps[0]][0]].items() if direction == "output"]
    while pending:
        for name, cell, pin in connectivity.loads.get(pending.pop(), []):
            if cell in sequential:
                captures.append(name)
            elif scan_chains.BUFFERS.match(cell):
                pending += [connectivity.pin_net(name, output) for output, (direction, _) in cells[cell].items()
                            if direction == "output"]
    if len(captures) != 1 or "RESET_B" not in cells[module.instances[captures[0]][0]]:
        sys.exit(f"the clamp {clamps[0]} feeds the registers {captures}, not one with a reset")
    text = open_clamp(text, arguments)
    text = set_pin(text, captures[0], "RESET_B", "1'b1")
    print(f"{captures[0]} has no reset")
    return text


def unloaded(text, arguments):
    """Make a register without reset hold its value, so it never loads."""
    module, connectivity, cells = load(arguments.netlist, arguments.models, arguments.partition)
    instance = netlist.find_instance(module, arguments.register)
    q = connectivity.pin_net(instance, "Q")
    text = set_pin(text, instance, "D", q)
    print(f"{instance} now holds its value")
    return text


def stray_spare(text, arguments):
    """Rename the first spare flop out of the spares, so that it looks like a flop that missed the scan swap."""
    module, _, cells = load(arguments.netlist, arguments.models, arguments.partition)
    stray, _ = scan_chains.stray_plain_flops(module, cells)
    spares = [name for name, (cell, _) in module.instances.items()
              if name.startswith(scan_chains.SPARE_PREFIX) and {"CLK", "D"} <= set(cells.get(cell, {}))]
    if stray or not spares:
        sys.exit(f"{len(stray)} flops without scan outside the spares, {len(spares)} spare flops")
    start, end = instance_span(text, spares[0])
    renamed = spares[0][len(scan_chains.SPARE_PREFIX):]
    text = text[:start] + text[start:end].replace(spares[0], renamed, 1) + text[end:]
    print(f"renamed {spares[0]} to {renamed}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap-scan", "port-reset", "no-reset", "open-clamp", "open-clamp-no-reset",
                                          "unloaded", "stray-spare"])
    parser.add_argument("netlist")
    parser.add_argument("output_file")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--partition")
    parser.add_argument("--first", type=int, default=100)
    parser.add_argument("--second", type=int, default=200)
    parser.add_argument("--port", type=int, default=2)
    parser.add_argument("--pin", help="partition output behind the clamp (mbist_done, or mbist_fail with "
                                      "open-clamp-no-reset)")
    parser.add_argument("--output", default="sel_switch[0]")
    parser.add_argument("--register", default="u_event_log.reg_rdata[0]", help="RTL name of a register without reset")
    arguments = parser.parse_args()
    if arguments.pin is None:
        # The BIST flags are captured in every cycle. The status and read data
        # are captured only with their strobes, which a clamped port never
        # raises, so an open clamp there reaches no register.
        arguments.pin = "mbist_fail" if arguments.fault == "open-clamp-no-reset" else "mbist_done"

    text = open(arguments.netlist).read()
    edit = {"swap-scan": swap_scan, "port-reset": port_reset, "no-reset": no_reset, "open-clamp": open_clamp,
            "open-clamp-no-reset": open_clamp_no_reset, "unloaded": unloaded,
            "stray-spare": stray_spare}[arguments.fault]
    text = edit(text, arguments)
    with open(arguments.output_file, "w") as broken:
        broken.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
