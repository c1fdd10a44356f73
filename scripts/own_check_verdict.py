"""Verdict of one own check of make signoff, from its exit status, its figures and signoff/pending.

A check that passed passes. A failed check is open only if signoff/pending lists it with its figures, the check
ran to its end (it wrote its figures file) and every figure that the row states is at or below the row's value.
Any other failure fails the run.
"""
import argparse
import math
import sys
from pathlib import Path

PASSED, FAILED, OPEN = 0, 1, 10


class Refused(Exception):
    pass


def pending_row(pending, check):
    """The row's figure bounds, {figure: value}. Raises Refused if the check has no row or the row states none."""
    if not pending.exists():
        raise Refused(f"{pending} is missing")
    rows = [line.split() for line in pending.read_text().splitlines() if line.split()[:1] == [check]]
    if not rows:
        raise Refused(f"{pending} has no row for {check}")
    if len(rows) > 1:
        raise Refused(f"{pending} has {len(rows)} rows for {check}")
    bounds = {}
    for token in rows[0][1:]:
        if "<=" not in token:
            break
        figure, value = token.split("<=", 1)
        try:
            bounds[figure] = float(value)
        except ValueError:
            raise Refused(f"the row of {check} states {token!r}, which is not a figure and a number") from None
        if not figure or not math.isfinite(bounds[figure]):
            raise Refused(f"the row of {check} states {token!r}, which is not a figure and a number")
    if not bounds:
        raise Refused(f"the row of {check} states no figure (FIGURE<=VALUE after the name)")
    return bounds


def measured(figures, check):
    """The figures that the check wrote when it ran to its end, {figure: text}."""
    if not figures.exists():
        raise Refused(f"{check} did not run to its end (no {figures})")
    values = {}
    for number, line in enumerate(figures.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise Refused(f"{figures} line {number} is not 'FIGURE VALUE': {line!r}")
        values[fields[0]] = fields[1]
    return values


def verdict(check, status, pending, figures):
    if status == 0:
        return PASSED, f"{check}: passed"
    try:
        bounds = pending_row(pending, check)
        values = measured(figures, check)
        for figure, bound in bounds.items():
            if figure not in values:
                raise Refused(f"{check} wrote no figure {figure}")
            try:
                value = float(values[figure])
            except ValueError:
                raise Refused(f"{check} gives {figure} as {values[figure]!r}, not a number") from None
            if not math.isfinite(value):
                raise Refused(f"{check} gives {figure} as {values[figure]!r}, not a number")
            if value > bound:
                raise Refused(f"{check} gives {figure} = {values[figure]}, over the {bound:g} that signoff/pending lists")
    except Refused as reason:
        return FAILED, f"{check}: failed (exit {status}): {reason}"
    listed = ", ".join(f"{figure} {values[figure]} (listed {bound:g})" for figure, bound in bounds.items())
    return OPEN, f"{check}: open (exit {status}), within its pending row: {listed}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", required=True)
    parser.add_argument("--status", type=int, required=True, help="the check's exit status")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--figures", type=Path, required=True, help="the figures file that the check writes at its end")
    arguments = parser.parse_args()
    code, line = verdict(arguments.check, arguments.status, arguments.pending, arguments.figures)
    print(line)
    return code


if __name__ == "__main__":
    sys.exit(main())
