#!/usr/bin/env python3
"""Targets that sign-off does not measure: SLVT share of the cells and the matrix latency."""

import argparse
import os
import re
import subprocess
import sys

from netlist import model_directions, netlist_paths, read_netlists, write_cell_models

SLVT_LIMIT_PCT = 25.0
LATENCY_LIMIT = 4
PARTITION = "ce_chain"
POSITIONS = ("u_chain0", "u_chain1", "u_chain2", "u_chain3")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = 0


def verdict(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures += 1


class Flat:
    """Leaf cells of a hierarchy with nets named by their full path, joined across ports and assigns."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        self.expand(modules[top], "", {})

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def expand(self, module, prefix, ports):
        def flat(net):
            return net if net.startswith("1'b") else ports.get(net, prefix + net)

        for left, right in module.aliases:
            self.join(flat(left), flat(right))
        for master, name, pins in module.instances:
            if master in self.modules:
                child = self.modules[master]
                mapping = {}
                for pin, nets in pins.items():
                    for bit, net in zip(child.bits(pin), nets):
                        mapping[bit] = flat(net)
                self.expand(child, f"{prefix}{name}/", mapping)
            else:
                self.cells.append((master, prefix + name, {pin: [flat(net) for net in nets] for pin, nets in pins.items()}))


# SLVT share

def slvt(options):
    try:
        paths = netlist_paths(options.netlist, options.work)
        modules = read_netlists(paths)
    except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        verdict(f"slvt {options.top}", False, f"could not read the netlist: {error}")
        return
    if options.top not in modules:
        verdict(f"slvt {options.top}", False, f"no module {options.top} in {', '.join(paths)}")
        return

    # Taps and fill are left out, and so are memories and partitions, which are no standard cells.
    counts = {}
    for master, name, _ in Flat(modules, options.top).cells:
        if not STANDARD_CELL.search(master) or PHYSICAL_ONLY.match(master):
            continue
        level = "own"
        if any(name.startswith(f"{position}/") for position in POSITIONS) and PARTITION in modules:
            level = PARTITION
        total, slow = counts.get(level, (0, 0))
        counts[level] = (total + 1, slow + master.endswith("_SL"))

    if not counts:
        verdict(f"slvt {options.top}", False, "no standard cells found")
        return
    scopes = [("own", options.top)]
    if PARTITION in counts:
        scopes = [("own", f"{options.top} own cells")]
        scopes.append((PARTITION, f"{options.top} partitions"))
        scopes.append(("all", f"{options.top} assembled"))
        counts["all"] = tuple(sum(values) for values in zip(*counts.values()))
    for key, label in scopes:
        total, slow = counts[key]
        share = 100.0 * slow / total
        verdict(f"slvt {label}", share <= SLVT_LIMIT_PCT,
                f"{slow} of {total} standard cells SLVT, {share:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%)")


# Matrix latency

def latency(options):
    name = f"matrix latency {options.top}"
    try:
        paths = netlist_paths(options.netlist, options.work)
        modules = read_netlists(paths)
        os.makedirs(options.work, exist_ok=True)
        cell_models = os.path.join(options.work, "cells.v")
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        write_cell_models(platform, cell_models)
    except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        verdict(name, False, f"could not run: {error}")
        return
    if options.top not in modules:
        verdict(name, False, f"no module {options.top} in {', '.join(paths)}")
        return
    directions = model_directions([cell_models])
    flat = Flat(modules, options.top)

    # Loads of each net. Registers pass data from D alone, so scan and clock pins end a path, and so do
    # clock gates, memories and partitions.
    loads = {}
    outputs = {}
    for index, (master, _, pins) in enumerate(flat.cells):
        pin_directions = directions.get(master)
        if pin_directions is None or master.startswith("ICG"):
            continue
        outputs[index] = [flat.find(net) for pin, nets in pins.items() if pin_directions.get(pin) == "output"
                          for net in nets]
        register = re.match(r"(DFF|SDF|DLL|DHL)", master)
        for pin, nets in pins.items():
            if pin_directions.get(pin) != "input" or register and pin != "D":
                continue
            for net in nets:
                loads.setdefault(flat.find(net), []).append(index)
    registers = {index for index, (master, _, _) in enumerate(flat.cells) if re.match(r"(DFF|SDF|DLL|DHL)", master)}
    ends = {flat.find(bit): bit for bit in modules[options.top].bits("mat_data")}

    def row_bits(position):
        for _, instance, pins in modules[options.top].instances:
            if instance == position:
                return pins.get("row_data", [])
        return []

    reach_cache = {}

    def reach(net):
        """Registers and mat_data bits that a net reaches through logic alone."""
        if net in reach_cache:
            return reach_cache[net]
        found_registers, found_ends = set(), set()
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ends:
                found_ends.add(ends[current])
            for index in loads.get(current, []):
                if index in registers:
                    found_registers.add(index)
                else:
                    pending += outputs.get(index, [])
        reach_cache[net] = (found_registers, found_ends)
        return reach_cache[net]

    def successors(index):
        found_registers, found_ends = set(), set()
        for net in outputs.get(index, []):
            next_registers, next_ends = reach(net)
            found_registers |= next_registers
            found_ends |= next_ends
        return found_registers - {index}, bool(found_ends)

    # Registers that the rows reach, and those of them that lead on to mat_data. A register that holds
    # its value feeds itself, which adds no cycle, but a longer loop among the latter has no bound.
    edges = {}
    ending = set()
    pending = [index for position in POSITIONS for bit in row_bits(position) for index in reach(flat.find(bit))[0]]
    while pending:
        index = pending.pop()
        if index in edges:
            continue
        edges[index], reaches_end = successors(index)
        if reaches_end:
            ending.add(index)
        pending += edges[index]
    leading = set(ending)
    changed = True
    while changed:
        changed = False
        for index, following in edges.items():
            if index not in leading and following & leading:
                leading.add(index)
                changed = True

    depth_cache = {}
    active = set()

    def depth(index):
        """Registers from this one to mat_data, this one included."""
        if index in depth_cache:
            return depth_cache[index]
        if index in active:
            raise ValueError(f"registers loop through {flat.cells[index][1]}")
        active.add(index)
        best = 1 if index in ending else 0
        for other in edges[index] & leading:
            best = max(best, depth(other) + 1)
        active.discard(index)
        depth_cache[index] = best
        return best

    sys.setrecursionlimit(100000)
    for position in POSITIONS:
        label = f"{name} {position}"
        starts = row_bits(position)
        if not starts:
            verdict(label, False, f"no instance {position} with row_data in {options.top}")
            continue
        worst = 0
        unreached = 0
        try:
            for bit in starts:
                next_registers, next_ends = reach(flat.find(bit))
                stages = [depth(index) for index in next_registers & leading]
                if not stages and not next_ends:
                    unreached += 1
                worst = max([worst] + stages)
        except ValueError as error:
            verdict(label, False, str(error))
            continue
        if unreached:
            verdict(label, False, f"{unreached} of {len(starts)} row_data bits reach no mat_data bit")
            continue
        verdict(label, worst <= LATENCY_LIMIT, f"{worst} register stages from row_data to mat_data (limit {LATENCY_LIMIT})")


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("target", choices=("slvt", "latency"))
    arguments.add_argument("--netlist", action="append", required=True,
                           help="netlist or database; repeat for a hardened partition's netlist")
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--work", default="build/checks/targets")
    options = arguments.parse_args()
    {"slvt": slvt, "latency": latency}[options.target](options)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
