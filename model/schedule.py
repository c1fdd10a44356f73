from dataclasses import dataclass

from . import timing

Z = 64
LAYERS = 4
SLOTS = 8
COLUMNS = 8


@dataclass(frozen=True)
class Touch:
    age: int
    layer: int
    slot: int
    shift: int

    @property
    def cycle(self):
        return timing.read_cycle(self.layer, self.slot) + timing.STEP * self.age


class ScheduleError(Exception):
    pass


def base_matrices(layout):
    matrices = [[[None] * COLUMNS for _ in range(LAYERS)] for _ in range(3)]
    for layer, slots in enumerate(layout):
        for age, column, shift in slots:
            matrices[age][layer][column] = shift
    return matrices


def column_touches(layout):
    touches = {column: [] for column in range(COLUMNS)}
    for layer, slots in enumerate(layout):
        for slot, (age, column, shift) in enumerate(slots):
            touches[column].append(Touch(age, layer, slot, shift))
    for column in touches:
        touches[column].sort(key=lambda touch: touch.cycle)
    return touches


def b2_slot(layout, column):
    layer = column // 2
    for slot, (age, slot_column, _) in enumerate(layout[layer]):
        if age == 2 and slot_column == column:
            return slot
    raise ScheduleError(f"column {column} has no B2 slot in layer {layer}")


def slot_rotate(layout):
    rotate = [[0] * SLOTS for _ in range(LAYERS)]
    for column, touches in column_touches(layout).items():
        previous = 0
        for touch in touches:
            rotate[touch.layer][touch.slot] = (touch.shift - previous) % Z
            previous = touch.shift
    return rotate


# STRUCTURE

def check_structure(layout):
    lines = []
    errors = []
    if len(layout) != LAYERS or any(len(slots) != SLOTS for slots in layout):
        raise ScheduleError("layout must have 4 layers of 8 slots")
    for layer, slots in enumerate(layout):
        ages = [age for age, _, _ in slots]
        if sorted(ages) != [0, 0, 0, 0, 1, 1, 2, 2]:
            errors.append(f"layer {layer}: ages {ages}, want four 0, two 1, two 2")
        b2 = [(slot, column, shift) for slot, (age, column, shift) in enumerate(slots) if age == 2]
        if [column for _, column, _ in b2] != [2 * layer, 2 * layer + 1]:
            errors.append(f"layer {layer}: B2 columns {[c for _, c, _ in b2]} not {2 * layer}, {2 * layer + 1} in order")
        for slot, column, shift in b2:
            if slot not in timing.B2_SLOTS:
                errors.append(f"layer {layer}: B2 slot {slot} outside {timing.B2_SLOTS}")
            if shift != 0:
                errors.append(f"layer {layer}: B2 shift {shift} is not 0")
        columns = [(age, column) for age, column, _ in slots]
        if len(set(columns)) != SLOTS:
            errors.append(f"layer {layer}: repeated edge")
        for age, column, shift in slots:
            if not 0 <= column < COLUMNS or not 0 <= shift < Z:
                errors.append(f"layer {layer}: bad edge {(age, column, shift)}")
    for column, touches in column_touches(layout).items():
        ages = sorted(touch.age for touch in touches)
        if ages != [0, 0, 1, 2]:
            errors.append(f"column {column}: ages {ages}, want 0, 0, 1, 2")
    lines.append(f"structure: {'ok' if not errors else 'FAILED'}")
    return errors, lines + errors


# POSTERIOR HAZARDS

def hazard_table(layout):
    rows = []
    for column, touches in column_touches(layout).items():
        for earlier, later in zip(touches, touches[1:]):
            earliest = earlier.cycle + timing.READ_TO_READABLE
            rows.append((column, earlier, later, earliest, later.cycle - earliest))
    return rows


def check_hazards(layout):
    errors = []
    lines = ["hazards (back-to-back steps, read cycles from the step of the first B0 touch)",
             "  col  from (age,l,k) @cyc   to (age,l,k) @cyc   readable  slack"]
    for column, earlier, later, earliest, slack in hazard_table(layout):
        lines.append(f"  {column:3d}  ({earlier.age},{earlier.layer},{earlier.slot}) @{earlier.cycle:3d}"
                     f"       ({later.age},{later.layer},{later.slot}) @{later.cycle:3d}"
                     f"      {earliest:3d}    {slack:3d}")
        if slack < 0:
            errors.append(f"column {column}: touch at cycle {later.cycle} before readable cycle {earliest}")
    lines.append(f"hazards: {'ok' if not errors else 'FAILED'}")
    return errors, lines + errors


def arrival_table(layout):
    rows = []
    for column, touches in column_touches(layout).items():
        slot = b2_slot(layout, column)
        write = timing.read_cycle(column // 2, slot) + timing.WRITE_OFFSET - timing.STEP
        first = touches[0]
        rows.append((column, write, first, first.cycle - write))
    return rows


def check_arrival(layout):
    errors = []
    lines = ["arrival of incoming groups (cycles of the receiving step; write in the previous step)",
             "  col  written  first touch (l,k) @cyc  slack  holding"]
    for column, write, first, slack in arrival_table(layout):
        lines.append(f"  {column:3d}  {write:7d}  ({first.layer},{first.slot}) @{first.cycle:3d}"
                     f"             {slack:3d}      0")
        if first.age != 0:
            errors.append(f"column {column}: first touch is not a B0 slot")
        if slack < 0:
            errors.append(f"column {column}: first touch at {first.cycle} before the incoming write at {write}")
    lines.append("peak holding of incoming posterior groups: 0 cycles "
                 f"(hin register loaded one cycle before the write register, lag {timing.LAG})")
    lines.append(f"arrival: {'ok' if not errors else 'FAILED'}")
    return errors, lines + errors


# LINK AND PORTS

def hout_beats(layout):
    beats = []
    for layer in range(LAYERS):
        for beat, cycle in enumerate(timing.RECORD_BEAT_CYCLES):
            beats.append((timing.LAYER_CYCLES * layer + cycle, "record", layer, beat))
    for layer, slots in enumerate(layout):
        for slot, (age, column, _) in enumerate(slots):
            if age == 2:
                beats.append((timing.read_cycle(layer, slot) + timing.POSTERIOR_BEAT_OFFSET,
                              "posterior", layer, column))
    return sorted(beats)


def step_spacings():
    return [timing.STEP] + list(range(timing.FREE_SPACING, timing.LONGEST_SPACING + 1))


def spacing_summary(layout):
    failing = [spacing for spacing in range(timing.STEP, timing.LONGEST_SPACING + 1)
               if check_hout(layout, [spacing])[0] or check_check_port([spacing])[0]
               or check_record_capacity(spacings=[spacing])[0]]
    return [f"step spacings that collide on the link or the check-message port: {failing}",
            f"safe: exactly {timing.STEP}, or {timing.FREE_SPACING} and more"]


def check_hout(layout, spacings=None):
    spacings = list(step_spacings()) if spacings is None else list(spacings)
    errors = []
    beats = hout_beats(layout)
    cycles = [cycle for cycle, *_ in beats]
    lines = [f"hout beats per hand-off: {len(beats)} at cycles {cycles}"]
    if len(beats) != 20:
        errors.append(f"{len(beats)} beats per hand-off, want 20")
    if len(set(cycles)) != len(cycles):
        errors.append("two beats of one hand-off share a cycle")
    if 0 in cycles:
        errors.append("a beat coincides with hout_start")
    for spacing in spacings:
        following = {cycle + spacing for cycle in cycles} | {spacing}
        clash = sorted(set(cycles) & following)
        if clash:
            errors.append(f"step spacing {spacing}: beats collide with the next hand-off at {clash}")
    lines.append(f"hout, step spacings {spacing_text(spacings)}: {'ok' if not errors else 'FAILED'}")
    return errors, lines + errors


def record_accesses(step, start):
    accesses = []
    for layer in range(LAYERS):
        base = start + timing.LAYER_CYCLES * layer
        for word, cycle in enumerate(timing.RECORD_READ_CYCLES):
            accesses.append((base + cycle, "read", step - timing.RECORD_AGE, 3 * layer + word))
        for word, cycle in enumerate(timing.RECORD_WRITE_CYCLES):
            accesses.append((base + cycle, "write", step, 3 * layer + word))
    return accesses


def spacing_text(spacings):
    if len(spacings) > 3:
        return f"{spacings[0]}, {spacings[1]}..{spacings[-1]}"
    return ", ".join(str(spacing) for spacing in spacings)


def check_check_port(spacings=None, steps=12):
    spacings = list(step_spacings()) if spacings is None else list(spacings)
    errors = []
    lines = []
    for spacing in spacings:
        accesses = []
        for step in range(steps):
            accesses.extend(record_accesses(step, step * spacing))
        by_cycle = {}
        for cycle, kind, *_ in accesses:
            by_cycle.setdefault(cycle, []).append(kind)
        clash = sorted(cycle for cycle, kinds in by_cycle.items() if len(kinds) > 1)
        reads = sum(1 for _, kind, *_ in accesses if kind == "read") / steps
        writes = sum(1 for _, kind, *_ in accesses if kind == "write") / steps
        busy = (reads + writes) / spacing
        if spacing in (timing.STEP, timing.FREE_SPACING) or clash:
            lines.append(f"check-message port, step spacing {spacing}: {writes:.0f} writes + {reads:.0f} reads"
                         f" per step ({busy:.0%} busy), conflicts {len(clash)}")
        if clash:
            errors.append(f"step spacing {spacing}: single-port conflicts at cycles {clash[:6]}")
    lines.append(f"check-message port, step spacings {spacing_text(spacings)}: {'ok' if not errors else 'FAILED'}")
    return errors, lines + errors


def check_record_capacity(slots=None, spacings=None, steps=16):
    slots = timing.RECORD_SLOTS if slots is None else slots
    spacings = list(step_spacings()) if spacings is None else list(spacings)
    errors = []
    words = slots * timing.RECORD_WORDS
    lines = [f"record ring: {slots} positions x {timing.RECORD_WORDS} words = {words} of "
             f"{timing.RECORD_MACRO_WORDS}"]
    if words > timing.RECORD_MACRO_WORDS:
        errors.append(f"{words} record words exceed the macro")
    for spacing in spacings:
        accesses = []
        for step in range(steps):
            accesses.extend(record_accesses(step, step * spacing))
        accesses.sort()
        contents = {}
        live = {}
        peak = 0
        for cycle, kind, step, word in accesses:
            address = (step % slots) * timing.RECORD_WORDS + word
            if kind == "write":
                contents[address] = step
                live[(step, word)] = True
            elif step >= 0:
                if contents.get(address) != step:
                    errors.append(f"step spacing {spacing}: record of step {step} word {word} overwritten "
                                  f"before its read at cycle {cycle}")
                live.pop((step, word), None)
            peak = max(peak, len({owner for owner, _ in live}))
        if spacing == timing.STEP:
            lines.append(f"record ring, step spacing {spacing}: peak {peak} positions held")
    lines.append(f"record capacity, step spacings {spacing_text(spacings)}: {'ok' if not errors else 'FAILED'}")
    return errors, lines + errors[:8]


# CYCLES IN THE LIFTED GRAPH

def edges(layout):
    result = []
    for layer, slots in enumerate(layout):
        for age, column, shift in slots:
            result.append((layer, column, age, shift))
    return result


def base_graph(layout, positions=7):
    rows = {}
    for time in range(positions):
        for layer, column, age, shift in edges(layout):
            if time - age >= 0:
                rows.setdefault((layer, time), []).append(((column, time - age), shift))
    columns = {}
    for row, links in rows.items():
        for column, shift in links:
            columns.setdefault(column, []).append((row, shift))
    return rows, columns


def count_cycles(layout, positions=7):
    rows, columns = base_graph(layout, positions)
    four = set()
    six = set()
    for row, links in rows.items():
        for first, first_shift in links:
            for second, second_shift in links:
                if first == second:
                    continue
                for other, other_shift in columns[second]:
                    if other == row:
                        continue
                    for back, back_shift in rows[other]:
                        if back == second:
                            continue
                        if back == first:
                            total = first_shift - second_shift + other_shift - back_shift
                            if total % Z == 0:
                                four.add(frozenset([row, other, first, second]))
                            continue
                        for last, last_shift in columns[back]:
                            if last in (row, other):
                                continue
                            for closing, closing_shift in rows[last]:
                                if closing != first:
                                    continue
                                total = (first_shift - second_shift + other_shift - back_shift
                                         + last_shift - closing_shift)
                                if total % Z == 0:
                                    six.add(frozenset([row, other, last, first, second, back]))
    return len(four), len(six)


def check_cycles(layout):
    four, six = count_cycles(layout)
    errors = [f"{four} 4-cycles in the lifted graph"] if four else []
    lines = [f"lifted graph, 7 positions: {four} 4-cycles, {six} 6-cycles",
             f"cycles: {'ok' if not errors else 'FAILED'}"]
    return errors, lines + errors


def run_checks(layout, verbose=True):
    errors = []
    lines = []
    for check in (check_structure, check_hazards, check_arrival, check_hout, check_cycles):
        found, text = check(layout)
        errors.extend(found)
        lines.extend(text)
    for check in (check_check_port, check_record_capacity):
        found, text = check()
        errors.extend(found)
        lines.extend(text)
    lines.extend(spacing_summary(layout))
    if verbose:
        print("\n".join(lines))
    return errors
