#!/usr/bin/env python3
"""Self-checks of the reference model."""

import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

import ce_model as model
import gen_cases

GA_START = "+++-++-++++---+-"


def convolve(transmit, taps):
    """Received samples of one stream through an integer channel, taps[t] = (I, Q)."""
    return np.stack([np.convolve(transmit, taps[:, part])[:len(transmit)] for part in (0, 1)], axis=-1)


def multipath(rng, strength):
    """Integer taps with strong clusters at 0 to 3 and 92 to 95 and weak ones between."""
    taps = rng.integers(-1, 2, size=(model.TAPS, 2))
    taps[:4] = rng.integers(-strength, strength + 1, size=(4, 2))
    taps[-4:] = rng.integers(-strength, strength + 1, size=(4, 2))
    taps[0] = (strength, -strength)
    taps[-1] = (-strength, strength // 2)
    return taps


# Golay pair

def test_golay_pair():
    ga, gb = model.golay_pair()
    assert "".join("+" if v > 0 else "-" for v in ga[:16]) == GA_START
    assert len(ga) == len(gb) == 256
    lags = np.correlate(ga, ga, "full") + np.correlate(gb, gb, "full")
    assert lags[255] == 512 and np.count_nonzero(lags) == 1

    # the same pair by concatenation, a <- (a, b) and b <- (a, -b) from (1), with Gb reversed
    a = np.array([1])
    b = np.array([1])
    for _ in range(8):
        a, b = np.concatenate([a, b]), np.concatenate([a, -b])
    assert np.array_equal(ga, a) and np.array_equal(gb, b[::-1])


def test_field_structure():
    ga, gb = model.golay_pair()
    for s in range(model.STREAMS):
        samples = model.field(s)
        assert len(samples) == 9216
        for r in range(model.REPETITIONS):
            repetition = samples[2304 * r:2304 * (r + 1)] * model.cover_sign(s, r)
            assert np.array_equal(repetition[:128], -gb[-128:])
            assert np.array_equal(repetition[128:384], ga)
            assert np.array_equal(repetition[128 + 3 * 256:128 + 4 * 256], gb)
            assert np.array_equal(repetition[-128:], ga[:128])
    cover = [[model.cover_sign(s, r) for r in range(4)] for s in range(4)]
    assert cover == [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]


# Golay correlator

def test_correlator_matches_direct():
    rng = np.random.default_rng(11)
    samples = rng.integers(-128, 128, size=(3000, 2))
    samples[1000:1256, 0] = np.where(model.sequence("a") > 0, 127, -128)
    samples[2000:2256, 1] = np.where(model.sequence("b") > 0, -128, 127)
    recursive = model.correlate(samples)
    direct = model.correlate_direct(samples)
    assert np.array_equal(recursive[0], direct[0])
    assert np.array_equal(recursive[1], direct[1])
    assert recursive[0][1255, 0] == 127 * 136 + 128 * 120


# Accumulator

def test_zero_correlation_zone():
    rng = np.random.default_rng(12)
    for s in range(model.STREAMS):
        taps = rng.integers(-40, 41, size=(model.TAPS, 2))
        y = model.accumulate(convolve(model.field(s), taps))
        for r in range(model.REPETITIONS):
            assert np.array_equal(y[r], 2048 * model.cover_sign(s, r) * taps), (s, r)


def test_accumulator_layout():
    assert model.accumulator_address(3, 95) == (2, 0x7F)
    assert model.accumulator_address(1, 4) == (1, 0x21)
    for k in range(8):
        for t in range(96):
            assert model.window_sample(0, k, t) % 3 == model.accumulator_lane(k, t)
    assert model.window_sample(3, 7, 95) - 3 * 2304 == 2270


# Cover code

def test_stream_separation():
    rng = np.random.default_rng(13)
    channel = np.stack([multipath(rng, 5) for _ in range(model.STREAMS)])
    received = sum(convolve(model.field(s), channel[s]) for s in range(model.STREAMS))
    assert np.abs(received).max() <= 127
    h = model.cover(model.accumulate(received))
    assert np.array_equal(h, 8192 * channel)

    # rounded to 8 bits with noise, the separation stays within the noise
    noise = rng.normal(0.0, 1.0, size=received.shape)
    quantized = np.clip(np.rint(received + noise), -128, 127).astype(np.int64)
    error = model.cover(model.accumulate(quantized)) / 8192 - channel
    assert np.abs(error).max() < 0.2, np.abs(error).max()


# Tap threshold

def test_magnitude():
    assert model.magnitude(-(1 << 31), -(1 << 31)) == (1 << 31) + (1 << 30)
    assert model.magnitude(-7, 3) == 8
    assert model.magnitude(2, -5) == 6
    assert model.magnitude(0, 0) == 0


def test_noise_level_and_threshold():
    h = np.zeros((4, 96, 2), dtype=np.int64)
    h[:, :, 0] = 10
    assert model.noise_level(h, 0, 127) == 4 * 96 * 10
    assert model.noise_level(h, 90, 95) == 4 * 6 * 10
    assert model.noise_level(h, 95, 90) == 0
    assert model.noise_level(np.full((4, 96, 2), 1 << 30), 0, 95) == model.LEVEL_MAX
    assert model.threshold([3, 3, 3, 4], 0x100) == 3
    assert model.threshold([1000, 0, 0, 0], 0x180) == 375
    assert model.threshold([model.LEVEL_MAX] * 4, 0xFFFF) == model.LEVEL_MAX
    config = model.Config.from_registers(0x3F, 0xFFFF_FFFF, 0x1234_5678)
    assert (config.row_shift, config.noise_first, config.noise_last, config.noise_factor) == (31, 127, 127, 0x5678)


# Transform

def test_transform_against_fft():
    rng = np.random.default_rng(14)
    for scale in (1 << 10, 1 << 20, 1 << 25):
        h = rng.integers(-scale, scale, size=(model.TAPS, 2))
        bins = model.to_complex(model.transform(h))
        reference = np.fft.fft(model.to_complex(h), model.BINS)
        error = np.abs(bins - reference).max()
        assert error <= 32 + np.abs(reference).max() * 2.0 ** -13, (scale, error)


def test_butterfly():
    upper, lower = model.butterfly(np.array([100, 0]), np.array([0, 0]), 16)
    assert upper.tolist() == [100, 0] and lower.tolist() == [71, -71]
    upper, lower = model.butterfly(np.array([-3, 5]), np.array([4, -2]), 0)
    assert upper.tolist() == [1, 3] and lower.tolist() == [-7, 7]
    upper, lower = model.butterfly(np.array([(1 << 31) - 1, 0]), np.array([1, 0]), 32)
    assert upper.tolist() == [-(1 << 31), 0] and lower.tolist() == [0, -((1 << 31) - 2)]


def test_transform_exact_cases():
    impulse = np.zeros((96, 2), dtype=np.int64)
    impulse[0] = (123456, -654321)
    assert np.array_equal(model.transform(impulse), np.tile(impulse[0], (128, 1)))

    constant = np.zeros((96, 2), dtype=np.int64)
    constant[:, 0] = 1000
    bins = model.transform(constant)
    assert tuple(bins[0]) == (96000, 0)
    memory = model.transform_memory(constant)
    assert tuple(memory[model.bitrev7(0)]) == (96000, 0)
    assert model.bitrev7(1) == 64 and model.bitrev7(6) == 48

    cosine, sine = model.twiddles()
    assert (cosine[0], sine[0], cosine[32], sine[32], cosine[16], sine[16]) == (16384, 0, 0, -16384, 11585, -11585)


def test_transform_threshold():
    rng = np.random.default_rng(15)
    h = rng.integers(-5000, 5000, size=(model.TAPS, 2))
    h[10] = (4000, 0)
    h[11] = (3999, 0)
    limit = 4000
    kept = h.copy()
    kept[model.magnitude(h[:, 0], h[:, 1]) < limit] = 0
    assert tuple(kept[10]) == (4000, 0) and tuple(kept[11]) == (0, 0)
    assert np.array_equal(model.transform(h, limit), model.transform(kept, 0))
    assert not np.array_equal(model.transform(h, limit), model.transform(h, 0))
    assert np.count_nonzero(model.transform(h, 1 << 31)) == 0


# Row output

def test_row_output():
    words = np.array([0x7FFF_FFFF, -(1 << 31), 32767, -32768, 32768, 383, -383, 384], dtype=np.int64)
    values, clipped = model.row_output(words, 0)
    assert values.tolist() == [32767, -32768, 32767, -32768, 32767, 383, -383, 384]
    assert clipped.tolist() == [True, True, False, False, True, False, False, False]

    values, clipped = model.row_output(words, 8)
    assert values.tolist()[5:] == [1, -1, 2]
    assert not clipped[5:].any()

    values_16, _ = model.row_output(words, 16)
    values_31, _ = model.row_output(words, 31)
    assert np.array_equal(values_16, values_31)
    assert values_16.tolist()[:2] == [32767, -32768]


def test_matrix_layout():
    rows = []
    for c in range(4):
        rows.append(model.row_word([(16 * c + 4 * s, -(16 * c + 4 * s + 1)) for s in range(4)]))
    word = model.matrix_word(rows)
    assert word >> 512 == 0
    for c in range(4):
        for s in range(4):
            assert model.matrix_entry(word, c, s) == (16 * c + 4 * s, -(16 * c + 4 * s + 1))
    assert (word >> 32 * 6) & 0xFFFF_FFFF == ((-(25) & 0xFFFF) << 16) | 24


# Packet

def test_packet_end_to_end():
    rng = np.random.default_rng(16)
    channel = np.stack([np.stack([multipath(rng, 5) for _ in range(4)]) for _ in range(4)])
    samples = [sum(convolve(model.field(s), channel[c, s]) for s in range(4)) for c in range(4)]
    config = model.Config(row_shift=6, noise_first=96, noise_last=127)
    result = model.packet(samples, config)
    assert result.threshold == 0 and result.levels == [0, 0, 0, 0]
    assert len(result.matrices) == 128

    for c in range(4):
        for s in range(4):
            reference = np.fft.fft(model.to_complex(channel[c, s]), 128) * 8192 / 64
            for f in (0, 5, 64, 127):
                i, q = model.matrix_entry(result.matrices[f], c, s)
                assert abs(complex(i, q) - reference[f]) < 2, (c, s, f)

    loud = model.packet(samples, model.Config(row_shift=0, noise_first=96, noise_last=127))
    assert loud.saturated_rows == [128, 128, 128, 128]


# Registers and drop causes

def missing_chain_case(seed):
    """A case whose one packet has no field on chain 3, and the cycle in which it is dropped on arrival."""
    case = gen_cases.Case(f"missing_chain_{seed}", seed)
    packet = case.add_packet(gen_cases.FIRST_FIELD, missing=(3,), expect="dropped")
    return case, packet.starts[0] + model.FIELD_CYCLES - gen_cases.READY_LEAD + gen_cases.READY_WINDOW


def test_register_map():
    assert gen_cases.REGISTERS["ID"] == (0x00, 0x4443_0002, None)
    assert gen_cases.REGISTERS["DROP_CAUSE"] == (0x28, 0, None)
    assert "DROP_CAUSE" in gen_cases.CLEARED_BY_WRITE
    assert (model.DROP_ARRIVAL, model.DROP_WAITING, model.DROP_ABORT) == (1, 2, 4)

    case = gen_cases.Case("registers", 0)
    gen_cases.check_registers(case, gen_cases.SETUP_CYCLE)
    case.run()
    reads = {(access.op, access.address): access.data for access in case.accesses if access.op != gen_cases.OP_WRITE}
    assert reads[gen_cases.OP_READ, 0x00] == 0x4443_0002
    assert reads[gen_cases.OP_READ, 0x28] == 0 and reads[gen_cases.OP_READ, 0x2B] == 0
    assert (gen_cases.OP_READ, 0x24) in reads and (gen_cases.OP_READ_SLVERR, 0x2C) in reads
    assert (gen_cases.OP_READ_SLVERR, 0x28) not in reads


def test_drop_cause_resets():
    case, drop = missing_chain_case(21)
    case.read(drop + 200, "DROP_CAUSE")
    case.axi_reset(drop + 400, 12)
    case.read(drop + 420, "DROP_CAUSE")
    case.core_reset(drop + 600, 5)
    case.read(drop + 620, "DROP_CAUSE")
    case.run()
    assert [access.data for access in case.accesses] == [model.DROP_ARRIVAL, model.DROP_ARRIVAL, 0]


def test_drop_cause_clear():
    case, drop = missing_chain_case(22)
    case.read(drop + 200, "DROP_CAUSE")
    case.write(drop + 200, "DROP_CAUSE", 0)
    case.read(drop + 200, "DROP_CAUSE")
    case.run()
    assert [access.data for access in case.accesses] == [model.DROP_ARRIVAL, 0, 0]

    # a read or a clear within MARGIN of a drop would depend on the exact cycle
    for clear in (False, True):
        case, drop = missing_chain_case(23)
        if clear:
            case.write(drop - gen_cases.MARGIN // 2, "DROP_CAUSE", 0)
        else:
            case.read(drop - gen_cases.MARGIN // 2, "DROP_CAUSE")
        try:
            case.run()
        except AssertionError:
            continue
        raise AssertionError(f"{case.accesses[0]} is accepted {gen_cases.MARGIN // 2} cycles before a drop")


def test_drop_causes_in_cases():
    arrival, waiting, abort = model.DROP_ARRIVAL, model.DROP_WAITING, model.DROP_ABORT
    expected = {
        "faults": [arrival, 0, arrival, arrival | abort, 0],
        "stall": [waiting, 0],
        "core_reset": [arrival, 0],
    }
    for builder in (gen_cases.case_faults, gen_cases.case_stall, gen_cases.case_core_reset):
        case = builder()
        case.run()
        reads = [access.data for access in case.accesses
                 if access.register == "DROP_CAUSE" and access.op == gen_cases.OP_READ]
        assert reads[:len(expected[case.name])] == expected[case.name], (case.name, reads)


# Cases of the fields that meet at the ports

def register_reads(case, register):
    return [access.data for access in case.accesses if access.register == register and access.op == gen_cases.OP_READ]


def test_small_samples():
    case = gen_cases.Case("small", 31)
    case.configure(gen_cases.SETUP_CYCLE, row_shift=0, first=64, last=95, factor=0)
    packet = case.add_packet(gen_cases.FIRST_FIELD, small=True)
    case.run()
    for chain in packet.samples:
        assert chain.shape == (model.FIELD_SAMPLES, 2) and chain.min() == -1 and chain.max() == 1
    assert packet.config.row_shift == 0 and packet.result.threshold == 0
    assert packet.result.saturated_rows == [0, 0, 0, 0]


def test_near_deadline():
    # without the mark, a start this close to the deadline is refused
    for near in (False, True):
        case = gen_cases.Case("late", 32)
        first = case.add_packet(gen_cases.FIRST_FIELD, small=True)
        case.stall(first.last_sample() + gen_cases.FIRST_MATRIX, gen_cases.LATE_STALLS[0])
        middle = case.add_packet(case.follow(first, 1), small=True, near_deadline=near)
        last = case.add_packet(case.follow(middle, 1), small=True)
        try:
            case.run()
        except AssertionError:
            assert not near
            continue
        assert near
        deadline = last.starts[0] + 1 + gen_cases.BEGIN_DEADLINE
        assert middle.outcome == "done" and middle.start <= deadline
        assert [p.outcome for p in case.packets] == ["done"] * 3


def test_field_overlap_case():
    case = gen_cases.case_field_overlap()
    case.run()
    assert all(packet.outcome == "done" for packet in case.packets)
    assert len(case.packets) == 2 * len(gen_cases.OVERLAP_SKEWS) + 3 * len(gen_cases.LATE_STALLS)
    for packet in case.packets:
        assert packet.result.saturated_rows == [0, 0, 0, 0]
        skew = [start - min(packet.starts) for start in packet.starts]
        assert max(skew) <= gen_cases.MAX_SKEW
    for previous, packet in zip(case.packets, case.packets[1:]):
        gaps = {packet.starts[c] - previous.end(c) for c in range(model.CHAINS)}
        if [start - previous.starts[0] for start in previous.starts] == [start - packet.starts[0] for start in packet.starts]:
            assert gaps in ({1}, {200}), gaps
    assert register_reads(case, "DROPS") == [0] * len(gen_cases.LATE_STALLS)


def test_bins_after_resets():
    case = gen_cases.case_core_reset()
    case.run()
    outcomes = [packet.outcome for packet in case.packets]
    assert outcomes[-6:] == ["dropped", "done", "dropped", "dropped", "dropped", "done"]
    for packet in case.packets[-6:]:
        if packet.outcome == "dropped":
            assert packet.cause == model.DROP_ABORT
    assert register_reads(case, "DROP_CAUSE")[-2:] == [model.DROP_ABORT] * 2
    assert register_reads(case, "DROPS")[-2:] == [1, 3]
    assert register_reads(case, "PACKETS")[-2:] == [1, 1]

    # the packets after the last two resets list bins 0 to 127 in order
    with tempfile.TemporaryDirectory() as folder:
        case.write_files(Path(folder))
        lines = (Path(folder) / "expected.hex").read_text().split()
    bins = [int(line[2:4], 16) for line in lines[-2 * model.BINS:]]
    assert bins == list(range(model.BINS)) * 2


# reads of the faults case after fields_of_two_packets
LATER_READS = 2 + len(gen_cases.SHORT_THEN_GOOD)


def test_fields_of_two_packets():
    case = gen_cases.case_faults()
    case.run()
    drops_before = register_reads(case, "DROPS")[2]
    packets_before = sum(packet.outcome == "done" for packet in case.packets[:7])
    reads = len(gen_cases.LACKING) + len(gen_cases.RUNNING_OFFSETS) + 3 + len(gen_cases.SHORT_FIELDS)
    group = slice(-reads - LATER_READS, -LATER_READS)
    drops = []
    packets = []
    dropped = drops_before
    done = packets_before
    for missing, gap, _ in gen_cases.LACKING:
        dropped += 1
        done += 2 if (missing, gap) == ((0,), 1) else 1
        drops.append(dropped)
        packets.append(done)
    for _ in gen_cases.RUNNING_OFFSETS:
        dropped += 2
        drops.append(dropped)
        packets.append(done)
    for _ in (-3, 0):
        dropped += 1
        done += 1
        drops.append(dropped)
        packets.append(done)
    dropped += 2
    done += 1
    drops.append(dropped)
    packets.append(done)
    for _ in gen_cases.SHORT_FIELDS:
        dropped += 1
        drops.append(dropped)
        packets.append(done)
    assert register_reads(case, "DROPS")[group] == drops
    assert register_reads(case, "PACKETS")[group] == packets
    assert set(register_reads(case, "DROP_CAUSE")[group]) == {model.DROP_ARRIVAL}
    assert len(gen_cases.SHORT_FIELDS) == 6 and all(skew > length for length, skew in gen_cases.SHORT_FIELDS)
    assert list(gen_cases.RUNNING_OFFSETS) == [-3, -2, -1, 0, 1, 2, 3]


def test_fast_and_short_fields():
    case = gen_cases.case_faults()
    case.run()
    drops = register_reads(case, "DROPS")[-LATER_READS:]
    packets = register_reads(case, "PACKETS")[-LATER_READS:]
    dropped = register_reads(case, "DROPS")[-LATER_READS - 1]
    done = register_reads(case, "PACKETS")[-LATER_READS - 1]

    # each group of the burst is one packet, and the good packet after it gives its matrices
    groups = gen_cases.burst_groups()
    assert len(groups) == 58 and {length for _, length in groups} == {1, 2, 3}
    assert drops[:2] == [dropped + len(groups)] * 2 and packets[:2] == [done, done + 1]

    # each pair adds one drop and one packet
    pairs = len(gen_cases.SHORT_THEN_GOOD)
    assert drops[2:] == [dropped + len(groups) + k for k in range(1, pairs + 1)]
    assert packets[2:] == [done + 1 + k for k in range(1, pairs + 1)]
    assert set(register_reads(case, "DROP_CAUSE")[-LATER_READS:]) == {model.DROP_ARRIVAL}
    assert (case.value("DROPS"), case.value("PACKETS")) == (99, 23)

    # every good packet but the last begins within 8 cycles of the short fields before it
    last = case.packets[-2 * pairs:]
    offsets = [min(good.starts) - min(short.starts) for short, good in zip(last[::2], last[1::2])]
    assert offsets == [2, 3, 4, 5, 6, 7, 8, 8, 5, 4, 9]
    assert {length for length, _, _, _ in gen_cases.SHORT_THEN_GOOD} == {1, 2, 3, 5}
    assert {gap for _, gap, _, _ in gen_cases.SHORT_THEN_GOOD} == {1, 2, 3, 4, 6}


def grouping_case(*packets):
    """A case of packets given as (offset from FIRST_FIELD, skews, lengths, missing chains)."""
    case = gen_cases.Case("grouping", 33)
    for offset, skews, lengths, missing in packets:
        case.add_packet(gen_cases.FIRST_FIELD + offset, skews, lengths=lengths, missing=missing)
    case.build_ready_line()
    return case


def refused(case):
    try:
        case.check_grouping()
    except AssertionError:
        return True
    return False


def test_grouping():
    short = (0, (0, 0, 0, 0), (1, 1, 1, 1), ())

    # a chain that has a field in the packet opened last opens the next, inside the 8-cycle span too
    case = grouping_case(short, (2, (0, 0, 0, 0), None, ()))
    assert case.group_fields() == [[0] * 4, [1] * 4] and not refused(case)

    # the span starts again at each opening, so a field 9 cycles after the first packet joins the second
    case = grouping_case(short, (5, (0, 0, 0, 4), None, ()))
    assert case.group_fields() == [[0] * 4, [1] * 4] and not refused(case)
    assert refused(grouping_case(short, (5, (0, 0, 0, 0), None, (3,)), (9, (0, 0, 0, 0), None, (0, 1, 2))))

    # other chains join within 8 cycles of the opening and open a packet from 9 on
    halves = [(0, (0, 0, 0, 0), None, (2, 3)), (8, (0, 0, 0, 0), None, (0, 1))]
    assert grouping_case(*halves).group_fields() == [[0, 0, 1, 1]] and refused(grouping_case(*halves))
    halves[1] = (9, (0, 0, 0, 0), None, (0, 1))
    assert grouping_case(*halves).group_fields() == [[0, 0], [1, 1]] and not refused(grouping_case(*halves))


def test_case_file_widths():
    """expected.hex gives a packet index two hex digits: the generator writes index 255 and refuses 256,
    instead of widening the field and shifting the rest of the line."""
    assert gen_cases.hex_field(255, 2, "packet index") == "ff"
    case = gen_cases.Case("widths", 3)
    packet = case.add_packet(gen_cases.FIRST_FIELD)
    case.run()
    assert packet.outcome == "done"
    with tempfile.TemporaryDirectory() as directory:
        packet.index = 255
        case.write_files(Path(directory) / "fits")
        lines = (Path(directory) / "fits" / "expected.hex").read_text().split()
        assert len(lines) == 128 and all(len(line) == 132 and line.startswith("ff") for line in lines)
        packet.index = 256
        try:
            case.write_files(Path(directory) / "too_many")
        except ValueError as error:
            assert "packet index 256" in str(error)
        else:
            raise AssertionError("a packet index of 256 was written")


CHECKS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    passed = 0
    failed = 0
    for check in CHECKS:
        try:
            check()
        except Exception:
            failed += 1
            print(f"FAIL {check.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {check.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
