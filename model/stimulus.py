import numpy as np

from .cluster import BEATS_PER_POSITION, LLRS_PER_BEAT, Beat


def stream_beats(positions, gaps=None, last=True, first=True):
    flat = np.asarray(positions).reshape(-1, LLRS_PER_BEAT)
    count = flat.shape[0]
    gaps = np.zeros(count, int) if gaps is None else np.asarray(gaps)
    beats = []
    for number in range(count):
        beats.append(Beat(int(gaps[number]), first and number == 0, last and number == count - 1,
                          flat[number].astype(np.int16)))
    return beats


def beat_word(beat):
    data = 0
    for number, llr in enumerate(beat.llrs):
        data |= (int(llr) & 0x1F) << (5 * number)
    return (beat.gap << 168) | (int(beat.first) << 164) | (int(beat.last) << 160) | data
