#!/usr/bin/env python3
"""Trace the scan chains of the routed top and partition netlists through SCD and SCE."""

import argparse
import re
import sys

import netlist

BUFFERS = re.compile(r"sg13g2_(buf|dlygate|inv)")
INVERTERS = re.compile(r"sg13g2_inv")
CHAINS = 11
SPARE_PREFIX = "spare_"


class ChainError(Exception):
    pass


def is_scan_flop(cells, cell):
    pins = cells.get(cell, {})
    return "SCD" in pins and "CLK" in pins


def stray_plain_flops(module, cells):
    """Flops without scan that are not spares, and the number of spare flops.

    Spare flops are added after the stitch and stay off the chains.
    """
    plain = [name for name, (cell, _) in module.instances.items()
             if {"CLK", "D"} <= set(cells.get(cell, {})) and "SCD" not in cells.get(cell, {})]
    spares = [name for name in plain if name.lstrip("\\").startswith(SPARE_PREFIX)]
    return sorted(set(plain) - set(spares)), len(spares)


def is_clock_gate(cells, cell):
    pins = cells.get(cell, {})
    return "GCLK" in pins


class Tracer:
    def __init__(self, module, cells, partition=None):
        self.module = module
        self.cells = cells
        self.net = netlist.Connectivity(module, cells)
        self.partition = partition

    def single_input(self, instance, cell):
        inputs = [pin for pin, (direction, _) in self.cells[cell].items() if direction == "input"]
        return self.net.pin_net(instance, inputs[0])

    def back_through_buffers(self, net):
        """Walk a net back through buffers and inverters: (driver, inversions)."""
        inversions = 0
        for _ in range(200):
            driver = self.net.driver.get(net)
            if driver is None:
                return ("undriven", net), inversions
            instance, cell, pin = driver
            if instance != "port" and BUFFERS.match(cell):
                inversions += bool(INVERTERS.match(cell))
                net = self.single_input(instance, cell)
                continue
            return driver, inversions
        raise ChainError(f"buffer loop behind {net}")

    def chain_source(self, driver):
        """A driver that can start a scan segment, or None."""
        instance, cell, pin = driver
        if instance == "port":
            return ("in", pin) if cell == "scan_in" else None
        if instance == "undriven":
            return None
        if is_scan_flop(self.cells, cell) and pin in ("Q", "Q_N"):
            return ("flop", instance)
        if cell == self.partition and pin.startswith("scan_out["):
            return ("partition", instance, pin)
        return None

    def source_of(self, net):
        """Scan source of a sink net, through buffers and at most one gate (the clamps)."""
        driver, inversions = self.back_through_buffers(net)
        source = self.chain_source(driver)
        if source:
            return source, inversions + (driver[2] == "Q_N")
        instance, cell, _ = driver
        if instance in ("port", "undriven"):
            return None, 0
        found = []
        for pin, (direction, _) in self.cells[cell].items():
            if direction != "input":
                continue
            inner, inner_inversions = self.back_through_buffers(self.net.pin_net(instance, pin))
            inner_source = self.chain_source(inner)
            if inner_source:
                found.append((inner_source, inner_inversions + (inner[2] == "Q_N"), instance))
        if len(found) == 1:
            return found[0][0], found[0][1]
        if len(found) > 1:
            raise ChainError(f"gate {instance} joins scan sources {[f[0] for f in found]}")
        return None, 0

    def clock_root(self, net):
        for _ in range(100):
            driver, _ = self.back_through_buffers(net)
            instance, cell, pin = driver
            if instance == "port":
                return cell
            if instance == "undriven":
                return "undriven"
            if is_clock_gate(self.cells, cell):
                net = self.net.pin_net(instance, "CLK")
                continue
            return f"{cell} {instance}"
        return "loop"

    def enable_root(self, net):
        driver, _ = self.back_through_buffers(net)
        return driver[1] if driver[0] == "port" else f"{driver[1]} {driver[0]}"

    def links(self):
        """Map each scan source to the sinks that it feeds."""
        sinks = {}
        problems = []
        for instance, (cell, pins) in self.module.instances.items():
            if is_scan_flop(self.cells, cell):
                sink_nets = [(("flop", instance), self.net.pin_net(instance, "SCD"))]
            elif cell == self.partition:
                sink_nets = [(("partition", instance, f"scan_in[{k}]"), self.net.pin_net(instance, f"scan_in[{k}]"))
                             for k in range(2)]
            else:
                continue
            for sink, net in sink_nets:
                if net is None:
                    problems.append(f"{sink} has no scan input")
                    continue
                source, inversions = self.source_of(net)
                if source is None:
                    problems.append(f"{sink} takes its scan data from no scan source (net {net})")
                    continue
                sinks.setdefault(source, []).append((sink, inversions))
        for port in self.module.ports:
            if port == "scan_out":
                for bit in self.module.port_bits(port):
                    source, inversions = self.source_of(bit)
                    if source is None:
                        problems.append(f"{bit} is driven by no scan source")
                        continue
                    sinks.setdefault(source, []).append(((("out", bit)), inversions))
        return sinks, problems

    def walk(self, start, sinks, segment):
        """Follow one chain from a source; segment(source) expands a partition."""
        elements = []
        inversions = 0
        source = start
        for _ in range(1_000_000):
            following = sinks.get(source, [])
            if len(following) != 1:
                where = elements[-1] if elements else start
                if not following:
                    raise ChainError(f"chain from {start[1]} stops after {len(elements)} flops at {where}")
                raise ChainError(f"chain from {start[1]} forks after {where} into {[f[0] for f in following]}")
            sink, sink_inversions = following[0]
            inversions += sink_inversions
            if sink[0] == "out":
                return elements, sink[1], inversions
            if sink[0] == "flop":
                elements.append(sink[1])
                source = ("flop", sink[1])
            else:
                inner, out_pin, inner_inversions = segment(sink)
                elements.extend(inner)
                inversions += inner_inversions
                source = ("partition", sink[1], out_pin)
        raise ChainError(f"chain from {start[1]} does not end")


def trace_partition(path, cells):
    module = netlist.read(path)
    tracer = Tracer(module, cells)
    sinks, problems = tracer.links()
    chains = {}
    for k in range(2):
        elements, out, inversions = tracer.walk(("in", f"scan_in[{k}]"), sinks, None)
        chains[f"scan_in[{k}]"] = (elements, out, inversions)
    return module, tracer, chains, problems


def check_enables(tracer, elements, expected, problems, label):
    for element in elements:
        root = tracer.enable_root(tracer.net.pin_net(element, "SCE"))
        if root != expected:
            problems.append(f"{label}: scan enable of {element} comes from {root}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--plusargs", required=True, help="file of +chain_length_N plusargs")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = netlist.pin_directions(arguments.models)
    problems = []
    lines = []

    port_module, port_tracer, port_chains, port_problems = trace_partition(arguments.partition, cells)
    cells[port_module.name] = port_module.directions()
    problems += [f"partition: {p}" for p in port_problems]

    port_flops = {name for name, (cell, _) in port_module.instances.items() if is_scan_flop(cells, cell)}
    on_port_chains = set()
    for start, (elements, out, inversions) in sorted(port_chains.items()):
        on_port_chains.update(elements)
        check_enables(port_tracer, elements, "scan_en", problems, f"partition {start}")
        clocks = {port_tracer.clock_root(port_tracer.net.pin_net(e, "CLK")) for e in elements}
        lines.append(f"partition {start} -> {out}: {len(elements)} flops, {inversions} inversions, clocks {sorted(clocks)}")
        if start.replace("in", "out") != out:
            problems.append(f"partition {start} comes out at {out}")
    stray = port_flops - on_port_chains
    if stray:
        problems.append(f"partition: {len(stray)} scan flops on no chain, e.g. {sorted(stray)[:5]}")
    plain, spares = stray_plain_flops(port_module, cells)
    lines.append(f"partition: {spares} spare flops off the chains")
    if plain:
        problems.append(f"partition: {len(plain)} flops without scan, e.g. {plain[:5]}")

    top = netlist.read(arguments.top)
    tracer = Tracer(top, cells, partition=port_module.name)
    sinks, top_problems = tracer.links()
    problems += [f"top: {p}" for p in top_problems]

    def segment(sink):
        _, instance, pin = sink
        elements, out, inversions = port_chains[pin]
        return [f"{instance}.{e}" for e in elements], out, inversions

    top_flops = {name for name, (cell, _) in top.instances.items() if is_scan_flop(cells, cell)}
    on_top_chains = set()
    partitions_used = []
    lengths = {}
    for chain in range(CHAINS):
        try:
            elements, out, inversions = tracer.walk(("in", f"scan_in[{chain}]"), sinks, segment)
        except ChainError as error:
            problems.append(f"chain {chain}: {error}")
            continue
        own = [e for e in elements if e in top_flops]
        on_top_chains.update(own)
        partitions_used += sorted({e.split(".")[0] for e in elements if e not in top_flops})
        check_enables(tracer, own, "scan_en", problems, f"chain {chain}")
        clocks = {tracer.clock_root(tracer.net.pin_net(e, "CLK")) for e in own}
        for partition in {e.split(".")[0] for e in elements if e not in top_flops}:
            clocks.add(tracer.clock_root(tracer.net.pin_net(partition, "clk_core")))
        lengths[chain] = len(elements)
        lines.append(f"chain {chain}: scan_in[{chain}] -> {out}, {len(elements)} flops "
                     f"({len(own)} in the top), {inversions} inversions, clocks {sorted(clocks)}")
        if out != f"scan_out[{chain}]":
            problems.append(f"chain {chain} comes out at {out}")
        if inversions % 2:
            problems.append(f"chain {chain} inverts its data")
        if len(clocks) != 1 or "undriven" in clocks:
            problems.append(f"chain {chain} is clocked by {sorted(clocks)}")
        if not elements:
            problems.append(f"chain {chain} holds no flops")
    stray = top_flops - on_top_chains
    if stray:
        problems.append(f"top: {len(stray)} scan flops on no chain, e.g. {sorted(stray)[:5]}")
    plain, spares = stray_plain_flops(top, cells)
    lines.append(f"top: {spares} spare flops off the chains")
    if plain:
        problems.append(f"top: {len(plain)} flops without scan, e.g. {plain[:5]}")
    partitions = sorted(name for name, (cell, _) in top.instances.items() if cell == port_module.name)
    for partition in partitions:
        if partitions_used.count(partition) != 2:
            problems.append(f"{partition} is on {partitions_used.count(partition)} chains, not 2")

    with open(arguments.plusargs, "w") as plusargs:
        for chain, length in sorted(lengths.items()):
            plusargs.write(f"+chain_length_{chain}={length}\n")
    with open(arguments.report, "w") as report:
        for line in lines + [f"FAULT {p}" for p in problems]:
            report.write(line + "\n")
    for line in lines:
        print(line)
    for problem in problems[:40]:
        print("FAULT", problem)
    if problems:
        print(f"scan trace: {len(problems)} faults")
        return 1
    print(f"scan trace: {len(lengths)} chains, {sum(lengths.values())} flops, no faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
