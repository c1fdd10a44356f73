#!/usr/bin/env python3
import argparse
import collections
import glob
import hashlib
import json
import multiprocessing
import math
import os
import re
import sys

import klayout.db

BOUNDARY_LAYER = 235  # the die outline, in every window
LEAD = 1.2  # least ratio of the best window's area to the next one's
JOBS = 4
WINDOW_UM = 10.0
SAMPLE_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def die_area(def_path):
    units = None
    with open(def_path) as file:
        for line in file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                return x1, y1, x2, y2
    raise Unreadable(f"{def_path}: no DIEAREA rectangle")


# The sample is a grid of equal windows, about 10 um a side, over the die.
def window_grid(die, windows):
    x1, y1, x2, y2 = die
    columns = math.ceil((x2 - x1) / WINDOW_UM - 1e-9)
    rows = math.ceil((y2 - y1) / WINDOW_UM - 1e-9)
    if columns * rows != windows:
        raise Unreadable(f"the die gives {columns} x {rows} windows, the run names {windows}")
    return columns, rows, (x2 - x1) / columns, (y2 - y1) / rows


# A window's GDS holds every shape and cell that touches it, whole, so some lie far into the neighbouring windows.
# The window is the grid cell that holds the largest area of the shapes' boxes, and it must hold clearly more than
# any other.
def locate(path, die, grid):
    columns, rows, width, height = grid
    layout = klayout.db.Layout()
    layout.read(path)
    top = layout.top_cell()
    area = collections.Counter()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer == BOUNDARY_LAYER:
            continue
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            left, bottom = box.left * layout.dbu - die[0], box.bottom * layout.dbu - die[1]
            right, top_edge = box.right * layout.dbu - die[0], box.top * layout.dbu - die[1]
            for column in range(max(int(left // width), 0), min(int(right // width), columns - 1) + 1):
                overlap_x = min(right, (column + 1) * width) - max(left, column * width)
                if overlap_x <= 0:
                    continue
                for row in range(max(int(bottom // height), 0), min(int(top_edge // height), rows - 1) + 1):
                    overlap_y = min(top_edge, (row + 1) * height) - max(bottom, row * height)
                    if overlap_y > 0:
                        area[(column, row)] += overlap_x * overlap_y
            shapes.next()
    if not area:
        raise Unreadable(f"{path}: no shapes to place the window by")
    ranked = area.most_common(2)
    cell, best = ranked[0]
    second = ranked[1][1] if len(ranked) > 1 else 0.0
    if best < LEAD * second:
        raise Unreadable(f"{path}: no clear window (column {cell[0]}, row {cell[1]} holds {best:.0f} um2, "
                         f"the next {second:.0f} um2)")
    return path, cell


def read_markers(path):
    markers = set()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise Unreadable(f"{path}:{number}: not a marker line")
            markers.add((fields[0], *(float(value) for value in fields[1:])))
    return markers


def read_run(folder, die, gds_hash):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise Unreadable(f"{folder}: no report.json")
    with open(report_path) as file:
        report = json.load(file)
    check = report.get("checks", {}).get("drc")
    if not check or check.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{folder}: the drc check did not run to a verdict")
    hashes = [value for key, value in report.get("inputs", {}).items() if key.endswith(".gds")]
    if gds_hash not in hashes:
        raise Unreadable(f"{folder}: the run checked another GDS")
    notes = [SAMPLE_NOTE.search(note) for note in check.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        raise Unreadable(f"{folder}: report.json does not say how many windows the deck ran on")
    sampled, windows = (int(value) for value in notes[0].groups())

    grid = window_grid(die, windows)
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if len(paths) != sampled:
        raise Unreadable(f"{folder}: {len(paths)} window layouts in drc/, the report names {sampled}")
    cells = {}
    with multiprocessing.Pool(JOBS) as pool:
        located = pool.starmap(locate, [(path, die, grid) for path in sorted(paths)])
    for path, cell in located:
        if cell in cells:
            raise Unreadable(f"{path} and {cells[cell]} both place at column {cell[0]}, row {cell[1]}")
        cells[cell] = path

    violations = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(violations):
        raise Unreadable(f"{folder}: no drc/violations.txt")
    figures = check.get("figures", {})
    return {
        "folder": folder,
        "status": check["status"],
        "seconds": check.get("seconds"),
        "grid": grid,
        "windows": windows,
        "cells": set(cells),
        "judged_figure": figures.get("drc_violations", {}).get("value"),
        "stock_figure": figures.get("drc_stock_markers", {}).get("value"),
        "failed": [item for item in check.get("items", []) if item.get("status") == "fail"],
        "markers": read_markers(violations),
    }


def main():
    parser = argparse.ArgumentParser(description="Share of the die that several DRC samples checked together.")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs on the same layout")
    parser.add_argument("--gds", required=True, help="the layout that every run must have checked")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the die area")
    parser.add_argument("--out", required=True, help="text file of the result")
    arguments = parser.parse_args()

    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    try:
        die = die_area(arguments.def_path)
        gds_hash = sha256(arguments.gds)
        runs = [read_run(folder, die, gds_hash) for folder in arguments.runs]
    except (Unreadable, OSError, ValueError) as error:
        sys.exit(f"DRC coverage: {error}")
    columns, rows, width, height = runs[0]["grid"]
    windows = runs[0]["windows"]

    # UNION OF THE SAMPLES
    checked = set()
    lines = [
        f"DRC coverage of {arguments.gds} (sha256 {gds_hash[:16]})",
        f"Grid: {windows} windows, {columns} x {rows} of {width:.2f} x {height:.2f} um",
        "",
        f"{'Run':32s} {'Status':6s} {'Windows':>7s} {'New':>5s} {'Judged':>7s} {'Stock':>7s} {'Seconds':>8s}",
    ]
    for run in runs:
        new = run["cells"] - checked
        checked |= run["cells"]
        lines.append(f"{run['folder']:32s} {run['status']:6s} {len(run['cells']):7d} {len(new):5d}"
                     f" {run['judged_figure']!s:>7s} {run['stock_figure']!s:>7s} {run['seconds']!s:>8s}")
    share = 100.0 * len(checked) / windows
    lines += ["", f"Checked: {len(checked)} of {windows} windows ({share:.1f}%) in {len(runs)} runs"]

    # MARKERS
    # A rule is judged when a run failed on it; markers of the other rules are the stock blocks' too.
    judged_rules = {item["name"][len("rule/"):] for run in runs for item in run["failed"]
                    if item["name"].startswith("rule/")}
    markers = set().union(*(run["markers"] for run in runs))
    judged = sorted(marker for marker in markers if marker[0] in judged_rules)
    stock = collections.Counter(marker[0] for marker in markers if marker[0] not in judged_rules)
    other = sorted({(item["name"], item["text"]) for run in runs for item in run["failed"]
                    if not item["name"].startswith("rule/")})
    lines += ["", f"Judged markers in the union: {len(judged)}"]
    for rule, x1, y1, x2, y2 in judged[:50]:
        lines.append(f"  {rule} ({x1:.3f}, {y1:.3f}) ({x2:.3f}, {y2:.3f})")
    if len(judged) > 50:
        lines.append(f"  and {len(judged) - 50} more")
    for name, text in other:
        lines.append(f"Failed item {name}: {text}")
    lines.append(f"Stock markers in the union, not judged: {sum(stock.values())}")
    for rule, count in sorted(stock.items()):
        lines.append(f"  {rule} {count}")

    # MAP
    lines += ["", "Windows checked (#) and not (.), north at the top:"]
    for row in reversed(range(rows)):
        lines.append("  " + "".join("#" if (column, row) in checked else "." for column in range(columns)))

    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"DRC coverage: {len(checked)} of {windows} windows ({share:.1f}%) in {len(runs)} runs,"
          f" {len(judged)} judged markers, {len(other)} other failed items; {arguments.out}")
    return 1 if judged or other or any(run["status"] != "pass" for run in runs) else 0


if __name__ == "__main__":
    sys.exit(main())
