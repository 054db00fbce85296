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


def liberty_pins(path, cell):
    text = path.read_text()
    if not re.search(rf'cell\s*\(\s*"?{cell}"?\s*\)', text):
        raise ValueError(f"{path} has no cell {cell}")
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)', text))
    if not re.search(r"timing_type\s*:\s*setup_rising", text):
        raise ValueError(f"{path} has no setup arc")
    return pins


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
            for corner in CORNERS:
                lib = liberty_pins(folder / f"{level}_{corner}.lib", level)
                # A model written from a database lists the supply ports as plain inputs.
                if lib & SUPPLIES:
                    print(f"note: {level} {corner} model lists {', '.join(sorted(lib & SUPPLIES))} as signal pins")
                lib -= SUPPLIES
                check(f"{level} {corner} model", lib == pins,
                      f"{len(lib)} pins, {len(pins)} in the abstract"
                      + (f", differing: {sorted(lib ^ pins)[:6]}" if lib != pins else ""))
        except ValueError as error:
            check(f"{level} views", False, str(error))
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
