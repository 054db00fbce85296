#!/usr/bin/env python3
"""Writes the low_shift case of the top-level testbench to tests/bench/cases/ with the case generator."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import ce_model as model  # noqa: E402
import gen_cases  # noqa: E402

FOLDER = ROOT / "tests" / "bench" / "cases"


def case_low_shift():
    """Workload channels at row shifts 0 to 3, where many components lie just above or below the clip."""
    case = gen_cases.Case("low_shift", 111)
    case.configure(gen_cases.SETUP_CYCLE, row_shift=0, first=40, last=55, factor=4)
    packets = [case.add_packet(gen_cases.FIRST_FIELD)]
    for shift, skews in ((1, (1, 0, 3, 2)), (2, (0, 2, 4, 1)), (3, (3, 3, 0, 1))):
        case.write(packets[-1].last_sample() + 500, "ROW_SHIFT", shift)
        case.read(packets[-1].last_sample() + 2600, "SATURATIONS")
        packets.append(case.add_packet(case.follow(packets[-1], 1 + shift), skews))
    case.read(packets[-1].last_sample() + 2600, "SATURATIONS")
    return case


def main():
    model.check_correlator()
    model.check_zero_correlation_zone()
    case = case_low_shift()
    case.run()
    summary = case.write_files(FOLDER / case.name)
    print(f"{case.report()}; matrices {summary[1]}, drops {summary[3]}, saturated rows {summary[4]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
