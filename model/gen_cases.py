import argparse
import sys
from pathlib import Path

import numpy as np

from .channel import awgn_llrs
from .cluster import BEATS_PER_POSITION, Cluster, Config
from .engine import COLUMNS, Z
from .link import handoff_beats
from .stimulus import beat_word, stream_beats

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
GAP_LIMIT = 255


def noisy(count, sigma, rng):
    return awgn_llrs(np.zeros((count, COLUMNS, Z)), sigma, rng)


def random_gaps(count, rng, share=0.25, longest=64):
    gaps = rng.integers(1, longest + 1, count)
    return np.where(rng.random(count) < share, gaps, 0)


# CASES

def workload():
    rng = np.random.default_rng(101)
    return Config(1, False), stream_beats(noisy(84, 0.745, rng))


def gaps():
    rng = np.random.default_rng(102)
    llrs = noisy(24, 0.72, rng)
    return Config(1, False), stream_beats(llrs, random_gaps(24 * BEATS_PER_POSITION, rng))


def leftover():
    rng = np.random.default_rng(103)
    llrs = noisy(20, 0.6, rng)
    llrs[9] = -15
    return Config(1, True), stream_beats(llrs)


def burst_end():
    rng = np.random.default_rng(104)
    first = noisy(12, 0.6, rng)
    first[9:] = -15
    second = noisy(6, 0.6, rng)
    second[0] = -15
    return Config(1, False), stream_beats(first) + stream_beats(second)


def restart():
    rng = np.random.default_rng(105)
    beats = stream_beats(noisy(10, 0.65, rng), last=False)
    beats += stream_beats(noisy(8, 0.65, rng), last=False)[:7 * BEATS_PER_POSITION + 6]
    beats += stream_beats(noisy(8, 0.65, rng), last=False)
    beats += stream_beats(noisy(9, 0.65, rng))
    return Config(1, False), beats


def freeze():
    # Positions 256 to 261 would overwrite ring entries 0 to 5 without the freeze.
    rng = np.random.default_rng(106)
    llrs = noisy(262, 0.62, rng)
    llrs[3] = -15
    return Config(1, True), stream_beats(llrs)


def clean():
    return Config(1, True), stream_beats(np.full((16, COLUMNS, Z), 15))


def short():
    rng = np.random.default_rng(108)
    return Config(1, True), stream_beats(noisy(8, 0.6, rng))


def pass_through():
    # An offset of 15 clips every check message to 0, so each final posterior
    # is its clipped LLR. Column p of position p is negative and the others are
    # zero or positive, which makes whole layers of rows unsatisfied. Column 1
    # of position 0 is all zero. The last two positions decide no ones, so the
    # burst is closed before the stream drains.
    rng = np.random.default_rng(110)
    llrs = rng.integers(0, 16, (12, COLUMNS, Z))
    for position in range(10):
        llrs[position, position % COLUMNS] = -rng.integers(1, 17, Z)
    llrs[0, 1] = 0
    llrs[10:] = rng.integers(1, 16, (2, COLUMNS, Z))
    return Config(15, False), stream_beats(llrs)


def early_end():
    # The last stream stays open, so it keeps its newest complete position
    # and only its first position leaves the chain.
    rng = np.random.default_rng(109)
    outside = stream_beats(noisy(1, 0.6, rng), first=False, last=False)
    first = noisy(9, 0.6, rng)
    first[7] = -15
    second = noisy(7, 0.6, rng)
    second[5] = -15
    third = noisy(5, 0.6, rng)
    third[0] = -15
    fourth = noisy(15, 0.6, rng)

    beats = outside[:3]
    beats += stream_beats(first, last=False)[:8 * BEATS_PER_POSITION + 5]
    beats[-1].last = True
    beats += outside[3:5]
    beats += stream_beats(second, last=False)[:6 * BEATS_PER_POSITION + 1]
    beats[-1].last = True
    beats += outside[5:9]
    beats += stream_beats(third)
    beats += stream_beats(fourth, last=False)[:14 * BEATS_PER_POSITION + 7]
    return Config(1, False), beats


# RELEASE 1.1 CASES
# A position of LLRs at -15 decides every bit as a one, so it fails whatever its neighbours do.
def failing(llrs, positions):
    llrs[list(positions)] = -15
    return llrs


def length_bursts():
    # Bursts of 1 and 3 positions, a burst of 3 that the stream's end cuts
    # from 2 more at the next stream's start, the same again across a restart
    # on a mid-position beat, and then a burst of 4, which freezes.
    rng = np.random.default_rng(111)
    first = failing(noisy(20, 0.6, rng), [3, 6, 7, 8, 17, 18, 19])
    second = failing(noisy(14, 0.6, rng), [0, 1, 5, 6, 7, 10, 11, 12])
    third = failing(noisy(12, 0.6, rng), [0, 1, 4, 5, 6, 7])
    beats = stream_beats(first)
    beats += stream_beats(second, last=False)[:13 * BEATS_PER_POSITION + 5]
    beats += stream_beats(third)
    return Config(1, True, freeze_length=4), beats


def length_change():
    # The stream ends in a burst of 4, one short of its threshold.
    rng = np.random.default_rng(112)
    return Config(1, True, freeze_length=5), stream_beats(failing(noisy(10, 0.6, rng), range(6, 10)))


def length_two():
    rng = np.random.default_rng(113)
    return Config(1, True, freeze_length=2), stream_beats(failing(noisy(14, 0.6, rng), [0, 3, 6, 9, 10]))


def length_rearm():
    rng = np.random.default_rng(114)
    return Config(1, True, freeze_length=3), stream_beats(failing(noisy(52, 0.6, rng), range(4, 44)))


def length_reset():
    rng = np.random.default_rng(115)
    return Config(1, True, freeze_length=8), stream_beats(failing(noisy(30, 0.6, rng), range(4, 24)))


def length_command():
    # The threshold is above the burst, so only commands freeze.
    rng = np.random.default_rng(116)
    return Config(1, True, freeze_length=1000), stream_beats(failing(noisy(100, 0.6, rng), range(4, 96)))


CASE_LIST = [workload, gaps, leftover, burst_end, restart, freeze, clean, short, early_end, pass_through,
             length_bursts, length_change, length_two, length_rearm, length_reset, length_command]


# FILES

def words(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def case_files(config, beats):
    result = Cluster(config).run(beats)
    counters = result.counters
    files = {
        "config.hex": words([config.offset, int(config.freeze_on_failure)]
                            + ([config.freeze_length] if config.freeze_length else []), 8),
        "stimulus.hex": words([beat_word(beat) for beat in beats], 44),
        "decisions.hex": words([(int(last) << 64) | data for last, data in result.decisions], 17),
        "counters.hex": words([counters[name] for name in ("positions", "failed_positions", "bit_errors",
                                                             "bursts", "frozen", "frozen_position")], 8),
        "bursts.hex": words(result.bursts, 16),
        "rings.hex": words([(int(valid) << 32) | entry for ring in result.rings for valid, entry in ring], 9),
        "links.hex": words([value for link in result.links for handoff in link
                            for _, value in handoff_beats(handoff)], 128),
        "count.hex": words([len(beats), len(result.decisions), len(result.bursts)]
                           + [len(link) for link in result.links], 8),
    }
    return files, result


def estimated_cycles(beats, result):
    # Every register read the bench makes after the stream is given 20 core
    # cycles, an allowance for the request and response crossings.
    reads = 6 + 2 * len(result.bursts) + sum(valid for ring in result.rings for valid, _ in ring)
    return max(sum(beat.gap + 1 for beat in beats), 32 * result.steps) + 64 * 4 + 20 * reads


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the model.")
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    parser.add_argument("--cases", type=Path, default=CASES, help="folder of the case folders")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    stale = []
    total = 0
    for case in CASE_LIST:
        name = case.__name__
        if arguments.names and name not in arguments.names:
            continue
        config, beats = case()
        assert all(beat.gap <= GAP_LIMIT for beat in beats)
        files, result = case_files(config, beats)
        cycles = estimated_cycles(beats, result)
        total += cycles
        counters = result.counters
        print(f"{name:10s} positions {counters['positions']:4d}  failed {counters['failed_positions']:3d}"
              f"  bit errors {counters['bit_errors']:5d}  bursts {counters['bursts']:2d}"
              f"  frozen {counters['frozen']}  steps {result.steps:4d}  about {cycles} cycles")
        folder = arguments.cases / name
        for file_name, text in files.items():
            path = folder / file_name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path))
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    print(f"about {total} cycles in all")
    if stale:
        print("stale: " + ", ".join(stale), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
