#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Share of SLVT cells in each level's final netlist.")
parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST", help="a level's name and its final netlist")
parser.add_argument("--max-share", type=float, default=28.0, help="percent of the level's cells")
arguments = parser.parse_args()

# ASAP7 names the threshold in the cell's last suffix: L, R or SL.
cell = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s")
physical = ("FILLER", "DECAP", "TAPCELL")

failed = False
for argument in arguments.netlists:
    level, _, path = argument.partition("=")
    counts = collections.Counter()
    with open(path) as file:
        for line in file:
            found = cell.match(line)
            if found and not found.group(1).startswith(physical):
                counts[found.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"Vt share ({level}): no kit cell in {path}")
        failed = True
        continue
    share = 100.0 * counts["SL"] / total
    over = share > arguments.max_share
    failed = failed or over
    print(f"Vt share ({level}): {counts['SL']} SLVT of {total} cells, {share:.1f}%"
          f" (LVT {counts['L']}, RVT {counts['R']})" + (f": over {arguments.max_share:g}%" if over else ""))

sys.exit(1 if failed else 0)
