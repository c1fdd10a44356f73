#!/usr/bin/env python3
import argparse
import bisect
import csv
import gzip
import json
import math
import re
import sys
import time
import tomllib
from pathlib import Path

import numpy as np
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg
import scipy.spatial

class CannotRun(Exception):
    pass


# TECHNOLOGY AND CELLS

def lef_statements(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if line:
                yield line.replace(";", " ; ").split()


class Via:
    def __init__(self, name, bottom, top, cut_layer, cuts, box):
        self.name = name
        self.bottom = bottom      # metal layer names
        self.top = top
        self.cut_layer = cut_layer
        self.cuts = cuts
        self.box = box            # cut array, DB units around the origin


class Technology:
    def __init__(self, path, units):
        self.cut_below = {}       # cut layer -> metal below it
        self.vias = {}
        kinds = {}
        order = []
        rects = {}
        layer = None
        via = None
        for words in lef_statements(path):
            if via is None and layer is None and words[0] == "LAYER" and words[-1] != ";":
                layer = words[1]
                order.append(layer)
            elif layer and words[0] == "TYPE":
                kinds[layer] = words[1]
            elif layer and words[0] == "END" and words[1:2] == [layer]:
                layer = None
            elif layer is None and via is None and words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                rects[via] = {}
            elif via and words[0] == "LAYER":
                current = words[1]
            elif via and words[0] == "RECT":
                rects[via].setdefault(current, []).append([round(float(value) * units) for value in words[1:5]])
            elif via and words[0] == "END" and words[1:2] == [via]:
                via = None
        self.metals = [name for name in order if kinds.get(name) == "ROUTING"]
        below = None
        for name in order:
            if kinds.get(name) == "ROUTING":
                below = name
            elif kinds.get(name) == "CUT" and below:
                self.cut_below[name] = below
        for name, shapes in rects.items():
            self.vias[name] = self.via_from_rects(name, shapes)

    def index(self, metal):
        if metal not in self.metals:
            raise CannotRun(f"layer {metal} is not a routing layer of the technology LEF")
        return self.metals.index(metal)

    def via_from_rects(self, name, rects):
        cut_layers = [layer for layer in rects if layer in self.cut_below]
        if len(cut_layers) != 1:
            raise CannotRun(f"via {name}: expected one cut layer, found {cut_layers}")
        cut = cut_layers[0]
        bottom = self.cut_below[cut]
        top = self.metals[self.index(bottom) + 1]
        boxes = np.array(rects[cut])
        box = (boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max())
        return Via(name, bottom, top, cut, len(boxes), box)


def read_masters(paths, units):
    """Size and supply pin shapes of every LEF macro: {name: (width, height, {pin: [(layer, rect)]})}."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for words in lef_statements(path):
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = [0, 0, {}]
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name][0] = round(float(words[1]) * units)
                masters[name][1] = round(float(words[3]) * units)
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                rect = [round(float(value) * units) for value in words[1:5]]
                masters[name][2].setdefault(pin, []).append((layer, rect))
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters


# RESISTANCES

def read_liberty_units(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    volts = None
    ohms = None
    with opener(path, "rt") as file:
        for line in file:
            match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)", line)
            if match and volts is None:
                volts = float(match.group(1))
            match = re.search(r'pulling_resistance_unit\s*:\s*"?(\d+(?:\.\d+)?)\s*(k?ohm)', line)
            if match:
                ohms = float(match.group(1)) * (1000.0 if match.group(2) == "kohm" else 1.0)
            if volts is not None and ohms is not None:
                break
    if volts is None or ohms is None:
        raise CannotRun(f"{path}: no VDD voltage_map or pulling_resistance_unit")
    return volts, ohms


def read_sheet_resistance(path, technology, ohm_unit):
    """Ohm per square of each metal: the rules' resistance per um at the layer's minimum width, times that width."""
    sheets = {}
    metal = None
    width = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 3 and words[0] == "Metal" and words[2] == "RESOVER":
                metal, width = int(words[1]), None
            elif words[:2] == ["DIST", "count"] and metal:
                width = float(words[4])
            elif metal and width and len(words) == 4 and re.fullmatch(r"[\d.eE+-]+", words[0]):
                if metal <= len(technology.metals):
                    per_um = float(words[3]) * ohm_unit
                    sheets.setdefault(technology.metals[metal - 1], (per_um * width, per_um, width))
                metal = None
    missing = [name for name in technology.metals if name.startswith("M") and name not in sheets]
    if missing:
        raise CannotRun(f"{path}: no RESOVER entry for {missing}")
    return sheets


def read_via_resistance(path, ohm_unit):
    cuts = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                cuts[match.group(1)] = float(match.group(2)) * ohm_unit
    if not cuts:
        raise CannotRun(f"{path}: no via resistance")
    return cuts


# DEF

def transform_point(x, y, orientation, width, height):
    if orientation == "N":
        return x, y
    if orientation == "FN":
        return width - x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FS":
        return x, height - y
    raise CannotRun(f"orientation {orientation} is not handled")


def transform_box(box, orientation, width, height):
    x0, y0 = transform_point(box[0], box[1], orientation, width, height)
    x1, y1 = transform_point(box[2], box[3], orientation, width, height)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


class Layout:
    def __init__(self, path, technology, nets):
        self.path = path
        self.units = None
        self.die = None
        self.design = None
        self.components = []      # (name, master, x, y, orientation)
        self.vias = dict(technology.vias)
        self.wires = []           # (net, layer, x0, y0, x1, y1, width)
        self.via_sites = []       # (net, via, x, y)
        self.technology = technology
        self.nets = nets
        self.read()

    def fail(self, text):
        raise CannotRun(f"{self.path}: {text}")

    def read(self):
        section = None
        statement = []
        with open(self.path) as file:
            for line in file:
                head = line.split(None, 1)[0] if line.strip() else ""
                if section is None:
                    if head == "DESIGN":
                        self.design = line.split()[1]
                    elif head == "UNITS":
                        self.units = int(line.split()[3])
                    elif head == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        self.die = tuple(numbers[:4])
                    elif head in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                        section = head
                        statement = []
                    continue
                if head == "END" and line.split()[1:2] == [section]:
                    if " ".join(statement).strip():
                        self.fail(f"unfinished statement at the end of {section}")
                    section = None
                    continue
                if section == "COMPONENTS" and head == "-" and line.rstrip().endswith(";"):
                    self.component(line.split())
                    continue
                statement.append(line)
                if line.rstrip().endswith(";"):
                    words = " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()
                    statement = []
                    if section == "VIAS":
                        self.via_definition(words)
                    elif section == "COMPONENTS":
                        self.component(words)
                    else:
                        self.special_net(words)
        if self.units is None or self.die is None:
            self.fail("no UNITS or DIEAREA")

    def via_definition(self, words):
        if words[0] != "-":
            self.fail(f"via definition {' '.join(words[:4])}")
        name = words[1]
        fields = {}
        rects = {}
        index = 2
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                self.fail(f"via {name}: unexpected {words[index]}")
            key = words[index + 1]
            if key == "VIARULE":
                fields[key] = words[index + 2]
                index += 3
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
                fields[key] = (int(words[index + 2]), int(words[index + 3]))
                index += 4
            elif key == "LAYERS":
                fields[key] = words[index + 2:index + 5]
                index += 5
            elif key == "ENCLOSURE":
                index += 6
            elif key == "RECT":
                numbers = [int(value) for value in words[index + 3:index + 11] if value not in "()"]
                rects.setdefault(words[index + 2], []).append(numbers)
                index += 11
            else:
                self.fail(f"via {name}: + {key} is not handled")
        if rects:
            self.vias[name] = self.technology.via_from_rects(name, rects)
            return
        bottom, cut, top = fields["LAYERS"]
        rows, columns = fields.get("ROWCOL", (1, 1))
        width, height = fields["CUTSIZE"]
        space_x, space_y = fields["CUTSPACING"]
        span_x = columns * width + (columns - 1) * space_x
        span_y = rows * height + (rows - 1) * space_y
        box = (-span_x // 2, -span_y // 2, span_x - span_x // 2, span_y - span_y // 2)
        self.vias[name] = Via(name, bottom, top, cut, rows * columns, box)

    def component(self, words):
        name = words[1].replace("\\", "")
        master = words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x = int(words[index + 2])
                y = int(words[index + 3])
                orientation = words[index + 5]
                self.components.append((name, master, x, y, orientation))
                return
        self.components.append((name, master, None, None, None))

    def special_net(self, words):
        if words[0] != "-":
            self.fail(f"special net statement {' '.join(words[:4])}")
        net = words[1]
        keep = net in self.nets
        index = 2
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                self.fail(f"net {net}: unexpected {words[index]}")
            key = words[index + 1]
            if key in ("USE", "SOURCE", "PATTERN", "WEIGHT", "VOLTAGE", "ESTCAP"):
                index += 3
            elif key in ("ROUTED", "FIXED", "COVER"):
                index = self.wiring(net, words, index + 2, keep)
            else:
                self.fail(f"net {net}: + {key} is not handled")

    def wiring(self, net, words, index, keep):
        layer = None
        width = 0
        point = None
        while index < len(words):
            word = words[index]
            if word == ";":
                return index
            if word == "+":
                key = words[index + 1]
                if key == "SHAPE":
                    index += 3
                elif key == "MASK":
                    index += 3
                elif key in ("ROUTED", "FIXED", "COVER"):
                    layer, width, point = words[index + 2], int(words[index + 3]), None
                    index += 4
                elif key in ("USE", "SOURCE", "PATTERN", "WEIGHT", "VOLTAGE", "ESTCAP"):
                    return index
                else:
                    self.fail(f"net {net}: wiring + {key} is not handled")
                continue
            if word == "NEW":
                layer, width, point = words[index + 1], int(words[index + 2]), None
                index += 3
                continue
            if layer is None:
                layer, width = word, int(words[index + 1])
                index += 2
                continue
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) not in (2, 3):
                    self.fail(f"net {net}: point {' '.join(values)}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and keep:
                    if point[0] != x and point[1] != y:
                        self.fail(f"net {net}: diagonal wire on {layer}")
                    if (x, y) != point:
                        self.wires.append((net, layer, point[0], point[1], x, y, width))
                point = (x, y)
                index = end + 1
                continue
            if word in self.vias:
                if point is None:
                    self.fail(f"net {net}: via {word} without a point")
                orientation = "N"
                if index + 1 < len(words) and words[index + 1] in ("N", "S", "FN", "FS", "E", "W", "FE", "FW"):
                    orientation = words[index + 1]
                    index += 1
                if orientation != "N":
                    self.fail(f"net {net}: via {word} in orientation {orientation}")
                if keep:
                    self.via_sites.append((net, word, point[0], point[1]))
                index += 1
                continue
            if word == "DO":
                self.fail(f"net {net}: via arrays (DO ... BY) are not handled")
            self.fail(f"net {net}: unknown wiring item {word}")
        return index


# NETWORK

class WireIndex:
    """Wires of one net and layer, found by a point on or within half a width of their centre line."""

    def __init__(self):
        self.lines = {"h": {}, "v": {}}
        self.half = 0

    def add(self, number, x0, y0, x1, y1, width):
        if y0 == y1:
            self.lines["h"].setdefault(y0, []).append((min(x0, x1), max(x0, x1), width, number))
        else:
            self.lines["v"].setdefault(x0, []).append((min(y0, y1), max(y0, y1), width, number))
        self.half = max(self.half, width // 2 + 1)

    def freeze(self):
        self.keys = {kind: sorted(lines) for kind, lines in self.lines.items()}

    def find(self, x, y):
        found = []
        for kind, across, along in (("h", y, x), ("v", x, y)):
            keys = self.keys[kind]
            start = bisect.bisect_left(keys, across - self.half)
            for key in keys[start:bisect.bisect_right(keys, across + self.half)]:
                for low, high, width, number in self.lines[kind][key]:
                    half = width / 2
                    if abs(across - key) <= half and low - half <= along <= high + half:
                        found.append((number, min(max(along, low), high)))
        return found


class Network:
    def __init__(self, sheets, via_ohms, via_step, via_grid):
        self.sheets = sheets
        self.via_ohms = via_ohms
        self.via_step = via_step
        self.via_grid = via_grid
        self.wires = []           # (owner, layer, x0, y0, x1, y1, width)
        self.indexes = {}
        self.stations = []        # per wire: {position: node}
        self.node_count = 0
        self.node_owner = []
        self.node_layer = []
        self.node_x = []
        self.node_y = []
        self.edges = []           # (node, node, ohm)
        self.shorts = []
        self.landings = {}        # (layer, x, y) -> node
        self.current = {}
        self.sources = set()

    def node(self, owner, layer, x, y):
        self.node_owner.append(owner)
        self.node_layer.append(layer)
        self.node_x.append(x)
        self.node_y.append(y)
        self.node_count += 1
        return self.node_count - 1

    def add_wire(self, owner, layer, x0, y0, x1, y1, width):
        number = len(self.wires)
        self.wires.append((owner, layer, x0, y0, x1, y1, width))
        self.stations.append({})
        self.indexes.setdefault(layer, WireIndex()).add(number, x0, y0, x1, y1, width)

    def freeze(self):
        for index in self.indexes.values():
            index.freeze()
        for number, (owner, layer, x0, y0, x1, y1, width) in enumerate(self.wires):
            self.station(number, x0 if y0 == y1 else y0)
            self.station(number, x1 if y0 == y1 else y1)

    def station(self, number, position):
        stations = self.stations[number]
        if position not in stations:
            owner, layer, x0, y0, x1, y1, width = self.wires[number]
            x, y = (position, y0) if y0 == y1 else (x0, position)
            stations[position] = self.node(owner, layer, x, y)
        return stations[position]

    def on_wires(self, layer, x, y):
        index = self.indexes.get(layer)
        if index is None:
            return []
        return [self.station(number, position) for number, position in index.find(x, y)]

    def landing(self, owner, layer, x, y):
        key = (owner, layer, x, y)
        if key not in self.landings:
            node = self.node(owner, layer, x, y)
            self.landings[key] = node
            for other in self.on_wires(layer, x, y):
                self.shorts.append((node, other))
        return self.landings[key]

    def join_landings(self):
        """Via pads of different levels drawn on the same spot of one layer touch."""
        spots = {}
        for (owner, layer, x, y), node in self.landings.items():
            spots.setdefault((layer, x, y), []).append(node)
        for nodes in spots.values():
            for other in nodes[1:]:
                self.shorts.append((nodes[0], other))

    def add_via(self, owner, via, x, y):
        """A via array is cut into pieces at most a step long on each side, each with its share of the cuts,
        so that a wide strap takes its current in over the whole crossing and a rail over its whole length."""
        x0, y0, x1, y1 = via.box
        step = self.via_grid if min(x1 - x0, y1 - y0) >= self.via_grid else self.via_step
        columns = max(1, math.ceil((x1 - x0) / step))
        rows = max(1, math.ceil((y1 - y0) / step))
        ohm = self.via_ohms[via.cut_layer] / (via.cuts / (columns * rows))
        for column in range(columns):
            for row in range(rows):
                px = x + round(x0 + (column + 0.5) / columns * (x1 - x0))
                py = y + round(y0 + (row + 0.5) / rows * (y1 - y0))
                bottom = self.landing(owner, via.bottom, px, py)
                top = self.landing(owner, via.top, px, py)
                self.edges.append((bottom, top, ohm))

    def join_collinear(self):
        """Same-layer wires that meet end to end or overlap along one centre line are one conductor."""
        for layer, index in self.indexes.items():
            for kind in ("h", "v"):
                for key, wires in index.lines[kind].items():
                    wires = sorted(wires)
                    reach = None
                    for low, high, width, number in wires:
                        if reach is not None and low <= reach[0]:
                            self.shorts.append((self.station(reach[1], low), self.station(number, low)))
                        if reach is None or high > reach[0]:
                            reach = (high, number)

    def crossings_check(self):
        for layer, index in self.indexes.items():
            if index.lines["h"] and index.lines["v"]:
                raise CannotRun(f"{layer} has wires in both directions, which this model does not join")

    def draw(self, node, amps):
        self.current[node] = self.current.get(node, 0.0) + amps

    def build(self):
        for number, stations in enumerate(self.stations):
            owner, layer, x0, y0, x1, y1, width = self.wires[number]
            positions = sorted(stations)
            sheet = self.sheets[layer][0]
            for first, second in zip(positions, positions[1:]):
                self.edges.append((stations[first], stations[second], sheet * (second - first) / width))


def solve(network):
    count = network.node_count
    shorts = np.array(network.shorts, dtype=np.int64).reshape(-1, 2)
    merge = scipy.sparse.coo_matrix((np.ones(len(shorts)), (shorts[:, 0], shorts[:, 1])), shape=(count, count))
    groups, label = scipy.sparse.csgraph.connected_components(merge, directed=False)

    edges = np.array([(first, second) for first, second, ohm in network.edges], dtype=np.int64).reshape(-1, 2)
    conductance = 1.0 / np.array([ohm for first, second, ohm in network.edges])
    first = label[edges[:, 0]]
    second = label[edges[:, 1]]
    keep = first != second
    first, second, conductance = first[keep], second[keep], conductance[keep]

    current = np.zeros(groups)
    for node, amps in network.current.items():
        current[label[node]] += amps
    source = np.zeros(groups, dtype=bool)
    source[[label[node] for node in network.sources]] = True

    adjacency = scipy.sparse.coo_matrix((np.ones(len(first)), (first, second)), shape=(groups, groups))
    parts, part = scipy.sparse.csgraph.connected_components(adjacency, directed=False)
    fed = np.zeros(parts, dtype=bool)
    fed[part[source]] = True
    unfed = ~fed[part]
    stranded = unfed & (current > 0)

    drop = np.full(groups, np.nan)
    free = ~source & ~unfed
    numbering = -np.ones(groups, dtype=np.int64)
    numbering[free] = np.arange(free.sum())
    diagonal = np.zeros(groups)
    np.add.at(diagonal, first, conductance)
    np.add.at(diagonal, second, conductance)
    both = free[first] & free[second]
    rows = np.concatenate([numbering[free], numbering[first[both]], numbering[second[both]]])
    columns = np.concatenate([numbering[free], numbering[second[both]], numbering[first[both]]])
    values = np.concatenate([diagonal[free], -conductance[both], -conductance[both]])
    matrix = scipy.sparse.csc_matrix((values, (rows, columns)), shape=(free.sum(), free.sum()))
    drop[free] = scipy.sparse.linalg.spsolve(matrix, current[free], permc_spec="MMD_AT_PLUS_A")
    residual = np.abs(matrix @ drop[free] - current[free]).sum()
    if not residual <= 1e-9 * max(current.sum(), 1e-12):
        raise CannotRun(f"the solve left a residual of {residual:.3g} A")
    drop[source] = 0.0
    return label, drop, stranded, current, (first, second, conductance)


# POWER

def read_config(path):
    """A sign-off configuration with its included files merged, as far as this check reads it."""
    with open(path, "rb") as file:
        data = tomllib.load(file)
    merged = {"power": {}, "limits": {}}
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        other = read_config(include)
        for table in merged:
            merged[table].update(other[table])
    for table in merged:
        merged[table].update(data.get(table, {}))
    return merged


def read_power(path):
    power = {}
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        for column in ("instance", "cell", "total_w"):
            if column not in reader.fieldnames:
                raise CannotRun(f"{path}: no column {column}")
        for row in reader:
            power[row["instance"]] = (row["cell"], float(row["total_w"]))
    return power


def combine(inner, outer):
    """Orientation of a memory placed `inner` in a partition that is placed `outer`."""
    flips = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}
    result = (flips[inner][0] != flips[outer][0], flips[inner][1] != flips[outer][1])
    return {value: key for key, value in flips.items()}[result]


# INPUTS

def load(arguments):
    for path in (arguments.top_def, arguments.block_def, arguments.top_power, arguments.block_power,
                 arguments.top_config, arguments.block_config, arguments.tech_lef, arguments.rcx_rules,
                 arguments.rc_tcl, arguments.liberty, *arguments.lefs):
        if not Path(path).is_file():
            raise CannotRun(f"missing input {path}")

    inputs = argparse.Namespace()
    inputs.volts, ohm_unit = read_liberty_units(arguments.liberty)
    inputs.technology = Technology(arguments.tech_lef, 1000)
    inputs.sheets = read_sheet_resistance(arguments.rcx_rules, inputs.technology, ohm_unit)
    inputs.via_ohms = read_via_resistance(arguments.rc_tcl, ohm_unit)
    inputs.masters = read_masters(arguments.lefs, 1000)
    inputs.top_config = read_config(arguments.top_config)
    inputs.block_config = read_config(arguments.block_config)

    inputs.top = Layout(arguments.top_def, inputs.technology, arguments.nets)
    inputs.block = Layout(arguments.block_def, inputs.technology, arguments.nets)
    for layout in (inputs.top, inputs.block):
        if layout.units != 1000:
            raise CannotRun(f"{layout.path}: {layout.units} DB units per um, expected 1000")
        for net, name, x, y in layout.via_sites:
            if layout.vias[name].cut_layer not in inputs.via_ohms:
                raise CannotRun(f"no resistance for cut layer {layout.vias[name].cut_layer} in {arguments.rc_tcl}")

    block = inputs.block
    inputs.block_size = (block.die[2] - block.die[0], block.die[3] - block.die[1])
    inputs.placements = [(name, x, y, orientation) for name, master, x, y, orientation in inputs.top.components
                         if master == block.design]
    if not inputs.placements:
        raise CannotRun(f"{inputs.top.path}: no placement of {block.design}")
    inputs.owners = ["top"] + [name for name, *_ in inputs.placements]
    inputs.draws = instance_draws(arguments, inputs)
    return inputs


def instance_draws(arguments, inputs):
    """Every instance that draws current, with its level, position in its own DEF and power in W."""
    masters = inputs.masters
    block_name = inputs.block.design
    macro_mw = {}
    for config in (inputs.block_config, inputs.top_config):
        for name, value in config["power"].get("macro_mw", {}).items():
            if macro_mw.get(name, value) != value:
                raise CannotRun(f"memory {name} has a different specified power at each level")
            macro_mw[name] = value

    draws = []
    totals = [0.0, 0.0]
    for level, layout, path in ((0, inputs.top, arguments.top_power), (1, inputs.block, arguments.block_power)):
        power = read_power(path)
        placed = set()
        for name, master, x, y, orientation in layout.components:
            placed.add(name)
            if master == block_name:
                continue
            if master not in masters:
                raise CannotRun(f"{layout.path}: no LEF for {master} ({name})")
            if name not in power:
                if not re.match(r"(FILLER|TAP|PHY|DECAP)", name):
                    raise CannotRun(f"{name} ({master}) is placed in {layout.path} but not in {path}")
                continue
            watts = power[name][1]
            kind = "cell"
            if master in macro_mw:
                kind = "memory"
                watts += macro_mw[master] / 1000
            elif masters[master][2].get("VDD") and masters[master][2]["VDD"][0][0] != "M1":
                raise CannotRun(f"{master} has its supply pins above M1 but no specified power")
            if watts <= 0:
                continue
            if x is None:
                raise CannotRun(f"{name} draws power but is not placed")
            draws.append((level, kind, name, master, x, y, orientation, watts))
            totals[level] += watts
        unplaced = [name for name, (cell, watts) in power.items() if name not in placed and cell != block_name]
        if unplaced:
            raise CannotRun(f"{len(unplaced)} instances of {path} are not placed in {layout.path}, "
                             f"for example {unplaced[0]}")

    cluster = totals[0] + len(inputs.placements) * totals[1]
    inputs.power_lines = [
        f"Supply {inputs.volts:g} V, from {arguments.liberty}",
        f"Power of each placement: {totals[1] * 1000:.2f} mW{power_figure(arguments.block_power)}",
        f"Power of the top's own instances: {totals[0] * 1000:.2f} mW",
        f"Power of the cluster: {cluster * 1000:.2f} mW{power_figure(arguments.top_power)}, "
        f"{cluster / inputs.volts * 1000:.1f} mA per rail",
    ]
    return draws


def power_figure(power_path):
    report = Path(power_path).parent.parent / "report.json"
    if not report.exists():
        return ""
    figure = json.loads(report.read_text()).get("figures", {}).get("power_mw")
    return "" if figure is None else f" (power_mw of {report}: {figure:.2f})"


def feed_points(arguments, inputs):
    sources = {net: list(inputs.top_config["power"].get("sources", {}).get(net, [])) for net in arguments.nets}
    for net, points in sources.items():
        if not points:
            raise CannotRun(f"{arguments.top_config}: no feed points for {net}")
    if arguments.drop_bump:
        bump_x, bump_y = arguments.drop_bump
        removed = 0
        for net in arguments.nets:
            kept = [point for point in sources[net]
                    if abs(point[1] - bump_x) > arguments.bump_half or abs(point[2] - bump_y) > arguments.bump_half]
            removed += len(sources[net]) - len(kept)
            sources[net] = kept
        if not removed:
            raise CannotRun(f"no feed point within {arguments.bump_half} um of ({bump_x}, {bump_y})")
        print(f"Fault: the {removed} feed points of the bump at ({bump_x:g}, {bump_y:g}) are left out")
    return sources


# NETWORK OF ONE RAIL

def build_network(arguments, inputs, net, points):
    network = Network(inputs.sheets, inputs.via_ohms, round(arguments.via_step * 1000),
                      round(arguments.via_grid * 1000))
    top, block = inputs.top, inputs.block
    width, height = inputs.block_size

    def to_top(placement, x, y):
        name, px, py, orientation = placement
        tx, ty = transform_point(x - block.die[0], y - block.die[1], orientation, width, height)
        return px + tx, py + ty

    # The fault cuts the top's straps of one layer where they cross the named placement.
    cut = None
    if arguments.drop_straps:
        layer, instance = arguments.drop_straps
        for placement in inputs.placements:
            if placement[0] == instance:
                cut = (layer, placement[1], placement[2], placement[1] + width, placement[2] + height)
        if cut is None:
            raise CannotRun(f"no placement {instance}")
    removed = 0
    for wire_net, layer, x0, y0, x1, y1, wire_width in top.wires:
        if wire_net != net:
            continue
        if cut and layer == cut[0] and x0 == x1 and cut[1] <= x0 <= cut[3] \
                and min(y0, y1) < cut[4] and max(y0, y1) > cut[2]:
            removed += 1
            low, high = min(y0, y1), max(y0, y1)
            for piece_low, piece_high in ((low, min(high, cut[2])), (max(low, cut[4]), high)):
                if piece_high > piece_low:
                    network.add_wire(0, layer, x0, piece_low, x0, piece_high, wire_width)
            continue
        network.add_wire(0, layer, x0, y0, x1, y1, wire_width)
    if cut:
        print(f"Fault: {removed} {cut[0]} straps of {net} are cut over {arguments.drop_straps[1]}")
    for owner, placement in enumerate(inputs.placements, start=1):
        for wire_net, layer, x0, y0, x1, y1, wire_width in block.wires:
            if wire_net == net:
                network.add_wire(owner, layer, *to_top(placement, x0, y0), *to_top(placement, x1, y1), wire_width)
    network.crossings_check()
    network.freeze()

    for site_net, name, x, y in top.via_sites:
        if site_net == net:
            network.add_via(0, top.vias[name], x, y)
    for owner, placement in enumerate(inputs.placements, start=1):
        for site_net, name, x, y in block.via_sites:
            if site_net == net:
                via = block.vias[name]
                turned = Via(via.name, via.bottom, via.top, via.cut_layer, via.cuts,
                             transform_box(via.box, placement[3], 0, 0))
                network.add_via(owner, turned, *to_top(placement, x, y))
    network.join_collinear()
    network.join_landings()

    # A join is a short between a top shape and a partition shape, as drawn.
    joins = {owner: set() for owner in range(1, len(inputs.placements) + 1)}
    for first, second in network.shorts:
        owners = network.node_owner[first], network.node_owner[second]
        if owners[0] != owners[1] and 0 in owners:
            node = first if owners[0] else second
            joins[network.node_owner[node]].add(node)

    taps = attach_currents(inputs, network, net)

    missing = 0
    for layer, x, y in points:
        found = network.on_wires(layer, round(x * 1000), round(y * 1000))
        missing += not found
        network.sources.update(found)
    if missing:
        raise CannotRun(f"{missing} feed points of {net} lie on no {net} wire")
    network.build()
    return network, taps, joins


def attach_currents(inputs, network, net):
    """Cells draw from their own M1 rail of the net, memories evenly from the vias that land on their pins."""
    block = inputs.block
    width, height = inputs.block_size
    pads = {}
    for (owner, layer, x, y), node in network.landings.items():
        pads.setdefault(layer, []).append((x, y, node))
    pads = {layer: np.array(spots, dtype=np.int64) for layer, spots in pads.items()}

    taps = []
    for level, kind, name, master, x, y, orientation, watts in inputs.draws:
        cell_width, cell_height, pins = inputs.masters[master]
        amps = watts / inputs.volts
        if level == 0:
            copies = [(0, x, y, orientation)]
        else:
            copies = []
            for owner, (_, px, py, placed) in enumerate(inputs.placements, start=1):
                corner = transform_point(x - block.die[0], y - block.die[1], placed, width, height)
                far = transform_point(x - block.die[0] + cell_width, y - block.die[1] + cell_height, placed,
                                      width, height)
                copies.append((owner, px + min(corner[0], far[0]), py + min(corner[1], far[1]),
                               combine(orientation, placed)))
        for owner, left, bottom, turned in copies:
            if kind == "cell":
                found = network.on_wires("M1", left + cell_width // 2, bottom) + \
                    network.on_wires("M1", left + cell_width // 2, bottom + cell_height)
                if not found:
                    raise CannotRun(f"{inputs.owners[owner]}/{name}: no M1 rail of {net} at "
                                     f"({left / 1000:.3f}, {bottom / 1000:.3f})")
                for other in found[1:]:
                    network.shorts.append((found[0], other))
                network.draw(found[0], amps)
                taps.append((found[0], owner, name, amps))
                continue
            nodes = set()
            for layer, rect in pins.get(net, []):
                spots = pads.get(layer)
                if spots is None:
                    continue
                x0, y0, x1, y1 = transform_box(rect, turned, cell_width, cell_height)
                inside = (spots[:, 0] >= left + x0) & (spots[:, 0] <= left + x1) & \
                    (spots[:, 1] >= bottom + y0) & (spots[:, 1] <= bottom + y1)
                nodes.update(spots[inside, 2].tolist())
            if not nodes:
                raise CannotRun(f"{inputs.owners[owner]}/{name}: no via lands on its {net} pins")
            for node in sorted(nodes):
                network.draw(node, amps / len(nodes))
                taps.append((node, owner, name, amps / len(nodes)))
    return taps


# RESULTS OF ONE RAIL

def join_figures(network, label, drop, branches, joins):
    """Drop at each placement's joins, and their mean weighted by the current that each passes down."""
    first, second, conductance = branches
    group_owner = np.zeros(len(drop), dtype=np.int64)
    np.maximum.at(group_owner, label, np.array(network.node_owner))
    figures = {}
    for owner, nodes in joins.items():
        if not nodes:
            raise CannotRun(f"no top shape joins placement {owner} on this rail")
        groups = np.unique(label[sorted(nodes)])
        member = np.zeros(len(drop), dtype=bool)
        member[groups] = True
        down = member[first] & ~member[second] & (group_owner[second] == owner)
        up = member[second] & ~member[first] & (group_owner[first] == owner)
        flow = np.zeros(len(drop))
        np.add.at(flow, first[down], conductance[down] * (drop[second[down]] - drop[first[down]]))
        np.add.at(flow, second[up], conductance[up] * (drop[first[up]] - drop[second[up]]))
        weights = np.clip(flow[groups], 0, None)
        mean = float((weights * drop[groups]).sum() / weights.sum()) if weights.sum() > 0 else math.nan
        figures[owner] = {"groups": groups, "mean": mean, "low": float(drop[groups].min()),
                          "high": float(drop[groups].max()), "amps": float(weights.sum())}
    return figures


def rail(arguments, inputs, net, points):
    started = time.time()
    network, taps, joins = build_network(arguments, inputs, net, points)
    label, drop, stranded, group_current, branches = solve(network)
    volts = inputs.volts
    owners = inputs.owners

    if stranded.any():
        cut_off = sorted({(inputs.owners[owner], name) for node, owner, name, amps in taps if stranded[label[node]]})
        places = sorted({owner for owner, name in cut_off})
        lines = [f"{net}: FAIL, {len(cut_off)} instances ({group_current[stranded].sum() * 1000:.2f} mA) have no "
                 f"path to a bump, in {', '.join(places)}"]
        return False, lines, [], None

    # Each cell's drop is split at the join of its placement that lies nearest to it in the plane.
    joined = join_figures(network, label, drop, branches, joins)
    node_x = np.array(network.node_x)
    node_y = np.array(network.node_y)
    nearest = {}
    for owner, figure in joined.items():
        members = np.flatnonzero(np.isin(label, figure["groups"]) & (np.array(network.node_owner) == owner))
        nearest[owner] = (scipy.spatial.cKDTree(np.column_stack([node_x[members], node_y[members]])),
                          drop[label[members]])
    tap_nodes = np.array([node for node, *_ in taps])
    tap_owner = np.array([owner for node, owner, *_ in taps])
    tap_drop = drop[label[tap_nodes]]
    top_part = tap_drop.copy()
    for owner, (tree, join_drop) in nearest.items():
        inside = tap_owner == owner
        distance, index = tree.query(np.column_stack([node_x[tap_nodes[inside]], node_y[tap_nodes[inside]]]))
        top_part[inside] = join_drop[index]
    order = np.argsort(-tap_drop, kind="stable")

    def place(index):
        node, owner, name, amps = taps[index]
        return f"{owners[owner]}/{name} at ({node_x[node] / 1000:.3f}, {node_y[node] / 1000:.3f})"

    def pct(value):
        return f"{value * 1000:.2f} mV ({100 * value / volts:.3f}%)"

    worst = order[0]
    passed = tap_drop[worst] <= arguments.limit_pct / 100 * volts
    engine = tap_owner > 0
    own = np.flatnonzero(~engine)
    own_worst = own[np.argmax(tap_drop[own])] if len(own) else None
    partition_part = np.where(engine, tap_drop - top_part, 0.0)
    top_worst = int(np.argmax(top_part))
    partition_worst = int(np.argmax(partition_part))
    lines = [
        f"{net}: {'pass' if passed else 'FAIL'}, worst {pct(tap_drop[worst])} against {arguments.limit_pct:g}% "
        f"of {volts:g} V, {place(worst)}",
        f"  split there: top {pct(top_part[worst])}, partition {pct(partition_part[worst])}",
    ]
    if own_worst is not None:
        lines.append(f"  top's own instances: worst {pct(tap_drop[own_worst])}, {place(own_worst)}")
    lines.append(f"  top's part, worst: {pct(top_part[top_worst])}, {place(top_worst)} "
                 f"(the top's share is {inputs.top_config['limits'].get('ir_drop_pct')}%)")
    lines.append(f"  partition's part, worst: {pct(partition_part[partition_worst])}, {place(partition_worst)} "
                 f"(the partition's share is {inputs.block_config['limits'].get('ir_drop_pct')}%)")
    lines.append(f"  {'placement':<10} {'current':>9} {'joins, weighted':>16} {'joins, range':>16} "
                 f"{'worst instance':>15} {'partition part':>15}")
    for owner, figure in joined.items():
        inside = tap_owner == owner
        lines.append(f"  {owners[owner]:<10} {figure['amps'] * 1000:6.1f} mA {figure['mean'] * 1000:13.2f} mV "
                     f"{figure['low'] * 1000:6.2f} - {figure['high'] * 1000:5.2f} mV "
                     f"{tap_drop[inside].max() * 1000:12.2f} mV {partition_part[inside].max() * 1000:12.2f} mV")
    lines.append(f"  network: {network.node_count} nodes, {int(label.max()) + 1} after merging, "
                 f"{len(network.edges)} resistors, {len(network.sources)} feed nodes, {time.time() - started:.0f} s")

    rows = []
    for index in order[:arguments.worst]:
        node, owner, name, amps = taps[index]
        rows.append((net, owners[owner], name, f"{node_x[node] / 1000:.3f}", f"{node_y[node] / 1000:.3f}",
                     f"{tap_drop[index] * 1000:.3f}", f"{100 * tap_drop[index] / volts:.4f}",
                     f"{top_part[index] * 1000:.3f}", f"{partition_part[index] * 1000:.3f}"))
    return passed, lines, rows, round(100 * tap_drop[worst] / volts, 2)


# CHECK

def main():
    parser = argparse.ArgumentParser(description="Flat static IR drop of the top with every placement of the partition.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--top-power", required=True, help="instances.tsv of the top's power run")
    parser.add_argument("--block-power", required=True, help="instances.tsv of the partition's power run")
    parser.add_argument("--top-config", required=True, help="the top's sign-off configuration, for feed points")
    parser.add_argument("--block-config", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and memory LEFs")
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--rc-tcl", required=True)
    parser.add_argument("--liberty", required=True, help="a cell library of the power corner")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--via-step", type=float, default=2.0, help="um, longest piece of a one-row via array")
    parser.add_argument("--via-grid", type=float, default=0.5, help="um, largest side of a piece of a wide via array")
    parser.add_argument("--worst", type=int, default=200, help="rows of the worst-node table per rail")
    parser.add_argument("--out", required=True)
    parser.add_argument("--figures", help="file for each rail's worst drop in percent, written at the end of a run")
    parser.add_argument("--drop-bump", nargs=2, type=float, metavar=("X", "Y"),
                        help="fault: leave out the feed points of the bump centred here (um)")
    parser.add_argument("--bump-half", type=float, default=10.0, help="um, half the side of a bump's pad")
    parser.add_argument("--drop-straps", nargs=2, metavar=("LAYER", "INSTANCE"),
                        help="fault: cut the top's straps of this layer where they cross this placement")
    arguments = parser.parse_args()
    started = time.time()

    try:
        inputs = load(arguments)
        points = feed_points(arguments, inputs)
        for line in inputs.power_lines:
            print(line)
        passed = True
        lines = []
        rows = []
        worst = {}
        for net in arguments.nets:
            net_passed, net_lines, net_rows, worst[net] = rail(arguments, inputs, net, points[net])
            for line in net_lines:
                print(line)
            passed &= net_passed
            lines += net_lines
            rows += net_rows
    except (CannotRun, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"flat-ir: cannot run: {error}")
        return 2

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    verdict = "PASS" if passed else "FAIL"
    with open(out / "report.txt", "w") as file:
        file.write(f"Flat static IR drop: {arguments.top_def} with {len(inputs.placements)} placements of "
                   f"{arguments.block_def}\n")
        file.write(f"Power: {arguments.top_power} and {arguments.block_power}\n")
        if arguments.drop_bump or arguments.drop_straps:
            file.write(f"Fault: drop_bump={arguments.drop_bump} drop_straps={arguments.drop_straps}\n")
        for line in inputs.power_lines + lines:
            file.write(line + "\n")
        file.write(f"flat-ir: {verdict}\n")
    with open(out / "worst_nodes.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["net", "placement", "instance", "x_um", "y_um", "drop_mv", "drop_pct", "top_mv",
                         "partition_mv"])
        writer.writerows(rows)
    # Written last, so that only a run that reached its end leaves figures. A rail with no path to a bump has none.
    if arguments.figures:
        figures = Path(arguments.figures)
        figures.parent.mkdir(parents=True, exist_ok=True)
        figures.write_text("".join(f"{net}_drop_pct {'none' if pct is None else f'{pct:.2f}'}\n"
                                   for net, pct in worst.items()))
    print(f"flat-ir: {verdict} in {time.time() - started:.0f} s ({out / 'report.txt'})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
