#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist through every chain."""

import argparse
import os
import random
import re
import subprocess
import sys

from netlist import model_directions, netlist_paths, read_netlists, rename_clashes, write_cell_models

PROJECT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BENCH = os.path.join(PROJECT, "tests", "scan", "scan_shift_tb.sv")
CHAINS = 8
PATTERN_BITS = 256

failures = 0


def verdict(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures += 1


# Chain tracing

class Netlist:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.cache = {}
        self.views = {}

    def view(self, module):
        if module.name in self.views:
            return self.views[module.name]
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        loads = {}
        for master, name, pins in module.instances:
            directions = self.directions(master)
            for pin, nets in pins.items():
                if directions.get(pin) == "output":
                    continue
                for index, net in enumerate(nets):
                    pin_bit = self.modules[master].bits(pin)[index] if master in self.modules else pin
                    loads.setdefault(find(net), []).append((master, name, pin, pin_bit))
        outputs = {}
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in module.bits(port):
                    outputs.setdefault(find(bit), []).append(bit)
        instances = {name: (master, pins) for master, name, pins in module.instances}
        self.views[module.name] = (find, loads, outputs, instances)
        return self.views[module.name]

    def directions(self, master):
        if master in self.modules:
            return self.modules[master].directions
        return self.cells.get(master, {})

    def reach(self, module, net):
        """Scan elements that a net reaches through buffers and inverters, with the inversions on the way."""
        find, loads, outputs, instances = self.view(module)
        found = []
        pending = [(find(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in outputs.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, inversions))
            for master, name, pin, pin_bit in loads.get(net, []):
                if master in self.modules and pin == "scan_in":
                    found.append(("instance", (name, pin_bit), inversions))
                elif master.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inversions))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("latch", name, inversions))
                elif re.match(r"(BUF|HB|INV)", master):
                    output = instances[name][1].get("Y")
                    if output:
                        pending.append((find(output[0]), inversions + master.startswith("INV")))
        return found

    def walk(self, module, net):
        """Follow one chain from a net to an output port: (port bit, flops, inversions, latches, segments)."""
        key = (module.name, net)
        if key in self.cache:
            return self.cache[key]
        find, _, _, instances = self.view(module)
        flops = inversions = latches = 0
        segments = []
        own = 0
        visited = set()
        while True:
            found = self.reach(module, net)
            if len(found) != 1:
                where = f"{flops} flops after {net}"
                raise ValueError(f"{'breaks' if not found else 'branches'} in {module.name}, {where}")
            kind, item, steps = found[0]
            inversions += steps
            if kind == "port":
                if own:
                    segments.append((module.name, own))
                result = (item, flops, inversions, latches, segments)
                self.cache[key] = result
                return result
            if kind in ("flop", "latch"):
                if item in visited:
                    raise ValueError(f"loops back to {item} in {module.name}")
                visited.add(item)
            if kind == "flop":
                flops += 1
                own += 1
                inversions += 1
                net = find(instances[item][1]["QN"][0])
            elif kind == "latch":
                latches += 1
                net = find(instances[item][1]["Q"][0])
            else:
                name, pin_bit = item
                master, pins = instances[name]
                child = self.modules[master]
                if own:
                    segments.append((module.name, own))
                    own = 0
                end, count, turns, held, inner = self.walk(child, pin_bit)
                flops += count
                inversions += turns
                latches += held
                segments += [(name if part == master else f"{name}/{part}", length) for part, length in inner]
                port = end.split("[")[0]
                net = find(pins[port][child.bits(port).index(end)])

    def count(self, module, patterns, totals=None):
        """Leaf cells whose master matches each pattern, through the whole hierarchy."""
        totals = {} if totals is None else totals
        for master, _, _ in module.instances:
            if master in self.modules:
                self.count(self.modules[master], patterns, totals)
                continue
            for kind, expression in patterns.items():
                if re.match(expression, master):
                    totals[kind] = totals.get(kind, 0) + 1
        return totals


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--netlist", action="append", required=True,
                           help="gate-level netlist; repeat for a hardened partition's netlist")
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--work", required=True, help="scratch folder")
    arguments.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    arguments.add_argument("--seed", type=int, default=1)
    arguments.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus",
                           help="Icarus is four-state; Verilator is faster on the top")
    options = arguments.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    os.makedirs(options.work, exist_ok=True)

    # netlist and models
    try:
        paths = netlist_paths(options.netlist, options.work)
        modules = read_netlists(paths)
    except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        verdict("netlist", False, f"could not be read: {error}")
        return 1
    if options.top not in modules:
        verdict("netlist", False, f"no module {options.top} in {', '.join(paths)}")
        return 1
    top = modules[options.top]

    # Icarus stops on an instance named like a net, which the flow's scan_en buffers are.
    simulated = []
    for path in paths:
        copy, count = rename_clashes(path, options.work)
        simulated.append(copy)
        if count:
            print(f"note: {count} instances in {path} share a net's name, which Verilog forbids; "
                  f"the simulation reads a copy with them renamed")

    cell_models = os.path.join(options.work, "cells.v")
    try:
        write_cell_models(platform, cell_models)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        verdict("cell models", False, str(error))
        return 1
    own_models = sorted(os.path.join(PROJECT, "tb", "models", name)
                        for name in os.listdir(os.path.join(PROJECT, "tb", "models")) if name.endswith(".v"))
    cells = model_directions([cell_models] + own_models)
    modelled = set(cells)

    # Masters without a model are fine only when nothing connects to them (taps and fill).
    stubs = {}
    unmodelled = set()
    for module in modules.values():
        for master, name, pins in module.instances:
            if master in modules or master in modelled:
                continue
            if any(pins.values()):
                unmodelled.add(master)
            else:
                stubs[master] = f"module {master};\nendmodule\n"
    if unmodelled:
        verdict("cell models", False, f"no model for {', '.join(sorted(unmodelled))}")
        return 1
    stub_file = os.path.join(options.work, "stubs.v")
    with open(stub_file, "w") as handle:
        handle.write("".join(stubs[name] for name in sorted(stubs)))

    # chains by structure
    netlist = Netlist(modules, cells)
    chains = []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        try:
            if start not in top.bits("scan_in"):
                raise ValueError(f"{options.top} has no port {start}")
            end, flops, inversions, latches, segments = netlist.walk(top, start)
            if end != f"scan_out[{chain}]":
                raise ValueError(f"ends at {end}")
            if latches < 1:
                raise ValueError("has no lockup latch")
            chains.append((flops, inversions % 2, segments))
        except ValueError as error:
            verdict(f"chain {chain} structure", False, f"{start} {error}")
            chains.append(None)

    totals = netlist.count(top, {"scan": r"SDF", "plain": r"DFF"})
    chained = sum(chain[0] for chain in chains if chain)
    verdict("flops in chains", totals.get("scan", 0) == chained and not totals.get("plain"),
            f"{chained} of {totals.get('scan', 0)} scan flops in the chains, {totals.get('plain', 0)} flops without scan")

    # stimulus
    lengths = [chain[0] for chain in chains if chain]
    cycles = (max(lengths) if lengths else 0) + PATTERN_BITS
    generator = random.Random(options.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles + 1)]
    stimulus_file = os.path.join(options.work, "stimulus.hex")
    response_file = os.path.join(options.work, "response.txt")
    with open(stimulus_file, "w") as handle:
        for cycle in range(1, cycles + 1):
            value = sum(bit << chain for chain, bit in enumerate(stimulus[cycle]))
            handle.write(f"{value:02x}\n")
    if os.path.exists(response_file):
        os.remove(response_file)

    # simulation, both clocks at 100 MHz with scan_en and test_mode high
    defines = [f"-DDUT={options.top}"]
    if "aclk" in top.ports:
        defines.append("-DTWO_CLOCKS")
    sources = [BENCH, cell_models, stub_file, *own_models, *simulated]
    arguments = [f"+stimulus={stimulus_file}", f"+response={response_file}", f"+cycles={cycles}"]
    if options.simulator == "icarus":
        binary = os.path.join(options.work, "scan_shift.vvp")
        commands = [["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", *defines, *sources],
                    ["vvp", "-n", binary, *arguments]]
    else:
        objects = os.path.join(options.work, "obj")
        commands = [["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb", *defines,
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", objects, "-o", "scan_shift",
                     "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", *sources],
                    [os.path.join(objects, "scan_shift"), *arguments]]
    log_file = os.path.join(options.work, "simulation.log")
    with open(log_file, "w") as log:
        try:
            for command in commands:
                log.write(" ".join(command) + "\n")
                log.flush()
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
                if result.returncode != 0:
                    verdict("simulation", False, f"{command[0]} exited with {result.returncode}, see {log_file}")
                    return 1
        except subprocess.TimeoutExpired:
            verdict("simulation", False, f"{command[0]} ran past {options.timeout} s, see {log_file}")
            return 1
    try:
        with open(response_file) as handle:
            response = [line.strip() for line in handle if line.strip()]
    except OSError:
        response = []
    if len(response) != cycles or any(len(line) != CHAINS for line in response):
        verdict("simulation", False, f"{len(response)} of {cycles} cycles recorded, see {log_file}")
        return 1
    verdict("simulation", True, f"{cycles} shift cycles at 100 MHz")

    # Bit i of the response is scan_out[i], sampled before rising edge m, and must be the input of edge
    # m - L, inverted for an odd number of inversions.
    def observed(chain, cycle):
        return response[cycle - 1][CHAINS - 1 - chain]

    def matches(chain, delay, polarity):
        return all(observed(chain, cycle) == str(stimulus[cycle - delay][chain] ^ polarity)
                   for cycle in range(delay + 1, cycles + 1))

    for chain, found in enumerate(chains):
        if found is None:
            continue
        length, polarity, segments = found
        layout = ", ".join(f"{name} {count}" for name, count in segments)
        sense = "inverted" if polarity else "true"
        if matches(chain, length, polarity):
            verdict(f"chain {chain}", True, f"{length} flops ({layout}), {sense}, pattern out after exactly {length} cycles")
            continue
        unknown = sum(observed(chain, cycle) not in "01" for cycle in range(length + 1, cycles + 1))
        seen = [(delay, flip) for delay in range(0, cycles - 16) for flip in (0, 1) if matches(chain, delay, flip)]
        detail = (f"pattern out after {seen[0][0]} cycles, {'inverted' if seen[0][1] else 'true'}" if seen
                  else f"pattern never seen, {unknown} unknown bits")
        verdict(f"chain {chain}", False, f"{length} flops ({layout}), {sense} expected, {detail}")

    print(f"scan shift {options.top}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
