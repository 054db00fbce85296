#!/usr/bin/env python3
"""Writes the low_shift case of the top-level testbench to tests/bench/cases/ with the case generator."""

import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import ce_model as model  # noqa: E402
import gen_cases  # noqa: E402

FOLDER = ROOT / "tests" / "bench" / "cases"

# Rail-field targets (stream, bin, 0 for I or 1 for Q). Bins 27 and 101 take the largest components that
# 8-bit samples can give.
LARGE_TARGETS = ((0, 27, 0), (2, 101, 1), (3, 27, 1), (1, 101, 1))


def bin_weights(stream, frequency):
    """Complex weight of each field sample in bin frequency of a stream, before the transform's rounding."""
    weights = np.zeros(model.FIELD_SAMPLES, dtype=complex)
    rotation = np.exp(-2j * np.pi * frequency * np.arange(model.TAPS) / model.BINS)
    for r in range(model.REPETITIONS):
        for k, (name, sign) in enumerate(zip(model.SUB_BLOCK_SEQUENCE, model.SUB_BLOCK_SIGN)):
            first = model.window_sample(r, k, 0) - (model.SEQUENCE_LENGTH - 1)
            spread = np.convolve(model.sequence(name), rotation)
            weights[first:first + len(spread)] += model.cover_sign(stream, r) * sign * spread
    return weights


def component_bound():
    """Bound on any bin component that a field of 8-bit samples can give, whatever taps the threshold drops.

    A component is a sum over samples of weight times sample, so it is at most 128 times the 1-norm of its
    weights over I and Q, and by Cauchy-Schwarz at most 128 sqrt(2 n) times their 2-norm, with n the samples
    that the windows use. The weights are the taps' correlation patterns, each turned by a twiddle of
    magnitude 1, so the squared 2-norm is at most 96 times the largest eigenvalue of the taps' Gram matrix.
    The stream's cover signs square away, so one bound serves every stream and bin.
    """
    patterns = np.zeros((model.TAPS, model.FIELD_SAMPLES))
    for t in range(model.TAPS):
        for r in range(model.REPETITIONS):
            for k, (name, sign) in enumerate(zip(model.SUB_BLOCK_SEQUENCE, model.SUB_BLOCK_SIGN)):
                last = model.window_sample(r, k, t)
                patterns[t, last - (model.SEQUENCE_LENGTH - 1):last + 1] += sign * model.sequence(name)
    used = np.count_nonzero(np.abs(patterns).sum(axis=0))
    largest = np.linalg.eigvalsh(patterns @ patterns.T).max()
    return int(128 * np.sqrt(2 * used * model.TAPS * largest))


def largest_field(stream, frequency, part, sense):
    """Rail samples that drive one component of one bin as far as it goes, with the given sign."""
    weights = bin_weights(stream, frequency)
    if part == 0:
        on_i, on_q = weights.real, -weights.imag
    else:
        on_i, on_q = weights.imag, weights.real
    rails = [np.where(sense * w >= 0, 127, -128) for w in (on_i, on_q)]
    return np.stack(rails, axis=-1).astype(np.int64)


def case_low_shift():
    """Workload channels at row shifts 0 to 3, where many components lie just above or below the clip, then
    rail fields whose largest components meet row shifts 8 to 10."""
    case = gen_cases.Case("low_shift", 111)
    case.configure(gen_cases.SETUP_CYCLE, row_shift=0, first=40, last=55, factor=4)
    packets = [case.add_packet(gen_cases.FIRST_FIELD)]
    for shift, skews in ((1, (1, 0, 3, 2)), (2, (0, 2, 4, 1)), (3, (3, 3, 0, 1))):
        case.write(packets[-1].last_sample() + 500, "ROW_SHIFT", shift)
        case.read(packets[-1].last_sample() + 2600, "SATURATIONS")
        packets.append(case.add_packet(case.follow(packets[-1], 1 + shift), skews))

    # A factor of 0 gives a threshold of 0, so that no tap of the rail fields is dropped.
    case.write(packets[-1].last_sample() + 500, "NOISE_FACTOR", 0)
    for index, (shift, skews) in enumerate(((8, (0, 1, 2, 3)), (9, (2, 0, 4, 1)), (10, (1, 3, 0, 2)))):
        case.write(packets[-1].last_sample() + 500, "ROW_SHIFT", shift)
        case.read(packets[-1].last_sample() + 2600, "SATURATIONS")
        packet = case.add_packet(case.follow(packets[-1], 2), skews)
        for chain in range(gen_cases.CHAINS):
            stream, frequency, part = LARGE_TARGETS[(chain + index) % len(LARGE_TARGETS)]
            sense = 1 if (chain + index) % 2 == 0 else -1
            packet.samples[chain] = largest_field(stream, frequency, part, sense)
        packets.append(packet)
    case.read(packets[-1].last_sample() + 2600, "SATURATIONS")
    case.read(packets[-1].last_sample() + 2600, "THRESHOLD")
    return case


def main():
    model.check_correlator()
    model.check_zero_correlation_zone()
    case = case_low_shift()
    case.run()
    summary = case.write_files(FOLDER / case.name)
    print(f"{case.report()}; matrices {summary[1]}, drops {summary[3]}, saturated rows {summary[4]}")
    largest = max(int(np.abs(packet.result.bins).max()) for packet in case.packets if packet.result is not None)
    print(f"largest bin component {largest}, and no field can give more than {component_bound()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
