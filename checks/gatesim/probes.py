#!/usr/bin/env python3
"""Write the testbench include that forces the unpowered ports and probes every flop, and report on the runs."""

import argparse
import os
import re
import sys

import netlist
import scan_chains

SPARE_PREFIX = "spare_"


def written(name):
    return name + " " if name.startswith("\\") else name


def reset_kind(tracer, instance):
    """'reset' for a flop with a working reset pin, 'none' where the pin is tied off."""
    driver, _ = tracer.back_through_buffers(tracer.net.pin_net(instance, "RESET_B"))
    return "none" if driver[1] == "sg13g2_tiehi" or driver[0] == "undriven" else "reset"


def flops(tracer, cells, prefix):
    found = []
    for name, (cell, _) in tracer.module.instances.items():
        if scan_chains.is_scan_flop(cells, cell):
            found.append((prefix + written(name), reset_kind(tracer, name)))
    return found


def top_registers(module, sequential):
    """RTL name -> instance of every flop, latch and clock gate of the top netlist.

    Spare flops are left out: their clock is tied low, so they stay unknown.
    """
    registers = {}
    for name, (cell, _) in sorted(module.instances.items()):
        if cell in sequential and not name.lstrip("\\").startswith(SPARE_PREFIX):
            # Inferred clock gates have no RTL name, only a numbered one
            rtl = name.lstrip("\\") if "lgcp" in cell else netlist.rtl_name(name)
            if rtl in registers:
                raise netlist.NetlistError(f"two registers named {rtl}")
            registers[rtl] = name
    return registers


def state_unknown(path, pins):
    """Expression that is 1 while a register's state is unknown, from its pins alone.

    A probe of a net inside a cell model slows the simulator down more than tenfold. A clock
    gate's latch shows on GCLK while CLK is high and follows its enables while CLK is low."""
    if "GCLK" in pins:
        enables = " | ".join(f"{path}.{pin}" for pin in ("GATE", "SCE") if pin in pins)
        return (f"({path}.CLK === 1'b1 ? $isunknown({path}.GCLK) : "
                f"{path}.CLK === 1'b0 ? $isunknown({enables}) : 1'b1)")
    for pin in ("Q", "Q_N"):
        if pin in pins:
            return f"$isunknown({path}.{pin})"
    raise netlist.NetlistError(f"no output to probe on {path}")


def register_probes(module, connectivity, cells, sequential, nets_path):
    """Probe of the state of every top register, and a dump of every top net at one instant."""
    registers = top_registers(module, sequential)
    if not registers:
        raise netlist.NetlistError("no register in the top netlist")
    lines = [f"localparam int TOP_REGISTERS = {len(registers)};", ""]

    # Name of every unknown top register to fd, one a line
    lines.append("function automatic int unknown_top_registers(int fd);")
    lines.append("  int unknown = 0;")
    for rtl, name in registers.items():
        unknown = state_unknown(f"dut.{written(name)}", cells[module.instances[name][0]])
        lines.append(f"  if ({unknown}) begin unknown++; if (fd) $fdisplay(fd, \"%s\", \"{rtl}\"); end")
    lines.append("  return unknown;")
    lines.append("endfunction")
    lines.append("")

    # The simulator prints a forced or undriven net as x or z, which the report reads as unknown
    nets = sorted(net for net in connectivity.driver if not re.match(r"\d+'", net))
    with open(nets_path, "w") as order:
        order.write("".join(net + "\n" for net in nets))
    lines.append("task automatic dump_nets(int fd);")
    for start in range(0, len(nets), 64):
        group = nets[start:start + 64]
        lines.append(f"  $fdisplay(fd, \"{'%b' * len(group)}\", " +
                     ", ".join(f"dut.{written(net)}" for net in group) + ");")
    lines.append("endtask")
    lines.append("")
    return lines


def read_unknown(path):
    """Names of the unknown top registers from a run's list, and the number of top registers."""
    if not os.path.exists(path):
        raise netlist.NetlistError(f"no register list {path}")
    lines = [line.rstrip("\n") for line in open(path)]
    header = re.match(r"# (\d+) top registers$", lines[0]) if lines else None
    if not header or lines[-1] != "# end":
        raise netlist.NetlistError(f"{path}: not a whole register list")
    return int(header.group(1)), set(lines[1:-1])


def report(arguments):
    """Cause of every unknown top register of each run, and the registers known in one run only."""
    cells = netlist.pin_directions(arguments.models)
    partition = netlist.read(arguments.partition)
    cells[partition.name] = partition.directions()
    top = netlist.read(arguments.top)
    connectivity = netlist.Connectivity(top, cells)
    sequential = netlist.sequential_cells(arguments.models)
    registers = top_registers(top, sequential)

    lines = []
    unknown_sets = {}
    for folder in arguments.report:
        run = os.path.basename(os.path.normpath(folder))
        total, unknown = read_unknown(os.path.join(folder, "unknown_registers.txt"))
        if total != len(registers) or not unknown <= registers.keys():
            raise netlist.NetlistError(f"{run}: the register list does not match the netlist")
        unknown_sets[run] = unknown
        lines.append(f"{run}: {total - len(unknown)} of {total} top registers known, {len(unknown)} unknown")
        if not unknown:
            continue
        values = netlist.read_values(arguments.nets, os.path.join(folder, "net_values.txt"))
        cause = netlist.Cause(connectivity, sequential, values, arguments.unpowered)
        for name in sorted(unknown):
            lines.append(f"unknown in {run}: {name}: {cause.describe(registers[name])}")

    runs = list(unknown_sets)
    for first, second in zip(runs, runs[1:]):
        only_second = sorted(unknown_sets[first] - unknown_sets[second])
        only_first = sorted(unknown_sets[second] - unknown_sets[first])
        for name in only_second:
            lines.append(f"known in {second} only: {name}")
        for name in only_first:
            lines.append(f"known in {first} only: {name}")
        differing = len(only_first) + len(only_second)
        if differing:
            lines.append(f"{first} and {second} differ in {differing} known top register{'s' if differing > 1 else ''}")
        else:
            lines.append(f"{first} and {second} know the same {len(registers) - len(unknown_sets[first])} "
                         f"top registers")

    with open(arguments.report_out, "w") as out:
        out.write("".join(line + "\n" for line in lines))
    print("\n".join(lines))
    failed = any(unknown_sets.values()) or len({frozenset(s) for s in unknown_sets.values()}) > 1
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--unpowered", nargs="*", default=[], help="partition instances forced to X")
    parser.add_argument("--out", help="testbench include to write")
    parser.add_argument("--registers", action="store_true",
                        help="also probe every top register and dump every top net, named in net_names.txt")
    parser.add_argument("--report", nargs="+", metavar="RUN", help="run folders to report on and compare")
    parser.add_argument("--nets", help="net order file of the runs, with --report")
    parser.add_argument("--report-out", help="file for the unknown registers and differences, with --report")
    arguments = parser.parse_args()
    if arguments.report:
        if not arguments.nets or not arguments.report_out:
            sys.exit("--report needs --nets and --report-out")
        try:
            return report(arguments)
        except netlist.NetlistError as error:
            print(f"no report: {error}")
            return 1
    if not arguments.out:
        sys.exit("--out is needed")

    cells = netlist.pin_directions(arguments.models)
    partition = netlist.read(arguments.partition)
    partition_tracer = scan_chains.Tracer(partition, cells)
    cells[partition.name] = partition.directions()
    top = netlist.read(arguments.top)
    tracer = scan_chains.Tracer(top, cells, partition=partition.name)

    instances = sorted(name for name, (cell, _) in top.instances.items() if cell == partition.name)
    for name in arguments.unpowered:
        if name not in instances:
            sys.exit(f"no partition instance {name}")

    forced = []
    for name in arguments.unpowered:
        for pin, (direction, width) in partition.directions().items():
            if direction != "output":
                continue
            bits = [pin] if width == 1 else [f"{pin}[{i}]" for i in range(width)]
            for bit in bits:
                net = tracer.net.pin_net(name, bit)
                if net is None:
                    continue
                forced.append((f"{name}.{bit}", net))

    probed = flops(tracer, cells, "dut.")
    partition_flops = flops(partition_tracer, cells, "")
    for name in instances:
        if name not in arguments.unpowered:
            probed += [(f"dut.{name}.{flop}", kind) for flop, kind in partition_flops]

    lines = ["// Written by checks/gatesim/probes.py from the netlists", ""]
    lines.append("task automatic force_unpowered();")
    for _, net in forced:
        lines.append(f"  force dut.{written(net)} = 1'bx;")
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic int forced_known();")
    lines.append("  int known = 0;")
    for _, net in forced:
        lines.append(f"  if (dut.{written(net)} !== 1'bx) known++;")
    lines.append("  return known;")
    lines.append("endfunction")
    lines.append("")
    lines.append(f"localparam int FLOPS_WITH_RESET = {sum(kind == 'reset' for _, kind in probed)};")
    lines.append(f"localparam int FLOPS_WITHOUT_RESET = {sum(kind == 'none' for _, kind in probed)};")
    lines.append(f"localparam int FORCED_NETS = {len(forced)};")
    lines.append("")
    for kind in ("reset", "none"):
        function = "unknown_reset_flops" if kind == "reset" else "unknown_other_flops"
        lines.append(f"function automatic int {function}(int shown);")
        lines.append("  int unknown = 0;")
        for path, flop_kind in probed:
            if flop_kind == kind:
                lines.append(f"  if ($isunknown({path}.Q)) begin unknown++; "
                             f"if (unknown <= shown) $display(\"  unknown: %s\", \"{path.replace(chr(92), chr(92) * 2)}\"); end")
        lines.append("  return unknown;")
        lines.append("endfunction")
        lines.append("")
    if arguments.registers:
        lines += register_probes(top, tracer.net, cells, netlist.sequential_cells(arguments.models),
                                 os.path.join(os.path.dirname(arguments.out), "net_names.txt"))
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    print(f"{len(forced)} nets forced on {', '.join(arguments.unpowered) or 'no partition'}; "
          f"{sum(k == 'reset' for _, k in probed)} flops with reset and "
          f"{sum(k == 'none' for _, k in probed)} without probed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
