#!/usr/bin/env python3
"""Port budgets of ce_chain from the top's measured share of each port path, with margin.

The basis (runs/budget_basis.csv) holds, for every bit and check, the port delay at which the partition
timed alone would have exactly the flat slack of its worst position: the top's share of the path. It was
taken once from a budget table of flat timing (--basis). A port group's budget is the worst share of its
bits widened by the build allowance and the margin, rounded outward to 1 ps, and never looser than the
group's first budget in the mode constraints. Both numbers and the derivation are in Desna-CE physical
plan (Port budgets).

    make budgets         write constraints/ce_chain_budgets.sdc and ce_chain_shift_budgets.sdc
    make budgets-check   the committed files are what the basis gives, and the budget table measured
                         with them keeps the margin on every row

Usage: derive_budgets.py [--basis-from TABLE] [--check] [--table CSV]
"""

import argparse
import csv
import hashlib
import math
import os
import re
import sys

MODE_SDCS = ["constraints/ce_chain_func.sdc", "constraints/ce_chain_shift.sdc", "constraints/ce_chain.sdc"]
FUNC_FILE = "constraints/ce_chain_budgets.sdc"
SHIFT_FILE = "constraints/ce_chain_shift_budgets.sdc"
# every port's budget as the flow times it, for the top's ECO rounds
FLOW_TABLE = "constraints/ce_chain_budgets.csv"
BASIS = "runs/budget_basis.csv"
DEFAULT_TABLE = "runs/budget_table.csv"

# spread of the top's share between two builds of one commit (smp_data[30] hold, 9.8 ps), rounded up
ALLOWANCE = 10.0
# what every row of the budget table must keep on top of its budget
MARGIN = 10.0

DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?[0-9.]+)\s+(.+?)\s*$")
GROUP = re.compile(r"^set\s+(\w+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s{}\[\]]+))\]\s*$")
PORTS = re.compile(r"^\[get_ports\s+(?:\{([^}]*)\}|([^\s{}\[\]]+))\]$")
VARIABLE = re.compile(r"^\$(\w+)$")
BASIS_FIELDS = ["port", "direction", "mode", "kind", "share_ps", "instance"]


class Failure(Exception):
    pass


def glob_match(pattern, name):
    """SDC port patterns: '*' is the only wildcard, brackets are literal."""
    regex = "^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$"
    return re.match(regex, name) is not None


def read_delays(path, bits, every_line_matches=True):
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
                if not matched and every_line_matches:
                    raise Failure(f"{path}:{number}: no port of the table matches {target}")
                for bit in matched:
                    delays[(bit, direction, kind)] = float(value)
    return delays


def sha256(path):
    if not os.path.exists(path):
        return None
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def inputs_path(table):
    return re.sub(r"\.csv$", "", table) + ".inputs"


def read_inputs(table):
    """The budgets files that flat timing read for the table: {path: sha256}."""
    path = inputs_path(table)
    if not os.path.exists(path):
        raise Failure(f"{path}: missing, so the budgets that the table was measured with are not known")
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
    with open(path) as handle:
        reader = csv.DictReader(handle)
        expected = {"instance", "port", "direction", "mode", "flat_setup_ps", "budget_setup_ps",
                    "flat_hold_ps", "budget_hold_ps"}
        if reader.fieldnames is None or not expected <= set(reader.fieldnames):
            raise Failure(f"{path}: header lacks {sorted(expected - set(reader.fieldnames or []))}")
        rows = list(reader)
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


def first_budgets(bits):
    """The mode and flow constraints' delays, which must agree. scan_en is held by case analysis in the
    modes and has no row."""
    base = None
    for path in MODE_SDCS:
        delays = read_delays(path, bits, every_line_matches=False)
        if base is not None and delays != base:
            raise Failure(f"{path}: port delays differ from {MODE_SDCS[0]}")
        base = delays
    return base


def group_of(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else -1


def make_basis(table):
    """Each bit's share from a budget table and the budgets files it was measured with."""
    rows = read_table(table)
    bits = sorted({row["port"] for row in rows})
    base = first_budgets(bits)
    measured_with = read_inputs(table)
    in_effect = dict(base)
    for path in (FUNC_FILE, SHIFT_FILE):
        if measured_with.get(path) != sha256(path):
            raise Failure(f"{table} was measured with another {path}")
    in_effect.update(read_delays(FUNC_FILE, bits))
    shift_effect = dict(in_effect)
    shift_effect.update(read_delays(SHIFT_FILE, bits))
    shares = {}
    for row in rows:
        where = f"{row['instance']}/{row['port']}"
        effect = shift_effect if row["mode"] == "shift" else in_effect
        for kind, check in (("max", "setup"), ("min", "hold")):
            flat = value(row[f"flat_{check}_ps"], where)
            budget = value(row[f"budget_{check}_ps"], where)
            if budget is None:
                continue
            if flat is None:
                raise Failure(f"{where}: {check} has a budgeted path but no flat one")
            key = (row["port"], row["direction"], row["mode"], kind)
            # Moving a delay by d moves the budgeted slack by d (up for -min, down for -max).
            delay = effect[(row["port"], row["direction"], kind)]
            share = delay + (budget - flat) if kind == "max" else delay - (budget - flat)
            worse = key not in shares or (share > shares[key][0] if kind == "max" else share < shares[key][0])
            if worse:
                shares[key] = (share, row["instance"])
    return shares


def write_basis(shares, table, path):
    with open(path, "w", newline="") as handle:
        handle.write(f"# Top's share of each ce_chain port path (ps), the worst of the four positions. Generated by\n"
                     f"# scripts/derive_budgets.py --basis-from {table}; do not edit.\n")
        writer = csv.writer(handle)
        writer.writerow(BASIS_FIELDS)
        for (port, direction, mode, kind), (share, instance) in sorted(
                shares.items(), key=lambda item: (group_of(item[0][0]), bit_index(item[0][0]), item[0][2], item[0][3])):
            writer.writerow([port, direction, mode, kind, f"{share:.1f}", instance])


def read_basis(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != BASIS_FIELDS:
        raise Failure(f"{path}: header is {reader.fieldnames}, expected {BASIS_FIELDS}")
    shares = {}
    for row in reader:
        key = (row["port"], row["direction"], row["mode"], row["kind"])
        if row["mode"] not in ("func", "shift") or row["kind"] not in ("max", "min"):
            raise Failure(f"{path}: row not understood: {row}")
        shares[key] = (float(row["share_ps"]), row["instance"])
    if not shares:
        raise Failure(f"{path}: no rows")
    return shares


def derive(shares):
    """Group budgets: {(file, group, direction, kind): (delay, bits, share, first)}."""
    bits = sorted({key[0] for key in shares})
    base = first_budgets(bits)
    groups = {}
    for (port, direction, mode, kind), (share, _) in shares.items():
        # Hold does not depend on the period, so the shift mode's -min budgets join the file that the flow
        # and both modes read; its -max budgets hold only in the 10 ns shift cycle.
        target = SHIFT_FILE if mode == "shift" and kind == "max" else FUNC_FILE
        key = (target, group_of(port), direction, kind)
        groups.setdefault(key, []).append((port, share))
    derived = {}
    for key, members in sorted(groups.items()):
        target, group, direction, kind = key
        firsts = {base[(port, direction, kind)] for port, _ in members}
        if len(firsts) != 1:
            raise Failure(f"{group} -{kind}: the bits have different first budgets {sorted(firsts)}")
        first = firsts.pop()
        if kind == "max":
            share = max(share for _, share in members)
            delay = math.ceil(share + ALLOWANCE + MARGIN - 1e-6)
            tighter = delay > first
        else:
            share = min(share for _, share in members)
            delay = math.floor(share - ALLOWANCE - MARGIN + 1e-6)
            tighter = delay < first
        derived[key] = (delay if tighter else None, sorted(port for port, _ in members), share, first)
    return derived


def write_sdc(derived, target, readers):
    lines = [
        f"# ce_chain port budgets (ps); {readers}.",
        f"# Generated by scripts/derive_budgets.py from {BASIS}; do not edit.",
        f"# Each group's worst share of the top plus {ALLOWANCE:.0f} ps between builds and {MARGIN:.0f} ps of margin.",
        "source /opt/signoff/sdc.tcl",
        "set outside [at_mean_arrival clk]",
        "",
    ]
    for (file, group, direction, kind), (delay, ports, share, first) in sorted(derived.items()):
        if file != target or delay is None:
            continue
        pattern = f"{group}[*]" if len(ports) > 1 or ports[0] != group else group
        lines.append(f"set_{direction}_delay {{*}}$outside -{kind} {delay} [get_ports {{{pattern}}}]")
    return "\n".join(lines) + "\n"


def write_flow_table(derived):
    """Each bit's -max and -min delay in the flow's constraints: the first budget or the derived one."""
    bits = sorted({port for (_, _, _, _), (_, ports, _, _) in derived.items() for port in ports})
    base = first_budgets(bits)
    budgets = {}
    for (file, group, direction, kind), (delay, ports, share, first) in derived.items():
        if file != FUNC_FILE:
            continue
        for port in ports:
            budgets[(port, direction, kind)] = first if delay is None else delay
    lines = [f"# ce_chain port budgets (ps) as the flow reads them. Generated by scripts/derive_budgets.py from {BASIS}; do not edit.",
             "port,direction,max_ps,min_ps"]
    for port in sorted(bits, key=lambda bit: (group_of(bit), bit_index(bit))):
        direction = "input" if (port, "input", "max") in base else "output"
        values = []
        for kind in ("max", "min"):
            key = (port, direction, kind)
            value = budgets.get(key, base.get(key))
            if value is None:
                raise Failure(f"{port}: no -{kind} delay in the flow's constraints")
            values.append(f"{value:g}")
        lines.append(",".join([port, direction] + values))
    return "\n".join(lines) + "\n"


def outputs(derived):
    return {
        FUNC_FILE: write_sdc(derived, FUNC_FILE, "the flow and both modes read it after their own constraints"),
        SHIFT_FILE: write_sdc(derived, SHIFT_FILE, "the shift mode reads it after ce_chain_budgets.sdc"),
        FLOW_TABLE: write_flow_table(derived),
    }


def check_table(table, derived):
    """Every budgeted row of the table keeps MARGIN over its budget."""
    rows = read_table(table)
    measured_with = read_inputs(table)
    for path in (FUNC_FILE, SHIFT_FILE):
        if measured_with.get(path) != sha256(path):
            raise Failure(f"{table} was measured with another {path}; run make flat-timing")
    worst = {}
    short = []
    checked = 0
    for row in rows:
        where = f"{row['instance']}/{row['port']}"
        for check in ("setup", "hold"):
            flat = value(row[f"flat_{check}_ps"], where)
            budget = value(row[f"budget_{check}_ps"], where)
            if budget is None:
                continue
            if flat is None:
                raise Failure(f"{where}: {check} has a budgeted path but no flat one")
            checked += 1
            kept = flat - budget
            key = (group_of(row["port"]), row["mode"], check)
            if key not in worst or kept < worst[key][0]:
                worst[key] = (kept, where)
            if kept < MARGIN:
                short.append(f"{where} {check} {kept:+.1f}")
    for (group, mode, check), (kept, where) in sorted(worst.items()):
        print(f"note: {group} ({mode}) {check}: least kept {kept:+.1f} ps at {where}")
    if short:
        raise Failure(f"{table}: {len(short)} of {checked} budgeted checks keep less than {MARGIN:.0f} ps: "
                      + "; ".join(short[:8]))
    print(f"PASS derive_budgets: all {checked} budgeted checks of {table} keep at least {MARGIN:.0f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", default=DEFAULT_TABLE)
    parser.add_argument("--basis", default=BASIS)
    parser.add_argument("--basis-from", metavar="TABLE",
                        help="write the basis from a budget table and the budgets files it was measured with")
    parser.add_argument("--check", action="store_true",
                        help="fail unless the budgets files are what the basis gives and the table keeps the margin")
    args = parser.parse_args()
    try:
        if args.basis_from:
            shares = make_basis(args.basis_from)
            write_basis(shares, args.basis_from, args.basis)
            print(f"note: {args.basis} written, {len(shares)} shares")
            return 0
        derived = derive(read_basis(args.basis))
        texts = outputs(derived)
        if not args.check:
            for path, text in texts.items():
                with open(path, "w") as handle:
                    handle.write(text)
                print(f"note: {path} written")
            for (file, group, direction, kind), (delay, ports, share, first) in sorted(derived.items()):
                budget = first if delay is None else delay
                print(f"note: {group} -{kind}: share {share:.1f}, first {first:g}, budget {budget:g} ({os.path.basename(file)})")
            return 0
        status = 0
        for path, text in texts.items():
            with open(path) as handle:
                if handle.read() != text:
                    print(f"FAIL derive_budgets: {path} is not what {args.basis} gives; run make budgets")
                    status = 1
                else:
                    print(f"PASS derive_budgets: {path} is what {args.basis} gives")
        check_table(args.table, derived)
        return status
    except (Failure, OSError) as error:
        print(f"FAIL derive_budgets: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
