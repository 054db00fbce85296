#!/usr/bin/env python3
"""Writes the stimulus and expected results of the ce_chain unit testbench from the reference model."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ce_model as model  # noqa: E402

GOOD = 0
EARLY = 1
LONG = 2
ABANDONED = 3
IGNORED = 4

RESET_CYCLES = 8
# The partition registers rst_n at its pin, so its flops enter and leave reset this many cycles after the pin.
# The rest of the core reset latency is the top's two synchronizer stages and its spread register.
PIN_RESET_LATENCY = model.CORE_RESET_LATENCY - 3
SAMPLE_RMS = 35.0
NOISE_SIGMA = 2.0
TRANSMIT = np.array([model.field(s) for s in range(model.STREAMS)], dtype=float)


def multipath(rng, strong_edges=True):
    """One chain's complex channels (stream, tap) with an exponential profile and strong taps near 0 and 95."""
    profile = np.exp(-np.arange(model.TAPS) / 12.0)
    if strong_edges:
        profile[model.TAPS - 6:] = 0.5
    shape = (model.STREAMS, model.TAPS)
    channels = (rng.normal(size=shape) + 1j * rng.normal(size=shape)) * np.sqrt(profile)
    return channels * SAMPLE_RMS * np.sqrt(2) / np.sqrt((np.abs(channels) ** 2).sum())


def receive(rng, channels):
    """Quantized field samples (9,216 x (I, Q)) behind the channels, with random data ahead of the field."""
    total = np.zeros(model.FIELD_SAMPLES, dtype=complex)
    for s in range(model.STREAMS):
        transmitted = np.concatenate([rng.choice([-1.0, 1.0], model.TAPS), TRANSMIT[s]])
        total += np.convolve(transmitted, channels[s])[model.TAPS:model.TAPS + model.FIELD_SAMPLES]
    total += NOISE_SIGMA * (rng.normal(size=model.FIELD_SAMPLES) + 1j * rng.normal(size=model.FIELD_SAMPLES))
    samples = np.stack([np.rint(total.real), np.rint(total.imag)], axis=-1)
    return np.clip(samples, -128, 127).astype(np.int64)


def full_scale(rng):
    """Samples at the 8-bit limits, enough to clip rows at small shifts."""
    channels = np.zeros((model.STREAMS, model.TAPS), dtype=complex)
    channels[:, 0] = 200.0
    channels[1:, 1] = -150.0j
    return receive(rng, channels)


def pack(samples):
    """48-bit words of the field's 3,072 cycles, lane L at [16L+15:16L], Q above I."""
    low = samples & 0xFF
    parts = (low[:, 1] << 8) | low[:, 0]
    lanes = parts.reshape(-1, 3)
    return [int(lanes[c, 0]) | int(lanes[c, 1]) << 16 | int(lanes[c, 2]) << 32 for c in range(len(lanes))]


def expected_packet(samples, shift, first, last, factor):
    """Level, saturated row count and the 128 row words of one chain's packet."""
    h = model.chain_responses(samples)
    level = model.noise_level(h, first, last)
    threshold = model.threshold([level] * 4, factor)
    bins = np.stack([model.transform(h[s], threshold) for s in range(model.STREAMS)])
    values, clipped = model.row_output(bins, shift)
    saturated = int(clipped.any(axis=(0, 2)).sum())
    rows = [model.row_word(values[:, f]) for f in range(model.BINS)]
    return level, saturated, rows


class Stimulus:
    """Per-cycle rst_n, row_ready, smp_valid and smp_data, built field by field."""

    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.fields = []
        self.rows = []
        self.append(RESET_CYCLES, rst_n=0)

    def append(self, cycles, rst_n=1, valid=0, words=None, ready=None):
        for i in range(cycles):
            data = words[i] if words is not None else int(self.rng.integers(0, 1 << 48, dtype=np.uint64))
            row_ready = int(ready[i]) if ready is not None else int(self.rng.random() < 0.85)
            self.lines.append((rst_n, row_ready, valid, data))

    def idle(self, cycles, ready=None):
        self.append(cycles, ready=ready)

    def field(self, kind, samples, length=model.FIELD_CYCLES, config=(8, 64, 95, 4), reset_at=None, reset_cycles=5):
        """A field of the given kind, with reset asserted for reset_cycles from field cycle reset_at on."""
        words = pack(samples)
        words += [int(w) for w in self.rng.integers(0, 1 << 48, max(0, length - len(words)), dtype=np.uint64)]
        shift, first, last, factor = config
        if kind == GOOD:
            level, saturated, rows = expected_packet(samples, shift, first, last, factor)
            self.rows += rows
        else:
            level, saturated = 0, 0

        # an ignored field never begins, so the testbench does not count it
        if kind != IGNORED:
            self.fields.append((kind, shift, first, last, factor, level, saturated))
        if reset_at is None:
            self.append(length, valid=1, words=words)
        else:
            self.append(reset_at, valid=1, words=words[:reset_at])
            end = reset_at + reset_cycles
            self.append(reset_cycles, rst_n=0, valid=1, words=words[reset_at:end])
            self.append(length - end, valid=1, words=words[end:length])

    def write(self, directory):
        with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
            for rst_n, ready, valid, data in self.lines:
                handle.write(f"{rst_n << 50 | ready << 49 | valid << 48 | data:013x}\n")
        with open(os.path.join(directory, "fields.hex"), "w") as handle:
            for kind, shift, first, last, factor, level, saturated in self.fields:
                handle.write(f"{kind:01x}{shift:02x}{first:02x}{last:02x}{factor:04x}{level:08x}{saturated:02x}\n")
        with open(os.path.join(directory, "rows.hex"), "w") as handle:
            for row in self.rows:
                handle.write(f"{row:032x}\n")
        with open(os.path.join(directory, "summary.hex"), "w") as handle:
            handle.write(f"{len(self.lines):08x}\n{len(self.fields):08x}\n{len(self.rows) // model.BINS:08x}\n")


def build(seed):
    rng = np.random.default_rng(seed)
    stimulus = Stimulus(rng)
    stimulus.idle(12)

    # clean field, ready always high, for the latency figure
    stimulus.field(GOOD, receive(rng, multipath(rng)), config=(8, 64, 95, 4))
    stimulus.idle(1, ready=[1])

    # back to back, no shift and an empty noise range
    stimulus.field(GOOD, receive(rng, multipath(rng)), config=(0, 50, 40, 0x100))
    stimulus.idle(2)

    # valid falls at field cycle 2,000
    stimulus.field(EARLY, receive(rng, multipath(rng)), length=2000)
    stimulus.idle(1)

    # a long read-out stall
    stimulus.field(GOOD, receive(rng, multipath(rng)), config=(10, 0, 127, 1))
    stall = [1] * 2050 + [0] * 400 + [1] * 100
    stimulus.idle(len(stall), ready=stall)

    # valid high for 3,080 cycles: ready, then the error aborts the started packet
    stimulus.field(LONG, receive(rng, multipath(rng)), length=3080)
    stimulus.idle(1)

    stimulus.field(GOOD, receive(rng, multipath(rng)), config=(12, 10, 20, 6))
    stimulus.idle(5)

    # reset in mid-field and released while valid is high: the field is ignored
    stimulus.field(ABANDONED, receive(rng, multipath(rng)), reset_at=2500)
    stimulus.idle(1)

    stimulus.field(GOOD, full_scale(rng), config=(4, 90, 120, 2))
    stimulus.idle(2400)

    # valid rises in the last cycle of a reset, as the flops behind the pin register see it: the field is skipped
    assert PIN_RESET_LATENCY >= 1
    stimulus.append(4, rst_n=0)
    stimulus.idle(PIN_RESET_LATENCY - 1)
    stimulus.field(IGNORED, receive(rng, multipath(rng)))
    stimulus.idle(1)

    # valid rises in the first cycle after a reset: the field counts
    stimulus.append(4, rst_n=0)
    stimulus.idle(PIN_RESET_LATENCY)
    stimulus.field(GOOD, receive(rng, multipath(rng, strong_edges=False)), config=(31, 0, 95, 1))
    stimulus.idle(2400)
    return stimulus


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected row")
    options = parser.parse_args(arguments)
    stimulus = build(options.seed)
    if options.corrupt:
        stimulus.rows[300] ^= 1 << 77
    os.makedirs(options.directory, exist_ok=True)
    stimulus.write(options.directory)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
