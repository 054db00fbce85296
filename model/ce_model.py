"""Bit-accurate reference model of Desna-CE. Complex integers are int64 arrays with a last axis of (I, Q)."""

import functools
import math
from dataclasses import dataclass

import numpy as np

# Field structure
DELAYS = (128, 64, 32, 16, 8, 4, 2, 1)
WEIGHTS = (1, 1, 1, 1, 1, 1, 1, 1)
SEQUENCE_LENGTH = 256
SUB_BLOCK_SEQUENCE = ("a", "a", "a", "b", "a", "b", "b", "b")
SUB_BLOCK_SIGN = (1, 1, 1, 1, 1, -1, -1, -1)
SUB_BLOCKS = 8
PREFIX = 128
SUFFIX = 128
REPETITIONS = 4
REPETITION_SAMPLES = PREFIX + SUB_BLOCKS * SEQUENCE_LENGTH + SUFFIX
FIELD_SAMPLES = REPETITIONS * REPETITION_SAMPLES
LANES = 3
FIELD_CYCLES = FIELD_SAMPLES // LANES

# Data path
STREAMS = 4
CHAINS = 4
TAPS = 96
BINS = 128
STAGES = 7
WINDOW_OFFSET = PREFIX + SEQUENCE_LENGTH - 1
WORD_MASK = (1 << 32) - 1
LEVEL_MAX = WORD_MASK
TWIDDLE_BITS = 14
ROW_SHIFT_MAX = 16
ROW_MIN = -(1 << 15)
ROW_MAX = (1 << 15) - 1

# Reset latency, in cycles of each reset's clock from the reset port's edge to the flops it resets: two
# synchronizer stages, and for the core two more registers (the top's spread register, then the reset entry:
# each partition's copy at its pin and the top's own copies), so that every clk flop enters and leaves reset
# in the same cycle.
CORE_RESET_LATENCY = 4
AXI_RESET_LATENCY = 2
# Bits of a partition's noise level that can be nonzero (nf_level): four streams over 96 taps stay below 2**30.
LEVEL_PORT_BITS = 30

# Drop causes, one bit each in DROP_CAUSE
DROP_ARRIVAL = 1 << 0
DROP_WAITING = 1 << 1
DROP_ABORT = 1 << 2


@dataclass(frozen=True)
class Config:
    row_shift: int = 8
    noise_first: int = 64
    noise_last: int = 95
    noise_factor: int = 0x100

    @classmethod
    def from_registers(cls, row_shift, noise_range, noise_factor):
        return cls(row_shift & 0x1F, noise_range & 0x7F, (noise_range >> 16) & 0x7F, noise_factor & 0xFFFF)


@dataclass
class PacketResult:
    matrices: list
    saturated_rows: list
    levels: list
    threshold: int
    responses: np.ndarray
    bins: np.ndarray


def wrap32(values):
    values = np.asarray(values, dtype=np.int64)
    return ((values + (1 << 31)) & WORD_MASK) - (1 << 31)


def to_iq(samples):
    samples = np.asarray(samples)
    return np.stack([np.rint(samples.real), np.rint(samples.imag)], axis=-1).astype(np.int64)


def to_complex(iq):
    iq = np.asarray(iq)
    return iq[..., 0] + 1j * iq[..., 1]


def cover_sign(stream, repetition):
    return -1 if bin(stream & repetition).count("1") % 2 else 1


def bitrev7(value):
    return int(f"{value:07b}"[::-1], 2)


def _recursion(samples):
    """Both Golay correlator outputs; time is axis 0 and samples before 0 are zero."""
    a = np.asarray(samples, dtype=np.int64)
    b = a.copy()
    for stage, (delay, weight) in enumerate(zip(DELAYS, WEIGHTS), start=1):
        delayed = np.zeros_like(a)
        delayed[delay:] = a[:-delay]
        a, b = delayed + weight * b, delayed - weight * b

        # stage outputs are 8 + k bits in the correlator
        limit = 1 << (7 + stage)
        if samples_fit_8_bits(samples):
            assert a.min() >= -limit and a.max() < limit, f"stage {stage} a out of range"
            assert b.min() >= -limit and b.max() < limit, f"stage {stage} b out of range"
    return a, b


def samples_fit_8_bits(samples):
    samples = np.asarray(samples)
    return samples.size == 0 or (samples.min() >= -128 and samples.max() <= 127)


# Golay pair

@functools.lru_cache(maxsize=None)
def _golay_pair():
    impulse = np.zeros(SEQUENCE_LENGTH, dtype=np.int64)
    impulse[0] = 1
    a, b = _recursion(impulse)

    # outputs are the correlations ending on sample n, so the sequences are the reversed impulse responses
    ga = a[::-1].copy()
    gb = b[::-1].copy()

    assert set(ga.tolist()) == {-1, 1} and set(gb.tolist()) == {-1, 1}
    autocorrelation = np.correlate(ga, ga, "full") + np.correlate(gb, gb, "full")
    expected = np.zeros(2 * SEQUENCE_LENGTH - 1, dtype=np.int64)
    expected[SEQUENCE_LENGTH - 1] = 2 * SEQUENCE_LENGTH
    assert np.array_equal(autocorrelation, expected), "Ga and Gb are not complementary"
    ga.setflags(write=False)
    gb.setflags(write=False)
    return ga, gb


def golay_pair():
    ga, gb = _golay_pair()
    return ga.copy(), gb.copy()


def sequence(name):
    ga, gb = _golay_pair()
    return ga if name == "a" else gb


# Transmit field

def field(stream):
    """The 9,216 transmit samples (+1 or -1) of one stream."""
    block = np.concatenate([sign * sequence(name) for name, sign in zip(SUB_BLOCK_SEQUENCE, SUB_BLOCK_SIGN)])
    repetition = np.concatenate([block[-PREFIX:], block, block[:SUFFIX]])
    return np.concatenate([cover_sign(stream, r) * repetition for r in range(REPETITIONS)])


# Golay correlator

def correlate(samples):
    """(a, b) correlator outputs for every sample, from the recursion."""
    return _recursion(samples)


def correlate_direct(samples):
    """The same outputs as correlate(), by direct correlation with Ga and Gb."""
    samples = np.asarray(samples, dtype=np.int64)
    padded = np.concatenate([np.zeros((SEQUENCE_LENGTH - 1,) + samples.shape[1:], dtype=np.int64), samples])
    outputs = []
    for name in ("a", "b"):
        taps = sequence(name)
        output = np.zeros_like(samples)
        for i in range(SEQUENCE_LENGTH):
            output += taps[i] * padded[i:i + len(samples)]
        outputs.append(output)
    return tuple(outputs)


def check_correlator(seed=0):
    """Raises unless the recursion gives the direct correlations on random full-range samples."""
    rng = np.random.default_rng(seed)
    samples = rng.integers(-128, 128, size=(2048, 2))
    for recursive, direct in zip(correlate(samples), correlate_direct(samples)):
        if not np.array_equal(recursive, direct):
            raise AssertionError("correlator recursion differs from direct correlation")


# Accumulator

def window_sample(repetition, sub_block, tap):
    return repetition * REPETITION_SAMPLES + WINDOW_OFFSET + sub_block * SEQUENCE_LENGTH + tap


def accumulator_lane(sub_block, tap):
    return (sub_block + tap + 2) % LANES


def accumulator_address(repetition, tap):
    """(bank, address) of a tap in the accumulator banks."""
    return tap % LANES, (repetition << 5) | (tap // LANES)


def accumulate(samples):
    """y[r][t] of one field of received samples (9,216 complex)."""
    samples = np.asarray(samples, dtype=np.int64)
    assert len(samples) == FIELD_SAMPLES
    outputs = dict(zip("ab", correlate(samples)))
    taps = np.arange(TAPS)

    y = np.zeros((REPETITIONS, TAPS) + samples.shape[1:], dtype=np.int64)
    for r in range(REPETITIONS):
        for k, (name, sign) in enumerate(zip(SUB_BLOCK_SEQUENCE, SUB_BLOCK_SIGN)):
            term = sign * outputs[name][window_sample(r, k, taps)]

            # sub-block 0 writes without reading the bank
            y[r] = wrap32(term) if k == 0 else wrap32(y[r] + term)
    return y


def check_zero_correlation_zone(seed=0):
    """Raises unless every stream through a random 96-tap channel accumulates to exactly 2,048 times its taps."""
    rng = np.random.default_rng(seed)
    for s in range(STREAMS):
        taps = rng.integers(-64, 65, size=(TAPS, 2))
        transmit = field(s)
        received = np.stack([np.convolve(transmit, taps[:, part])[:FIELD_SAMPLES] for part in (0, 1)], axis=-1)
        y = accumulate(received)
        for r in range(REPETITIONS):
            if not np.array_equal(y[r], 2048 * cover_sign(s, r) * taps):
                raise AssertionError(f"zero-correlation zone broken for stream {s}, repetition {r}")


# Cover code

def cover(y):
    """h[s][t] from the four repetitions y[r][t]."""
    y = np.asarray(y, dtype=np.int64)
    h = np.zeros_like(y)
    for s in range(STREAMS):
        for r in range(REPETITIONS):
            h[s] = wrap32(h[s] + cover_sign(s, r) * y[r])
    return h


# Tap threshold

def magnitude(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    absolute_i = np.abs(wrap32(i))
    absolute_q = np.abs(wrap32(q))
    larger = np.maximum(absolute_i, absolute_q)
    smaller = np.minimum(absolute_i, absolute_q)
    result = np.minimum(larger + (smaller >> 1), LEVEL_MAX)
    return int(result) if result.ndim == 0 else result


def noise_level(h, first, last):
    """Noise level of one chain from its four stream responses h[s][t]."""
    h = np.asarray(h, dtype=np.int64)
    last = min(last, TAPS - 1)
    if first > last:
        return 0
    taps = h[:, first:last + 1]
    total = int(magnitude(taps[..., 0], taps[..., 1]).sum())
    return min(total, LEVEL_MAX)


def threshold(levels, factor):
    mean = sum(int(level) for level in levels) >> 2
    return min(LEVEL_MAX, (mean * int(factor)) >> 8)


# Transform

@functools.lru_cache(maxsize=None)
def twiddles():
    """(C, N) tables of 64 entries, for exp(-2 pi j e / 128)."""
    cosine = tuple(math.floor(16384 * math.cos(2 * math.pi * e / BINS) + 0.5) for e in range(BINS // 2))
    sine = tuple(math.floor(-16384 * math.sin(2 * math.pi * e / BINS) + 0.5) for e in range(BINS // 2))
    return cosine, sine


def butterfly(upper, lower, e):
    """One DIF butterfly on complex words; returns the new (x[u], x[v])."""
    cosine, sine = twiddles()
    upper = np.asarray(upper, dtype=np.int64)
    lower = np.asarray(lower, dtype=np.int64)
    c = np.asarray(cosine, dtype=np.int64)[e]
    n = np.asarray(sine, dtype=np.int64)[e]
    total = wrap32(upper + lower)
    difference = wrap32(upper - lower)
    round_half = 1 << (TWIDDLE_BITS - 1)
    product_i = (difference[..., 0] * c - difference[..., 1] * n + round_half) >> TWIDDLE_BITS
    product_q = (difference[..., 0] * n + difference[..., 1] * c + round_half) >> TWIDDLE_BITS
    return total, wrap32(np.stack([product_i, product_q], axis=-1))


def stage_reads(memory, threshold_value):
    """Stage-0 view of a transform bank: unwritten and sub-threshold taps read as zero."""
    words = np.zeros((BINS, 2), dtype=np.int64)
    words[:TAPS] = memory[:TAPS]
    below = magnitude(words[:, 0], words[:, 1]) < threshold_value
    words[below] = 0
    return words


def transform_memory(h_stream, threshold_value=0):
    """Bank contents after the last stage; bin f is at address bitrev7(f)."""
    h_stream = np.asarray(h_stream, dtype=np.int64)
    assert h_stream.shape == (TAPS, 2)
    memory = np.zeros((BINS, 2), dtype=np.int64)
    memory[:TAPS] = h_stream

    for m in range(STAGES):
        span = (BINS // 2) >> m
        source = stage_reads(memory, threshold_value) if m == 0 else memory
        base = np.arange(0, BINS, 2 * span)
        i = np.arange(span)
        upper = (base[:, None] + i[None, :]).ravel()
        lower = upper + span
        e = np.tile(i << m, len(base))
        memory[upper], memory[lower] = butterfly(source[upper], source[lower], e)
    return memory


def transform(h_stream, threshold_value=0):
    """128 bins of one stream response, in bin order."""
    memory = transform_memory(h_stream, threshold_value)
    return memory[[bitrev7(f) for f in range(BINS)]]


# Row output

def row_output(x, shift):
    """(16-bit values, clipped flags) of 32-bit words at a row shift."""
    x = wrap32(x)
    shift = min(int(shift), ROW_SHIFT_MAX)
    if shift == 0:
        value = x
    else:
        value = (x + (1 << (shift - 1))) >> shift
    out = np.clip(value, ROW_MIN, ROW_MAX)
    return out, out != value


def row_word(row):
    """128-bit row_data of one chain's bin, row[s] = (I, Q)."""
    word = 0
    for s in range(STREAMS):
        i, q = (int(value) & 0xFFFF for value in row[s])
        word |= ((q << 16) | i) << (32 * s)
    return word


def matrix_word(rows):
    """512-bit mat_data from the four chains' row words."""
    word = 0
    for c in range(CHAINS):
        word |= int(rows[c]) << (128 * c)
    return word


def matrix_entry(word, chain, stream):
    """(I, Q) of entry (chain, stream) of a 512-bit matrix."""
    entry = (word >> (32 * (4 * chain + stream))) & WORD_MASK
    i = entry & 0xFFFF
    q = entry >> 16
    return i - ((i & 0x8000) << 1), q - ((q & 0x8000) << 1)


# Packet

def chain_responses(samples):
    return cover(accumulate(samples))


def packet(chain_samples, config=Config()):
    """Matrices and saturated-row counts of one packet from the four chains' fields."""
    responses = np.stack([chain_responses(samples) for samples in chain_samples])
    levels = [noise_level(responses[c], config.noise_first, config.noise_last) for c in range(CHAINS)]
    threshold_value = threshold(levels, config.noise_factor)

    bins = np.zeros((CHAINS, STREAMS, BINS, 2), dtype=np.int64)
    for c in range(CHAINS):
        for s in range(STREAMS):
            bins[c, s] = transform(responses[c, s], threshold_value)

    values, clipped = row_output(bins, config.row_shift)
    saturated = clipped.any(axis=(1, 3))
    saturated_rows = [int(saturated[c].sum()) for c in range(CHAINS)]

    matrices = []
    for f in range(BINS):
        rows = [row_word(values[c, :, f]) for c in range(CHAINS)]
        matrices.append(matrix_word(rows))
    return PacketResult(matrices, saturated_rows, levels, threshold_value, responses, bins)
