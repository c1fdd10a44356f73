import argparse
import math

import numpy as np

from . import schedule, timing
from .channel import Encoder, awgn_llrs
from .cluster import FLUSH_POSITIONS, Cluster, Config, decide
from .code import LAYOUT
from .engine import COLUMNS, R_LIMIT, Z
from .stimulus import stream_beats


def matrix_lines(name, matrix):
    lines = [f"{name} (shift per circulant, - for none)"]
    for layer, row in enumerate(matrix):
        lines.append(f"  layer {layer}: " + " ".join("  -" if value is None else f"{value:3d}" for value in row))
    return lines


def code_section():
    lines = [f"Z = {Z}, 4 layers of 8 circulants, columns 0..7 of positions t, t-1, t-2"]
    for name, matrix in zip(("B0 (t)", "B1 (t-1)", "B2 (t-2)"), schedule.base_matrices(LAYOUT)):
        lines += matrix_lines(name, matrix)
    rotate = schedule.slot_rotate(LAYOUT)
    lines.append("slot order (age/column/shift/rotate), slot 0 first")
    for layer, slots in enumerate(LAYOUT):
        lines.append(f"  layer {layer}: " + "  ".join(
            f"{age}/{column}/{shift:2d}/{rotate[layer][slot]:2d}" for slot, (age, column, shift) in enumerate(slots)))
    return lines


def schedule_section():
    errors = schedule.run_checks(LAYOUT, verbose=False)
    lines = []
    for check in (schedule.check_hazards, schedule.check_arrival, schedule.check_hout, schedule.check_cycles):
        lines += check(LAYOUT)[1]
    lines += schedule.check_check_port()[1]
    lines += schedule.check_record_capacity()[1]
    lines += schedule.spacing_summary(LAYOUT)
    slacks = [slack for *_, slack in schedule.hazard_table(LAYOUT)]
    lines.append(f"smallest hazard slack {min(slacks)} cycles, {slacks.count(0)} touch pairs at exactly 14 cycles")
    lines.append(f"latency: 3 steps in each engine, so {FLUSH_POSITIONS} flagged positions flush the chain")
    lines.append("all static checks passed" if not errors else f"{len(errors)} static checks FAILED")
    return lines


def error_rates(sigmas, positions, seed, offset):
    # The random codeword sees the same noise as the all-zero word, so the
    # two columns differ only where a final posterior is exactly zero.
    rng = np.random.default_rng(seed)
    encoder = Encoder()
    lines = [f"error rates, {positions} positions per point, offset {offset}, LLR = round(4y/sigma^2),"
             f" messages clipped at {R_LIMIT}",
             "  sigma  Eb/N0 dB at rate 1/2  LLR < 0   all-zero: failed  BER     random: failed  BER"
             "       zero posteriors"]
    for sigma in sigmas:
        noise = awgn_llrs(np.zeros((positions, COLUMNS, Z)), sigma, rng)
        words = encoder.encode(positions, rng)
        config = Config(offset, False)
        zero = Cluster(config).run(stream_beats(noise))
        coded = Cluster(config).run(stream_beats(np.where(words == 1, -noise, noise)))
        final = np.array([handoff.posteriors for handoff in zero.links[4] if not handoff.header.flagged])
        zero_errors = decide(final)
        coded_final = np.array([handoff.posteriors for handoff in coded.links[4] if not handoff.header.flagged])
        coded_errors = decide(coded_final) != words.astype(bool)
        bits = positions * COLUMNS * Z
        lines.append(f"  {sigma:.3f}  {-20 * math.log10(sigma):18.2f}  {np.mean(noise < 0):7.4f}"
                     f"   {zero_errors.any(axis=(1, 2)).sum():14d}  {zero_errors.sum() / bits:.2e}"
                     f"   {coded_errors.any(axis=(1, 2)).sum():12d}  {coded_errors.sum() / bits:.2e}"
                     f"   {np.count_nonzero(final == 0):15d}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Print the code, schedule checks and error rates of the model.")
    parser.add_argument("--positions", type=int, default=500)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--offset", type=int, default=1)
    parser.add_argument("--sigmas", type=float, nargs="*", default=[0.70, 0.72, 0.74, 0.76, 0.78])
    arguments = parser.parse_args()
    sections = [("CODE", code_section()), ("SCHEDULE", schedule_section()),
                ("ERROR RATES", error_rates(arguments.sigmas, arguments.positions, arguments.seed,
                                            arguments.offset))]
    for title, lines in sections:
        print(title)
        print("\n".join(lines))
        print()


if __name__ == "__main__":
    main()
