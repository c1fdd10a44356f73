import numpy as np
import pytest

from model.cluster import BURST_LENGTH_LIMIT, Cluster, Config, length_reached
from model.engine import Z
from model.stimulus import stream_beats

CLEAN = 15
FAILED = -15


def positions_with(count, failed):
    llrs = np.full((count, 8, Z), CLEAN)
    for index in failed:
        llrs[index] = FAILED
    return llrs


def frozen_at(result):
    return result.counters["frozen_position"] if result.counters["frozen"] else None


def run(llrs, freeze_length):
    return Cluster(Config(freeze_length=freeze_length)).run(stream_beats(llrs))


@pytest.mark.parametrize("freeze_length", [0, 1])
def test_zero_and_one_freeze_at_the_first_failure(freeze_length):
    llrs = positions_with(30, [5, 9, 10])
    result = run(llrs, freeze_length)
    default = Cluster(Config()).run(stream_beats(llrs))
    assert frozen_at(result) == 5
    assert result.frozen_step == default.frozen_step
    assert result.rings == default.rings


def test_two_needs_a_pair():
    result = run(positions_with(30, [3, 7, 10, 11, 12]), 2)
    assert result.counters["failed_positions"] == 5
    assert frozen_at(result) == 11


def test_isolated_failures_never_reach_two():
    result = run(positions_with(30, [3, 7, 10, 20]), 2)
    assert result.counters["failed_positions"] == 4
    assert frozen_at(result) is None
    assert result.frozen_step is None


def test_burst_of_one_less_than_the_threshold_does_not_freeze():
    result = run(positions_with(30, [2, 3, 4, 5]), 5)
    assert result.counters["bursts"] == 1
    assert frozen_at(result) is None


def test_burst_at_the_threshold_freezes_at_its_last_position():
    result = run(positions_with(30, [2, 3, 4, 5, 10, 11, 12, 13, 14, 15]), 5)
    assert frozen_at(result) == 14
    assert frozen_at(run(positions_with(30, [10, 11, 12, 13, 14, 15]), 6)) == 15
    assert frozen_at(run(positions_with(30, [10, 11, 12, 13, 14]), 6)) is None


def test_known_zero_positions_end_a_burst():
    # The flush between two streams sends known-zero positions, so failures
    # on both sides of it are two bursts and not one of four.
    first = positions_with(6, [4, 5])
    second = positions_with(6, [0, 1])
    result = Cluster(Config(freeze_length=3)).run(stream_beats(first) + stream_beats(second))
    assert result.counters["bursts"] == 2
    assert frozen_at(result) is None

    second = positions_with(6, [0, 1, 2])
    result = Cluster(Config(freeze_length=3)).run(stream_beats(first) + stream_beats(second))
    assert frozen_at(result) == 2


def test_rule_counts_this_position():
    assert length_reached(0, 0)
    assert length_reached(0, 1)
    assert not length_reached(0, 2)
    assert length_reached(1, 2)
    assert not length_reached(8, 10)
    assert length_reached(9, 10)


def test_rule_saturates_at_the_burst_ring_limit():
    assert BURST_LENGTH_LIMIT == 65535
    assert not length_reached(65533, 65535)
    assert length_reached(65534, 65535)
    assert length_reached(65535, 65535)
    assert length_reached(65535, 0)
