#!/usr/bin/env python3
"""Finds the cheapest path in voltage from a node of a sign-off IR run to a feed point, and where its drop lies."""
import argparse
import collections
import csv
import math
import heapq
import re
import sys

# Straps and pins of the top's grid, um wide, by layer. The partition's M6 pins are as wide as the top's M6 straps.
WIDTHS = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.12, "M6": 0.288, "M7": 0.544, "M8": 2.0,
          "M9": 2.0}


def layer_ohms(script):
    # The run's own script states the sheet resistance of each layer and the resistance of each cut.
    text = open(script).read()
    found = re.search(r"set ::so::ohms \[list (.*?)\]", text)
    if not found:
        sys.exit(f"{script}: no layer resistances")
    items = re.findall(r'"([^"]*)"', found.group(1))
    return {items[index]: float(items[index + 1]) for index in range(0, len(items), 2)}


def via_cuts(def_file):
    # Cuts of each via array of the supply nets, by layer pair and location.
    text = open(def_file).read()
    rowcol = {name: int(rows) * int(columns)
              for name, rows, columns in re.findall(r"- (\S+) \+ VIARULE .*?\+ ROWCOL (\d+) (\d+)", text)}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cuts = {}
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for layer, x, y, name in re.findall(r"(M\d) \d+ \+ SHAPE \w+ \( (\d+) (\d+) \) (via\S+)", special):
        if name in rowcol:
            cuts[(round(int(x) / units, 3), round(int(y) / units, 3))] = rowcol[name]
    return cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the ir folder of a sign-off run")
    parser.add_argument("--net", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--node", nargs=3, required=True, metavar=("LAYER", "X", "Y"),
                        help="the path starts at the node on LAYER nearest to X, Y (um)")
    parser.add_argument("--bumps", required=True, help="TOML file with the run's feed points")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    ohms = layer_ohms(f"{args.folder}/{args.net}.tcl")
    cuts = via_cuts(args.def_file)
    edges = collections.defaultdict(list)
    with open(f"{args.folder}/{args.net}.current.csv") as file:
        rows = csv.reader(file)
        next(rows)
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            first = (layer0, round(float(x0), 3), round(float(y0), 3))
            second = (layer1, round(float(x1), 3), round(float(y1), 3))
            edges[first].append((second, float(current)))
            edges[second].append((first, float(current)))

    x, y = float(args.node[1]), float(args.node[2])
    start = min((node for node in edges if node[0] == args.node[0]), key=lambda node: math.hypot(node[1] - x, node[2] - y))
    feeds = set()
    text = open(args.bumps).read()
    found = re.search(rf"sources\.{args.net} = \[(.*?)\]\n", text)
    if not found:
        sys.exit(f"{args.bumps}: no feed points of {args.net}")
    for layer, fx, fy in re.findall(r'\["(\w+)", ([\d.]+), ([\d.]+)\]', found.group(1)):
        feeds.add((layer, round(float(fx), 3), round(float(fy), 3)))
    drawn = sum(current for _, current in edges[start])
    print(f"{args.net}: start at {start[0]} ({start[1]}, {start[2]}), {len(edges[start])} branches, "
          f"{drawn * 1e3:.2f} mA through them")

    # The drop of each element is its current times its resistance. The cheapest sum from the node to a feed point is
    # the drop along a path on which the voltage only rises, which is the node's drop if the resistances are right.
    def element(node, other, current):
        if other[0] == node[0]:
            length = math.hypot(other[1] - node[1], other[2] - node[2])
            return node[0], ohms[node[0]] * length / WIDTHS[node[0]]
        low = min(int(node[0][1:]), int(other[0][1:]))
        return f"V{low}", ohms[f"V{low}"] / cuts.get((node[1], node[2]), 1)

    best = {start: 0.0}
    previous = {}
    queue = [(0.0, start)]
    reached = None
    while queue:
        cost, node = heapq.heappop(queue)
        if cost > best.get(node, math.inf):
            continue
        if reached is None and node in feeds:
            reached = node
        for other, current in edges[node]:
            kind, resistance = element(node, other, current)
            step = cost + current * resistance
            if step < best.get(other, math.inf):
                best[other] = step
                previous[other] = (node, kind, current, resistance)
                heapq.heappush(queue, (step, other))
    if reached is None:
        sys.exit("no feed point reached")
    path = []
    node = reached
    while node != start:
        before, kind, current, resistance = previous[node]
        path.append((kind, before, current, resistance))
        node = before
    total, by_layer, steps = 0.0, collections.Counter(), []
    for kind, node, current, resistance in path:
        drop = current * resistance
        total += drop
        by_layer[kind] += drop
        steps.append((kind, node, current, resistance, drop, total, math.hypot(node[1] - start[1], node[2] - start[2])))
    path = steps
    print(f"{'step':<6}{'element':<9}{'to':<30}{'mA':>8}{'ohm':>9}{'mV':>8}{'sum mV':>9}{'um':>8}")
    for index, (kind, other, current, resistance, drop, running, distance) in enumerate(path[:12]):
        place = f"{other[0]} ({other[1]}, {other[2]})"
        print(f"{index + 1:<6}{kind:<9}{place:<30}{current * 1e3:>8.3f}{resistance:>9.4f}{drop * 1e3:>8.3f}"
              f"{running * 1e3:>9.3f}{distance:>8.1f}")
    print(f"path: {len(path)} elements from {reached}, {total * 1e3:.2f} mV in all")
    for kind, drop in sorted(by_layer.items(), key=lambda item: -item[1]):
        print(f"  {kind:<4}{drop * 1e3:8.2f} mV")

    within = sum(step[4] for step in path if step[6] <= 20.0)
    print(f"within 20 um of the start: {within * 1e3:.2f} mV of {total * 1e3:.2f} mV")
    print("branches at the start:")
    for other, current in sorted(edges[start], key=lambda item: -item[1]):
        kind, resistance = element(start, other, current)
        print(f"  {kind:<4}to {other[0]} ({other[1]}, {other[2]}): {current * 1e3:.3f} mA, {resistance:.3f} ohm, "
              f"{current * resistance * 1e3:.3f} mV")

if __name__ == "__main__":
    main()
