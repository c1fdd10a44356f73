from dataclasses import dataclass, field

import numpy as np

from .engine import (COLUMNS, LLR_LIMIT, RING_ENTRIES, Z, Engine, HandOff, Header, Records,
                     known_zero_groups)
from .timing import STEP

ENGINES = 4
BEATS_PER_POSITION = 16
LLRS_PER_BEAT = 32
FLUSH_POSITIONS = 12          # three steps in each of four engines
SEPARATION_POSITIONS = 2
INDEX_MODULUS = 1 << 16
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
    ended: bool = False
    end_time: int = 0           # cycle of the beat that ended it
    release_time: int = None    # cycle at which the buffer releases its first position

    def sent(self):
        # The buffer holds the newest complete position of an open stream
        # until its successor is complete.
        return self.positions if self.ended else self.positions[:-1]


@dataclass
class Config:
    offset: int = 1
    freeze_on_failure: bool = True
    freeze_length: int = 0


@dataclass
class Burst:
    first: int
    length: int
    errors: int
    open: bool

    def entry(self):
        return (self.first & 0xFFFF) | (self.length << 16) | (self.errors << 32) | (int(self.open) << 56)


def length_reached(open_length, freeze_length):
    # The open burst's length is taken before this failed position is added
    # (0 with no burst open), and the count stops at the burst ring's limit.
    length = min(open_length + 1, BURST_LENGTH_LIMIT)
    return length >= max(freeze_length, 1)


def decide(posteriors):
    # A posterior of exactly zero carries no decision. It decides bit 1, so in
    # all-zero testing an undecided bit counts as an error.
    return posteriors <= 0


def parse_streams(beats):
    streams = []
    current = None
    partial = []
    time = 0
    for beat in beats:
        time += beat.gap + 1
        if beat.first:
            if current is not None:
                end_stream(current, time)
            current = Stream()
            streams.append(current)
            partial = []
        if current is None:
            continue
        partial.append(beat)
        if len(partial) == BEATS_PER_POSITION:
            current.positions.append(np.concatenate([item.llrs for item in partial]).reshape(COLUMNS, Z))
            partial = []
            if len(current.positions) == 2:
                current.release_time = time
        if beat.last:
            end_stream(current, time)
            current = None
    return [stream for stream in streams if stream.sent()]


def end_stream(stream, time):
    stream.ended = True
    stream.end_time = time
    if stream.release_time is None:
        stream.release_time = time


def flagged_between(previous, stream):
    # The flush after a stream stops, after at least two flagged positions,
    # once the next stream's first position is released. The exact count
    # depends on cycle timing and is seen only on the links, so this estimate
    # counts one per step from the old stream's end to that release.
    steps = -(-(stream.release_time - previous.end_time) // STEP)
    return min(max(steps, SEPARATION_POSITIONS), FLUSH_POSITIONS)


def feeder_sequence(streams):
    sequence = []
    for number, stream in enumerate(streams):
        if number > 0:
            sequence += [None] * flagged_between(streams[number - 1], stream)
        sent = stream.sent()
        for index, llrs in enumerate(sent):
            last = stream.ended and index == len(sent) - 1
            sequence.append((Header(index % INDEX_MODULUS, False, last), llrs))
    if streams and streams[-1].ended:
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
        stream_begins = True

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
            if stream_begins:
                stream_number += 1
            stream_begins = header.last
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
                open_length = 0 if open_burst is None else open_burst.length
                reached = length_reached(open_length, self.config.freeze_length)
                if open_burst is None:
                    open_burst = Burst(header.index, 1, min(errors, BURST_ERRORS_LIMIT), True)
                    bursts.append(open_burst)
                    counters["bursts"] = min(counters["bursts"] + 1, COUNTER_LIMIT)
                else:
                    open_burst.length = min(open_burst.length + 1, BURST_LENGTH_LIMIT)
                    open_burst.errors = min(open_burst.errors + errors, BURST_ERRORS_LIMIT)
                if self.config.freeze_on_failure and reached and not counters["frozen"]:
                    counters["frozen"] = 1
                    counters["frozen_position"] = header.index
                    frozen_step = step
            elif open_burst is not None:
                open_burst.open = False
                open_burst = None
            # A stream's last position ends any burst that is still open, failed or not.
            if header.last and open_burst is not None:
                open_burst.open = False
                open_burst = None

        rings = [ring_contents(engine.ring_writes, frozen_step) for engine in self.engines]
        return Result(links, decisions, counters, [burst.entry() for burst in bursts], rings, positions,
                      len(sequence), frozen_step, self.engines)


def ring_contents(writes, frozen_step):
    # A freeze decided at step s reaches every engine before the ring write
    # of step s + 2 and after that of step s - 1, so the writes of steps s and
    # s + 1 may or may not land and their addresses are left unchecked.
    contents = [(False, 0)] * RING_ENTRIES
    for write in writes:
        if frozen_step is None or write.step < frozen_step:
            contents[write.address] = (True, write.entry)
        elif write.step <= frozen_step + 1:
            contents[write.address] = (False, 0)
    return contents
