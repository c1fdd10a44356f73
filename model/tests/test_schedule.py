import copy

from model import schedule
from model.code import LAYOUT
from model.gen_schedule import PACKAGE, render


def swapped(layer, first, second):
    layout = copy.deepcopy(LAYOUT)
    slots = layout[layer]
    slots[first], slots[second] = slots[second], slots[first]
    return layout


def test_chosen_schedule_passes():
    assert schedule.run_checks(LAYOUT, verbose=False) == []


def test_structure_rejects_shifted_b2():
    layout = copy.deepcopy(LAYOUT)
    age, column, _ = layout[1][2]
    layout[1][2] = (age, column, 5)
    assert schedule.check_structure(layout)[0]


def test_hazard_rejects_close_touches():
    layout = swapped(3, 7, 2)
    assert schedule.check_structure(layout)[0] == []
    assert schedule.check_hazards(layout)[0]


def test_arrival_rejects_early_first_touch():
    layout = swapped(0, 0, 1)
    assert schedule.check_structure(layout)[0] == []
    assert schedule.check_arrival(layout)[0]


def test_hout_rejects_b2_slot_on_record_cycle():
    layout = swapped(0, 7, 4)
    assert schedule.check_hout(layout)[0]


def test_hout_rejects_off_grid_spacing():
    assert schedule.check_hout(LAYOUT, spacings=[36])[0]


def test_check_port_rejects_off_grid_spacing():
    assert schedule.check_check_port(spacings=[36])[0]


def test_record_ring_rejects_two_slots():
    assert schedule.check_record_capacity(slots=2)[0]


def test_cycles_reject_zero_shifts():
    layout = [[(age, column, 0) for age, column, _ in slots] for slots in LAYOUT]
    assert schedule.check_cycles(layout)[0]


def test_rotation_follows_previous_touch():
    rotate = schedule.slot_rotate(LAYOUT)
    for column, touches in schedule.column_touches(LAYOUT).items():
        stored = 0
        for touch in touches:
            assert (stored + rotate[touch.layer][touch.slot]) % schedule.Z == touch.shift
            stored = touch.shift
        assert stored == 0


def test_package_is_current():
    assert PACKAGE.read_text() == render(LAYOUT)
