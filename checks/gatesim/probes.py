#!/usr/bin/env python3
"""Write the testbench include that forces the unpowered ports and probes every flop."""

import argparse
import sys

import netlist
import scan_chains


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--unpowered", nargs="*", default=[], help="partition instances forced to X")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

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
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    print(f"{len(forced)} nets forced on {', '.join(arguments.unpowered) or 'no partition'}; "
          f"{sum(k == 'reset' for _, k in probed)} flops with reset and "
          f"{sum(k == 'none' for _, k in probed)} without probed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
