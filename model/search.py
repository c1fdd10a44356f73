import argparse
import itertools
import random

from . import schedule, timing

GAP = timing.READ_TO_READABLE
STEP = timing.STEP


def spread_structures():
    # B0 + B1 + B2 is the all-ones 4x8 matrix, so each column meets every layer once
    seen = set()
    for layers in itertools.permutations([0, 0, 1, 1, 2, 2, 3, 3]):
        if layers in seen or any(layers[column] == column // 2 for column in range(8)):
            continue
        seen.add(layers)
    return sorted(seen)


def members(b1_layers):
    result = []
    for layer in range(4):
        b0 = [column for column in range(8) if layer not in (column // 2, b1_layers[column])]
        b1 = [column for column in range(8) if b1_layers[column] == layer]
        result.append((b0, b1))
    return result


def slack_list(order):
    cycles = {}
    for layer, slots in enumerate(order):
        for slot, (age, column) in enumerate(slots):
            cycles.setdefault((age, column), []).append(8 * layer + slot)
    slacks = []
    for column in range(8):
        first, second = sorted(cycles[(0, column)])
        b1 = cycles[(1, column)][0]
        b2 = cycles[(2, column)][0]
        slacks += [second - first - GAP, STEP + b1 - second - GAP, STEP + b2 - b1 - GAP,
                   STEP + first - b2 - GAP]
    return slacks


def cost(order):
    slacks = slack_list(order)
    return sum(max(0, -slack) for slack in slacks), min(slacks)


def random_layer(layer, b0, b1, rng):
    while True:
        pair = sorted(rng.sample(timing.B2_SLOTS, 2))
        if not (layer >= 2 and 2 in pair):
            break
    items = [(0, column) for column in b0] + [(1, column) for column in b1]
    rng.shuffle(items)
    slots = [None] * 8
    slots[pair[0]] = (2, 2 * layer)
    slots[pair[1]] = (2, 2 * layer + 1)
    free = iter(items)
    for slot in range(8):
        if slots[slot] is None:
            slots[slot] = next(free)
    return slots


def legal(layer, slots):
    b2 = [(slot, item) for slot, item in enumerate(slots) if item[0] == 2]
    if b2[0][1][1] != 2 * layer:
        return False
    return all(slot in timing.B2_SLOTS and not (layer >= 2 and slot == 2) for slot, _ in b2)


def order_search(b1_layers, rng, iterations=20000):
    groups = members(b1_layers)
    order = [random_layer(layer, *groups[layer], rng) for layer in range(4)]
    violation, margin = cost(order)
    for _ in range(iterations):
        layer = rng.randrange(4)
        first, second = rng.sample(range(8), 2)
        slots = list(order[layer])
        slots[first], slots[second] = slots[second], slots[first]
        if not legal(layer, slots):
            continue
        trial = list(order)
        trial[layer] = slots
        trial_violation, trial_margin = cost(trial)
        better = (trial_violation, -trial_margin) <= (violation, -margin)
        if better or rng.random() < 0.02:
            order, violation, margin = trial, trial_violation, trial_margin
    return order if violation == 0 else None, margin


# SHIFTS

def cycle_terms(layout, positions=7):
    edge_index = {}
    for layer, slots in enumerate(layout):
        for age, column, _ in slots:
            edge_index[(layer, column, age)] = len(edge_index)
    rows = {}
    for time in range(positions):
        for (layer, column, age), index in edge_index.items():
            if time >= age:
                rows.setdefault((layer, time), []).append(((column, time - age), index))
    columns = {}
    for row, links in rows.items():
        for column, index in links:
            columns.setdefault(column, []).append((row, index))
    four, six = set(), set()
    for row, links in rows.items():
        for first, first_edge in links:
            for second, second_edge in links:
                if first == second:
                    continue
                for other, other_edge in columns[second]:
                    if other == row:
                        continue
                    for back, back_edge in rows[other]:
                        if back == second:
                            continue
                        if back == first:
                            four.add(canonical([(first_edge, 1), (second_edge, -1), (other_edge, 1), (back_edge, -1)]))
                            continue
                        for last, last_edge in columns[back]:
                            if last in (row, other):
                                continue
                            for closing, closing_edge in rows[last]:
                                if closing == first:
                                    six.add(canonical([(first_edge, 1), (second_edge, -1), (other_edge, 1),
                                                       (back_edge, -1), (last_edge, 1), (closing_edge, -1)]))
    return edge_index, sorted(four), sorted(six)


def canonical(terms):
    total = {}
    for edge, sign in terms:
        total[edge] = total.get(edge, 0) + sign
    key = tuple(sorted((edge, sign) for edge, sign in total.items() if sign))
    negated = tuple(sorted((edge, -sign) for edge, sign in key))
    return min(key, negated)


def closed(terms, shifts):
    return sum(sign * shifts[edge] for edge, sign in terms) % schedule.Z == 0


def shift_search(layout, rng, iterations=4000):
    edge_index, four, six = cycle_terms(layout)
    free = [index for (layer, column, age), index in edge_index.items() if age != 2]
    shifts = [0] * len(edge_index)
    for index in free:
        shifts[index] = rng.randrange(schedule.Z)

    def score(values):
        return (sum(closed(terms, values) for terms in four),
                sum(closed(terms, values) for terms in six))

    best = score(shifts)
    for _ in range(iterations):
        if best == (0, 0):
            break
        trial = list(shifts)
        trial[rng.choice(free)] = rng.randrange(schedule.Z)
        value = score(trial)
        if value <= best:
            shifts, best = trial, value
    placed = []
    for layer, slots in enumerate(layout):
        placed.append([(age, column, shifts[edge_index[(layer, column, age)]]) for age, column, _ in slots])
    return placed, best, len(four), len(six)


def main():
    parser = argparse.ArgumentParser(description="Search base matrices, slot orders and shifts.")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--structures", type=int, default=40)
    parser.add_argument("--restarts", type=int, default=6)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    candidates = []
    for b1_layers in spread_structures()[:arguments.structures]:
        best = None
        for _ in range(arguments.restarts):
            order, margin = order_search(b1_layers, rng)
            if order and (best is None or margin > best[1]):
                best = (order, margin)
        if best:
            candidates.append((best[1], b1_layers, best[0]))
            print(f"B1 layers {b1_layers}: feasible, smallest slack {best[1]}")
    candidates.sort(key=lambda item: -item[0])
    margin, b1_layers, order = candidates[0]
    layout = [[(age, column, 0) for age, column in slots] for slots in order]
    layout, (four, six), base_four, base_six = shift_search(layout, rng)
    print(f"chosen B1 layers {b1_layers}, smallest slack {margin}")
    print(f"base cycles: {base_four} of length 4, {base_six} of length 6; closed after shifts: {four}, {six}")
    print("LAYOUT = [")
    for slots in layout:
        print("    [" + ", ".join(f"({age}, {column}, {shift})" for age, column, shift in slots) + "],")
    print("]")


if __name__ == "__main__":
    main()
