#!/usr/bin/env python3
"""Writes the testbench cases of tests/cases/ from the reference model."""

import shutil
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import ce_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CASE_FILES = ("stimulus.hex", "axi.hex", "expected.hex", "packets.hex", "summary.hex")

FIELD_CYCLES = model.FIELD_CYCLES
CHAINS = model.CHAINS

# Nominal packet timing of the design, in cycles
READY_LEAD = 11
START_LATENCY = 2
ROW_LATENCY = 2010
THRESHOLD_LATENCY = 140
MERGE_LATENCY = 4
MERGE_DEPTH = 9
READY_WINDOW = 8
BEGIN_SPAN = 8
BEGIN_DEADLINE = 16
MAX_SKEW = 4
RESET_DELAY = (2, 3)
ACCESS_CYCLES = 10
THROUGHPUT_BOUND = 2400

# Every outcome must hold with this much room on either side of the nominal timing
MARGIN = 100
CONFIG_MARGIN = 30

# Channel taps are integers in units of 1/64 of a sample
TAP_SHIFT = 6

# AXI operations
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_READ_SLVERR = 0x03

# Registers: address, reset value, writable bits
REGISTERS = {
    "ID": (0x00, 0x4443_0002, None),
    "ROW_SHIFT": (0x04, 0x0000_0008, 0x0000_001F),
    "NOISE_RANGE": (0x08, 0x005F_0040, 0x007F_007F),
    "NOISE_FACTOR": (0x0C, 0x0000_0100, 0x0000_FFFF),
    "STATUS": (0x10, 0, None),
    "PACKETS": (0x14, 0, None),
    "DROPS": (0x18, 0, None),
    "SATURATIONS": (0x1C, 0, None),
    "PARITY_ERRORS": (0x20, 0, None),
    "THRESHOLD": (0x24, 0, None),
    "DROP_CAUSE": (0x28, 0, None),
}
CONFIG_REGISTERS = ("ROW_SHIFT", "NOISE_RANGE", "NOISE_FACTOR")
COUNTERS = ("PACKETS", "DROPS", "SATURATIONS", "PARITY_ERRORS")
COUNTER_LIMIT = {"PACKETS": None, "DROPS": 0xFFFF, "SATURATIONS": 0xFFFF, "PARITY_ERRORS": 0xFFFF}
CLEARED_BY_WRITE = COUNTERS + ("DROP_CAUSE",)
STATUS_RUNNING = 1


def noise_range(first, last):
    return (last << 16) | first


# Channels and received samples

def multipath(rng, strong=400, weak=60, floor=6):
    """Taps of every chain and stream, strong near 0 and 95 and decaying between."""
    t = np.arange(model.TAPS)
    envelope = weak * 24 // (24 + t) + floor
    taps = np.zeros((CHAINS, model.STREAMS, model.TAPS, 2), dtype=np.int64)
    for c in range(CHAINS):
        for s in range(model.STREAMS):
            bound = envelope.copy()
            bound[:4] = rng.integers(strong // 2, strong + 1, size=4)
            bound[-4:] = rng.integers(strong // 2, strong + 1, size=4)
            taps[c, s] = rng.integers(-bound[:, None], bound[:, None] + 1, size=(model.TAPS, 2))
            taps[c, s, 0] = rng.choice([-1, 1], size=2) * strong
            taps[c, s, -1] = rng.choice([-1, 1], size=2) * (strong * 3 // 4)
    return taps


def receive(rng, taps, noise=24):
    """8-bit samples of one chain's field through taps[s][t], with noise and saturation."""
    total = np.zeros((model.FIELD_SAMPLES, 2), dtype=np.int64)
    for s in range(model.STREAMS):
        transmit = model.field(s)
        for part in (0, 1):
            total[:, part] += np.convolve(transmit, taps[s, :, part])[:model.FIELD_SAMPLES]
    total += rng.integers(-noise, noise + 1, size=total.shape)
    total += rng.integers(-noise, noise + 1, size=total.shape)
    samples = (total + (1 << (TAP_SHIFT - 1))) >> TAP_SHIFT
    return np.clip(samples, -128, 127)


def lane_words(samples):
    """48-bit chain data of each field cycle, lane 0 the earliest sample."""
    halves = (samples[:, 1].astype(np.uint64) & 0xFF) << np.uint64(8) | (samples[:, 0].astype(np.uint64) & 0xFF)
    lanes = halves.reshape(-1, model.LANES)
    return lanes[:, 0] | lanes[:, 1] << np.uint64(16) | lanes[:, 2] << np.uint64(32)


# Scenario description

def hex_field(value, digits, what):
    """value in exactly `digits` hex digits. A wider value would shift every later field of the line, so the
    files' fixed widths are enforced here: expected.hex gives a packet index two digits, so a case can hold
    at most 256 packets (indices 0 to 255)."""
    if not 0 <= value < 16 ** digits:
        raise ValueError(f"{what} {value} does not fit in {digits} hex digits")
    return f"{value:0{digits}x}"


@dataclass
class Packet:
    index: int
    starts: list
    lengths: list
    samples: list
    taps: np.ndarray
    expect: str
    outcome: str = None
    ready: int = None
    start: int = None
    first_row: int = None
    last_row: int = None
    first_matrix: int = None
    last_matrix: int = None
    drop: int = None
    cause: int = 0
    lost: int = None
    near_deadline: bool = False
    config: model.Config = None
    result: model.PacketResult = None

    def end(self, chain):
        return self.starts[chain] + self.lengths[chain]

    def last_sample(self):
        return max(self.end(c) for c in range(CHAINS) if self.starts[c] is not None) - 1


@dataclass
class Access:
    cycle: int
    op: int
    address: int
    data: int = 0
    register: str = None
    may_be_lost: bool = False
    begin: int = None
    finish: int = None


@dataclass(order=True)
class Event:
    low: int
    high: int
    order: int
    register: str = field(compare=False)
    kind: str = field(compare=False)
    value: int = field(compare=False, default=0)


class Case:
    def __init__(self, name, seed, throughput=False):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.throughput = throughput
        self.packets = []
        self.stalls = []
        self.core_resets = [(0, 8)]
        self.axi_resets = [(0, 8)]
        self.accesses = []
        self.ready_fraction = None
        self.ready_line = None
        self.events = []
        self.tuning = []
        self.length = 0

    # stimulus

    def add_packet(self, base, skews=(0, 0, 0, 0), lengths=None, taps=None, expect="done", missing=(), gain=1,
                   small=False, near_deadline=False):
        """A packet whose chain c begins at base + skews[c]. With small, the samples are random in -1 to +1
        instead of a channel's output, so that no row clips at ROW_SHIFT 0. near_deadline marks a waiting
        packet that the case makes start a few cycles before its deadline from the design's exact timing, where
        the nominal timing has no margin."""
        lengths = list(lengths or (FIELD_CYCLES,) * CHAINS)
        taps = multipath(self.rng) if taps is None else taps
        starts = []
        samples = []
        for c in range(CHAINS):
            if c in missing:
                starts.append(None)
                samples.append(None)
                continue
            starts.append(base + skews[c])
            if small:
                samples.append(self.rng.integers(-1, 2, size=(model.FIELD_SAMPLES, 2)))
            else:
                samples.append(receive(self.rng, taps[c] * gain))
        packet = Packet(len(self.packets), starts, lengths, samples, taps * gain, expect, near_deadline=near_deadline)
        assert max(skews) - min(skews) <= MAX_SKEW
        self.packets.append(packet)
        return packet

    def follow(self, previous, gap, skews=(0, 0, 0, 0)):
        """Base line of a packet whose fields come at least gap idle cycles after the previous ones."""
        return max(previous.end(c) - skews[c] for c in range(CHAINS) if previous.starts[c] is not None) + gap

    def stall(self, first, cycles):
        self.stalls.append((first, first + cycles))

    def core_reset(self, first, cycles):
        self.core_resets.append((first, first + cycles))

    def axi_reset(self, first, cycles):
        self.axi_resets.append((first, first + cycles))

    def write(self, cycle, register, value):
        self.accesses.append(Access(cycle, OP_WRITE, REGISTERS[register][0], value, register))

    def read(self, cycle, register, address=None):
        address = REGISTERS[register][0] if address is None else address
        self.accesses.append(Access(cycle, OP_READ, address, None, register))

    def read_unmapped(self, cycle, address):
        self.accesses.append(Access(cycle, OP_READ_SLVERR, address))

    def write_unmapped(self, cycle, address, value):
        self.accesses.append(Access(cycle, OP_WRITE, address, value))

    def read_across_reset(self, cycle, register):
        self.accesses.append(Access(cycle, OP_READ, REGISTERS[register][0], None, register, may_be_lost=True))

    def configure(self, cycle, row_shift, first, last, factor):
        self.write(cycle, "ROW_SHIFT", row_shift)
        self.write(cycle, "NOISE_RANGE", noise_range(first, last))
        self.write(cycle, "NOISE_FACTOR", factor)

    def read_configuration(self, cycle):
        for register in CONFIG_REGISTERS:
            self.read(cycle, register)

    # timeline

    def mat_ready(self, cycle):
        if cycle >= len(self.ready_line):
            return True
        return bool(self.ready_line[cycle])

    def build_ready_line(self):
        last_stall = max([stop for _, stop in self.stalls], default=0)
        fields = [p.end(c) for p in self.packets for c in range(CHAINS) if p.starts[c] is not None]
        horizon = max(fields + [last_stall]) + 8 * THROUGHPUT_BOUND
        self.ready_line = np.ones(horizon, dtype=bool)

        # random only while fields arrive, so that the held last line agrees with the timeline
        if self.ready_fraction is not None:
            self.ready_line[:max(fields)] = self.rng.random(max(fields)) < self.ready_fraction
        for first, stop in self.stalls:
            self.ready_line[first:stop] = False

    def readout(self, start):
        """(first row, last row, first matrix, last matrix) of a packet from its start, under mat_ready."""
        rows = []
        handshakes = []
        for k in range(model.BINS):
            cycle = start + ROW_LATENCY + k
            if rows:
                cycle = max(cycle, rows[-1] + 1)
            if k >= MERGE_DEPTH:
                cycle = max(cycle, handshakes[k - MERGE_DEPTH] + 1)
            rows.append(cycle)
            port = cycle + MERGE_LATENCY
            if handshakes:
                port = max(port, handshakes[-1] + 1)
            while not self.mat_ready(port):
                port += 1
            handshakes.append(port)
        return rows[0], rows[-1], handshakes[0], handshakes[-1]

    def chain_sees(self, start, length):
        for first, stop in self.core_resets:
            if start + length < first + RESET_DELAY[0]:
                continue
            if start > stop + RESET_DELAY[1]:
                continue
            ambiguous = stop + RESET_DELAY[0] <= start <= stop + RESET_DELAY[1]
            assert not ambiguous, (self.name, "valid rises as the reset ends")
            return False
        return True

    def visible_chains(self, packet):
        chains = [c for c in range(CHAINS) if packet.starts[c] is not None]
        return [c for c in chains if self.chain_sees(packet.starts[c], packet.lengths[c])]

    def next_begin(self, packet):
        later = []
        for other in self.packets[packet.index + 1:]:
            later += [other.starts[c] + 1 for c in self.visible_chains(other)]
        return min(later, default=None)

    def group_fields(self):
        """Packet indices of the visible fields in each packet that packet control opens. A field opens a packet
        when none was opened within BEGIN_SPAN cycles or since a core reset, or when its chain already has a
        field in the packet opened last. Every field joins the packet opened last, one opened in its own cycle
        included."""
        begins = {}
        for packet in self.packets:
            for c in self.visible_chains(packet):
                begins.setdefault(packet.starts[c], []).append((c, packet.index))
        groups = []
        opened = None
        chains = set()
        for cycle in sorted(begins):
            starting = {c for c, _ in begins[cycle]}
            reset = opened is not None and any(first <= cycle and opened < stop + RESET_DELAY[1]
                                               for first, stop in self.core_resets[1:])
            if opened is None or cycle - opened > BEGIN_SPAN or reset or starting & chains:
                groups.append([])
                opened = cycle
                chains = set()
            chains |= starting
            groups[-1] += [index for _, index in begins[cycle]]
        return groups

    def check_grouping(self):
        """Each packet of the case must be exactly one packet of packet control."""
        owners = [set(group) for group in self.group_fields()]
        for group in owners:
            assert len(group) == 1, (self.name, "fields of packets", sorted(group), "open one packet")
        indices = [min(group) for group in owners]
        assert len(indices) == len(set(indices)), (self.name, "a packet opens twice")

    def add_event(self, low, high, register, kind, value=0):
        self.events.append(Event(low, high, len(self.events), register, kind, value))

    def fuzzy(self, cycle, register, kind, value=0):
        self.add_event(cycle - MARGIN, cycle + MARGIN, register, kind, value)

    def drop(self, packet, cycle, cause):
        packet.outcome = "dropped"
        packet.drop = cycle
        packet.cause = cause

    def run_packets(self):
        idle = 0
        for packet in self.packets:
            visible = self.visible_chains(packet)
            if not visible:
                packet.outcome = "unseen"
                continue
            begin = min(packet.starts[c] for c in visible) + 1
            complete = [c for c in visible if packet.lengths[c] >= FIELD_CYCLES]
            readies = [packet.starts[c] + FIELD_CYCLES - READY_LEAD for c in complete]
            early = [packet.end(c) for c in visible if packet.lengths[c] < FIELD_CYCLES]
            late = [packet.starts[c] + FIELD_CYCLES for c in visible if packet.lengths[c] > FIELD_CYCLES]
            following = self.next_begin(packet)
            deadline = None if following is None else following + BEGIN_DEADLINE

            if early:
                assert not readies or min(early) <= min(readies) - MARGIN
                self.drop(packet, min(early), model.DROP_ARRIVAL)
            elif len(readies) < CHAINS:
                self.drop(packet, min(readies) + READY_WINDOW, model.DROP_ARRIVAL)
            else:
                assert max(readies) - min(readies) <= MAX_SKEW
                packet.ready = max(readies)
                start = max(packet.ready, idle) + START_LATENCY
                if packet.near_deadline:
                    assert deadline is not None and 0 <= deadline - start < MARGIN, (self.name, packet.index)
                elif deadline is not None:
                    slack = deadline - idle - START_LATENCY
                    assert abs(slack) >= MARGIN, (self.name, packet.index, "start deadline too close")
                if deadline is not None and start > deadline:
                    self.drop(packet, deadline, model.DROP_WAITING)
                else:
                    packet.start = start
                    if late:
                        # a long field errors 11 cycles after its ready report, with the packet running
                        assert start < min(late)
                        self.drop(packet, min(late), model.DROP_ABORT)
                        idle = min(late)
                    else:
                        packet.outcome = "done"
                        packet.first_row, packet.last_row, packet.first_matrix, packet.last_matrix = self.readout(start)
                        idle = packet.last_row

            # a core reset takes every packet in the block
            life_end = packet.drop if packet.outcome == "dropped" else packet.last_matrix
            for first, stop in self.core_resets[1:]:
                act = first + RESET_DELAY[0]
                if not begin < act <= life_end + MARGIN:
                    continue
                moments = [packet.ready, packet.start, packet.first_row, packet.first_matrix, packet.last_matrix,
                           packet.drop]
                if packet.start is not None:
                    moments.append(packet.start + THRESHOLD_LATENCY)
                for moment in moments:
                    if moment is not None:
                        assert abs(act - moment) >= MARGIN, (self.name, packet.index, "reset too close")
                # rows may wait in the merge and the partitions, but no matrix may have left
                assert packet.first_matrix is None or act < packet.first_matrix
                packet.outcome = "lost"
                packet.lost = act
                if packet.first_row is not None and act < packet.first_row:
                    packet.first_row = None
                packet.last_row = packet.first_matrix = packet.last_matrix = None
                idle = stop + RESET_DELAY[1]
                break

            assert packet.outcome == packet.expect, (self.name, packet.index, packet.outcome, packet.expect)

    def run_accesses(self):
        blocked = [(first, stop + RESET_DELAY[1]) for first, stop in self.core_resets + self.axi_resets]
        previous = 0
        for access in self.accesses:
            begin = max(access.cycle, previous)
            if access.may_be_lost:
                # completed before the reset, lost to it, or accepted once it ends
                access.begin = begin
                _, stop = next((first, stop) for first, stop in self.axi_resets if stop > begin)
                access.finish = stop + RESET_DELAY[1] + ACCESS_CYCLES
            else:
                for first, stop in blocked:
                    if first <= begin < stop:
                        begin = stop
                access.begin = begin
                access.finish = begin + ACCESS_CYCLES
                for first, _ in blocked:
                    assert not begin - 2 <= first <= access.finish + 2, (self.name, "reset during an access")
            previous = access.finish

    def record_writes(self):
        for first, stop in self.core_resets[1:]:
            for register, (_, reset, _) in REGISTERS.items():
                self.add_event(first, stop + RESET_DELAY[1], register, "set", reset)

        for access in self.accesses:
            if access.op != OP_WRITE or access.register is None:
                continue
            _, _, mask = REGISTERS[access.register]
            if access.register in CLEARED_BY_WRITE:
                self.add_event(access.begin, access.finish, access.register, "set", 0)
            elif mask is not None:
                self.add_event(access.begin, access.finish, access.register, "set", access.data & mask)

    def record_packets(self):
        for packet in self.packets:
            if packet.outcome == "unseen":
                continue
            if packet.ready is not None:
                self.add_event(packet.ready - MARGIN, (packet.start or packet.drop) + MARGIN, "STATUS", "touch")
            if packet.outcome == "dropped":
                self.fuzzy(packet.drop, "DROPS", "add", 1)
                self.fuzzy(packet.drop, "DROP_CAUSE", "on", packet.cause)
                self.fuzzy(packet.drop, "STATUS", "touch")
            if packet.start is not None:
                end = packet.last_matrix or packet.drop or packet.lost
                self.add_event(packet.start - MARGIN, packet.start + MARGIN, "STATUS", "on", STATUS_RUNNING)
                self.add_event(end - MARGIN, end + MARGIN, "STATUS", "off", STATUS_RUNNING)
                sent = packet.start + THRESHOLD_LATENCY
                if packet.result is not None and (packet.lost is None or sent < packet.lost):
                    self.fuzzy(sent, "THRESHOLD", "set", packet.result.threshold)
            if packet.outcome == "lost" and packet.first_row is not None:
                # SATURATIONS would count the rows that reached the row registers before the reset
                assert not any(packet.result.saturated_rows), (self.name, packet.index, "saturated rows lost")
            if packet.outcome == "done":
                self.fuzzy(packet.last_matrix, "PACKETS", "add", 1)
                saturated = sum(packet.result.saturated_rows)
                if saturated:
                    self.add_event(packet.first_row - MARGIN, packet.last_row + MARGIN, "SATURATIONS", "add", saturated)

    def check_clears(self):
        """A write that clears a register must keep MARGIN from its register's events, since an event in the
        cycle of the clear survives it and one a cycle earlier does not."""
        for access in self.accesses:
            if access.op != OP_WRITE or access.register not in CLEARED_BY_WRITE:
                continue
            for event in self.events:
                if event.register != access.register or event.kind not in ("add", "on"):
                    continue
                if event.low < access.finish and event.high > access.begin:
                    raise AssertionError(f"{self.name}: {access.register} cleared near cycles {event.low} to "
                                         f"{event.high}")

    def value(self, register, low=None, high=None):
        """Register value over [low, high], or at the end when low is None."""
        address, reset, _ = REGISTERS[register]
        value = reset
        for event in sorted(event for event in self.events if event.register == register):
            if low is not None and event.low < high and event.high > low:
                raise AssertionError(f"{self.name}: {register} changes near cycles {low} to {high}")
            if low is not None and event.high > low:
                continue
            if event.kind == "set":
                value = event.value
            elif event.kind == "add":
                limit = COUNTER_LIMIT[register]
                value = value + event.value
                value = min(value, limit) if limit else value & model.WORD_MASK
            elif event.kind == "on":
                value |= event.value
            elif event.kind == "off":
                value &= ~event.value
        return value

    def packet_config(self, packet):
        low = packet.start - CONFIG_MARGIN
        high = packet.start + CONFIG_MARGIN
        row_shift, ranges, factor = (self.value(register, low, high) for register in CONFIG_REGISTERS)
        return model.Config.from_registers(row_shift, ranges, factor)

    def run(self):
        self.accesses.sort(key=lambda access: access.cycle)
        self.build_ready_line()
        self.check_grouping()
        self.run_packets()
        self.run_accesses()
        self.record_writes()
        for packet in self.packets:
            if packet.start is None or packet.outcome == "dropped":
                continue
            packet.config = self.packet_config(packet)
            packet.result = model.packet(packet.samples, packet.config)
        self.record_packets()
        self.check_clears()
        for access in self.accesses:
            if access.op == OP_READ:
                access.data = self.value(access.register, access.begin, access.finish)

        ends = [p.end(c) for p in self.packets for c in range(CHAINS) if p.starts[c] is not None]
        ends += [stop for _, stop in self.stalls + self.core_resets + self.axi_resets]
        ends += [access.finish for access in self.accesses]
        self.length = max(ends) + 16
        if self.throughput:
            for packet in self.packets:
                if packet.outcome == "done":
                    assert packet.last_matrix - packet.last_sample() <= THROUGHPUT_BOUND - MARGIN

    # files

    def stimulus_lines(self):
        words = np.zeros((CHAINS, self.length), dtype=np.uint64)
        for c in range(CHAINS):
            words[c] = self.rng.integers(0, 1 << 48, size=self.length, dtype=np.uint64)
        valid = np.zeros((CHAINS, self.length), dtype=bool)
        for packet in self.packets:
            for c in range(CHAINS):
                if packet.starts[c] is None:
                    continue
                first = packet.starts[c]
                stop = packet.end(c)
                assert not valid[c, first - 1:stop + 1].any(), (self.name, packet.index, "fields touch")
                valid[c, first:stop] = True
                data = lane_words(packet.samples[c])
                cycles = min(stop - first, FIELD_CYCLES)
                words[c, first:first + cycles] = data[:cycles]

        rst_n = np.ones(self.length, dtype=bool)
        aresetn = np.ones(self.length, dtype=bool)
        for first, stop in self.core_resets:
            rst_n[first:stop] = False
        for first, stop in self.axi_resets:
            aresetn[first:stop] = False
        ready = self.ready_line[:self.length].copy()
        ready[-1] = True
        assert rst_n[-1] and aresetn[-1] and not valid[:, -1].any()

        lines = []
        for cycle in range(self.length):
            value = int(ready[cycle]) << 196 | int(rst_n[cycle]) << 197 | int(aresetn[cycle]) << 198
            for c in range(CHAINS):
                value |= (int(valid[c, cycle]) << 48 | int(words[c, cycle])) << (49 * c)
            lines.append(f"{value:051x}")
        return lines

    def write_files(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        stimulus = self.stimulus_lines()

        axi = [hex_field(a.cycle, 8, "AXI access cycle") + hex_field(a.op, 2, "AXI operation")
               + hex_field(a.address, 2, "AXI address") + hex_field(a.data, 8, "AXI data") for a in self.accesses]
        axi.append(f"{0:08x}{OP_END:02x}{0:02x}{0:08x}")

        expected = []
        packets = []
        for packet in self.packets:
            if packet.outcome != "done":
                continue
            for f, word in enumerate(packet.result.matrices):
                expected.append(hex_field(packet.index, 2, "packet index") + hex_field(f, 2, "matrix number")
                                + hex_field(word, 128, "matrix word"))
            packets.append(hex_field(packet.index, 8, "packet index")
                           + hex_field(packet.last_sample(), 8, "last sample cycle"))

        summary = [
            len(stimulus),
            len(expected),
            self.value("PACKETS"),
            self.value("DROPS"),
            self.value("SATURATIONS"),
            self.value("PARITY_ERRORS"),
            len(packets),
            1 if self.throughput else 0,
        ]
        contents = {
            "stimulus.hex": stimulus,
            "axi.hex": axi,
            "expected.hex": expected,
            "packets.hex": packets,
            "summary.hex": [hex_field(value, 8, "summary value") for value in summary],
        }
        for name, lines in contents.items():
            (directory / name).write_text("".join(line + "\n" for line in lines))
        return summary

    def report(self):
        outcomes = " ".join(f"{p.index}:{p.outcome}" for p in self.packets)
        return f"{self.name}: {self.length} cycles, packets {outcomes}"


# Cases

WORKLOAD_CONFIG = dict(row_shift=4, first=40, last=55, factor=4)
SETUP_CYCLE = 16
FIRST_FIELD = 200
CONFIG_FIRST_FIELD = 600


def read_drop_cause(case, cycle, clear=None):
    """Reads DROP_CAUSE, and with clear given, writes that data to clear it and reads it again."""
    case.read(cycle, "DROP_CAUSE")
    if clear is not None:
        case.write(cycle, "DROP_CAUSE", clear)
        case.read(cycle, "DROP_CAUSE")


def case_workload():
    case = Case("workload", 101, throughput=True)
    case.configure(SETUP_CYCLE, **WORKLOAD_CONFIG)
    skews = [(0, 1, 2, 3), (4, 0, 2, 1), (2, 4, 0, 3), (1, 3, 4, 0), (0, 0, 0, 0), (3, 2, 1, 4)]
    gaps = [1, 2, 8, 20, 1]
    packet = case.add_packet(FIRST_FIELD, skews[0])
    for gap, skew in zip(gaps, skews[1:]):
        packet = case.add_packet(case.follow(packet, gap, skew), skew)
    case.read(packet.starts[0] + 1500, "PACKETS")
    case.read(packet.last_sample() + 600, "THRESHOLD")
    return case


def case_faults():
    case = Case("faults", 102)
    case.configure(SETUP_CYCLE, **WORKLOAD_CONFIG)
    gap = 5

    p0 = case.add_packet(FIRST_FIELD, (0, 1, 0, 2))
    p1 = case.add_packet(case.follow(p0, gap), lengths=(3072, 3072, 2000, 3072), expect="dropped")
    p2 = case.add_packet(case.follow(p1, gap), (1, 0, 2, 0))
    p3 = case.add_packet(case.follow(p2, gap), missing=(3,), expect="dropped")
    p4 = case.add_packet(case.follow(p3, gap), (0, 0, 3, 1))
    p5 = case.add_packet(case.follow(p4, gap), (0, 3, 1, 2), lengths=(3072, 3080, 3072, 3072), expect="dropped")
    p6 = case.add_packet(case.follow(p5, gap, (2, 0, 1, 0)), (2, 0, 1, 0))

    # DROP_CAUSE keeps packet 3's bit until the read after packet 5, which must show both causes
    case.read(p1.starts[0] + 2600, "DROPS")
    read_drop_cause(case, p1.starts[0] + 2600, clear=0xFFFF_FFFF)
    case.read(p3.starts[0] + 3300, "DROPS")
    read_drop_cause(case, p3.starts[0] + 3300)
    case.read(p6.starts[0] + 1000, "DROPS")
    read_drop_cause(case, p6.starts[0] + 1000, clear=0)
    case.read(p6.starts[0] + 1000, "PACKETS")
    base = fields_of_two_packets(case, p6.last_sample() + 3000)
    base = fast_malformed_fields(case, base)
    short_fields_before_packets(case, base)
    return case


def case_stall():
    case = Case("stall", 103)
    case.configure(SETUP_CYCLE, **WORKLOAD_CONFIG)
    p0 = case.add_packet(FIRST_FIELD)
    p1 = case.add_packet(case.follow(p0, 1), (1, 0, 0, 1), expect="dropped")
    p2 = case.add_packet(case.follow(p1, 1))
    p3 = case.add_packet(case.follow(p2, 1), (0, 2, 4, 1))
    case.add_packet(case.follow(p3, 1))

    start0 = p0.last_sample() - READY_LEAD + START_LATENCY
    case.stall(start0 + ROW_LATENCY - 20, 2000)
    start2 = p2.last_sample() - READY_LEAD + START_LATENCY
    case.stall(start2 + ROW_LATENCY + 40, 300)

    case.read(start0 + 2500, "STATUS")
    case.read(p0.last_sample() + 3600, "DROPS")
    read_drop_cause(case, p0.last_sample() + 3600, clear=0x0000_0002)
    case.read(p0.last_sample() + 3600, "PACKETS")
    case.read(start2 + 1000, "STATUS")
    return case


def check_registers(case, cycle):
    """Reset values, writable bits, read-only and unmapped addresses, before any field."""
    for register in REGISTERS:
        case.read(cycle, register)
    for address in (0x2C, 0x40, 0xFC):
        case.read_unmapped(cycle, address)
    case.write_unmapped(cycle, 0x30, 0x1234_5678)
    case.read(cycle, "ROW_SHIFT", address=0x07)
    case.read(cycle, "DROP_CAUSE", address=0x2B)

    for register in CONFIG_REGISTERS:
        case.write(cycle, register, 0xFFFF_FFFF)
    case.read_configuration(cycle)
    case.write(cycle, "ROW_SHIFT", 0x0000_0010)
    case.write(cycle, "NOISE_RANGE", 0x1234_5678)
    case.write(cycle, "NOISE_FACTOR", 0x0000_8001)
    case.read_configuration(cycle)

    for register in ("ID", "STATUS", "THRESHOLD"):
        case.write(cycle, register, 0xA5A5_A5A5)
        case.read(cycle, register)
    for register in CLEARED_BY_WRITE:
        case.write(cycle, register, 0xFFFF_FFFF)
        case.read(cycle, register)


def case_config():
    case = Case("config", 104)
    case.ready_fraction = 0.75
    check_registers(case, SETUP_CYCLE)
    p0 = case.add_packet(CONFIG_FIRST_FIELD)
    p1 = case.add_packet(case.follow(p0, 3), (0, 1, 1, 0))
    p2 = case.add_packet(case.follow(p1, 3))
    end0 = p0.last_sample()
    end1 = p1.last_sample()

    case.configure(p0.starts[0] + 1500, row_shift=7, first=80, last=95, factor=0x20)
    case.read_configuration(p0.starts[0] + 1500)

    # first above last makes the noise range empty and the threshold 0
    case.configure(end0 + 40, row_shift=5, first=60, last=20, factor=0x100)
    case.read_configuration(end0 + 40)
    case.read(end0 + 600, "THRESHOLD")

    case.write(end0 + 2600, "PACKETS", 0)
    case.read(end0 + 2700, "PACKETS")
    case.read(end1 + 600, "THRESHOLD")

    case.write(end1 + 2060, "ROW_SHIFT", 0xFFFF_FFF1)
    case.write(end1 + 2060, "NOISE_RANGE", 0xFFFF_0000)
    case.write(end1 + 2060, "NOISE_FACTOR", 0x0000_0002)
    case.read_configuration(end1 + 2060)
    case.read(p2.last_sample() + 600, "THRESHOLD")
    return case


def case_core_reset():
    case = Case("core_reset", 105)
    case.configure(SETUP_CYCLE, **WORKLOAD_CONFIG)
    p0 = case.add_packet(FIRST_FIELD)
    p1 = case.add_packet(case.follow(p0, 1), (0, 2, 1, 0), expect="lost")
    p2 = case.add_packet(case.follow(p1, 1), expect="unseen")
    case.read(p2.starts[0] + 1000, "PACKETS")
    case.read(p2.starts[0] + 1000, "ROW_SHIFT")

    # reset in mid-field, with packet 1 in its transform
    reset = p2.starts[0] + 1500
    case.core_reset(reset, 5)
    case.read(reset + 5, "ROW_SHIFT")
    case.read(reset + 5, "PACKETS")
    case.read(reset + 5, "NOISE_RANGE")

    # released one cycle before chains 0 and 1 begin, so they see valid high and skip the field
    skews = (0, 0, 4, 4)
    base = case.follow(p2, 40, skews)
    case.core_reset(base - 21, 20)
    p3 = case.add_packet(base, skews, expect="dropped")
    case.write(base - 1, "ROW_SHIFT", 6)
    case.write(base - 1, "NOISE_FACTOR", 4)
    case.read(base - 1, "ROW_SHIFT")
    case.read(base - 1, "NOISE_FACTOR")

    p4 = case.add_packet(case.follow(p3, 12), (1, 0, 3, 2))
    p5 = case.add_packet(case.follow(p4, 1))
    case.read(p5.starts[0] + 1000, "DROPS")

    # DROP_CAUSE is left set for the last reset to clear
    case.read(p5.starts[0] + 1000, "DROP_CAUSE")

    # reset with packet 6's rows held in the merge FIFOs, the row registers and the skid registers
    p6 = case.add_packet(case.follow(p5, 1), (2, 1, 0, 3), expect="lost")
    first_row = p6.last_sample() - READY_LEAD + START_LATENCY + ROW_LATENCY
    reset = first_row + 300
    case.stall(first_row - 100, 600)
    case.core_reset(reset, 10)
    case.read(reset + 10, "PACKETS")
    case.read(reset + 10, "ROW_SHIFT")
    case.read(reset + 10, "DROP_CAUSE")

    p7 = case.add_packet(reset + 150, (0, 4, 2, 1))
    case.read(p7.last_sample() + 2600, "PACKETS")
    bins_after_resets(case, p7)
    return case


def case_axi_reset():
    case = Case("axi_reset", 106)
    case.configure(SETUP_CYCLE, row_shift=6, first=30, last=45, factor=6)
    p0 = case.add_packet(FIRST_FIELD)
    p1 = case.add_packet(case.follow(p0, 10), (3, 0, 1, 2))
    case.add_packet(case.follow(p1, 10))
    case.stall(p0.last_sample() + ROW_LATENCY + 50, 40)

    # a read presented as aresetn falls, so that its response is likely to be in flight when the reset acts
    pending = p1.last_sample() + 1000
    case.axi_reset(pending, 12)
    case.read_across_reset(pending + 2, "NOISE_RANGE")
    pending += 12
    case.read(pending, "ROW_SHIFT")
    case.read_configuration(pending)
    case.read(pending, "PACKETS")
    case.read(pending, "THRESHOLD")
    case.write(pending + 100, "NOISE_FACTOR", 9)
    case.read(pending + 100, "NOISE_FACTOR")
    return case


def case_saturation():
    case = Case("saturation", 107)
    case.configure(SETUP_CYCLE, row_shift=0, first=0, last=95, factor=0)
    p0 = case.add_packet(FIRST_FIELD, gain=5)
    p1 = case.add_packet(case.follow(p0, 20), (0, 1, 2, 3), gain=5)
    case.write(p0.last_sample() + 500, "ROW_SHIFT", 4)
    case.read(p0.last_sample() + 2600, "SATURATIONS")
    case.read(p1.last_sample() + 600, "THRESHOLD")
    return case


def threshold_taps(rng):
    """Taps spread over many magnitudes on taps 0 to 63, none on 64 to 95."""
    taps = multipath(rng, strong=200, weak=120, floor=20)
    taps[:, :, 64:] = 0
    return taps


def tune_threshold(samples, on_tap):
    """(first, last, factor, threshold, gap) with the threshold one LSB from a tap magnitude.

    With on_tap the threshold equals the magnitude of a tap, which passes; otherwise it is one above a
    tap, which is zeroed. gap is the distance to the nearest tap on the other side.
    """
    responses = np.stack([model.chain_responses(chain) for chain in samples])
    magnitudes = model.magnitude(responses[..., 0], responses[..., 1])
    values = np.unique(magnitudes[:, :, :64])
    middle = values[(values > np.percentile(values, 30)) & (values < np.percentile(values, 70))]

    best = None
    for first in range(64, 96):
        for last in range(first, min(first + 4, 96)):
            levels = [model.noise_level(responses[c], first, last) for c in range(CHAINS)]
            mean = sum(levels) >> 2
            if mean == 0:
                continue
            for index in range(1, len(middle) - 1):
                target = int(middle[index]) if on_tap else int(middle[index]) + 1
                factor = -(-(target << 8) // mean)
                if factor > 0xFFFF or model.threshold(levels, factor) != target:
                    continue
                gap = target - int(middle[index - 1]) if on_tap else int(middle[index + 1]) - target
                candidate = (gap, first, last, factor, target)
                if best is None or candidate < best:
                    best = candidate
    assert best is not None
    gap, first, last, factor, target = best
    return first, last, factor, target, gap


def noise_sums(samples):
    """Running sums over the taps of each chain's four stream magnitudes, so a range's level is a difference."""
    responses = np.stack([model.chain_responses(chain) for chain in samples])
    per_tap = model.magnitude(responses[..., 0], responses[..., 1]).sum(axis=1)
    return np.concatenate([np.zeros((CHAINS, 1), dtype=np.int64), np.cumsum(per_tap, axis=1)], axis=1)


# The combiner forms mean * factor as 16 partial products, reduced three rows at a time by carry-save adders
# in the order of ce_noise_combiner, and adds the last two rows with a prefix adder.
PRODUCT_MASK = (1 << 48) - 1
CARRY_FACTORS = (0xFFFF, 0x7FFF)
CARRY_GROUP_BITS = 4
CARRY_GROUPS = range(8, 33)
THRESHOLD_SATURATION = 1 << 40


def carry_save(first, second, third):
    carry = (first & second | first & third | second & third) << 1
    return [first ^ second ^ third, carry & PRODUCT_MASK]


def product_rows(mean, factor):
    rows = [mean << b if factor >> b & 1 else 0 for b in range(16)]
    while len(rows) > 2:
        reduced = []
        for k in range(0, len(rows) - 2, 3):
            reduced += carry_save(*rows[k:k + 3])
        rows = reduced + rows[len(rows) // 3 * 3:]
    return rows


def carried_groups(mean, factor):
    """Lowest bits of the 4-bit groups that pass an incoming carry in the final addition of mean * factor."""
    total, carry = product_rows(mean, factor)
    assert total + carry == mean * factor
    propagate = total ^ carry
    passed = propagate & ((total + carry) ^ propagate)
    group = (1 << CARRY_GROUP_BITS) - 1
    return {low for low in CARRY_GROUPS if passed >> low & group == group}


def tune_carries(samples, missing):
    """(first, last, factor, groups): the noise range and factor whose product passes a carry through the most
    groups still missing, without saturating the threshold."""
    sums = noise_sums(samples)
    best = None
    for factor in CARRY_FACTORS:
        for first in range(model.TAPS):
            for last in range(first, model.TAPS):
                mean = int((sums[:, last + 1] - sums[:, first]).sum()) >> 2
                if mean * factor >= THRESHOLD_SATURATION:
                    continue
                groups = carried_groups(mean, factor) & missing
                if best is None or len(groups) > len(best[3]):
                    best = (first, last, factor, groups)
    return best


def case_threshold():
    case = Case("threshold", 108)
    p0 = case.add_packet(FIRST_FIELD, taps=threshold_taps(case.rng))
    p1 = case.add_packet(case.follow(p0, 20), (2, 0, 1, 0), taps=threshold_taps(case.rng))

    first, last, factor, target, gap = tune_threshold(p0.samples, on_tap=True)
    case.configure(SETUP_CYCLE, row_shift=5, first=first, last=last, factor=factor)
    case.tuning.append(f"packet 0: noise taps {first} to {last}, factor {factor:#06x}, threshold {target}, "
                       f"gap {gap}")

    first, last, factor, target, gap = tune_threshold(p1.samples, on_tap=False)
    case.configure(p0.last_sample() + 500, row_shift=5, first=first, last=last, factor=factor)
    case.tuning.append(f"packet 1: noise taps {first} to {last}, factor {factor:#06x}, threshold {target}, "
                       f"gap {gap}")

    # carries through the threshold product
    missing = set(CARRY_GROUPS)
    previous = p1
    for skews in [(0, 3, 1, 2), (1, 0, 0, 4), (2, 2, 0, 1), (4, 1, 3, 0), (0, 0, 2, 2)]:
        packet = case.add_packet(case.follow(previous, 20, skews), skews)
        first, last, factor, groups = tune_carries(packet.samples, missing)
        missing -= groups
        case.configure(previous.last_sample() + 500, row_shift=5, first=first, last=last, factor=factor)
        case.tuning.append(f"packet {packet.index}: noise taps {first} to {last}, factor {factor:#06x}, "
                           f"carries through the groups at bits {', '.join(map(str, sorted(groups)))}")
        previous = packet
    assert not missing, (case.name, sorted(missing))

    # the whole tap range at a factor of 4, which leaves every bit of the mean in THRESHOLD
    case.add_packet(case.follow(previous, 20, (3, 0, 4, 1)), (3, 0, 4, 1))
    case.configure(previous.last_sample() + 500, row_shift=5, first=0, last=model.TAPS - 1, factor=0x0400)

    for packet in case.packets:
        case.read(packet.last_sample() + 400, "THRESHOLD")
    return case


# Exact timing of the design for packets without chain skew, fields back to back and idle partitions: the
# first matrix leaves FIRST_MATRIX cycles after the last sample, and with mat_ready low for more than
# STALL_LIMIT cycles from that matrix the next packet misses its deadline. From about 966 cycles the next
# packet starts after the newer field's first windows, so the stalls below make it start late within the
# deadline.
FIRST_MATRIX = 1982
STALL_LIMIT = 985
LATE_STALLS = (STALL_LIMIT - 2, 975, 967)
OVERLAP_SKEWS = ((0, 0, 0, 2), (0, 0, 0, 3), (0, 0, 0, 4), (4, 4, 4, 0), (2, 0, 4, 1))


def case_field_overlap(name="field_overlap", skews=OVERLAP_SKEWS, stalls=LATE_STALLS):
    """Packets whose first windows come while the previous packet's cover pass reads the banks."""
    case = Case(name, 109)
    case.configure(SETUP_CYCLE, row_shift=0, first=64, last=95, factor=0)

    # chain skew: two packets of each skew, each one low cycle after the previous one on every chain
    packet = None
    for skew in skews:
        for _ in range(2):
            base = FIRST_FIELD if packet is None else case.follow(packet, 1, skew)
            packet = case.add_packet(base, skew, small=True)
        case.read(packet.last_sample() + 2600, "PACKETS")

    # a stall that makes the middle packet of three start late, within the deadline
    for stall in stalls:
        base = FIRST_FIELD if packet is None else case.follow(packet, 200)
        first = case.add_packet(base, small=True)
        case.stall(first.last_sample() + FIRST_MATRIX, stall)
        middle = case.add_packet(case.follow(first, 1), small=True, near_deadline=True)
        packet = case.add_packet(case.follow(middle, 1), small=True)
        case.read(packet.last_sample() + 2600, "PACKETS")
        case.read(packet.last_sample() + 2600, "DROPS")
    return case


def aborted_packet(case, base, long_chain, late_chain):
    """A packet whose long field on one chain aborts it after its start, with one chain 4 cycles late."""
    skews = [0, 0, 0, 0]
    skews[late_chain] = 4
    lengths = [FIELD_CYCLES] * CHAINS
    lengths[long_chain] = FIELD_CYCLES + 2
    return case.add_packet(base, tuple(skews), lengths=lengths, expect="dropped")


def bins_after_resets(case, packet, aborted_runs=(1, 3)):
    """Core resets in mid-run whose first packets are aborted, each followed by a good packet."""
    for aborted in aborted_runs:
        reset = packet.last_sample() + 2800
        case.core_reset(reset, 5 + aborted)
        case.configure(reset + 40, **WORKLOAD_CONFIG)
        packet = None
        for k in range(aborted):
            base = reset + 300 if packet is None else case.follow(packet, 1)
            packet = aborted_packet(case, base, k, (k + 2) % CHAINS)
        packet = case.add_packet(case.follow(packet, 1), (3, 0, 1, 2))
        case.read(packet.last_sample() + 2600, "PACKETS")
        read_drop_cause(case, packet.last_sample() + 2600)
        case.read(packet.last_sample() + 2600, "DROPS")
    return packet


def record_drops(case, cycle):
    case.read(cycle, "DROPS")
    case.read(cycle, "DROP_CAUSE")
    case.read(cycle, "PACKETS")


LACKING = (((0,), 1, (0, 0, 0, 0)), ((3,), 1, (0, 1, 2, 0)), ((0,), 2, (0, 0, 0, 0)))
RUNNING_OFFSETS = range(-3, 4)
SHORT_FIELDS = tuple((length, skew) for length in (1, 2, 3) for skew in range(length + 1, 5))


def fields_of_two_packets(case, base, lacking=LACKING, offsets=RUNNING_OFFSETS, short=SHORT_FIELDS):
    """Fields that belong to two packets where one chain's field is missing, short or still running."""
    packet = None

    # a packet without one chain's field, then a good one after one or two low cycles
    for missing, gap, skews in lacking:
        first = case.add_packet(base, skews, missing=missing, expect="dropped")
        packet = case.add_packet(case.follow(first, gap, skews), skews)
        if missing == (0,) and gap == 1:
            packet = case.add_packet(case.follow(packet, 1))
        record_drops(case, packet.last_sample() + 2800)
        base = packet.last_sample() + 3000

    # a packet of short fields whose chain 3 is still receiving when the next packet, malformed too, begins
    for offset in offsets:
        first = case.add_packet(base, (0, 0, 0, 4), lengths=(10, 10, 10, 2000), expect="dropped")
        chain3 = base + 2005
        others = base + 2004 + offset
        low = min(chain3, others)
        skews = (others - low, others - low, others - low, chain3 - low)
        second = case.add_packet(low, skews, lengths=(3072, 5, 3072, 3072), expect="dropped")
        record_drops(case, second.last_sample() + 200)
        base = second.last_sample() + 400

    # the same with a good second packet, which chain 3's late error of the first must not reach
    for offset in (-3, 0):
        first = case.add_packet(base, (0, 0, 0, 4), lengths=(10, 10, 10, 2000), expect="dropped")
        others = base + 2004 + offset
        second = case.add_packet(others, (0, 0, 0, 1 - offset))
        record_drops(case, second.last_sample() + 2800)
        base = second.last_sample() + 3000

    # a field on chain 3 alone that is still being received when two newer packets begin on chains 0 to 2, the
    # first of 5-cycle fields; chain 3's field ends early just after the second begins, and chain 3 then joins
    # the second, which must not take the early end as its own
    case.add_packet(base, lengths=(3072, 3072, 3072, 20), missing=(0, 1, 2), expect="dropped")
    case.add_packet(base + 9, lengths=(5, 5, 5, 3072), missing=(3,), expect="dropped")
    late = case.add_packet(base + 18, (0, 0, 0, 3))
    record_drops(case, late.last_sample() + 2800)
    base = late.last_sample() + 3000

    # short fields on chains 0 to 2 that end before chain 3 begins
    for length, skew in short:
        packet = case.add_packet(base, (0, 0, 0, skew), lengths=(length, length, length, 3072), expect="dropped")
        record_drops(case, packet.last_sample() + 200)
        base = packet.last_sample() + 400
    return base


# Fast malformed fields, each length on all four chains and the next group at least one low cycle later on every
# chain, and the chain skews of each run of them, taken in turn. Where the skews alternate, the chains that begin
# a group joined the previous one after it opened.
BURST_LENGTHS = (1, 2, 3, 1, 1, 3, 2, 2, 3, 3, 1, 2, 1, 3, 1, 2)
BURST_SKEWS = (((0, 0, 0, 0),), ((0, 1, 1, 0),), ((0, 1, 0, 1), (1, 0, 1, 0)), ((0, 2, 1, 2), (2, 0, 2, 1)))

# Short fields on every chain, the low cycles after them and the chain skews of both packets, before a good
# packet. The good packet begins from 2 to 8 cycles after the short ones, inside their packet's 8-cycle span,
# except in the last pair. In the first skewed pair the good packet's chain 3 begins 9 cycles after the short
# fields and 4 after the good packet opens. In the second its first chains are the ones that joined the short
# packet late.
SHORT_THEN_GOOD = (
    (1, 1, (0, 0, 0, 0), (0, 0, 0, 0)),
    (2, 1, (0, 0, 0, 0), (0, 0, 0, 0)),
    (1, 3, (0, 0, 0, 0), (0, 0, 0, 0)),
    (3, 2, (0, 0, 0, 0), (0, 0, 0, 0)),
    (5, 1, (0, 0, 0, 0), (0, 0, 0, 0)),
    (1, 6, (0, 0, 0, 0), (0, 0, 0, 0)),
    (5, 3, (0, 0, 0, 0), (0, 0, 0, 0)),
    (2, 6, (0, 0, 0, 0), (0, 0, 0, 0)),
    (1, 4, (0, 0, 0, 0), (0, 0, 0, 4)),
    (2, 1, (0, 1, 0, 1), (1, 0, 1, 0)),
    (3, 6, (0, 0, 0, 0), (0, 0, 0, 0)),
)


def burst_groups(runs=BURST_SKEWS):
    """(skews, length) of each group. A run keeps the lengths of BURST_LENGTHS that leave each chain's next
    field beginning after the latest start of the current group."""
    groups = []
    for run in runs:
        spread = max(max(skews) - min(skews) for skews in run)
        lengths = [length for length in BURST_LENGTHS if length + 1 > spread]
        groups += [(run[k % len(run)], length) for k, length in enumerate(lengths)]
    return groups


def fast_malformed_fields(case, base, runs=BURST_SKEWS):
    """Groups of 1- to 3-cycle fields on every chain, each group one packet, then a good packet."""
    packet = None
    for skews, length in burst_groups(runs):
        if packet is not None:
            base = case.follow(packet, 1, skews)
            assert base + min(skews) > max(packet.starts)
        packet = case.add_packet(base, skews, lengths=(length,) * CHAINS, expect="dropped")
    record_drops(case, packet.last_sample() + 200)
    packet = case.add_packet(case.follow(packet, 1))
    record_drops(case, packet.last_sample() + 2400)
    return packet.last_sample() + 2600


def short_fields_before_packets(case, base, pairs=SHORT_THEN_GOOD):
    """A packet of short fields on every chain, then a good packet on chains that all have a field in it."""
    for length, gap, short_skews, good_skews in pairs:
        short = case.add_packet(base, short_skews, lengths=(length,) * CHAINS, expect="dropped")
        packet = case.add_packet(case.follow(short, gap, good_skews), good_skews)
        record_drops(case, packet.last_sample() + 2400)
        base = packet.last_sample() + 2600


CASE_BUILDERS = [
    case_workload,
    case_faults,
    case_stall,
    case_config,
    case_core_reset,
    case_axi_reset,
    case_saturation,
    case_threshold,
    case_field_overlap,
]


def main():
    model.check_correlator()
    model.check_zero_correlation_zone()

    CASES.mkdir(parents=True, exist_ok=True)
    names = []
    for builder in CASE_BUILDERS:
        case = builder()
        case.run()
        summary = case.write_files(CASES / case.name)
        names.append(case.name)
        print(f"{case.report()}; matrices {summary[1]}, drops {summary[3]}, saturated rows {summary[4]}")
        for line in case.tuning:
            print(f"  {line}")

    # stale case folders from earlier runs
    for directory in CASES.iterdir():
        if directory.is_dir() and directory.name not in names:
            if all(path.name in CASE_FILES for path in directory.iterdir()):
                shutil.rmtree(directory)
    return 0


if __name__ == "__main__":
    sys.exit(main())
