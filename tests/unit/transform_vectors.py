#!/usr/bin/env python3
"""Runs for the ce_transform unit testbench, with expected bins and rows from model/ce_model.py.

Usage: python3 tests/unit/transform_vectors.py OUTPUT_DIR

Writes count.hex (the number of runs), runs.hex (per run {threshold, shift, abort_after, ready_percent}),
taps.hex (per run and bank, the 128 words to load), bins.hex (per run, 128 out_data words) and rows.hex
(per run, 128 {saturated, row_data} words). abort_after = 0 is a normal run, FFFF aborts three cycles after
out_valid rises.
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import ce_model  # noqa: E402

MASK = (1 << 32) - 1
ABORT_IN_READOUT = 0xFFFF


def random_taps(rng, bits):
    return rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), size=(4, ce_model.TAPS, 2), dtype=np.int64)


def tap_with_magnitude(rng, level):
    """(I, Q) whose magnitude is exactly level."""
    while True:
        larger = int(rng.integers((2 * level + 2) // 3, level + 1))
        smaller = 2 * (level - larger) + int(rng.integers(0, 2))
        if smaller <= larger:
            break
    pair = [larger, smaller]
    if rng.integers(0, 2):
        pair.reverse()
    pair = [value if rng.integers(0, 2) else -value for value in pair]
    assert ce_model.magnitude(pair[0], pair[1]) == level
    return pair


def threshold_taps(rng, level):
    taps = random_taps(rng, 19)
    for s in range(4):
        for t in rng.choice(ce_model.TAPS, size=24, replace=False):
            taps[s, t] = tap_with_magnitude(rng, level + int(rng.integers(-2, 3)))
    return taps


def edge_taps(rng):
    """Full 32-bit words, so that sums and differences wrap, with the most negative value in places."""
    taps = rng.integers(-(1 << 31), 1 << 31, size=(4, ce_model.TAPS, 2), dtype=np.int64)
    for s in range(4):
        for t in rng.choice(ce_model.TAPS, size=8, replace=False):
            taps[s, t, int(rng.integers(0, 2))] = -(1 << 31)
    return taps


def boundary_taps(shift):
    """Taps at t = 0 and 64 only, so that even bins are a + b and odd bins a - b exactly. Even bins take the
    limits of the row rounding that still fit 16 bits and odd bins the values just outside."""
    half = 1 << (shift - 1)
    largest = (1 << (15 + shift)) - half - 1
    smallest = -(1 << (15 + shift)) - half
    # (even, odd) of each component
    pairs = (
        (largest, largest + 2),
        (smallest, smallest - 2),
        (half, -half),
        (3 * half, -3 * half),
        (half - 1, -half - 1),
        (1 - 3 * half, 3 * half + 1),
    )
    taps = np.zeros((4, ce_model.TAPS, 2), dtype=np.int64)
    for k, (even, odd) in enumerate(pairs):
        taps[k // 2, 0, k % 2] = (even + odd) // 2
        taps[k // 2, 64, k % 2] = (even - odd) // 2
    return taps


def runs(rng):
    delta = np.zeros((4, ce_model.TAPS, 2), dtype=np.int64)
    delta[0, 0] = (1 << 20) - 1, -(1 << 20)
    delta[1, 95] = -(1 << 20), (1 << 20) - 1
    delta[2, 47] = 12345, -54321
    delta[3, 1] = -1, 1

    # taps, threshold, shift, abort_after, ready_percent
    yield random_taps(rng, 21), 0, 16, 0, 100
    yield random_taps(rng, 21), 0, 0, 0, 70
    yield threshold_taps(rng, 200000), 200000, 16, 0, 60
    yield random_taps(rng, 21), 0, 8, 5, 100
    yield random_taps(rng, 21), 0, 31, 0, 80
    yield random_taps(rng, 21), 1000, 8, 900, 100
    yield edge_taps(rng), 1 << 30, 12, 0, 50
    yield random_taps(rng, 21), 0, 8, ABORT_IN_READOUT, 0
    yield random_taps(rng, 8), 60, 3, 0, 90
    yield delta, 0, 5, 0, 100
    for shift in (1, 9, 15):
        yield boundary_taps(shift), 0, shift, 0, 75


def word(i, q):
    return ((int(q) & MASK) << 32) | (int(i) & MASK)


def main():
    output = pathlib.Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(20240611)
    run_lines = []
    tap_lines = []
    bin_lines = []
    row_lines = []

    for taps, threshold, shift, abort_after, ready_percent in runs(rng):
        run_lines.append(f"{threshold:08x}{shift:02x}{abort_after:04x}{ready_percent:02x}")

        # Addresses 96 to 127 get words that stage 0 must ignore.
        garbage = rng.integers(-(1 << 31), 1 << 31, size=(4, ce_model.BINS - ce_model.TAPS, 2))
        for s in range(4):
            for t in range(ce_model.TAPS):
                tap_lines.append(f"{word(*taps[s, t]):016x}")
            for t in range(ce_model.BINS - ce_model.TAPS):
                tap_lines.append(f"{word(*garbage[s, t]):016x}")

        bins = np.stack([ce_model.transform(taps[s], threshold) for s in range(4)], axis=1)
        values, clipped = ce_model.row_output(bins, shift)
        for f in range(ce_model.BINS):
            data = 0
            for s in range(4):
                data |= word(*bins[f, s]) << (64 * s)
            bin_lines.append(f"{data:064x}")
            saturated = int(np.any(clipped[f]))
            row_lines.append(f"{saturated:01x}{ce_model.row_word(values[f]):032x}")

    (output / "count.hex").write_text(f"{len(run_lines):08x}\n")
    (output / "runs.hex").write_text("\n".join(run_lines) + "\n")
    (output / "taps.hex").write_text("\n".join(tap_lines) + "\n")
    (output / "bins.hex").write_text("\n".join(bin_lines) + "\n")
    (output / "rows.hex").write_text("\n".join(row_lines) + "\n")


if __name__ == "__main__":
    main()
