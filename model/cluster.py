from dataclasses import dataclass, field

import numpy as np

from .engine import (COLUMNS, LLR_LIMIT, RING_ENTRIES, Z, Engine, HandOff, Header, Records,
                     known_zero_groups)

ENGINES = 4
BEATS_PER_POSITION = 16
LLRS_PER_BEAT = 32
FLUSH_POSITIONS = 12          # three steps in each of four engines
SEPARATION_POSITIONS = 2
COUNTER_LIMIT = (1 << 32) - 1
BURST_LENGTH_LIMIT = (1 << 16) - 1
BURST_ERRORS_LIMIT = (1 << 24) - 1
BURST_ENTRIES = 256


@dataclass
class Beat:
    gap: int
    first: bool
    last: bool
    llrs: np.ndarray            # 32 values, -16..15


@dataclass
class Stream:
    positions: list = field(default_factory=list)     # each 8 x 64 LLRs
    ended_by_last: bool = False
    start_beat: int = 0
    idle_before: int = 0        # idle cycles before its first position is complete


@dataclass
class Config:
    offset: int = 1
    freeze_on_failure: bool = True


@dataclass
class Burst:
    first: int
    length: int
    errors: int
    open: bool

    def entry(self):
        return (self.first & 0xFFFF) | (self.length << 16) | (self.errors << 32) | (int(self.open) << 56)


def decide(posteriors):
    # A posterior of exactly zero carries no decision. It decides bit 1, so in
    # all-zero testing an undecided bit counts as an error.
    return posteriors <= 0


def parse_streams(beats):
    streams = []
    current = None
    partial = []
    for number, beat in enumerate(beats):
        if beat.first:
            current = Stream(start_beat=number)
            streams.append(current)
            partial = []
        if current is None:
            raise ValueError(f"beat {number} arrives outside a stream")
        partial.append(beat)
        if len(partial) == BEATS_PER_POSITION:
            if not current.positions:
                current.idle_before = sum(item.gap for item in partial) + BEATS_PER_POSITION
            llrs = np.concatenate([item.llrs for item in partial]).reshape(COLUMNS, Z)
            current.positions.append(llrs)
            partial = []
        if beat.last:
            if partial:
                raise ValueError(f"llr_last on beat {number}, inside a position")
            current.ended_by_last = True
            current = None
    return [stream for stream in streams if stream.positions]


def flagged_between(stream):
    # Flagged positions sent after an llr_last before the next stream's first
    # position is ready. The exact count depends on cycle timing and is seen
    # only on the links, so this estimate counts one per 32 idle cycles.
    steps = -(-stream.idle_before // 32)
    return min(max(steps, SEPARATION_POSITIONS), FLUSH_POSITIONS)


def feeder_sequence(streams):
    sequence = []
    since_real = FLUSH_POSITIONS
    for number, stream in enumerate(streams):
        if number > 0 and streams[number - 1].ended_by_last:
            count = flagged_between(stream)
        else:
            count = max(0, SEPARATION_POSITIONS - since_real)
        sequence += [None] * count
        for index, llrs in enumerate(stream.positions):
            last = stream.ended_by_last and index == len(stream.positions) - 1
            sequence.append((Header(index, False, last), llrs))
        since_real = 0
    sequence += [None] * FLUSH_POSITIONS
    return sequence


def feeder_handoff(item):
    if item is None:
        return HandOff(Header(), Records.zero(), True, known_zero_groups())
    header, llrs = item
    posteriors = np.clip(llrs, -LLR_LIMIT, LLR_LIMIT).astype(np.int16)
    return HandOff(header, Records.zero(), True, posteriors)


@dataclass
class Result:
    links: list
    decisions: list               # (last, 64-bit data)
    counters: dict
    bursts: list
    rings: list                   # per engine: 256 (valid, entry)
    positions: list               # (stream number, index, bit errors, decided bits)
    steps: int
    frozen_step: int = None
    engines: list = None


class Cluster:
    def __init__(self, config):
        self.config = config
        self.engines = [Engine(number) for number in range(ENGINES)]

    def run(self, beats, keep_links=True):
        streams = parse_streams(beats)
        sequence = feeder_sequence(streams)
        links = [[] for _ in range(ENGINES + 1)]
        decisions = []
        counters = dict(positions=0, failed_positions=0, bit_errors=0, bursts=0, frozen=0,
                        frozen_position=0)
        bursts = []
        open_burst = None
        frozen_step = None
        positions = []
        stream_number = -1

        for step, item in enumerate(sequence):
            handoff = feeder_handoff(item)
            if keep_links:
                links[0].append(handoff)
            for engine in self.engines:
                handoff = engine.step(handoff, self.config.offset, step)
                if keep_links:
                    links[engine.number + 1].append(handoff)

            header = handoff.header
            if header.flagged:
                if open_burst is not None:
                    open_burst.open = False
                    open_burst = None
                continue
            if header.index == 0:
                stream_number += 1
            bits = decide(handoff.posteriors)
            for column in range(COLUMNS):
                data = int(sum(int(bit) << lane for lane, bit in enumerate(bits[column])))
                decisions.append((header.last and column == COLUMNS - 1, data))
            errors = int(np.count_nonzero(bits))
            positions.append((stream_number, header.index, errors, bits))
            counters["positions"] = min(counters["positions"] + 1, COUNTER_LIMIT)
            counters["bit_errors"] = min(counters["bit_errors"] + errors, COUNTER_LIMIT)
            if errors:
                counters["failed_positions"] = min(counters["failed_positions"] + 1, COUNTER_LIMIT)
                if open_burst is None:
                    open_burst = Burst(header.index, 1, min(errors, BURST_ERRORS_LIMIT), True)
                    bursts.append(open_burst)
                    counters["bursts"] = min(counters["bursts"] + 1, COUNTER_LIMIT)
                else:
                    open_burst.length = min(open_burst.length + 1, BURST_LENGTH_LIMIT)
                    open_burst.errors = min(open_burst.errors + errors, BURST_ERRORS_LIMIT)
                if self.config.freeze_on_failure and not counters["frozen"]:
                    counters["frozen"] = 1
                    counters["frozen_position"] = header.index
                    frozen_step = step
            elif open_burst is not None:
                open_burst.open = False
                open_burst = None

        rings = [ring_contents(engine.ring_writes, frozen_step) for engine in self.engines]
        return Result(links, decisions, counters, [burst.entry() for burst in bursts], rings, positions,
                      len(sequence), frozen_step, self.engines)


def ring_contents(writes, frozen_step):
    # A ring write at feeder step m is certain before a freeze decided at step
    # s when m <= s - 2, and certainly suppressed when m >= s + 3; the RTL's
    # latency decides the steps between, whose addresses are left unchecked.
    contents = [(False, 0)] * RING_ENTRIES
    for write in writes:
        if frozen_step is None or write.step <= frozen_step - 2:
            contents[write.address] = (True, write.entry)
        elif write.step <= frozen_step + 2:
            contents[write.address] = (False, 0)
    return contents
