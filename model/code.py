from .schedule import base_matrices

# Slot table of every layer: (age, column, shift) in read order. Found by
# "python3 -m model.search --structures 297 --restarts 3" (seed 7). Age 0 edges
# form B0, age 1 B1 and age 2 B2, and B0 + B1 + B2 is the all-ones 4x8 matrix.
LAYOUT = [
    [(2, 0, 0), (0, 5, 7), (0, 3, 20), (0, 4, 55), (1, 6, 45), (0, 2, 34), (1, 7, 41), (2, 1, 0)],
    [(0, 6, 47), (0, 7, 8), (2, 2, 0), (2, 3, 0), (0, 1, 23), (1, 0, 13), (1, 4, 2), (0, 5, 25)],
    [(0, 0, 33), (2, 4, 0), (0, 3, 4), (2, 5, 0), (1, 2, 7), (1, 1, 45), (0, 6, 8), (0, 7, 47)],
    [(2, 6, 0), (2, 7, 0), (0, 1, 34), (1, 5, 2), (0, 4, 32), (1, 3, 36), (0, 2, 50), (0, 0, 46)],
]

B0, B1, B2 = base_matrices(LAYOUT)
