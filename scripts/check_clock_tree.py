#!/usr/bin/env python3
import argparse
import csv
import os
import sys

parser = argparse.ArgumentParser(description="Clock insertion delay and skew across both levels, from flat timing.")
parser.add_argument("scenes", nargs="+", help="flat timing folders, one for each mode and corner")
parser.add_argument("--max-insertion", type=float, default=600.0, help="ps from the clock pin to any flop")
parser.add_argument("--max-skew", type=float, default=100.0, help="ps between any two flops")
arguments = parser.parse_args()

failed = False
for folder in arguments.scenes:
    with open(os.path.join(folder, "summary.csv")) as file:
        summary = next(csv.DictReader(file))
    with open(os.path.join(folder, "clock_pins.csv")) as file:
        pins = list(csv.DictReader(file))
    for pin in pins:
        pin["early"] = float(pin["early"])
        pin["late"] = float(pin["late"])
    scene = f"{summary['mode']}, {summary['corner']}"

    # INSERTION DELAY
    # The late arrival counts, with the constraints' derate. The divider's register is a flop like any other here.
    flops = [pin for pin in pins if pin["kind"] != "macro"]
    if not flops:
        print(f"Clock tree ({scene}): no clocked flop found")
        failed = True
        continue
    latest = max(flops, key=lambda pin: pin["late"])
    insertion = latest["late"]

    # SKEW
    # Early and late arrivals are compared among themselves, so the derate does not count as skew. A register that
    # makes a generated clock sits on its own early tap, and its clock's flops are counted instead.
    sinks = [pin for pin in pins if pin["kind"] == "flop"]
    spreads = []
    for side in ("early", "late"):
        first = min(sinks, key=lambda pin: pin[side])
        last = max(sinks, key=lambda pin: pin[side])
        spreads.append((last[side] - first[side], side, first, last))
    skew, side, first, last = max(spreads, key=lambda spread: spread[0])

    over = []
    if insertion > arguments.max_insertion:
        over.append(f"insertion over {arguments.max_insertion:.0f} ps")
    if skew > arguments.max_skew:
        over.append(f"skew over {arguments.max_skew:.0f} ps")
    failed = failed or bool(over)
    print(f"Clock tree ({scene}): insertion {insertion:.1f} ps, skew {skew:.1f} ps over {len(sinks)} flops"
          + (f": {', '.join(over)}" if over else ""))
    print(f"  latest   {latest['late']:7.1f}  {latest['pin']}")
    print(f"  skew ({side}) from {first[side]:.1f}  {first['pin']}")
    print(f"           to {last[side]:.1f}  {last['pin']}")
    levels = {}
    for pin in sinks:
        levels.setdefault(pin["level"], []).append(pin["late"])
    for level, arrivals in sorted(levels.items()):
        print(f"  {level:10s} {len(arrivals):6d} flops, late arrival {min(arrivals):.1f} to {max(arrivals):.1f} ps")

    # STATIONS
    # The plan keeps each link station within 20 ps of the port registers that it talks to. This is reported, not
    # judged: the limits bind the port budgets and the skew over all flops.
    def mean_late(prefix):
        arrivals = [pin["late"] for pin in sinks if pin["pin"].startswith(prefix)]
        return sum(arrivals) / len(arrivals) if arrivals else None

    for station in range(5):
        station_mean = mean_late(f"u_link_station{station}.")
        sides = [(f"u_engine{station - 1} outputs", mean_late(f"u_engine{station - 1}/u_output.hout_")),
                 (f"u_engine{station} inputs", mean_late(f"u_engine{station}/link_data"))]
        offsets = [f"{station_mean - mean:+.1f} ps against {name}" for name, mean in sides
                   if mean is not None and station_mean is not None]
        if offsets:
            print(f"  station {station}: {', '.join(offsets)}")

sys.exit(1 if failed else 0)
