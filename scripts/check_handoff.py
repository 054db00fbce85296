#!/usr/bin/env python3
"""Checks that the hand-off views of desna_ce and ce_chain are complete and agree with each other."""

import argparse
import csv
import re
import sys
from pathlib import Path

import klayout.db as kdb

PARTITION = "ce_chain"
TOP = "desna_ce"
INSTANCES = 4
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
SUPPLIES = {"VDD", "VSS"}


def lef_pins(path, macro):
    text = path.read_text()
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path} has no MACRO {macro}")
    return set(re.findall(r"^\s*PIN (\S+)", body.group(1), re.M))


def lef_inputs(path, macro):
    text = path.read_text()
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path} has no MACRO {macro}")
    inputs = set()
    pin = None
    for line in body.group(1).splitlines():
        if match := re.match(r"\s*PIN (\S+)", line):
            pin = match.group(1)
        elif re.match(r"\s*DIRECTION INPUT\b", line) and pin:
            inputs.add(pin)
        elif re.match(r"\s*END ", line) and line.split()[1:2] == [pin]:
            pin = None
    return inputs


def liberty_pins(path, cell):
    text = path.read_text()
    if not re.search(rf'cell\s*\(\s*"?{cell}"?\s*\)', text):
        raise ValueError(f"{path} has no cell {cell}")
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)', text))
    if not re.search(r"timing_type\s*:\s*setup_rising", text):
        raise ValueError(f"{path} has no setup arc")
    return pins


def liberty_arcs(path):
    """Delay tables of the arcs into each output, and the max_transition of each input pin."""
    arcs = {}
    limits = {}
    pin = related = kind = group = None
    for line in path.read_text().splitlines():
        if re.match(r"\s*bus\(", line):
            pin = None
        elif match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin, related = match.group(1), None
        elif match := re.match(r'\s*related_pin : "([^"]+)"', line):
            related = match.group(1)
        elif match := re.match(r"\s*timing_type : (\w+);", line):
            kind = match.group(1)
        elif match := re.match(r"\s*max_transition : ([0-9.]+);", line):
            if pin:
                limits[pin] = float(match.group(1))
        elif match := re.match(r"\s*(cell_rise|cell_fall)\(", line):
            group = match.group(1)
        elif (match := re.match(r'\s*values\("(.*)"\);', line)) and group:
            if kind in ("rising_edge", "falling_edge", "combinational"):
                values = [float(value) for value in re.split(r'[",\s]+', match.group(1)) if value]
                arcs[(pin, related, kind, group)] = values
            group = None
    return arcs, limits


def gds_cells(path):
    layout = kdb.Layout()
    layout.read(str(path))
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    args = parser.parse_args()
    partition_dir = args.dir / PARTITION
    top_dir = args.dir / TOP
    failures = []

    def check(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failures.append(name)

    expected = []
    for level, folder in ((PARTITION, partition_dir), (TOP, top_dir)):
        expected += [folder / f"{level}.{kind}" for kind in ("lef", "gds", "v", "spef")]
        expected += [folder / f"{level}_{corner}.lib" for corner in CORNERS]
        if level == TOP:
            expected += [folder / f"{level}_{corner}_early.lib" for corner in CORNERS]
        expected += [folder / f"{level}_{mode}.sdc" for mode in MODES]
    expected += [top_dir / f"{TOP}_pins.csv", top_dir / f"{TOP}_pins.tcl"]
    missing = [str(path) for path in expected if not path.is_file() or path.stat().st_size == 0]
    check("files", not missing, f"missing or empty: {', '.join(missing)}" if missing else f"{len(expected)} files")
    if missing:
        return 1

    # abstracts, timing models and pin file name the same signal pins
    for level, folder in ((PARTITION, partition_dir), (TOP, top_dir)):
        try:
            pins = lef_pins(folder / f"{level}.lef", level) - SUPPLIES
            models = [f"{level}_{corner}" for corner in CORNERS]
            if level == TOP:
                models += [f"{level}_{corner}_early" for corner in CORNERS]
            for model in models:
                lib = liberty_pins(folder / f"{model}.lib", level)
                # A model written from a database lists the supply ports as plain inputs.
                if lib & SUPPLIES:
                    print(f"note: {model} lists {', '.join(sorted(lib & SUPPLIES))} as signal pins")
                lib -= SUPPLIES
                check(f"{model} model", lib == pins,
                      f"{len(lib)} pins, {len(pins)} in the abstract"
                      + (f", differing: {sorted(lib ^ pins)[:6]}" if lib != pins else ""))
        except ValueError as error:
            check(f"{level} views", False, str(error))
        # The early model has the late one's arcs, none of them later, and both give every input the
        # slew limit that the arcs were written at.
        if level == TOP:
            for corner in CORNERS:
                late, late_limits = liberty_arcs(folder / f"{level}_{corner}.lib")
                early, early_limits = liberty_arcs(folder / f"{level}_{corner}_early.lib")
                later = [key for key in late if key in early and any(
                    value > bound + 1e-6 for value, bound in zip(early[key], late[key]))]
                passed = bool(late) and set(early) == set(late) and not later
                check(f"{level} {corner} early model", passed,
                      f"{len(early)} of {len(late)} delay tables, {len(later)} later than the late model"
                      + (f", first {later[0][:2]}" if later else ""))
                unlimited = sorted(name for name in lef_inputs(folder / f"{level}.lef", level) - SUPPLIES
                                   if name not in late_limits or early_limits.get(name) != late_limits[name])
                check(f"{level} {corner} slew limits", not unlimited,
                      f"{len(late_limits)} input pins with their own max_transition"
                      + (f", missing or differing at {unlimited[:6]}" if unlimited else ""))
        for mode in MODES:
            text = (folder / f"{level}_{mode}.sdc").read_text()
            check(f"{level} {mode} constraints", "create_clock" in text and "at_mean_arrival" not in text,
                  "clocks written out, no procedure left to resolve")
    with open(top_dir / f"{TOP}_pins.csv") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    placed = {row["name"] for row in rows}
    abstract = lef_pins(top_dir / f"{TOP}.lef", TOP) - SUPPLIES
    check("pin file", placed == abstract, f"{len(placed)} pins, {len(abstract)} in the abstract")

    # The assembled GDS must carry the routed partition, not an empty cell.
    top_layout = gds_cells(top_dir / f"{TOP}.gds")
    top_cell = top_layout.cell(TOP)
    partition_cell = top_layout.cell(PARTITION)
    if top_cell is None or partition_cell is None:
        check("top layout", False, f"no cell {TOP} or {PARTITION} in {top_dir / (TOP + '.gds')}")
    else:
        placements = sum(1 for inst in top_cell.each_inst() if inst.cell_index == partition_cell.cell_index())
        check("top layout", placements == INSTANCES, f"{placements} placements of {PARTITION}")
        shapes = sum(partition_cell.shapes(layer).size() for layer in top_layout.layer_indexes())
        children = sum(1 for _ in partition_cell.each_inst())
        check("partition in top layout", shapes > 0 and children > 0,
              f"{shapes} shapes and {children} instances in {PARTITION}")
    partition_layout = gds_cells(partition_dir / f"{PARTITION}.gds")
    check("partition layout", partition_layout.cell(PARTITION) is not None, f"cell {PARTITION}")

    print(f"hand-off views: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
