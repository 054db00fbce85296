#!/usr/bin/env python3
"""Per-pin port budgets of ce_chain, derived from the assembled block's flat timing.

The partition's mode constraints (constraints/ce_chain_func.sdc and ce_chain_shift.sdc) give every port
group one first budget. The budget table (runs/budget_table.csv, written by scripts/flat_timing.tcl) puts
each bit's flat slack at all four positions next to its slack with the partition timed alone against those
constraints. Moving a port's delay by d moves that budgeted slack by exactly d, so the delay at which the
budgeted slack sits MARGIN below the worst flat slack of the four positions follows from the table:

    delay  = delay in effect + (worst of budget - flat over the positions) + MARGIN

-max delays only grow and -min delays only fall from the first budget, so a derived budget is never looser
than the first one. The table's rows of the functional mode give constraints/ce_chain_budgets.sdc, which
both modes read after their own file. Its scan rows come from the shift mode and give
constraints/ce_chain_shift_budgets.sdc, which only the shift mode reads: the functional mode times scan_in
and scan_out in one 852 ps cycle, and keeps their first budgets. The delay in effect is the mode file's, or
the budgets file's where that already names the bit, so a table measured with the derived budgets in place
gives the same files again (make budgets-check).

Usage: derive_budgets.py [--table CSV] [--check] [--margin PS]
"""

import argparse
import csv
import hashlib
import math
import os
import re
import sys

MODE_SDCS = ["constraints/ce_chain_func.sdc", "constraints/ce_chain_shift.sdc"]
# table mode -> the budgets file that it gives, and the modes that read that file
OUTPUTS = {
    "func": ("constraints/ce_chain_budgets.sdc", "both modes read it after their own constraints"),
    "shift": ("constraints/ce_chain_shift_budgets.sdc", "the shift mode reads it after ce_chain_budgets.sdc"),
}
DEFAULT_TABLE = "runs/budget_table.csv"
DEFAULT_MARGIN = 1.0
TOLERANCE = 0.15

DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?[0-9.]+)\s+(.+?)\s*$")
GROUP = re.compile(r"^set\s+(\w+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s{}\[\]]+))\]\s*$")
PORTS = re.compile(r"^\[get_ports\s+(?:\{([^}]*)\}|([^\s{}\[\]]+))\]$")
VARIABLE = re.compile(r"^\$(\w+)$")


class Failure(Exception):
    pass


def glob_match(pattern, name):
    """SDC port patterns: '*' is the only wildcard, brackets are literal."""
    regex = "^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$"
    return re.match(regex, name) is not None


def read_delays(path, bits):
    """The delay that each bit gets from an SDC: {(bit, direction, kind): ps}. Every delay line must parse."""
    groups = {}
    delays = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = GROUP.match(line)
            if match:
                groups[match.group(1)] = (match.group(2) or match.group(3)).split()
                continue
            if line.startswith("set_input_delay") or line.startswith("set_output_delay"):
                match = DELAY.match(line)
                if not match:
                    raise Failure(f"{path}:{number}: delay line not understood: {line}")
                direction, kind, value, target = match.groups()
                ports = PORTS.match(target)
                variable = VARIABLE.match(target)
                if ports:
                    patterns = (ports.group(1) or ports.group(2)).split()
                elif variable and variable.group(1) in groups:
                    patterns = groups[variable.group(1)]
                else:
                    raise Failure(f"{path}:{number}: ports not understood: {target}")
                matched = [bit for bit in bits if any(glob_match(p, bit) for p in patterns)]
                if not matched:
                    raise Failure(f"{path}:{number}: no port of the table matches {target}")
                for bit in matched:
                    delays[(bit, direction, kind)] = float(value)
    return delays


def inputs_path(table):
    return re.sub(r"\.csv$", "", table) + ".inputs"


def sha256(path):
    if not os.path.exists(path):
        return None
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_inputs(table):
    """The budgets files that flat timing read for the table: {path: sha256}, or None with no record."""
    path = inputs_path(table)
    if not os.path.exists(path):
        return None
    files = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                raise Failure(f"{path}:{number}: line not understood: {line.strip()}")
            files[fields[1]] = fields[0]
    return files


def read_table(path):
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        expected = {"instance", "port", "direction", "mode", "flat_setup_ps", "budget_setup_ps",
                    "flat_hold_ps", "budget_hold_ps"}
        if reader.fieldnames is None or not expected <= set(reader.fieldnames):
            raise Failure(f"{path}: header lacks {sorted(expected - set(reader.fieldnames or []))}")
        for row in reader:
            rows.append(row)
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def value(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: slack '{text}' is not a number")


def derive(table_rows, base, current, margin):
    """The budgets file's delays: {(bit, direction, kind): ps} for every bit tighter than its first budget."""
    need = {}
    for row in table_rows:
        where = f"{row['instance']}/{row['port']}"
        for kind, check in (("max", "setup"), ("min", "hold")):
            flat = value(row[f"flat_{check}_ps"], where)
            budget = value(row[f"budget_{check}_ps"], where)
            if budget is None:
                continue  # no path in the partition: nothing to budget
            if flat is None:
                raise Failure(f"{where}: {check} has a budgeted path but no flat one")
            key = (row["port"], row["direction"], kind)
            need[key] = max(need.get(key, -math.inf), budget - flat)
    derived = {}
    for key, gap in sorted(need.items()):
        bit, direction, kind = key
        if key not in base:
            raise Failure(f"{bit}: no {direction} delay -{kind} in the mode constraints")
        in_effect = current.get(key, base[key])
        if kind == "max":
            delay = math.ceil((in_effect + gap + margin) * 10 - 1e-6) / 10
            if delay > base[key]:
                derived[key] = delay
        else:
            delay = math.floor((in_effect - gap - margin) * 10 + 1e-6) / 10
            if delay < base[key]:
                derived[key] = delay
    return derived


def write_sdc(derived, margin, table_path, mode, readers):
    lines = [
        f"# ce_chain per-pin port budgets (ps) from the {mode} mode's flat timing; {readers}.",
        f"# Generated by scripts/derive_budgets.py from {table_path} with a margin of {margin:.1f} ps; do not edit.",
        "# Each line replaces the mode constraints' delay on one bit, so that the slack of the partition timed",
        "# alone is at most the flat slack at every position, less the margin.",
        "# Derivation: Floorplan, Port budgets, Per-pin budgets.",
        "source /opt/signoff/sdc.tcl",
        "set outside [at_mean_arrival clk]",
    ]
    last = None
    for (bit, direction, kind), delay in sorted(derived.items(), key=lambda item: (
            re.sub(r"\[\d+\]$", "", item[0][0]), item[0][2], bit_index(item[0][0]))):
        group = (re.sub(r"\[\d+\]$", "", bit), kind)
        if group != last:
            lines.append("")
            last = group
        lines.append(f"set_{direction}_delay {{*}}$outside -{kind} {delay:.1f} [get_ports {{{bit}}}]")
    return "\n".join(lines) + "\n"


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else -1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", default=DEFAULT_TABLE)
    parser.add_argument("--margin", type=float, default=DEFAULT_MARGIN)
    parser.add_argument("--check", action="store_true",
                        help="fail unless the budgets files already hold what the table gives")
    args = parser.parse_args()
    status = 0
    try:
        rows = read_table(args.table)
        modes = sorted({row["mode"] for row in rows})
        if set(modes) != set(OUTPUTS):
            raise Failure(f"{args.table}: modes {modes}, expected {sorted(OUTPUTS)}")
        bits = sorted({row["port"] for row in rows})
        base = None
        for path in MODE_SDCS:
            delays = read_delays(path, bits)
            if base is not None and delays != base:
                raise Failure(f"{path}: port delays differ from {MODE_SDCS[0]}")
            base = delays
        measured_with = read_inputs(args.table)
        results = []
        for mode, (out, readers) in OUTPUTS.items():
            if measured_with is None:
                # no record: only a table of the first budgets, with no budgets file yet, can be used
                if args.check or os.path.exists(out):
                    raise Failure(f"{inputs_path(args.table)}: missing, so the budgets that the table was "
                                  f"measured with are not known; run make flat-timing")
                current = {}
            else:
                if measured_with.get(out) != sha256(out):
                    raise Failure(f"{args.table} was measured with another {out}; run make flat-timing")
                current = read_delays(out, bits)
            derived = derive([row for row in rows if row["mode"] == mode], base, current, args.margin)
            results.append((out, current, derived, write_sdc(derived, args.margin, args.table, mode, readers)))
    except (Failure, OSError) as error:
        print(f"FAIL derive_budgets: {error}")
        return 1
    for out, current, derived, text in results:
        if not args.check:
            with open(out, "w") as handle:
                handle.write(text)
            print(f"note: {out} written, {len(derived)} per-pin delays")
            continue
        # The table rounds slacks to 0.1 ps, so a budget measured in place may come back 0.1 ps apart.
        moved = []
        for key in sorted(set(derived) | set(current)):
            was = current.get(key, base[key])
            now = derived.get(key, base[key])
            if abs(was - now) > TOLERANCE:
                moved.append(f"{key[0]} -{key[2]} {was:.1f} -> {now:.1f}")
        if moved:
            print(f"FAIL derive_budgets: {out} is not what {args.table} gives ({len(moved)} delays: "
                  + "; ".join(moved[:5]) + "); run make budgets")
            status = 1
        else:
            print(f"PASS derive_budgets: {out} is what {args.table} gives, within {TOLERANCE} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
