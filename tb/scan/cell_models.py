#!/usr/bin/env python3

import argparse
import gzip
import re
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


# LIBERTY
def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt").read()
    return Path(path).read_text()


def read_liberty(paths):
    """Cell name to its pins (direction, function), ff and clock-gating groups."""
    cells = {}
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n]*)\s*;?|(\})|(\w+)\s*\([^)]*\)\s*;)')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open_text(path), flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        position = 0
        while position < len(text):
            match = token.match(text, position)
            if not match:
                position = text.index("\n", position) + 1 if "\n" in text[position:] else len(text)
                continue
            position = match.end()
            group, arguments, attribute, value, close = match[1], match[2], match[3], match[4], match[5]
            if group:
                entry = {"group": group, "name": arguments.strip().strip('"'), "attributes": {}}
                stack.append(entry)
                if group == "cell":
                    cells[entry["name"]] = {"pins": {}, "ff": None, "gating": None}
                elif group in ("pin", "ff") and len(stack) > 1 and stack[-2]["group"] == "cell":
                    entry["cell"] = stack[-2]["name"]
            elif attribute and stack:
                stack[-1]["attributes"][attribute] = value.strip().strip('"')
            elif close and stack:
                entry = stack.pop()
                cell = cells.get(entry.get("cell"))
                if entry["group"] == "cell":
                    cells[entry["name"]]["gating"] = entry["attributes"].get("clock_gating_integrated_cell")
                elif entry["group"] == "pin" and cell is not None:
                    cell["pins"][entry["name"]] = entry["attributes"]
                elif entry["group"] == "ff" and cell is not None:
                    cell["ff"] = (entry["name"], entry["attributes"])
    return cells


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "1'b0", text)
    return re.sub(r"\b1\b(?!')", "1'b1", text)


# MODELS
def model(name, cell):
    pins = {pin: attributes for pin, attributes in cell["pins"].items()
            if attributes.get("direction") in ("input", "output")}
    ports = sorted(pins, key=lambda pin: (pins[pin]["direction"] != "output", pin))
    if not any(pins[pin]["direction"] == "output" for pin in ports):
        raise ValueError(f"{name}: no output pin read from Liberty")
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['direction']} {pin};")

    # Clock gate
    if cell["gating"]:
        if not cell["gating"].startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate {cell['gating']} has no model")
        clock = next(pin for pin in ports if pins[pin].get("clock_gate_clock_pin") == "true")
        enables = [pin for pin in ports if pins[pin].get("clock_gate_enable_pin") == "true"
                   or pins[pin].get("clock_gate_test_pin") == "true"]
        output = next(pin for pin in ports if pins[pin].get("clock_gate_out_pin") == "true")
        lines += ["  reg enabled;",
                  f"  always @(*) if (!{clock}) enabled = {' | '.join(enables)};",
                  f"  assign {output} = {clock} & enabled;"]

    # Edge-triggered flop
    elif cell["ff"]:
        state, state_complement = [part.strip() for part in cell["ff"][0].split(",")]
        attributes = cell["ff"][1]
        if set(attributes) & {"clear", "preset"}:
            raise ValueError(f"{name}: flops with clear or preset have no model")
        clock = attributes["clocked_on"]
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines += [f"  reg {state};",
                  f"  wire {state_complement} = ~{state};",
                  f"  always @({edge} {clock.lstrip('!')}) {state} <= {expression(attributes['next_state'])};"]
        for pin in ports:
            if pins[pin]["direction"] == "output":
                lines.append(f"  assign {pin} = {expression(pins[pin]['function'])};")

    # Combinational cell
    else:
        for pin in ports:
            if pins[pin]["direction"] != "output":
                continue
            if "function" not in pins[pin]:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(pins[pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def defined_modules(paths):
    found = set()
    for path in paths:
        found.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    return found


def used_cells(netlists):
    found = set()
    for path in netlists:
        found.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(path).read_text(), flags=re.M))
    return found


def write_models(output, liberty, kit_models, netlists):
    """Writes a model for every cell of the netlists that the kit's models lack. Returns their count."""
    missing = sorted(used_cells(netlists) - defined_modules(kit_models))
    cells = read_liberty(liberty)
    text = []
    for name in missing:
        if PHYSICAL.match(name) and name not in cells:
            text.append(f"module {name};\nendmodule")
        elif name in cells:
            text.append(model(name, cells[name]))
        else:
            raise SystemExit(f"no Liberty for cell {name}")
    Path(output).write_text("`timescale 1ns / 1ps\n\n" + "\n\n".join(text) + "\n")
    return len(missing)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--kit", nargs="*", default=[])
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    count = write_models(arguments.output, arguments.liberty, arguments.kit, arguments.netlist)
    print(f"Models: {count} cells written to {arguments.output}")
