#!/usr/bin/env python3

import argparse
import csv
import sys
from pathlib import Path


def read_scene(folder):
    path = Path(folder) / "spare_inputs.csv"
    rows = list(csv.DictReader(path.open()))
    if not rows or set(rows[0]) != {"pin", "setup_slack", "hold_slack"}:
        raise ValueError(f"{path} has no spare scan inputs")
    slacks = {"setup_slack": [], "hold_slack": []}
    for row in rows:
        for column, values in slacks.items():
            if row[column]:
                values.append((float(row[column]), row["pin"]))
    return len(rows), slacks


def main():
    parser = argparse.ArgumentParser(description="Worst flat slack at the spare flops' scan inputs, scene by scene.")
    parser.add_argument("folders", nargs="+", help="flat timing folders, one a mode and corner")
    arguments = parser.parse_args()
    print(f"{'Scene':10s} {'Inputs':>6s} {'Setup (ps)':>11s} {'Hold (ps)':>10s}  Worst hold at")
    try:
        for folder in arguments.folders:
            count, slacks = read_scene(folder)
            setup, hold = (min(slacks[column]) if slacks[column] else None for column in ("setup_slack", "hold_slack"))
            if setup is None or hold is None:
                raise ValueError(f"{folder}: no spare scan input is timed")
            print(f"{Path(folder).name:10s} {count:6d} {setup[0]:11.1f} {hold[0]:10.1f}  {hold[1]}")
    except (OSError, ValueError, KeyError) as error:
        print(f"Spare timing: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
