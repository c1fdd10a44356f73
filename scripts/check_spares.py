#!/usr/bin/env python3

import argparse
import csv
import gzip
import re
import sys
from pathlib import Path

import numpy as np
from scipy.spatial import cKDTree

# GROUP CONTENTS
GATE_CELLS = {"nand2": "NAND2x1_ASAP7_75t_R", "nor2": "NOR2x1_ASAP7_75t_R", "inv": "INVx1_ASAP7_75t_R",
              "buf": "BUFx2_ASAP7_75t_R", "aoi22": "AOI22x1_ASAP7_75t_R", "oai22": "OAI22x1_ASAP7_75t_R",
              "ao21": "AO21x1_ASAP7_75t_R", "xor2": "XOR2x1_ASAP7_75t_R", "tie": "TIELOx1_ASAP7_75t_R"}
GRID_COUNTS = {"nand2": 2, "nor2": 2, "inv": 2, "buf": 1, "aoi22": 1, "oai22": 1, "ao21": 1, "xor2": 1, "flop": 2,
               "tie": 1}
BANK_COUNTS = {"nand2": 2, "nor2": 2, "inv": 2, "buf": 1, "aoi22": 2, "oai22": 2, "ao21": 2, "xor2": 2, "flop": 8,
               "tie": 1}
TYPES = tuple(GRID_COUNTS)
SPARE_NAME = re.compile(rf"spare_(g\d{{2,3}}|bank\d+)_({'|'.join(TYPES)})_(\d+)")
# Repair may resize a spare flop, so any drive and threshold of the scan flop counts.
FLOP_CELL = re.compile(r"SDFH\w*_ASAP7_75t_\w+")
TIE_OUTPUT = "L"

# TRACING
# Repair puts inverter pairs on the scan enable as well as buffers, so a path passes with an even count of inverters.
CLOCK_REPEATERS = ("BUF", "CLKBUF", "INV", "CKINV", "HB")
ENABLE_REPEATERS = ("BUF", "HB", "INV", "CKINV")
SCAN_REPEATERS = ("BUF", "HB", "INV", "CKINV")
INVERTERS = ("INV", "CKINV")
CLOCK_GATES = ("ICG",)
TRACE_DEPTH = 64

# PHYSICAL-ONLY CELLS
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP", "ENDCAP")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# REPORT
LISTED_FAILURES = 40


class Failures:
    def __init__(self):
        self.items = []

    def add(self, kind, subject, message):
        self.items.append(((kind, subject), message))

    def keys(self):
        return {key for key, message in self.items}

    def __len__(self):
        return len(self.items)


# LEF
def read_lefs(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = {"class": "", "size": None, "pins": {}}
                cells[words[1]] = cell
                name = words[1]
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                cell["pins"][words[1]] = pin
                pin_name = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin_name:
                    pin = None
                elif words[1] == name:
                    cell = None
    return cells


def signal_pins(cell, direction):
    return [name for name, pin in cell["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


# DEF
def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if match is None:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if units is None or design is None:
        raise ValueError("no DESIGN or UNITS statement")
    scale = float(units.group(1))

    components = {}
    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section(text, "COMPONENTS"), re.M):
        name, master, rest = match.groups()
        placed = placement.search(rest)
        if placed:
            components[name] = {"master": master, "x": int(placed.group(2)) / scale,
                                "y": int(placed.group(3)) / scale, "orient": placed.group(4)}
        else:
            components[name] = {"master": master, "x": None, "y": None, "orient": None}

    ports = {}
    for match in re.finditer(r"^\s*-\s+(\S+)([^;]*);", section(text, "PINS"), re.M):
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", match.group(2))
        ports[match.group(1)] = direction.group(1) if direction else None

    # Only the connections that follow a net's name are read; its wiring after the first "+" is skipped.
    nets = {}
    net_of = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section(text, "NETS"), re.M):
        pins = connection.findall(match.group(2))
        nets[match.group(1)] = pins
        for pin in pins:
            net_of[pin] = match.group(1)
    return {"name": design.group(1), "components": components, "ports": ports, "nets": nets, "net_of": net_of}


def centre(component, cell):
    width, height = cell["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


# NETLIST QUERIES
class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells

    def cell_of(self, instance):
        component = self.design["components"].get(instance)
        return self.cells.get(component["master"]) if component else None

    def master(self, instance):
        component = self.design["components"].get(instance)
        return component["master"] if component else ""

    def drivers(self, net):
        found = []
        unknown = []
        for instance, pin in self.design["nets"].get(net, []):
            if instance == "PIN":
                if self.design["ports"].get(pin) == "INPUT":
                    found.append((instance, pin))
                continue
            cell = self.cell_of(instance)
            if cell is None or pin not in cell["pins"]:
                unknown.append((instance, pin))
            elif cell["pins"][pin]["direction"] == "OUTPUT":
                found.append((instance, pin))
        # A partition or memory pin, whose view is not read, drives a net that nothing else drives.
        if not found and len(unknown) == 1:
            return unknown
        return found

    def inversions(self, instances):
        return sum(self.master(instance).startswith(INVERTERS) for instance in instances)

    def trace(self, net, repeaters, stops=()):
        """Walks back from a net through repeater cells. Returns the first driver that is not a repeater, or a
        named stop, with the repeaters passed; the driver is None and the third item says why on a dead end."""
        passed = []
        seen = set()
        for _ in range(TRACE_DEPTH):
            if net in seen:
                return None, passed, f"loop at net {net}"
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, passed, f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN" or instance in stops or not self.master(instance).startswith(repeaters):
                return drivers[0], passed, None
            inputs = signal_pins(self.cell_of(instance), "INPUT")
            if len(inputs) != 1:
                return None, passed, f"{instance} has {len(inputs)} inputs"
            passed.append(instance)
            net = self.design["net_of"].get((instance, inputs[0]))
            if net is None:
                return None, passed, f"input {inputs[0]} of {instance} is on no net"
        return None, passed, f"more than {TRACE_DEPTH} repeaters"


# SPARES
def find_spares(design, cells, failures):
    spares = {}
    for name, component in design["components"].items():
        if "spare_" not in name:
            continue
        match = SPARE_NAME.fullmatch(name)
        if match is None:
            failures.add("name", name, f"{name} ({component['master']}) has no spare name of the form "
                                       f"spare_<group>_<type>_<k>")
            continue
        group, kind, index = match.groups()
        spares[name] = {"group": group, "type": kind, "index": int(index), "master": component["master"],
                        "x": component["x"], "y": component["y"], "clock": ""}
        if kind == "flop":
            expected = FLOP_CELL.fullmatch(component["master"]) is not None
        else:
            expected = component["master"] == GATE_CELLS[kind]
        if not expected:
            failures.add("cell", name, f"{name} is a {component['master']}, not the {kind} cell "
                                       f"{GATE_CELLS.get(kind, 'SDFH*')}")
        if component["master"] not in cells:
            failures.add("lef", name, f"{name}: no LEF for {component['master']}")
        if component["x"] is None:
            failures.add("placed", name, f"{name} is not placed")
    return spares


def check_counts(spares, arguments, failures, lines):
    groups = {}
    for name, spare in spares.items():
        groups.setdefault(spare["group"], {kind: 0 for kind in TYPES})[spare["type"]] += 1
    grid = sorted(group for group in groups if group.startswith("g"))
    banks = sorted(group for group in groups if group.startswith("bank"))

    for group in grid + banks:
        wanted = GRID_COUNTS if group in grid else BANK_COUNTS
        for kind in TYPES:
            found = groups[group][kind]
            if found != wanted[kind]:
                state = "is missing" if found == 0 else f"has {found}, not {wanted[kind]}"
                failures.add("count", group, f"group {group}: {kind} {state}")

    if len(grid) < arguments.min_groups:
        failures.add("groups", "grid", f"{len(grid)} grid groups, fewer than the floor of {arguments.min_groups}")
    wanted_banks = [f"bank{index}" for index in range(arguments.banks)]
    if banks != wanted_banks:
        failures.add("groups", "bank", f"bank groups are {banks or 'none'}, not {wanted_banks or 'none'}")

    lines.append(f"Groups: {len(grid)} grid (floor {arguments.min_groups}), {len(banks)} bank"
                 f" ({arguments.banks} expected)")
    totals = {kind: sum(counts[kind] for counts in groups.values()) for kind in TYPES}
    return groups, grid, totals


def logic_cells(design, cells, spares, failures):
    names = []
    points = []
    macros = {}
    for name, component in design["components"].items():
        if name in spares:
            continue
        master = component["master"]
        cell = cells.get(master)
        if cell is None or not cell["class"].startswith("CORE"):
            if cell is None and "_ASAP7_75t_" in master:
                failures.add("lef", master, f"no LEF for {master} ({name})")
            else:
                macros[master] = macros.get(master, 0) + 1
            continue
        if master.startswith(PHYSICAL_NAMES) or cell["class"].startswith(PHYSICAL_CLASSES):
            continue
        if component["x"] is None:
            failures.add("placed", name, f"{name} ({master}) is not placed, so its reach cannot be measured")
            continue
        names.append(name)
        points.append(centre(component, cell))
    return names, np.array(points, dtype=float).reshape(-1, 2), macros


def spare_points(design, cells, spares, kind):
    names = sorted(name for name, spare in spares.items()
                   if spare["type"] == kind and spare["x"] is not None and spare["master"] in cells)
    points = [centre(design["components"][name], cells[spares[name]["master"]]) for name in names]
    return names, np.array(points, dtype=float).reshape(-1, 2)


def check_reach(design, cells, spares, names, points, arguments, failures, lines):
    lines.append(f"Reach over {len(names)} logic cells, limit {arguments.reach:g} um:")
    worst_overall = 0.0
    for kind in TYPES:
        spare_names, spare_centres = spare_points(design, cells, spares, kind)
        if not len(spare_names) or not len(names):
            lines.append(f"  {kind:6s} no {'spares' if len(names) else 'logic cells'}")
            failures.add("reach", kind, f"reach of {kind} cannot be measured: "
                                        f"{len(spare_names)} spares, {len(names)} logic cells")
            continue
        distance, nearest = cKDTree(spare_centres).query(points)
        worst = int(np.argmax(distance))
        worst_overall = max(worst_overall, float(distance[worst]))
        over = int(np.count_nonzero(distance > arguments.reach))
        lines.append(f"  {kind:6s} worst {distance[worst]:6.2f} um at {names[worst]} "
                     f"({points[worst][0]:.2f}, {points[worst][1]:.2f}), nearest {spare_names[nearest[worst]]}"
                     + (f", {plural(over, 'cell')} over" if over else ""))
        if over:
            failures.add("reach", kind, f"{plural(over, 'logic cell')} farther than {arguments.reach:g} um from the "
                                        f"nearest {kind} spare, worst {distance[worst]:.2f} um at {names[worst]}")
    return worst_overall


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def check_gates(netlist, spares, tie_nets, failures):
    inputs = outputs = 0
    for name, spare in sorted(spares.items()):
        cell = netlist.cell_of(name)
        if spare["type"] == "flop" or cell is None:
            continue
        tie_net = tie_nets.get(spare["group"])
        if spare["type"] == "tie":
            if tie_net is None:
                failures.add("tie", name, f"{name}: output {TIE_OUTPUT} is on no net")
            continue
        for pin in signal_pins(cell, "INPUT"):
            net = netlist.design["net_of"].get((name, pin))
            if net is None:
                failures.add("input", name, f"{name}: input {pin} is on no net")
            elif tie_net is None or net != tie_net:
                failures.add("input", name, f"{name}: input {pin} is on {net}, not on the tie net of {spare['group']}")
            else:
                inputs += 1
        for pin in signal_pins(cell, "OUTPUT"):
            net = netlist.design["net_of"].get((name, pin))
            loads = [connection for connection in netlist.design["nets"].get(net, []) if connection != (name, pin)]
            if loads:
                failures.add("output", name, f"{name}: output {pin} drives {len(loads)} pins on {net}")
            else:
                outputs += 1
    return inputs, outputs


def check_flops(netlist, spares, tie_nets, arguments, failures):
    sources = dict(source.split("=", 1) for source in arguments.clock_source)
    net_of = netlist.design["net_of"]
    figures = {"D": 0, "SE": 0, "SI": 0, "QN": 0, "CLK": 0}
    roots = {}
    flops = {name for name, spare in spares.items() if spare["type"] == "flop" and netlist.cell_of(name) is not None}
    unused = {name for name in flops if net_of.get((name, "D")) in (tie_nets.get(spares[name]["group"]), None)}

    # Used flops
    for name in sorted(set(arguments.used)):
        if name not in flops:
            failures.add("used", name, f"{name} is listed as used but is no spare flop of this level")
        elif name in unused:
            failures.add("used", name, f"{name} is listed as used but D is still on the tie net of "
                                       f"{spares[name]['group']}")
    used = sorted(flops - unused)

    for name in sorted(flops):
        spare = spares[name]
        group = spare["group"]
        pins = {pin: net_of.get((name, pin)) for pin in ("D", "SE", "SI", "QN", "CLK")}
        for pin, net in pins.items():
            if net is None and not (pin == "QN" and name in used):
                failures.add(pin, name, f"{name}: {pin} is on no net")

        # Data
        if pins["D"] is not None:
            if name in unused:
                figures["D"] += 1
            elif name not in arguments.used:
                failures.add("D", name, f"{name}: D is on {pins['D']}, not on the tie net of {group}, "
                                        f"and the flop is not listed as used")

        # Scan enable
        if pins["SE"] is not None:
            driver, passed, problem = netlist.trace(pins["SE"], ENABLE_REPEATERS)
            if driver == ("PIN", arguments.scan_enable) and netlist.inversions(passed) % 2 == 0:
                figures["SE"] += 1
            elif driver == ("PIN", arguments.scan_enable):
                failures.add("SE", name, f"{name}: SE on {pins['SE']} is {arguments.scan_enable} inverted "
                                         f"through {' '.join(passed)}")
            else:
                found = problem or describe(netlist, driver)
                failures.add("SE", name, f"{name}: SE on {pins['SE']} traces to {found}, "
                                         f"not to port {arguments.scan_enable}")

        # Scan chain
        if pins["SI"] is not None:
            driver, passed, problem = netlist.trace(pins["SI"], SCAN_REPEATERS)
            if driver is not None and in_chain(netlist, driver):
                figures["SI"] += 1
            else:
                failures.add("SI", name, f"{name}: SI on {pins['SI']} traces to {problem or describe(netlist, driver)}, "
                                         f"not to a scan flop's QN or a scan input")
        # An unused flop's QN may reach only unused spares' scan inputs and scan_out, because equivalence has left
        # spares undecided whose QN loaded a functional flop's scan input.
        if pins["QN"] is not None and name in unused:
            loads, kind, problem = scan_loads(netlist, pins["QN"], name, unused)
            if problem:
                failures.add(kind, name, f"{name}: QN on {pins['QN']} {problem}")
            elif loads:
                figures["QN"] += 1
            else:
                failures.add("QN", name, f"{name}: QN on {pins['QN']} drives nothing, so the flop ends no chain")

        # Clock
        if pins["CLK"] is not None:
            spare["clock"] = pins["CLK"]
            root, problem = clock_root(netlist, pins["CLK"], sources, arguments)
            if root is None:
                failures.add("CLK", name, f"{name}: CLK on {pins['CLK']} {problem}")
            else:
                figures["CLK"] += 1
                roots[root] = roots.get(root, 0) + 1
    return figures, roots, used


def scan_loads(netlist, net, owner, unused):
    """The unused spares' scan inputs and the scan outputs that a net reaches through repeaters; on anything else,
    the kind of failure and what it reaches."""
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.design["nets"].get(current, []):
            if (instance, pin) == (owner, "QN"):
                continue
            if instance == "PIN":
                if not pin.startswith("scan_out"):
                    return found, "QN", f"reaches port {pin}, not only scan inputs"
                found.append((instance, pin))
                continue
            master = netlist.master(instance)
            if pin == "SI" and master.startswith("SDF"):
                if instance not in unused:
                    role = "a used spare" if SPARE_NAME.fullmatch(instance) else "a functional flop"
                    return found, "QN-spare", f"reaches {instance}/SI, {role}, not only unused spares or scan_out"
                found.append((instance, pin))
            elif pin.startswith("scan_in") and (netlist.cell_of(instance) is None
                                                or not netlist.cell_of(instance)["class"].startswith("CORE")):
                return found, "QN-spare", f"reaches {instance}/{pin}, a partition's chain, not only unused spares " \
                                          f"or scan_out"
            elif master.startswith(SCAN_REPEATERS) and pin == "A":
                output = netlist.design["net_of"].get((instance, "Y"))
                if output is not None:
                    frontier.append(output)
            elif netlist.design["net_of"].get((instance, pin)) == current and pin in ("Y", "QN", "L", "H"):
                continue
            else:
                return found, "QN", f"reaches {instance}/{pin} ({master}), not only scan inputs"
    return found, None, None


def describe(netlist, driver):
    if driver is None:
        return "nothing"
    instance, pin = driver
    return f"port {pin}" if instance == "PIN" else f"{instance}/{pin} ({netlist.master(instance)})"


def in_chain(netlist, driver):
    instance, pin = driver
    if instance == "PIN":
        return pin.startswith("scan_in")
    if pin == "QN" and netlist.master(instance).startswith("SDF"):
        return True
    # At the top a chain can come out of a partition instance.
    cell = netlist.cell_of(instance)
    return pin.startswith("scan_out") and (cell is None or not cell["class"].startswith("CORE"))


def clock_root(netlist, net, sources, arguments):
    driver, passed, problem = netlist.trace(net, CLOCK_REPEATERS, stops=tuple(sources))
    if driver is None:
        return None, f"does not reach a clock root: {problem}"
    instance, pin = driver
    if netlist.master(instance).startswith(CLOCK_GATES):
        return None, f"is gated by {instance} ({netlist.master(instance)})"
    if instance == "PIN" and pin == arguments.clock_port:
        root = pin
    elif instance in sources:
        root = sources[instance]
    else:
        return None, f"traces to {describe(netlist, driver)}, which is no clock root"
    if netlist.inversions(passed) % 2:
        return None, f"is {root} inverted through {' '.join(passed)}"
    if not passed and not arguments.placed:
        return None, f"is the root net of {root}, not a leaf of the clock tree"
    return root, None


# FAULTS
def remove_group(design, cells, spares, names, points):
    """Drops the grid group whose loss leaves the farthest logic cell; returns its name."""
    grid = sorted({spare["group"] for spare in spares.values() if spare["group"].startswith("g")})
    if not grid or not len(names):
        return None
    worst = {group: 0.0 for group in grid}
    for kind in TYPES:
        spare_names, spare_centres = spare_points(design, cells, spares, kind)
        if len(spare_names) < 2:
            continue
        count = min(len(spare_names), 4)
        distance, nearest = cKDTree(spare_centres).query(points, k=count)
        owner = np.array([spares[name]["group"] for name in spare_names])[nearest]
        alternative = np.where(owner != owner[:, :1], distance, np.inf).min(axis=1)
        for group in grid:
            hit = owner[:, 0] == group
            kept = distance[~hit, 0].max() if (~hit).any() else 0.0
            lost = alternative[hit].max() if hit.any() else 0.0
            worst[group] = max(worst[group], kept, lost)
    chosen = max(grid, key=lambda group: worst[group])
    drop_instances(design, [name for name, spare in spares.items() if spare["group"] == chosen])
    return chosen


def drop_instances(design, instances):
    instances = set(instances)
    for instance in instances:
        del design["components"][instance]
    for net, pins in design["nets"].items():
        design["nets"][net] = [pin for pin in pins if pin[0] not in instances]
    for pin in [pin for pin in design["net_of"] if pin[0] in instances]:
        del design["net_of"][pin]


def tie_scan_enable(design, spares, tie_nets):
    """Moves the scan enable of the first grid flop onto its group's tie net; returns the flop."""
    for name, spare in sorted(spares.items()):
        if spare["type"] == "flop" and spare["group"].startswith("g") and spare["group"] in tie_nets:
            old = design["net_of"].get((name, "SE"))
            if old is None:
                continue
            design["nets"][old] = [pin for pin in design["nets"][old] if pin != (name, "SE")]
            design["nets"][tie_nets[spare["group"]]].append((name, "SE"))
            design["net_of"][(name, "SE")] = tie_nets[spare["group"]]
            return name
    return None


def move_scan_input(design, cells, spares, tie_nets):
    """Moves the scan input of the functional flop nearest the first unused grid flop onto that spare's QN net;
    returns the spare and the functional flop."""
    functional = [(name, centre(component, cells[component["master"]]))
                  for name, component in sorted(design["components"].items())
                  if FLOP_CELL.fullmatch(component["master"]) and name not in spares and component["x"] is not None
                  and component["master"] in cells and (name, "SI") in design["net_of"]]
    if not functional:
        return None
    for name, spare in sorted(spares.items()):
        if spare["type"] != "flop" or not spare["group"].startswith("g") or spare["x"] is None:
            continue
        net = design["net_of"].get((name, "QN"))
        if net is None or design["net_of"].get((name, "D")) != tie_nets.get(spare["group"]):
            continue
        x, y = centre(design["components"][name], cells[spare["master"]])
        flop = min(functional, key=lambda item: abs(item[1][0] - x) + abs(item[1][1] - y))[0]
        old = design["net_of"][(flop, "SI")]
        design["nets"][old] = [pin for pin in design["nets"][old] if pin != (flop, "SI")]
        design["nets"][net].append((flop, "SI"))
        design["net_of"][(flop, "SI")] = net
        return name, flop
    return None


# CHECK
def run_check(design, cells, arguments):
    failures = Failures()
    lines = [f"Level {design['name']}, {arguments.def_file}" + (" (placed, before the clock tree)" if arguments.placed else "")]
    netlist = Netlist(design, cells)
    spares = find_spares(design, cells, failures)
    if not spares:
        failures.add("spares", "none", "no spare cells (no instance named spare_*)")

    groups, grid, totals = check_counts(spares, arguments, failures, lines)
    tie_nets = {}
    for group in groups:
        net = design["net_of"].get((f"spare_{group}_tie_0", TIE_OUTPUT))
        if net is not None:
            tie_nets[group] = net

    names, points, macros = logic_cells(design, cells, spares, failures)
    if macros:
        lines.append("Not standard cells: " + ", ".join(f"{count} {master}" for master, count in sorted(macros.items())))
    lines.append(f"{'Type':6s} {'Cell':22s} {'Per grid group':>14s} {'Per bank':>8s} {'Total':>6s}")
    for kind in TYPES:
        lines.append(f"{kind:6s} {GATE_CELLS.get(kind, 'SDFH*'):22s} {GRID_COUNTS[kind]:14d} {BANK_COUNTS[kind]:8d} "
                     f"{totals[kind]:6d}")
    worst = check_reach(design, cells, spares, names, points, arguments, failures, lines)

    inputs, outputs = check_gates(netlist, spares, tie_nets, failures)
    figures, roots, used = check_flops(netlist, spares, tie_nets, arguments, failures)
    flops = totals["flop"]
    gates = sum(totals[kind] for kind in TYPES if kind not in ("flop", "tie"))
    lines.append(f"Gates: {gates}, {inputs} inputs on their group's tie net, {outputs} with the output open")
    lines.append(f"Flops: {flops}, {len(used)} used, D on the tie net {figures['D']}, "
                 f"SE on {arguments.scan_enable} {figures['SE']}, SI in a chain {figures['SI']}, "
                 f"QN to unused spares or scan_out only {figures['QN']}, "
                 f"CLK on {'a clock net' if arguments.placed else 'a clock leaf'} {figures['CLK']} ("
                 + ", ".join(f"{root} {count}" for root, count in sorted(roots.items())) + ")")
    if used:
        lines.append(f"Used flops: {' '.join(used)}")

    for (kind, subject), message in failures.items[:LISTED_FAILURES]:
        lines.append(f"FAIL {message}")
    if len(failures) > LISTED_FAILURES:
        lines.append(f"FAIL ... and {len(failures) - LISTED_FAILURES} more")
    summary = (f"{len(grid)} grid groups, {len(groups) - len(grid)} bank groups, {len(spares)} spares "
               f"({flops} flops, {len(used)} used), worst reach {worst:.2f} um")
    if failures:
        lines.append(f"Spares: FAIL {plural(len(failures), 'failure')}, {summary}")
    else:
        lines.append(f"Spares: PASS {summary}")
    return {"failures": failures, "lines": lines, "spares": spares, "tie_nets": tie_nets, "names": names,
            "points": points}


def table_order(name, spare):
    return spare["group"].startswith("bank"), spare["group"], TYPES.index(spare["type"]), spare["index"]


def write_table(path, spares):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["instance", "cell", "group", "x", "y", "clock"])
        for name, spare in sorted(spares.items(), key=lambda item: table_order(*item)):
            writer.writerow([name, spare["master"], spare["group"],
                             "" if spare["x"] is None else f"{spare['x']:.3f}",
                             "" if spare["y"] is None else f"{spare['y']:.3f}", spare["clock"]])


def write_report(path, lines):
    if path:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Counts, reach and connections of one level's spare cells.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="standard-cell LEFs")
    parser.add_argument("--min-groups", type=int, default=1, help="floor of grid groups")
    parser.add_argument("--banks", type=int, default=0, help="bank groups expected")
    parser.add_argument("--reach", type=float, default=25.0, help="um from any logic cell to each spare type")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--clock-source", action="append", default=[], metavar="INSTANCE=CLOCK",
                        help="cell whose output is the root of another clock")
    parser.add_argument("--placed", action="store_true", help="a placed database, before the clock tree")
    parser.add_argument("--table", help="spare table CSV")
    parser.add_argument("--report", help="text report")
    parser.add_argument("--used", nargs="+", default=[], metavar="INSTANCE",
                        help="spare flops that a change has put to use, with D off the tie net")
    parser.add_argument("--fault", choices=("remove-group", "tie-se", "qn-functional"))
    arguments = parser.parse_args()

    try:
        missing = [path for path in [arguments.def_file] + arguments.lefs if not Path(path).is_file()]
        if missing:
            raise ValueError(f"missing {' '.join(missing)}")
        cells = read_lefs(arguments.lefs)
        design = read_def(arguments.def_file)
    except (OSError, ValueError, UnicodeError) as error:
        lines = [f"Spares: FAIL cannot read the inputs: {error}"]
        write_report(arguments.report, lines)
        print(lines[0])
        return 1

    result = run_check(design, cells, arguments)
    if arguments.fault is None:
        write_report(arguments.report, result["lines"])
        if arguments.table:
            write_table(arguments.table, result["spares"])
        print("\n".join(result["lines"]))
        return 1 if result["failures"] else 0

    # FAULT RUN
    # The fault counts as seen only through a failure of its own kind that the intact database does not have.
    before = result["failures"].keys()
    if arguments.fault == "remove-group":
        target = remove_group(design, cells, result["spares"], result["names"], result["points"])
        kinds = ("reach", "groups")
        action = f"removed grid group {target}"
    elif arguments.fault == "tie-se":
        target = tie_scan_enable(design, result["spares"], result["tie_nets"])
        kinds = ("SE",)
        action = f"moved SE of {target} onto its group's tie net"
    else:
        moved = move_scan_input(design, cells, result["spares"], result["tie_nets"])
        target, flop = moved or (None, None)
        kinds = ("QN-spare",)
        action = f"moved SI of the functional flop {flop} onto the QN net of {target}"
    if target is None:
        lines = result["lines"] + [f"Spares fault {arguments.fault}: not applied, no spare to apply it to"]
        write_report(arguments.report, lines)
        print("\n".join(lines))
        return 1
    faulty = run_check(design, cells, arguments)
    new = [message for key, message in faulty["failures"].items
           if key[0] in kinds and key not in before and (arguments.fault == "remove-group" or key[1] == target)]
    lines = faulty["lines"] + [f"Spares fault {arguments.fault}: {action}"]
    if new:
        lines += [f"  new: {message}" for message in new[:3]]
        lines.append(f"Spares fault {arguments.fault}: fault seen")
    else:
        lines.append(f"Spares fault {arguments.fault}: fault NOT seen")
    write_report(arguments.report, lines)
    print("\n".join(lines))
    return 0 if new else 1


if __name__ == "__main__":
    sys.exit(main())
