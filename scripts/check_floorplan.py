#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# TARGETS
ROUTED_UTILISATION = 54.0          # percent, signoff's figure on the routed partition
UTILISATION_TOLERANCE = 1.0        # percentage points either side, for the growth estimate
GROWTH_AFTER_PLACEMENT = 0.07      # hold buffers, tree and repair, as a share of placed cell area, as routed
MACRO_KEEPOUT = 2.0                # um of row-free ring around every macro
CHANNEL_LIMIT = 12.0               # um between stacked engines
CLOCK_CORNER = 20.0                # um from the northwest corner for clk and rst_n
PARTITION_TOP_LAYER = "M6"
TOP_SIGNAL_LAYER = "M7"
POWER_LAYERS = ("M8", "M9")
TOP_CHAINS = 16
REPEATERS = ("BUF", "INV", "HB")   # cell name prefixes that a scan path may pass through
SPARE_FLOP = re.compile(r"spare_(g\d+|bank\d+)_flop_\d+")
ENGINE_CHAINS = 4
ENGINES = {"u_engine0": ("west", "south", "N"), "u_engine1": ("west", "north", "N"),
           "u_engine2": ("east", "north", "FN"), "u_engine3": ("east", "south", "FN")}
SOUTH_PORTS = ("llr_", "dec_", "s_axi_", "axi_rst_n", "axi_clk_out", "scan_", "test_mode")
NORTH_PORTS = ("clk", "rst_n")

failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# LEF
def read_lefs(paths):
    macros = {}
    layers = []
    for path in paths:
        macro = pin = layer = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                if re.fullmatch(r"M\d+", words[1]) and words[1] not in layers:
                    layers.append(words[1])
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin["name"]:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return macros, layers


# DEF
def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "blockages": [], "special_layers": set(),
              "net_layers": set(), "nets": {}}
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units, float(y) / units))
    for words in statements(text, "COMPONENTS"):
        if "PLACED" in words or "FIXED" in words or "FIRM" in words:
            at = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM"))
            design["components"][words[1]] = {"master": words[2], "x": float(words[at + 2]) / units,
                                              "y": float(words[at + 3]) / units, "orient": words[at + 5]}
        else:
            design["components"][words[1]] = {"master": words[2], "x": None, "y": None, "orient": None}
    for words in statements(text, "PINS"):
        pin = {"layer": None, "box": None, "at": None}
        if "POWER" in words or "GROUND" in words:
            continue
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
                pin["box"] = [float(words[index + position]) / units for position in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "FIRM"):
                pin["at"] = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        design["pins"][words[1]] = pin
    for words in statements(text, "BLOCKAGES"):
        if words[1] == "PLACEMENT":
            numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
            design["blockages"].append(tuple(numbers[:4]))
    for words in statements(text, "SPECIALNETS"):
        design["special_layers"].update(word for word in words if re.fullmatch(r"M\d+", word))
    for words in statements(text, "NETS"):
        design["net_layers"].update(word for word in words if re.fullmatch(r"M\d+", word))
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
    return design


def pin_box(pin):
    """A top pin's shape in die coordinates."""
    x, y, orient = pin["at"]
    left, bottom, right, top = pin["box"]
    if orient in ("S", "FS"):
        bottom, top = -top, -bottom
    if orient in ("S", "FN"):
        left, right = -right, -left
    return (x + left, y + bottom, x + right, y + top)


def placed_box(component, macro, box):
    """A LEF rectangle of a placed instance, in die coordinates."""
    width, height = macro["size"]
    left, bottom, right, top = box
    orient = component["orient"]
    if orient in ("FN", "S"):
        left, right = width - right, width - left
    if orient in ("FS", "S"):
        bottom, top = height - top, height - bottom
    if orient not in ("N", "FN", "FS", "S"):
        failures.append(f"{component['master']} is turned ({orient}); only flips are planned")
    return (component["x"] + left, component["y"] + bottom, component["x"] + right, component["y"] + top)


def outline(component, macro):
    return placed_box(component, macro, (0.0, 0.0, *macro["size"]))


def pin_side(component, macro):
    """Edge of the placed instance that holds all of its signal pins, or None."""
    box = outline(component, macro)
    sides = set()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, *rect in pin["shapes"]:
            left, bottom, right, top = placed_box(component, macro, rect)
            near = {"west": abs(left - box[0]), "east": abs(box[2] - right),
                    "south": abs(bottom - box[1]), "north": abs(box[3] - top)}
            sides.add(min(near, key=near.get))
    return sides.pop() if len(sides) == 1 else None


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def layer_index(layers, name):
    return layers.index(name) if name in layers else -1


def macros_of(design, macros):
    return {name: component for name, component in design["components"].items()
            if macros.get(component["master"], {}).get("class", "").startswith("BLOCK")}


def check_keepouts(design, macros, level):
    for name, component in macros_of(design, macros).items():
        box = outline(component, macros[component["master"]])
        ring = (box[0] - MACRO_KEEPOUT, box[1] - MACRO_KEEPOUT, box[2] + MACRO_KEEPOUT, box[3] + MACRO_KEEPOUT)
        crowded = [row for row in design["rows"] if overlaps((row[0], row[1], row[0] + row[2], row[1] + 0.27), ring)]
        check(not crowded, f"{level}: {len(crowded)} rows come within {MACRO_KEEPOUT} um of {name}")


def check_facing(design, macros, level, middle):
    for name, component in macros_of(design, macros).items():
        macro = macros[component["master"]]
        box = outline(component, macro)
        wanted = "east" if (box[0] + box[2]) / 2 < middle else "west"
        side = pin_side(component, macro)
        check(side == wanted, f"{level}: pins of {name} ({component['master']}, {component['orient']}) face {side}, "
                              f"not {wanted} towards the middle")


def trace_chain(design, start, ends):
    """Follows a scan path from a net through flops (SI to QN) and engines (scan_in to scan_out), across the
    buffers and inverters that repair puts on it; returns the last net and the scan inputs passed, in order."""
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    net = start
    passed = []
    while len(passed) < 1_000_000:
        found = None
        end = None
        frontier = [net]
        for depth in range(64):
            following = []
            for current in frontier:
                end = end or (current if current in ends else None)
                for instance, pin in design["nets"].get(current, []):
                    if instance == "PIN":
                        continue
                    if pin == "SI" or pin.startswith("scan_in["):
                        found = found or (instance, pin)
                    elif pin == "A" and design["components"].get(instance, {}).get("master", "").startswith(REPEATERS):
                        following.append(net_of.get((instance, "Y")))
            frontier = [item for item in following if item is not None]
            if found or not frontier:
                break
        if found is None:
            return end, passed
        instance, pin = found
        passed.append(found)
        if pin == "SI":
            net = net_of.get((instance, "QN"))
        else:
            net = net_of.get((instance, pin.replace("scan_in", "scan_out")))
        if net is None:
            return None, passed
    return None, passed


# LEVELS
def check_engine(path, macros, layers, settings):
    design = read_def(path)
    left, bottom, right, top = design["die"]
    core = (right - left - 2 * 1.08) * (top - bottom - 2 * 1.08)
    if design["rows"]:
        row_left = min(row[0] for row in design["rows"])
        row_bottom = min(row[1] for row in design["rows"])
        row_right = max(row[0] + row[2] for row in design["rows"])
        row_top = max(row[3] for row in design["rows"]) + 0.27
        core = (row_right - row_left) * (row_top - row_bottom)

    # Utilisation
    cells = taps = blocks = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if not check(macro is not None, f"engine: no LEF for {component['master']}"):
            continue
        area = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("BLOCK"):
            blocks += area
        elif "WELLTAP" in macro["class"]:
            taps += area
        else:
            cells += area
    # The placed figure must leave room for the growth still to come, and no more than that.
    placed = 100 * (cells + taps + blocks) / core
    growth = 100 * GROWTH_AFTER_PLACEMENT * cells / core
    low = ROUTED_UTILISATION - UTILISATION_TOLERANCE - growth
    high = ROUTED_UTILISATION + UTILISATION_TOLERANCE - growth
    notes.append(f"engine: placed utilisation {placed:.1f}%, bound {low:.1f}% to {high:.1f}% for "
                 f"{ROUTED_UTILISATION:.0f}% routed after {100 * GROWTH_AFTER_PLACEMENT:.0f}% cell growth "
                 f"(projected {placed + growth:.1f}%)")
    check(low <= placed <= high, f"engine: placed utilisation {placed:.1f}% is outside {low:.1f}% to {high:.1f}%")

    # Ports on the spine-facing edge
    for name, pin in design["pins"].items():
        if pin["at"] is None:
            failures.append(f"engine: port {name} is not placed")
            continue
        box = pin_box(pin)
        check(abs(box[2] - right) < 0.01, f"engine: port {name} is not on the east (spine) edge")
        check(layer_index(layers, pin["layer"]) <= layer_index(layers, PARTITION_TOP_LAYER),
              f"engine: port {name} is on {pin['layer']}, above {PARTITION_TOP_LAYER}")

    check_keepouts(design, macros, "engine")
    check_facing(design, macros, "engine", (left + right) / 2)
    posterior = [component for component in design["components"].values() if component["master"] == "fakeregfile_64x64"]
    check(len({component["x"] for component in posterior}) == 1 and posterior,
          "engine: the posterior macros do not form one column")

    # Layers
    check(settings["engine"].get("signal_layers", "").endswith(PARTITION_TOP_LAYER),
          f"engine: the flow routes signals on {settings['engine'].get('signal_layers')}, not up to {PARTITION_TOP_LAYER}")
    high = [layer for layer in design["special_layers"] | design["net_layers"]
            if layer_index(layers, layer) > layer_index(layers, PARTITION_TOP_LAYER)]
    check(not high, f"engine: wires on {sorted(high)} above {PARTITION_TOP_LAYER}")

    # Scan
    ports = [f"scan_in[{chain}]" for chain in range(ENGINE_CHAINS)] + [f"scan_out[{chain}]" for chain in range(ENGINE_CHAINS)]
    check(all(port in design["pins"] for port in ports), f"engine: scan ports for {ENGINE_CHAINS} chains are missing")
    check_chains(design, "engine", ENGINE_CHAINS)


def check_chains(design, level, count):
    ends = {}
    starts = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", pin)
            if instance == "PIN" and match:
                (starts if match.group(1) == "in" else ends)[net] = int(match.group(2))
    stitched = 0
    lengths = []
    rows = []
    for net, chain in sorted(starts.items(), key=lambda item: item[1]):
        end, passed = trace_chain(design, net, ends)
        if end is None:
            continue
        stitched += 1
        flops = [instance for instance, pin in passed if pin == "SI"]
        engines = [f"{instance} {pin}" for instance, pin in passed if pin != "SI"]
        lengths.append(len(flops))
        check(ends.get(end) == chain, f"{level}: chain {chain} ends on scan_out[{ends.get(end)}]")
        spares, wire = spare_segment(design, level, chain, [instance for instance, pin in passed])
        rows.append(f"{level:6s} {chain:5d} {len(flops):6d} {', '.join(engines) or '-':22s} {spares:6d} {wire:9.1f}")
    if stitched == 0:
        notes.append(f"{level}: scan chains are not stitched yet, so the count of {count} chains is pending")
    else:
        check(stitched == count, f"{level}: {stitched} of {count} scan chains run from scan_in to scan_out")
        notes.append(f"{level}: shortest chain {min(lengths)} flops, longest {max(lengths)} flops of its own")
        notes.append(f"{'Level':6s} {'Chain':>5s} {'Flops':>6s} {'Through':22s} {'Spares':>6s} {'Wire, um':>9s}")
        notes.extend(rows)


def spare_segment(design, level, chain, elements):
    """Checks that a chain's spare flops all stand at its end and that a spare closes it; returns their count and
    their wire, the Manhattan hops from the flop ahead of them to the last, in um."""
    spare = [SPARE_FLOP.fullmatch(name) is not None for name in elements]
    count = 0
    while count < len(elements) and spare[-1 - count]:
        count += 1
    check(count > 0, f"{level}: chain {chain} ends on {elements[-1] if elements else 'its scan_in'}, not on a spare flop")
    early = sum(spare[:len(elements) - count])
    breaks = [index for index in range(len(elements) - 1) if spare[index] and not spare[index + 1]]
    if breaks:
        failures.append(f"{level}: chain {chain} has {early} spare flops ahead of other scan elements, and "
                        f"{elements[breaks[0]]} is followed by {elements[breaks[0] + 1]}")

    start = len(elements) - count
    if start > 0 and design["components"][elements[start - 1]]["master"].startswith("SDF"):
        start -= 1
    points = [(design["components"][name]["x"], design["components"][name]["y"]) for name in elements[start:]]
    wire = sum(abs(x - previous_x) + abs(y - previous_y)
               for (previous_x, previous_y), (x, y) in zip(points, points[1:]))
    return count, wire


def check_top(path, macros, layers, settings):
    design = read_def(path)
    left, bottom, right, top = design["die"]
    middle = (left + right) / 2

    # Pins
    for name, pin in design["pins"].items():
        if pin["at"] is None:
            failures.append(f"top: port {name} is not placed")
            continue
        box = pin_box(pin)
        base = name.split("[")[0]
        check(layer_index(layers, pin["layer"]) <= layer_index(layers, TOP_SIGNAL_LAYER),
              f"top: port {name} is on {pin['layer']}, above {TOP_SIGNAL_LAYER}")
        if base in NORTH_PORTS:
            check(abs(box[3] - top) < 0.01 and box[0] - left <= CLOCK_CORNER,
                  f"top: port {name} is not on the north edge within {CLOCK_CORNER} um of the northwest corner")
        elif base.startswith(SOUTH_PORTS):
            check(abs(box[1] - bottom) < 0.01, f"top: port {name} is not on the south edge")
        elif name not in ("VDD", "VSS"):
            failures.append(f"top: port {name} has no planned edge")

    # Engines
    engines = {name: component for name, component in design["components"].items() if component["master"] == "ldpc_engine"}
    check(sorted(engines) == sorted(ENGINES), f"top: engines are {sorted(engines)}, not {sorted(ENGINES)}")
    boxes = {}
    for name, (column, row, orient) in ENGINES.items():
        component = engines.get(name)
        if component is None or component["x"] is None:
            failures.append(f"top: {name} is not placed")
            continue
        box = outline(component, macros["ldpc_engine"])
        boxes[name] = box
        found_column = "west" if (box[0] + box[2]) / 2 < middle else "east"
        check(found_column == column, f"top: {name} is in the {found_column} column, not the {column}")
        check(component["orient"] == orient, f"top: {name} is placed {component['orient']}, not {orient}")
        wanted = "east" if column == "west" else "west"
        check(pin_side(component, macros["ldpc_engine"]) == wanted, f"top: ports of {name} do not face the spine")
    if len(boxes) == 4:
        for lower, upper in (("u_engine0", "u_engine1"), ("u_engine3", "u_engine2")):
            check(boxes[lower][3] < boxes[upper][1], f"top: {upper} is not north of {lower}")
            channel = boxes[upper][1] - boxes[lower][3]
            notes.append(f"top: channel {lower}-{upper} is {channel:.2f} um")
            check(channel <= CHANNEL_LIMIT, f"top: channel between {lower} and {upper} is {channel:.2f} um")
            gap = (boxes[lower][0], boxes[lower][3], boxes[lower][2], boxes[upper][1])
            cells = [name for name, component in design["components"].items()
                     if component["x"] is not None and gap[0] <= component["x"] < gap[2] and gap[1] <= component["y"] < gap[3]]
            check(not cells, f"top: {len(cells)} cells stand in the channel between {lower} and {upper}")
        for first, second in (("u_engine0", "u_engine3"), ("u_engine1", "u_engine2")):
            check(abs(boxes[first][1] - boxes[second][1]) < 0.01, f"top: {first} and {second} are not mirrored pairs")
        spine = boxes["u_engine2"][0] - boxes["u_engine1"][2]
        notes.append(f"top: die {right - left:.2f} x {top - bottom:.2f} um, spine {spine:.2f} um")

    check_keepouts(design, macros, "top")
    check_facing(design, macros, "top", middle)

    # Layers
    check(settings["cluster"].get("signal_layers", "").endswith(TOP_SIGNAL_LAYER),
          f"top: the flow routes signals on {settings['cluster'].get('signal_layers')}, not up to {TOP_SIGNAL_LAYER}")
    check(all(layer in design["special_layers"] for layer in POWER_LAYERS), f"top: no power straps on {POWER_LAYERS}")
    high = [layer for layer in design["net_layers"] if layer_index(layers, layer) > layer_index(layers, TOP_SIGNAL_LAYER)]
    check(not high, f"top: signal wires on {sorted(high)}")

    # Scan
    ports = [f"scan_in[{chain}]" for chain in range(TOP_CHAINS)] + [f"scan_out[{chain}]" for chain in range(TOP_CHAINS)]
    check(all(port in design["pins"] for port in ports), f"top: scan ports for {TOP_CHAINS} chains are missing")
    engine_pins = macros["ldpc_engine"]["pins"]
    check(all(f"scan_{side}[{chain}]" in engine_pins for side in ("in", "out") for chain in range(ENGINE_CHAINS)),
          f"top: the engine view lacks scan ports for {ENGINE_CHAINS} chains")
    check_chains(design, "top", TOP_CHAINS)


def read_settings(path):
    values = {}
    for match in re.finditer(r"^set (\w+) (\S+)", Path(path).read_text(), re.M):
        values[match.group(1)] = match.group(2)
    return values


def main():
    global REPEATERS
    parser = argparse.ArgumentParser(description="Holds placed DEFs and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--engine", help="placed DEF of the partition")
    parser.add_argument("--top", help="placed DEF of the top")
    parser.add_argument("--engine-settings", default="flow/engine/settings.tcl")
    parser.add_argument("--cluster-settings", default="flow/cluster/settings.tcl")
    parser.add_argument("--repeaters", nargs="+", default=REPEATERS,
                        help="cell name prefixes that a scan path may pass through; a routed top needs CKINV too")
    arguments = parser.parse_args()
    REPEATERS = tuple(arguments.repeaters)

    macros, layers = read_lefs(arguments.lef)
    settings = {"engine": read_settings(arguments.engine_settings), "cluster": read_settings(arguments.cluster_settings)}
    if not (arguments.engine or arguments.top):
        parser.error("give --engine, --top or both")
    for level, path, checker in (("engine", arguments.engine, check_engine), ("top", arguments.top, check_top)):
        if path is None:
            continue
        if check(Path(path).is_file(), f"{level}: {path} does not exist"):
            checker(path, macros, layers, settings)

    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
