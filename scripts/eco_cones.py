#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of the endpoints whose logic differs between two syntheses.

Both netlists are flattened with the database's hierarchy separator. Every endpoint (a register or clock
gate input other than its clock, a partition input, a top output) gets a structural signature of its cone,
with registers, partition outputs, ports and constants as leaves. Endpoints whose signature differs, and
those of new registers, are patched: their cones are copied from the new synthesis as new cells, and the
editing session (flow/scripts/eco_drop_cause.tcl) connects them to the database by register, port and pin
names, which both netlists share."""

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import sys

from netlist import model_directions, read_netlists, write_cell_models

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC_DFF)")
TIE = {"TIEHIx1": "const1", "TIELOx1": "const0"}
CLOCK_PINS = {"CLK"}


def base_master(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


class Flat:
    """A flattened netlist: cells with their pins on net roots, and the top's ports."""

    def __init__(self, modules, top, directions, macro_pins):
        self.parent = {}
        self.cells = {}
        self.ports = {}
        self.directions = directions
        self.macro_pins = macro_pins
        self.modules = modules
        self.walk(modules[top], "", None)
        top_module = modules[top]
        for port in top_module.ports:
            for bit in top_module.bits(port):
                self.ports[self.find(bit)] = (bit, top_module.directions[port])
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                root = self.find(net)
                pins[pin] = root
                if self.is_output(master, pin):
                    self.drivers[root] = (name, pin)
                else:
                    self.loads.setdefault(root, []).append((name, pin))

    def find(self, net):
        if net.startswith(("1'b", "const")):
            return {"1'b0": "const0", "1'b1": "const1"}.get(net, net)
        path = []
        while net in self.parent and self.parent[net] != net:
            path.append(net)
            net = self.parent[net]
        for step in path:
            self.parent[step] = net
        return net

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants win, then the shorter (higher) name, so a root is the net's top-most name
        if second.startswith("const") or (not first.startswith("const") and
                                            (first.count("/"), first) > (second.count("/"), second)):
            first, second = second, first
        self.parent[second] = first

    def walk(self, module, prefix, connections):
        for left, right in module.aliases:
            self.union(prefix + left, right if right.startswith("1'b") else prefix + right)
        if connections is not None:
            for local, outer in connections:
                self.union(prefix + local, outer)
        for master, name, pins in module.instances:
            if master in self.modules:
                child = self.modules[master]
                bound = []
                for pin, bits in pins.items():
                    formal = child.bits(pin)
                    if len(formal) != len(bits):
                        raise ValueError(f"{prefix}{name}.{pin}: {len(bits)} bits for {len(formal)}")
                    for local, outer in zip(formal, bits):
                        bound.append((local, outer if outer.startswith("1'b") else prefix + outer))
                self.walk(child, prefix + name + "/", bound)
                continue
            flat = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and (master not in self.macro_pins or pin in self.macro_pins[master]):
                    flat[pin] = bits[0] if bits[0].startswith("1'b") else prefix + bits[0]
                    continue
                for index, bit in zip(range(len(bits) - 1, -1, -1), bits):
                    flat[f"{pin}[{index}]"] = bit if bit.startswith("1'b") else prefix + bit
            self.cells[prefix + name] = (master, flat)

    def is_output(self, master, pin):
        if master in self.macro_pins:
            return self.macro_pins[master].get(pin) == "output"
        pins = self.directions.get(master)
        if pins is None:
            # the cell models leave out the clock gates
            if master.startswith("ICG"):
                return pin == "GCLK"
            raise KeyError(f"no model of {master}")
        return pins.get(pin) == "output"

    def is_boundary(self, master):
        return master in self.macro_pins or bool(SEQUENTIAL.match(master)) or base_master(master) in TIE

    def leaf(self, root):
        """The boundary that drives a net, or None for a combinational driver."""
        if root.startswith("const"):
            return root
        if root in self.ports and self.ports[root][1] == "input":
            return "port:" + self.ports[root][0]
        driver = self.drivers.get(root)
        if driver is None:
            return "undriven:" + root
        master = self.cells[driver[0]][0]
        if base_master(master) in TIE:
            return TIE[base_master(master)]
        if self.is_boundary(master):
            return f"pin:{driver[0]}/{driver[1]}"
        return None

    def endpoints(self):
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_boundary(master) or base_master(master) in TIE:
                continue
            for pin, root in pins.items():
                if pin not in CLOCK_PINS and not self.is_output(master, pin) and not pin.startswith("clk"):
                    found[f"{name}/{pin}"] = root
        for root, (bit, direction) in self.ports.items():
            if direction == "output":
                found["port:" + bit] = root
        return found

    def values(self, functions, width):
        """Each endpoint's value over random values of the cone's leaves, the same leaf getting the same
        values in every netlist."""
        mask = (1 << width) - 1
        memo = {}

        def leaf_value(leaf):
            if leaf == "const0":
                return 0
            if leaf == "const1":
                return mask
            seed = int(hashlib.sha1(leaf.encode()).hexdigest(), 16)
            return random.Random(seed).getrandbits(width)

        def value(root):
            stack = [root]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                leaf = self.leaf(net)
                if leaf is not None:
                    memo[net] = leaf_value(leaf)
                    stack.pop()
                    continue
                name, out_pin = self.drivers[net]
                master, pins = self.cells[name]
                inputs = {pin: root for pin, root in pins.items() if not self.is_output(master, pin)}
                waiting = [root for root in inputs.values() if root not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                function = functions.get((base_master(master), out_pin))
                if function is None:
                    raise KeyError(f"no function of {master}/{out_pin}")
                memo[net] = function({pin: memo[root] for pin, root in inputs.items()}) & mask
                stack.pop()
            return memo[root]

        endpoints = {endpoint: value(root) for endpoint, root in self.endpoints().items()}
        self.net_values = memo
        return endpoints

    def cone(self, root, cells, leaves, reuse=None):
        """The cells of a net's cone, down to boundaries and to nets that the database already has with
        the same function (reuse: value to net name)."""
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add((net, leaf))
                continue
            if reuse is not None and net != root and self.net_values.get(net) in reuse:
                leaves.add((net, "net:" + reuse[self.net_values[net]]))
                continue
            name, _ = self.drivers[net]
            cells.add(name)
            master, pins = self.cells[name]
            stack.extend(root for pin, root in pins.items() if not self.is_output(master, pin))


def liberty_functions(platform):
    """Output functions of the kit's combinational cells, as Python functions of a pin dictionary."""
    functions = {}
    for library in ("AO", "INVBUF", "OA", "SIMPLE"):
        for vt in ("RVT", "LVT"):
            path = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{library}_{vt}_SS_nldm_"
                                f"{'220122' if library == 'INVBUF' else '211120'}.lib.gz")
            with gzip.open(path, "rt") as handle:
                cell = None
                pin = None
                for line in handle:
                    found = re.match(r"\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", line)
                    if found:
                        cell = base_master(found.group(1))
                        continue
                    found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if found:
                        pin = found.group(1)
                        continue
                    found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if found and cell and pin and (cell, pin) not in functions:
                        text = found.group(1)
                        expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", text)
                        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                        functions[(cell, pin)] = eval(f"lambda p: {expression}")
    if not functions:
        raise RuntimeError(f"no cell functions in {platform}")
    return functions


def lef_pins(path, macro):
    pins = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                break
            elif inside and words[:1] == ["PIN"]:
                current = words[1]
            elif inside and current and words[:1] == ["DIRECTION"]:
                pins[current] = words[1].lower()
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--top", default="desna_ce")
    parser.add_argument("--macro", action="append", default=[], help="NAME=LEF of a block in the netlists")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns for each endpoint")
    parser.add_argument("--database-netlist", help="the routed database as Verilog, whose nets can be reused")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="the patch, as JSON")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    models = os.path.join(arguments.work, "cells.v")
    if not os.path.exists(models):
        write_cell_models(platform, models)
    directions = model_directions([models])
    macro_pins = {}
    for item in arguments.macro:
        name, lef = item.split("=", 1)
        macro_pins[name] = lef_pins(lef, name)
        if not macro_pins[name]:
            sys.exit(f"no pins of {name} in {lef}")

    old = Flat(read_netlists([arguments.old]), arguments.top, directions, macro_pins)
    new = Flat(read_netlists([arguments.new]), arguments.top, directions, macro_pins)
    functions = liberty_functions(platform)
    old_signatures = old.values(functions, arguments.patterns)
    new_signatures = new.values(functions, arguments.patterns)

    changed = sorted(endpoint for endpoint, signature in new_signatures.items()
                     if old_signatures.get(endpoint) != signature)
    gone = sorted(set(old_signatures) - set(new_signatures))
    def registers(flat):
        return {name for name, (master, _) in flat.cells.items()
                if flat.is_boundary(master) and base_master(master) not in TIE}

    registers_new = sorted(registers(new) - registers(old))
    registers_gone = sorted(registers(old) - registers(new))

    # the cones to copy, and the boundaries they start from
    cells = set()
    leaves = set()
    endpoints = new.endpoints()
    # Nets of the frozen synthesis that the database still has, by function. Constants come from tie
    # cells instead.
    reuse = {}
    if arguments.database_netlist:
        with open(arguments.database_netlist) as handle:
            present = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?\\?(\S+?)\s*;", handle.read(), re.M))
        mask = (1 << arguments.patterns) - 1
        for net, value in sorted(old.net_values.items()):
            if value in (0, mask) or net not in present or value in reuse:
                continue
            reuse[value] = net
    for endpoint in changed:
        new.cone(endpoints[endpoint], cells, leaves, reuse if arguments.database_netlist else None)

    patch = {
        "changed_endpoints": [{"endpoint": endpoint, "net": endpoints[endpoint]} for endpoint in changed],
        "gone_endpoints": gone,
        "new_registers": [{"name": name, "master": new.cells[name][0], "pins": new.cells[name][1]}
                          for name in registers_new],
        "gone_registers": registers_gone,
        "cells": [{"name": name, "master": new.cells[name][0], "pins": new.cells[name][1],
                   "outputs": [pin for pin in new.cells[name][1] if new.is_output(new.cells[name][0], pin)]}
                  for name in sorted(cells)],
        "leaves": sorted([net, leaf] for net, leaf in leaves),
    }
    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")
    print(f"endpoints: {len(new_signatures)} in the new synthesis, {len(changed)} changed, {len(gone)} gone")
    for endpoint in changed:
        print(f"  changed: {endpoint}")
    for endpoint in gone:
        print(f"  gone: {endpoint}")
    print(f"registers: {len(registers_new)} new ({', '.join(registers_new)}), {len(registers_gone)} gone "
          f"({', '.join(registers_gone)})")
    print(f"cones: {len(cells)} cells to copy, {len(leaves)} boundary nets")


if __name__ == "__main__":
    main()
