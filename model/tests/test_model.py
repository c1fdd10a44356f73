import numpy as np
import pytest

from model import cluster as cluster_module
from model.channel import Encoder, awgn_llrs
from model.cluster import Cluster, Config
from model.engine import Engine, RingWrite, Z
from model.link import decode_posterior_beat, handoff_beats
from model.stimulus import stream_beats


def run(positions, config=None, **options):
    return Cluster(config or Config()).run(stream_beats(positions), **options)


def decided_bits(result):
    return np.array([bits for _, _, _, bits in result.positions])


def test_negative_limit_is_exact_and_symmetric():
    negative = run(np.full((6, 8, Z), -16))
    positive = run(np.full((6, 8, Z), 15))
    for link in range(5):
        for low, high in zip(negative.links[link], positive.links[link]):
            if not low.header.flagged:
                assert np.array_equal(low.posteriors, -high.posteriors)
    assert negative.counters["bit_errors"] == 6 * 512
    assert negative.counters["failed_positions"] == 6
    assert negative.counters["bursts"] == 1


def test_clean_stream_has_no_errors():
    result = run(np.full((10, 8, Z), 15))
    assert result.counters["positions"] == 10
    assert result.counters["bit_errors"] == 0
    assert result.bursts == []
    last_link = [handoff for handoff in result.links[4] if not handoff.header.flagged]
    assert all(np.all(handoff.posteriors > 0) for handoff in last_link)


def test_one_leftover_error_gives_one_burst_of_one():
    rng = np.random.default_rng(3)
    llrs = awgn_llrs(np.zeros((20, 8, Z)), 0.6, rng)
    # Every row has an even number of edges in each position, so an inverted
    # position is a codeword on its own and stays wrong.
    llrs[9] = -15
    result = run(llrs)
    counted = sum(1 for bits in decided_bits(result) if bits.any())
    assert result.counters["failed_positions"] == 1 == counted
    assert result.counters["bursts"] == 1
    entry = result.bursts[0]
    assert entry & 0xFFFF == 9
    assert (entry >> 16) & 0xFFFF == 1
    assert (entry >> 56) & 1 == 0


def test_zero_posterior_counts_as_an_error(monkeypatch):
    step = Engine.step

    def step_with_zero(engine, handoff, offset, step_number):
        outgoing = step(engine, handoff, offset, step_number)
        if engine.number == 3 and not outgoing.header.flagged and outgoing.header.index == 2:
            outgoing.posteriors[5, 17] = 0
        return outgoing

    monkeypatch.setattr(Engine, "step", step_with_zero)
    result = run(np.full((4, 8, Z), 15))
    final = np.array([h.posteriors for h in result.links[4] if not h.header.flagged])
    assert np.count_nonzero(final <= 0) == 1 == np.count_nonzero(final == 0)
    assert result.counters["failed_positions"] == 1
    assert result.counters["bit_errors"] == 1
    assert result.bursts == [(1 << 32) | (1 << 16) | 2]
    assert [data for _, data in result.decisions] == [0] * (8 * 2 + 5) + [1 << 17] + [0] * (8 + 2)


def test_every_real_position_leaves_the_chain():
    beats = stream_beats(np.full((5, 8, Z), 15))
    beats += stream_beats(np.full((3, 8, Z), 15))
    result = Cluster(Config()).run(beats)
    assert [(stream, index) for stream, index, _, _ in result.positions] == \
        [(0, i) for i in range(5)] + [(1, i) for i in range(3)]
    assert sum(last for last, _ in result.decisions) == 2


def test_short_flush_strands_positions(monkeypatch):
    monkeypatch.setattr(cluster_module, "FLUSH_POSITIONS", 8)
    result = run(np.full((6, 8, Z), 15))
    assert result.counters["positions"] == 2


def stream_ends(result):
    assert sum(last for last, _ in result.decisions) == \
        sum(result.decisions[8 * number + 7][0] for number in range(len(result.positions)))
    return [(stream, index) for number, (stream, index, _, _) in enumerate(result.positions)
            if result.decisions[8 * number + 7][0]]


def flagged_gaps(link):
    gaps = []
    run = None
    for handoff in link:
        if handoff.header.flagged:
            if run is not None:
                run += 1
        else:
            if run:
                gaps.append(run)
            run = 0
    return gaps


def test_restart_inside_a_position_drops_it():
    llrs = np.full((4, 8, Z), 15)
    beats = stream_beats(llrs, last=False)[:16 * 3 + 5]
    beats += stream_beats(llrs[:2])
    result = Cluster(Config()).run(beats)
    assert [(stream, index) for stream, index, _, _ in result.positions] == \
        [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1)]
    assert stream_ends(result) == [(0, 2), (1, 1)]


def test_last_inside_a_position_drops_it():
    beats = stream_beats(np.full((4, 8, Z), 15), last=False)[:16 * 3 + 5]
    beats[-1].last = True
    beats += stream_beats(np.full((2, 8, Z), 15))
    result = Cluster(Config()).run(beats)
    assert [(stream, index) for stream, index, _, _ in result.positions] == \
        [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1)]
    assert stream_ends(result) == [(0, 2), (1, 1)]


def test_beat_with_both_flags_ends_the_stream():
    llrs = np.full((3, 8, Z), 15)
    both = stream_beats(llrs[:1], last=False)[:1]
    both[0].last = True
    beats = stream_beats(llrs, last=False) + both + stream_beats(llrs[:2])
    result = Cluster(Config()).run(beats)
    assert [(stream, index) for stream, index, _, _ in result.positions] == \
        [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1)]
    assert stream_ends(result) == [(0, 2), (1, 1)]
    assert flagged_gaps(result.links[0]) == [2]


def test_beats_outside_a_stream_are_discarded():
    outside = stream_beats(np.full((1, 8, Z), -15), first=False, last=False)[:5]
    llrs = np.full((2, 8, Z), 15)
    beats = outside + stream_beats(llrs) + outside + stream_beats(llrs)
    result = Cluster(Config()).run(beats)
    assert result.counters["positions"] == 4
    assert result.counters["bit_errors"] == 0
    assert stream_ends(result) == [(0, 1), (1, 1)]


def test_open_stream_keeps_its_newest_position():
    # The open stream's last complete position stays in the buffer and no
    # flush follows, so only its first position gets 12 hand-offs behind it.
    llrs = np.full((14, 8, Z), 15)
    beats = stream_beats(llrs[:3]) + stream_beats(llrs, last=False)
    beats += stream_beats(llrs[:1], first=False, last=False)[:7]
    result = Cluster(Config()).run(beats)
    assert [(stream, index) for stream, index, _, _ in result.positions] == [(0, 0), (0, 1), (0, 2), (1, 0)]
    assert stream_ends(result) == [(0, 2)]
    sent = [handoff.header.index for handoff in result.links[0] if not handoff.header.flagged]
    assert sent == [0, 1, 2] + list(range(13))
    assert not result.links[0][-1].header.flagged


def test_flush_runs_until_the_next_stream_is_released():
    # The next stream's first position is released when its second is
    # complete, 232 cycles after the old stream's end, which is 8 steps.
    llrs = np.full((3, 8, Z), 15)
    second = stream_beats(llrs)
    second[16].gap = 200
    result = Cluster(Config()).run(stream_beats(llrs[:2]) + second)
    assert flagged_gaps(result.links[0]) == [8]


def test_index_wraps_at_sixteen_bits():
    beats = stream_beats(np.full((2, 8, Z), 15), last=False)
    beats = beats[:16] + beats[16:] * 65535 + stream_beats(np.full((1, 8, Z), 15), first=False)
    streams = cluster_module.parse_streams(beats)
    headers = [item[0] for item in cluster_module.feeder_sequence(streams) if item is not None]
    assert len(headers) == 65537
    assert [header.index for header in headers[-2:]] == [65535, 0]
    assert headers[-1].last and not headers[-2].last


def test_burst_ends_with_its_stream():
    first = np.full((6, 8, Z), 15)
    first[4:] = -15
    second = np.full((4, 8, Z), 15)
    second[0] = -15
    result = Cluster(Config(freeze_on_failure=False)).run(stream_beats(first) + stream_beats(second))
    assert result.counters["bursts"] == 2
    assert [(entry & 0xFFFF, (entry >> 16) & 0xFFFF, (entry >> 56) & 1) for entry in result.bursts] == \
        [(4, 2, 0), (0, 1, 0)]


def test_freeze_keeps_entries_up_to_the_failure():
    llrs = np.full((30, 8, Z), 15)
    llrs[5] = -15
    result = run(llrs)
    assert result.counters["frozen"] == 1 and result.counters["frozen_position"] == 5
    for ring in result.rings:
        valid = [address for address, (flag, _) in enumerate(ring) if flag]
        assert valid[:6] == list(range(6))
        assert max(valid) < 5 + 12


def test_rings_freeze_after_the_window_of_the_failure():
    llrs = np.full((40, 8, Z), 15)
    llrs[5] = -15
    result = run(llrs)
    for engine, ring in enumerate(result.rings):
        valid = [address for address, (flag, _) in enumerate(ring) if flag]
        assert valid == list(range(5 + 10 - 3 * engine + 1))


def test_suppressed_ring_write_keeps_the_older_entry():
    writes = [RingWrite(step, address, entry)
              for step, address, entry in [(1, 7, 70), (8, 1, 10), (9, 2, 20), (10, 3, 30), (11, 7, 71)]]
    contents = cluster_module.ring_contents(writes, 9)
    assert contents[1] == (True, 10)
    assert contents[2] == contents[3] == (False, 0)
    assert contents[7] == (True, 70)


def test_links_carry_decisions_and_headers():
    result = run(np.full((4, 8, Z), 15))
    handoffs = result.links[4]
    real = [handoff for handoff in handoffs if not handoff.header.flagged]
    beats = handoff_beats(real[0])
    assert len(beats) == 20
    posterior = [value for cycle, value in beats if cycle in (14,)]
    assert np.array_equal(decode_posterior_beat(posterior[0]), real[0].posteriors[0])
    indexes = [handoff.header.index for handoff in result.links[0] if not handoff.header.flagged]
    assert indexes == [0, 1, 2, 3]
    for link in range(4):
        sent = [h.header.flagged for h in result.links[link]]
        carried = [h.header.flagged for h in result.links[link + 1]]
        assert carried[3:] == sent[:-3]


def test_random_codewords_match_all_zero():
    # The same noise mapped onto a random codeword gives the same errors,
    # apart from posteriors of exactly zero, which decide bit 1 either way.
    rng = np.random.default_rng(11)
    positions = 24
    words = Encoder().encode(positions, rng)
    assert Encoder().check(words)
    noise = awgn_llrs(np.zeros((positions, 8, Z)), 0.77, rng)
    config = Config(freeze_on_failure=False)
    zero = run(noise, config)
    coded = run(np.where(words == 1, -noise, noise), config)
    zero_final = np.array([h.posteriors for h in zero.links[4] if not h.header.flagged])
    coded_final = np.array([h.posteriors for h in coded.links[4] if not h.header.flagged])
    flip = np.where(words == 1, -1, 1)
    assert np.array_equal(coded_final * flip, zero_final)
    zero_errors = decided_bits(zero)
    coded_errors = decided_bits(coded) != words.astype(bool)
    ties = zero_final == 0
    assert zero_errors.sum() > 0
    assert np.array_equal(zero_errors & ~ties, coded_errors & ~ties)
    assert np.all(zero_errors[ties])
