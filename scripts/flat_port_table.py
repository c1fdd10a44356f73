#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import sys
import textwrap
import tomllib

GROUPS = [
    ("hin_*", ("hin_",), "input"),
    ("hout_*", ("hout_",), "output"),
    ("cfg_* in", ("cfg_",), "input"),
    ("cfg_* out", ("cfg_",), "output"),
    ("rst_n", ("rst_n",), "input"),
    ("scan in", ("scan_en", "test_mode", "scan_in"), "input"),
    ("scan_out", ("scan_out",), "output"),
]


def merge(first, second):
    merged = dict(first)
    for key, value in second.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = merge(merged[key], value)
        elif isinstance(value, list) and isinstance(merged.get(key), list):
            merged[key] = merged[key] + value
        else:
            merged[key] = value
    return merged


def load_config(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        config = merge(load_config(name), config)
    return config


def in_mode(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def names_match(entry, port):
    patterns = entry.get("name", "*")
    if isinstance(patterns, str):
        patterns = [patterns]
    base = port.split("[")[0]
    return any(fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


def budget(config, port, direction, mode):
    """Largest delay and least delay, in ps, that the partition's constraints leave to the outside."""
    key = "input_ns" if direction == "input" else "output_ns"
    entries = [entry for entry in config["timing"]["port"]
               if key in entry and in_mode(entry, mode) and names_match(entry, port)]
    if not entries:
        return None, None
    return (1000 * max(entry[key][1] for entry in entries), 1000 * min(entry[key][0] for entry in entries))


def clock(config, mode):
    for entry in config["timing"]["clock"]:
        if in_mode(entry, mode):
            hold, setup = entry["uncertainty_ns"]
            return 1000 * entry["period_ns"], 1000 * setup, 1000 * hold
    sys.exit(f"no clock entry for mode {mode}")


def group_of(port, direction):
    for name, prefixes, side in GROUPS:
        if side == direction and port.startswith(prefixes):
            return name
    return None


def read_scene(folder):
    with open(os.path.join(folder, "summary.csv")) as file:
        summary = next(csv.DictReader(file))
    with open(os.path.join(folder, "ports.csv")) as file:
        ports = list(csv.DictReader(file))
    return summary["mode"], summary["corner"], ports


def split(row, check, period, setup_uncertainty, hold_uncertainty):
    """Flat slack and the parts of the cycle taken outside and inside the partition, in ps."""
    slack = row[f"{check}_slack"]
    if slack == "":
        return None
    slack = float(slack)
    boundary = float(row[f"{check}_arrival"]) - float(row["mean_clock"])
    if check == "setup":
        rest = period - setup_uncertainty - slack - boundary
    else:
        rest = slack + hold_uncertainty - boundary
    if row["direction"] == "input":
        return slack, boundary, rest
    return slack, rest, boundary


def measure(config, scenes, check):
    """{(instance, port): (slack, outside, inside, margin, scene, group, budget, least slack)}.

    The parts are those of the scene where the port is furthest over its budget, and the least slack is the worst of
    every scene."""
    worst = {}
    for mode, corner, ports in scenes:
        period, setup_uncertainty, hold_uncertainty = clock(config, mode)
        for row in ports:
            group = group_of(row["port"], row["direction"])
            parts = split(row, check, period, setup_uncertainty, hold_uncertainty)
            if group is None or parts is None:
                continue
            slack, outside, inside = parts
            largest, least = budget(config, row["port"], row["direction"], mode)
            if largest is None:
                continue
            margin = largest - outside if check == "setup" else outside - least
            limit = largest if check == "setup" else least
            key = (row["instance"], row["port"])
            least = min(slack, worst[key][7]) if key in worst else slack
            if key not in worst or margin < worst[key][3]:
                worst[key] = (slack, outside, inside, margin, f"{mode} {corner}", group, limit, least)
            else:
                worst[key] = worst[key][:7] + (least,)
    return worst


def summarize(worst):
    """One row for each instance and group: the worst slack, and the port that is furthest over its budget."""
    rows = {}
    for (instance, port), (slack, outside, inside, margin, scene, group, limit, least) in worst.items():
        row = rows.setdefault((instance, group), {
            "instance": instance, "group": group, "ports": 0, "slack": least, "over": 0,
            "port": port, "outside": outside, "inside": inside, "budget": limit, "margin": margin, "scene": scene})
        row["ports"] += 1
        row["slack"] = min(row["slack"], least)
        row["over"] += margin < 0
        if margin < row["margin"]:
            row.update(port=port, outside=outside, inside=inside, budget=limit, margin=margin, scene=scene)
    order = {name: index for index, (name, _, _) in enumerate(GROUPS)}
    return sorted(rows.values(), key=lambda row: (row["instance"], order[row["group"]]))


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Flat slack at every partition port against its budget.")
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--setup", nargs="+", required=True, help="flat timing folders judged for setup")
    parser.add_argument("--hold", nargs="+", required=True, help="flat timing folders judged for hold")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    parser.add_argument("--csv", required=True, help="the same rows as CSV")
    parser.add_argument("--ports", required=True, help="CSV with one row for each port")
    parser.add_argument("--before", help="CSV of an earlier run, shown beside this one")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps a port may miss its budget by")
    arguments = parser.parse_args()

    config = load_config(arguments.config)
    checks = {
        "setup": measure(config, [read_scene(folder) for folder in arguments.setup], "setup"),
        "hold": measure(config, [read_scene(folder) for folder in arguments.hold], "hold"),
    }
    before = {}
    if arguments.before:
        with open(arguments.before) as file:
            before = {(row["check"], row["instance"], row["group"]): row["margin"] for row in csv.DictReader(file)}

    # ONE ROW A PORT
    with open(arguments.ports, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["check", "instance", "port", "group", "scene", "slack", "outside", "inside", "budget", "margin"])
        for check, worst in checks.items():
            for (instance, port), (slack, outside, inside, margin, scene, group, limit, _) in sorted(worst.items()):
                writer.writerow([check, instance, port, group, scene] +
                                [f"{value:.1f}" for value in (slack, outside, inside, limit, margin)])

    # ONE ROW A GROUP
    summaries = {check: summarize(worst) for check, worst in checks.items()}
    with open(arguments.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["check", "instance", "group", "ports", "slack", "port", "scene", "outside", "inside",
                         "budget", "margin", "over"])
        for check, rows in summaries.items():
            for row in rows:
                writer.writerow([check, row["instance"], row["group"], row["ports"], f"{row['slack']:.1f}", row["port"],
                                 row["scene"], f"{row['outside']:.1f}", f"{row['inside']:.1f}",
                                 f"{row['budget']:.0f}", f"{row['margin']:.1f}", row["over"]])

    # DOCUMENT
    setup_scenes = ", ".join(f"{mode} {corner}" for mode, corner, _ in map(read_scene, arguments.setup))
    hold_scenes = ", ".join(f"{mode} {corner}" for mode, corner, _ in map(read_scene, arguments.hold))
    paragraphs = [
        "Each row covers one port group of one engine instance, timed flat with both levels' routed netlists and "
        "extracted parasitics. The outside part of a path is what the top takes and the inside part what the "
        "partition takes, both counted from the instance's mean clock arrival at its registers. For setup they add "
        "up to the period less the slack and the uncertainty, and for hold to the slack plus the uncertainty. The "
        "budget bounds the outside part (at most the budget for setup, at least it for hold), and the margin is "
        "what is left of it.",
        "Each group names the port that is furthest over its budget, with that port's parts and scene. The slack "
        "is the worst of the group over every scene, Ports counts the ports that have a timed path (constant and "
        "unread bits have none), and Over counts those that miss their budget.",
        f"Setup is timed at {setup_scenes} and hold at {hold_scenes}. The requirement allows no port to miss its "
        f"budget by more than {arguments.tolerance:.0f} ps after the rebudget. Figures are in ps.",
    ]
    if before:
        paragraphs.append("Before gives the group's margin in the run before the one rebudget, against the budget of "
                          "that run (0 to 250 ps at every port).")
    lines = [
        ".. Generated by scripts/flat_port_table.py from the flat timing runs (make port-table). Do not edit.",
        "",
        "Flat slack at the partition ports",
        "=================================",
    ]
    for paragraph in paragraphs:
        lines += [""] + textwrap.wrap(paragraph, 100)
    for check, title in (("setup", "Setup"), ("hold", "Hold")):
        header = ["Instance", "Group", "Ports", "Slack", "Worst port", "Outside", "Inside", "Budget", "Margin"]
        if check == "hold":
            header.insert(5, "Scene")
        if before:
            header.append("Before")
        header.append("Over")
        rows = []
        for row in summaries[check]:
            cells = [row["instance"], row["group"], row["ports"], f"{row['slack']:.1f}", row["port"],
                     f"{row['outside']:.1f}", f"{row['inside']:.1f}", f"{row['budget']:.0f}", f"{row['margin']:.1f}"]
            if check == "hold":
                cells.insert(5, row["scene"])
            if before:
                cells.append(before.get((check, row["instance"], row["group"]), "-"))
            cells.append(row["over"])
            rows.append(cells)
        lines += ["", title, "-" * len(title), ""] + rst_table(header, rows)
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    # VERDICT
    missed = [(check, key, values[3]) for check, worst in checks.items() for key, values in worst.items()
              if values[3] < -arguments.tolerance]
    ports = sum(len(worst) for worst in checks.values())
    print(f"Port table: {ports} port checks, {len(missed)} over budget by more than {arguments.tolerance:.0f} ps")
    for check, (instance, port), margin in sorted(missed, key=lambda item: item[2])[:10]:
        print(f"  {check} {instance}/{port}: {-margin:.1f} ps over")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
