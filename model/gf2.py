import numpy as np


def row_reduce(matrix):
    reduced = np.array(matrix, np.uint8) & 1
    rows, columns = reduced.shape
    pivots = []
    row = 0
    for column in range(columns):
        if row == rows:
            break
        candidates = np.nonzero(reduced[row:, column])[0]
        if candidates.size == 0:
            continue
        pivot = row + candidates[0]
        if pivot != row:
            reduced[[row, pivot]] = reduced[[pivot, row]]
        hits = np.nonzero(reduced[:, column])[0]
        hits = hits[hits != row]
        reduced[hits] ^= reduced[row]
        pivots.append(column)
        row += 1
    return reduced[:row], pivots


def null_space(matrix):
    reduced, pivots = row_reduce(matrix)
    columns = np.asarray(matrix).shape[1]
    free = [column for column in range(columns) if column not in set(pivots)]
    basis = np.zeros((len(free), columns), np.uint8)
    for number, column in enumerate(free):
        basis[number, column] = 1
        for row, pivot in enumerate(pivots):
            basis[number, pivot] = reduced[row, column]
    return basis


def solve(matrix, target):
    # one solution of matrix x = target, or None
    augmented = np.concatenate([np.asarray(matrix, np.uint8), np.asarray(target, np.uint8)[:, None]], axis=1)
    reduced, pivots = row_reduce(augmented)
    columns = augmented.shape[1] - 1
    if pivots and pivots[-1] == columns:
        return None
    solution = np.zeros(columns, np.uint8)
    for row, pivot in enumerate(pivots):
        solution[pivot] = reduced[row, columns]
    return solution
