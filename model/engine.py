from collections import deque
from dataclasses import dataclass, field

import numpy as np

from . import schedule
from .code import LAYOUT

Z = schedule.Z
LAYERS = schedule.LAYERS
SLOTS = schedule.SLOTS
COLUMNS = schedule.COLUMNS
P_LIMIT = 63
R_LIMIT = 12
KNOWN_ZERO = 63
LLR_LIMIT = 15
RING_ENTRIES = 256


@dataclass
class Header:
    index: int = 0
    flagged: bool = True
    last: bool = False

    def bits(self):
        return (self.index & 0xFFFF) | (int(self.flagged) << 16) | (int(self.last) << 17)


@dataclass
class Records:
    # rows of one position: layer x lane, signs layer x lane x slot
    m1: np.ndarray
    m2: np.ndarray
    index: np.ndarray
    signs: np.ndarray

    @classmethod
    def zero(cls):
        shape = (LAYERS, Z)
        return cls(np.zeros(shape, np.int16), np.zeros(shape, np.int16), np.zeros(shape, np.int16),
                   np.zeros(shape + (SLOTS,), bool))

    def messages(self, layer):
        slots = np.arange(SLOTS)[:, None]
        magnitude = np.where(slots == self.index[layer][None, :], self.m2[layer][None, :],
                             self.m1[layer][None, :])
        return np.where(self.signs[layer].T, -magnitude, magnitude).astype(np.int16)


@dataclass
class HandOff:
    header: Header
    records: Records              # rows of the position before the one carried
    records_defined: bool
    posteriors: np.ndarray        # column x variable, natural order


@dataclass
class Position:
    header: Header
    posteriors: np.ndarray


@dataclass
class RingWrite:
    step: int
    address: int
    entry: int


def known_zero_groups():
    return np.full((COLUMNS, Z), KNOWN_ZERO, np.int16)


def resident_position():
    return Position(Header(), known_zero_groups())


class Engine:
    def __init__(self, number, layout=LAYOUT):
        self.number = number
        self.layout = layout
        self.received = deque([resident_position() for _ in range(3)], maxlen=3)
        self.produced = deque(maxlen=4)
        self.ring_writes = []
        self.unsatisfied = []

    def step(self, incoming, offset, step_number):
        window = [self.received[2], self.received[1], self.received[0]]   # by age
        groups = [position.posteriors.copy() for position in window]
        flagged = [position.header.flagged for position in window]
        records = incoming.records
        outgoing = np.zeros((COLUMNS, Z), np.int16)
        produced = Records.zero()
        unsatisfied = 0

        for layer, slots in enumerate(self.layout):
            ages = [age for age, _, _ in slots]
            read = np.stack([np.roll(groups[age][column], -shift) for age, column, shift in slots])
            q = read - records.messages(layer)
            forced = np.array([flagged[age] for age in ages])
            q[forced] = KNOWN_ZERO
            real = ~forced
            assert np.all(np.abs(read[real]) <= P_LIMIT), "posterior out of range"
            assert np.all(np.abs(q[real]) <= P_LIMIT - R_LIMIT), "Q out of range"

            magnitude = np.abs(q)
            index = np.argmin(magnitude, axis=0)
            lanes = np.arange(Z)
            first = magnitude[index, lanes]
            rest = magnitude.copy()
            rest[index, lanes] = P_LIMIT + 1
            second = np.minimum(rest.min(axis=0), P_LIMIT)
            negative = q < 0
            parity = np.bitwise_xor.reduce(negative, axis=0)
            signs = negative ^ parity[None, :]
            m1 = np.clip(first - offset, 0, R_LIMIT).astype(np.int16)
            m2 = np.clip(second - offset, 0, R_LIMIT).astype(np.int16)
            produced.m1[layer] = m1
            produced.m2[layer] = m2
            produced.index[layer] = index
            produced.signs[layer] = signs.T
            message = produced.messages(layer)
            updated = (q + message).astype(np.int16)
            updated[forced] = KNOWN_ZERO
            unsatisfied += int(np.count_nonzero(np.bitwise_xor.reduce(updated < 0, axis=0)))

            for slot, (age, column, shift) in enumerate(slots):
                value = np.roll(updated[slot], shift)
                if age == 2:
                    outgoing[column] = value
                else:
                    groups[age][column] = value

        window[0].posteriors = groups[0]
        window[1].posteriors = groups[1]
        newest = window[0].header
        if not newest.flagged:
            entry = (unsatisfied << 16) | newest.index
            self.ring_writes.append(RingWrite(step_number, newest.index % RING_ENTRIES, entry))
            self.unsatisfied.append((newest.index, unsatisfied))

        self.produced.append(produced)
        if len(self.produced) == 4:
            sent_records, defined = self.produced[0], True
        else:
            sent_records, defined = Records.zero(), False
        handoff = HandOff(window[2].header, sent_records, defined, outgoing)
        self.received.append(Position(incoming.header, incoming.posteriors.astype(np.int16).copy()))
        return handoff
