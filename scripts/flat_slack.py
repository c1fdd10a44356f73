#!/usr/bin/env python3
import argparse
import csv
import os
import sys

parser = argparse.ArgumentParser(description="Verdict on the flat timing of both levels.")
parser.add_argument("scenes", nargs="+", help="flat timing folders, one for each mode and corner")
parser.add_argument("--setup-corners", nargs="+", default=["SS"], help="corners where setup is judged")
parser.add_argument("--least-slack", type=float, default=0.0, help="ps that every judged slack must reach")
arguments = parser.parse_args()

failed = False
print("mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  boundary setup  boundary hold")
for folder in arguments.scenes:
    with open(os.path.join(folder, "summary.csv")) as file:
        row = next(csv.DictReader(file))
    figures = {key: float(value) for key, value in row.items() if key not in ("mode", "corner")}
    judged = ["hold_wns"]
    if row["corner"] in arguments.setup_corners:
        judged.append("setup_wns")
    short = [key for key in judged if figures[key] < arguments.least_slack]
    failed = failed or bool(short)
    print(f"{row['mode']:6s} {row['corner']:6s} {figures['setup_wns']:10.1f} {figures['setup_tns']:10.1f}"
          f" {figures['hold_wns']:9.1f} {figures['hold_tns']:9.1f} {figures['boundary_setup_wns']:15.1f}"
          f" {figures['boundary_hold_wns']:14.1f}" + "".join(f"  {key} under {arguments.least_slack:g}" for key in short))

sys.exit(1 if failed else 0)
