#!/usr/bin/env python3
"""Splits a sign-off power report (power/instances.tsv) into classes of cells."""
import argparse
import csv
import re
import sys

# CLASSES
# Order matters: the first pattern that matches a cell decides its class.
CLASSES = [
    ("macros", lambda name, cell: cell.startswith("fake") or cell == "ldpc_engine"),
    ("hold buffers", lambda name, cell: re.match(r"hold\d", name) is not None),
    ("clock", lambda name, cell: cell.startswith("ICG") or re.match(r"(clkbuf|clkload|clock_)", name) is not None),
    ("sequential", lambda name, cell: re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell) is not None),
    ("physical", lambda name, cell: re.match(r"(FILLER|TAP|DECAP)", cell) is not None),
    ("combinational", lambda name, cell: True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro-mw", type=float, action="append", default=[],
                        help="a macro's specified power that the report leaves out, in mW")
    args = parser.parse_args()

    totals = {name: [0, 0.0, 0.0, 0.0] for name, _ in CLASSES}
    with open(args.report) as file:
        rows = csv.DictReader(file, delimiter="\t")
        for column in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
            if column not in rows.fieldnames:
                sys.exit(f"{args.report}: no column {column}")
        for row in rows:
            name = row["instance"].replace("\\", "").split(".")[-1].split("/")[-1]
            for label, test in CLASSES:
                if test(name, row["cell"]):
                    entry = totals[label]
                    entry[0] += 1
                    entry[1] += float(row["internal_w"]) + float(row["switching_w"])
                    entry[2] += float(row["leakage_w"])
                    entry[3] += float(row["total_w"])
                    break

    total = sum(entry[3] for entry in totals.values()) * 1e3 + sum(args.macro_mw)
    print(f"{'class':<16}{'cells':>9}{'dynamic mW':>12}{'leakage mW':>12}{'total mW':>10}{'share':>8}")
    for label, (count, dynamic, leakage, power) in totals.items():
        print(f"{label:<16}{count:>9}{dynamic * 1e3:>12.2f}{leakage * 1e3:>12.3f}{power * 1e3:>10.2f}"
              f"{power * 1e3 / total:>8.1%}")
    if args.macro_mw:
        print(f"{'specified macros':<16}{len(args.macro_mw):>9}{'':>12}{'':>12}{sum(args.macro_mw):>10.2f}"
              f"{sum(args.macro_mw) / total:>8.1%}")
    print(f"{'total':<16}{'':>9}{'':>12}{sum(e[2] for e in totals.values()) * 1e3:>12.3f}{total:>10.2f}")


if __name__ == "__main__":
    main()
