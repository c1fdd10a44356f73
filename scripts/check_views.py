#!/usr/bin/env python3
"""Corner order of a level's timing views.

Each corner's timing view is written in a session of its own, with only that corner's cells loaded. A view that
is written with several corners loaded can take the slow corner's delays into the fast view, which then hides hold
misses at the level above. This check reads the fast, typical and slow views and requires, for every delay arc of
every output pin (clock to output and port to port), for the clock's insertion (the shortest and longest clock tree
path) and for the minimum period, that the smallest value of its table grows strictly from the fast to the typical
to the slow view, for rise and fall. Setup and hold constraints at the inputs are not judged: they take the clock's
insertion off the register's own constraint and follow no such order. A view that is missing, unreadable or has no delay arc
fails, as does an arc that one view has and another lacks.

    check_views.py --fast X_FF.lib --typical X_TT.lib --slow X_SS.lib [--report FILE]
"""
import argparse
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "min_clock_tree_path", "max_clock_tree_path", "minimum_period")


def blocks(text, start, end):
    """(head, body) of each group between start and end, one level down."""
    out = []
    i = start
    while True:
        m = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{').search(text, i, end)
        if not m:
            return out
        depth = 1
        j = m.end()
        while depth and j < end:
            c = text[j]
            if c == '{':
                depth += 1
            elif c == '}':
                depth -= 1
            j += 1
        if depth:
            raise ValueError(f"unbalanced group {m.group(1)}({m.group(2)})")
        out.append((m.group(1), m.group(2).strip().strip('"'), m.start(), m.end(), j - 1))
        i = j


def arcs(path):
    """{(pin, related pin, timing type, table): smallest value} for the view's judged arcs."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    result = {}
    cells = [b for b in blocks(text, 0, len(text)) if b[0] == "library"]
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(cells)}")
    for kind, name, _, body_start, body_end in blocks(text, cells[0][3], cells[0][4]):
        if kind != "cell":
            continue
        pins = []
        for pkind, pin, _, pstart, pend in blocks(text, body_start, body_end):
            if pkind == "pin":
                pins.append((pin, pstart, pend))
            elif pkind == "bus":
                pins.extend((bit, bstart, bend) for bkind, bit, _, bstart, bend in blocks(text, pstart, pend)
                            if bkind == "pin")
        for pin, pstart, pend in pins:
            for tkind, _, _, tstart, tend in blocks(text, pstart, pend):
                if tkind != "timing":
                    continue
                body = text[tstart:tend]
                related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
                ttype = re.search(r'timing_type\s*:\s*(\w+)\s*;', body)
                ttype = ttype.group(1) if ttype else "combinational"
                if ttype not in DELAY_TYPES:
                    continue
                for table, _, _, vstart, vend in blocks(text, tstart, tend):
                    if table not in DELAY_TABLES:
                        continue
                    values = re.search(r'values\s*\((.*?)\)\s*;', text[vstart:vend], re.S)
                    if not values:
                        raise ValueError(f"{path}: {pin} {table} has no values")
                    numbers = [float(v) for v in re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', values.group(1))]
                    if not numbers:
                        raise ValueError(f"{path}: {pin} {table} has no numbers")
                    result[(pin, related.group(1).strip() if related else "-", ttype, table)] = min(numbers)
    if not result:
        raise ValueError(f"{path}: no judged arc")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    lines = []
    try:
        views = {corner: arcs(path) for corner, path in
                 (("fast", args.fast), ("typical", args.typical), ("slow", args.slow))}
    except ValueError as error:
        print(f"FAIL views: {error}")
        return 1
    keys = set(views["fast"]) | set(views["typical"]) | set(views["slow"])
    bad = []
    ratios = []
    for key in sorted(keys):
        values = [views[c].get(key) for c in ("fast", "typical", "slow")]
        if None in values:
            bad.append(f"{' '.join(key)}: missing in the "
                       + ", ".join(c for c, v in zip(("fast", "typical", "slow"), values) if v is None) + " view")
            continue
        fast, typical, slow = values
        if not fast < typical < slow:
            bad.append(f"{' '.join(key)}: fast {fast:.2f}, typical {typical:.2f}, slow {slow:.2f} ps")
        elif slow > 0:
            ratios.append((fast / slow, key, fast, slow))
    lines.append(f"Views: {args.fast}, {args.typical}, {args.slow}")
    lines.append(f"Judged arcs: {len(keys)}; out of corner order: {len(bad)}")
    if ratios:
        ratio, key, fast, slow = max(ratios)
        lines.append(f"Highest fast-to-slow ratio: {ratio:.3f} ({' '.join(key)}: {fast:.2f} against {slow:.2f} ps)")
        ratio, key, fast, slow = min(ratios)
        lines.append(f"Lowest fast-to-slow ratio: {ratio:.3f} ({' '.join(key)}: {fast:.2f} against {slow:.2f} ps)")
    lines.extend("  " + b for b in bad[:20])
    if len(bad) > 20:
        lines.append(f"  and {len(bad) - 20} more")
    lines.append("PASS views: every judged arc grows from the fast to the slow view" if not bad
                 else "FAIL views: arcs out of corner order")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
