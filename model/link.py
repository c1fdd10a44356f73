import numpy as np

from . import schedule
from .code import LAYOUT
from .engine import SLOTS, Z

HEADER_BIT = 192
PLANES = 7


def bits_to_int(bits):
    packed = np.packbits(np.asarray(bits, np.uint8).ravel(), bitorder="little")
    return int.from_bytes(packed.tobytes(), "little")


def field_bits(values, width):
    values = np.asarray(values, np.int64)
    return (values[:, None] >> np.arange(width)) & 1


def record_beats(records, layer):
    signs = bits_to_int(records.signs[layer])
    magnitudes = bits_to_int(np.concatenate([field_bits(records.m1[layer], 4),
                                             field_bits(records.m2[layer], 4)], axis=1))
    indexes = bits_to_int(field_bits(records.index[layer], 3))
    return [signs, magnitudes, indexes]


def posterior_beat(group):
    return bits_to_int(field_bits(group, PLANES).T)


def handoff_beats(handoff, layout=LAYOUT):
    beats = []
    cached = {}
    for cycle, kind, layer, item in schedule.hout_beats(layout):
        if kind == "record":
            if layer not in cached:
                cached[layer] = record_beats(handoff.records, layer)
            value = cached[layer][item]
            if layer == 0 and item == 2:
                value |= handoff.header.bits() << HEADER_BIT
        else:
            value = posterior_beat(handoff.posteriors[item])
        beats.append((cycle, value))
    return beats


def decode_posterior_beat(value):
    planes = np.array([[(value >> (Z * plane + lane)) & 1 for lane in range(Z)] for plane in range(PLANES)])
    lanes = (planes << np.arange(PLANES)[:, None]).sum(axis=0)
    return np.where(lanes >= 64, lanes - 128, lanes)
