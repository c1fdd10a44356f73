import numpy as np

from . import gf2
from .code import LAYOUT
from .engine import COLUMNS, LAYERS, Z

BITS = COLUMNS * Z
ROWS = LAYERS * Z


def lifted(age, layout=LAYOUT):
    matrix = np.zeros((ROWS, BITS), np.uint8)
    lanes = np.arange(Z)
    for layer, slots in enumerate(layout):
        for slot_age, column, shift in slots:
            if slot_age == age:
                matrix[layer * Z + lanes, column * Z + (lanes + shift) % Z] = 1
    return matrix


class Encoder:

    def __init__(self, layout=LAYOUT):
        self.h = [lifted(age, layout) for age in range(3)]
        self.null = gf2.null_space(self.h[0].T)          # left null space of H0
        self.free = {}

    def syndrome_ok(self, syndrome):
        return not np.any((self.null @ syndrome) & 1)

    def encode(self, positions, rng, tail=3):
        # Each new position must leave the next syndrome solvable, so the
        # left null space of H0 adds rows that constrain it ahead of time.
        # The last positions are solved together with the two flagged
        # positions' rows that terminate the stream.
        h0, h1, h2 = self.h
        ahead = (self.null @ h1) & 1
        zero = np.zeros(BITS, np.uint8)
        words = [zero, zero]
        for number in range(max(0, positions - tail)):
            old, older = words[-1], words[-2]
            matrix = np.concatenate([h0, ahead])
            target = np.concatenate([(h1 @ old + h2 @ older) & 1, (self.null @ h2 @ old) & 1])
            words.append(self.sample(matrix, target, rng))
        count = positions - max(0, positions - tail)
        blocks = np.zeros(((count + 2) * ROWS, count * BITS), np.uint8)
        target = np.zeros((count + 2) * ROWS, np.uint8)
        for row in range(count + 2):
            for age, h in enumerate(self.h):
                unknown = row - age
                rows = slice(row * ROWS, (row + 1) * ROWS)
                if 0 <= unknown < count:
                    blocks[rows, unknown * BITS:(unknown + 1) * BITS] = h
                elif unknown < 0:
                    target[rows] ^= (h @ words[len(words) + unknown]) & 1
        joint = self.sample(blocks, target, rng)
        words += list(joint.reshape(count, BITS))
        return np.array(words[2:]).reshape(positions, COLUMNS, Z)

    def sample(self, matrix, target, rng):
        base = gf2.solve(matrix, target)
        if base is None:
            raise ValueError("no codeword continues here")
        key = (matrix.shape, matrix.tobytes().__hash__())
        if key not in self.free:
            self.free[key] = gf2.null_space(matrix)
        free = self.free[key]
        choice = rng.integers(0, 2, free.shape[0]).astype(np.uint8)
        return ((base + choice @ free) & 1).astype(np.uint8)

    def check(self, words):
        padded = [np.zeros(BITS, np.uint8)] * 2 + [word.ravel() for word in words] + [np.zeros(BITS, np.uint8)] * 2
        for time in range(2, len(padded)):
            syndrome = (self.h[0] @ padded[time] + self.h[1] @ padded[time - 1] + self.h[2] @ padded[time - 2]) & 1
            if syndrome.any():
                return False
        return True


def awgn_llrs(bits, sigma, rng, scale=2.0):
    signal = 1.0 - 2.0 * np.asarray(bits, float)
    received = signal + sigma * rng.standard_normal(signal.shape)
    llrs = np.rint(received * 2.0 / sigma ** 2 * scale)
    return np.clip(llrs, -16, 15).astype(np.int16)
