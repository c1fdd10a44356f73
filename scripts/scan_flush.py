#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb" / "scan"))
import cell_models  # noqa: E402

ENGINE_TOP = "ldpc_engine"
ENGINE_CHAINS = 4
TOP = "ldpc_cluster"
TOP_CHAINS = 16

BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")


# NETLIST
def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [name(part) for part in text[1:-1].split(",")]
    return [name(text)]


def read_netlist(path):
    """Each module's instances as (cell, name, {pin: [nets]})."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for body in re.findall(r"\bmodule\s+(.*?)\bendmodule", text, flags=re.S):
        header, _, rest = body.partition(";")
        instances = []
        modules[name(header.split("(")[0])] = instances
        for statement in rest.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|reg|supply[01])\b", statement):
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"{path}: assignments are not traced: {statement[:60]}")
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                raise SystemExit(f"{path}: cannot read: {statement[:80]}")
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", instance[3]):
                if nets:
                    pins[pin] = split_nets(nets)
            instances.append((instance[1], name(instance[2]), pins))
    return modules


def loads(instances):
    """Net to the cells that scan data passes: (kind, instance, output net, chain)."""
    found = {}
    for cell, instance, pins in instances:
        if BUFFERS.match(cell) or INVERTERS.match(cell):
            # Spare buffers and inverters have their input on a tie cell and no output.
            if "Y" not in pins:
                continue
            kind = "inverter" if INVERTERS.match(cell) else "buffer"
            found.setdefault(pins["A"][0], []).append((kind, instance, pins["Y"][0], 0))
        elif SCAN_FLOP.match(cell):
            found.setdefault(pins["SI"][0], []).append(("flop", instance, pins["QN"][0], 0))
        elif cell == ENGINE_TOP:
            inputs = pins["scan_in"]
            outputs = pins["scan_out"]
            for index, net in enumerate(inputs):
                bit = len(inputs) - 1 - index
                found.setdefault(net, []).append(("engine", instance, outputs[index], bit))
    return found


# CHAIN TRACING
def next_stop(graph, net, end):
    """The scan input or port that a net reaches through buffers and inverters, with the inversions on the way."""
    stops = []
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        current, parity = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        if current == end:
            stops.append(("port", end, None, 0, parity))
            continue
        for kind, instance, output, bit in graph.get(current, []):
            if kind in ("buffer", "inverter"):
                frontier.append((output, parity ^ (kind == "inverter")))
            else:
                stops.append((kind, instance, output, bit, parity))
    if len(stops) != 1:
        places = ", ".join(f"{kind} {instance}" for kind, instance, *_ in stops) or "no scan input"
        raise ValueError(f"net {net} reaches {places}")
    return stops[0]


def trace(graph, start, end, engine_chains=None):
    """Follows one chain from port bit start to port bit end: (length, inverted, engine chains passed, own flops, own
    flops ahead of the first engine chain)."""
    net = start
    length = 0
    inversions = 0
    segments = []
    flops = []
    ahead = None
    seen = set()
    while True:
        if net in seen:
            raise ValueError(f"net {net} is reached twice")
        seen.add(net)
        kind, instance, output, bit, parity = next_stop(graph, net, end)
        inversions += parity
        if kind == "port":
            return length, inversions % 2, segments, flops, len(flops) if ahead is None else ahead
        if kind == "flop":
            length += 1
            inversions += 1
            flops.append(instance)
        elif engine_chains is None:
            raise ValueError(f"net {net} enters {instance}, which has no chains here")
        else:
            engine_length, engine_inverted = engine_chains[bit]
            length += engine_length
            inversions += engine_inverted
            segments.append(f"{instance}.{bit}")
            ahead = len(flops) if ahead is None else ahead
        net = output


def chains_of(instances, count, engine_chains=None):
    """Traces chains 0 to count-1 and checks that they hold every scan flop, and every engine chain, once."""
    graph = loads(instances)
    chains = []
    failures = []
    for chain in range(count):
        try:
            chains.append(trace(graph, f"scan_in[{chain}]", f"scan_out[{chain}]", engine_chains))
        except ValueError as error:
            failures.append(f"chain {chain}: {error}")
    on_chains = [flop for chain in chains for flop in chain[3]]
    missing = {instance for cell, instance, pins in instances if SCAN_FLOP.match(cell)} - set(on_chains)
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if len(on_chains) != len(set(on_chains)):
        failures.append("a scan flop is on two chains")
    if engine_chains and not failures:
        passed = sorted(segment for chain in chains for segment in chain[2])
        engines = [instance for cell, instance, pins in instances if cell == ENGINE_TOP]
        expected = sorted(f"{engine}.{bit}" for engine in engines for bit in range(len(engine_chains)))
        if passed != expected:
            failures.append(f"engine chains passed are {passed}, not each of {expected} once")
    return chains, failures


# SIMULATION
def flush(level, simulator, sources, bench, chains, out):
    """Writes the chain table and runs the shift. Chain table lines are {inverted, 7'b0, length[23:0]}."""
    table = out / f"{level}_chains.hex"
    table.write_text("".join(f"{(inverted << 31) | length:08x}\n" for length, inverted, *_ in chains))
    files = out / f"{level}.f"
    files.write_text("\n".join(sources + [str(ROOT / "tb/scan/chain_flush.sv"), str(bench)]) + "\n")
    log = out / f"{level}.log"
    command = shlex.split(simulator) + ["-f", str(files), "--top", bench.stem, f"+chains={table}"]
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if "wrong" in line or "SCAN FLUSH" in line:
            print(f"  {line.strip()}")
    passed = status == 0 and "SCAN FLUSH PASS" in text
    print(f"Scan: {level} shift {'passed' if passed else 'FAILED'} in {seconds:.0f} s (log {log})")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True, help="engine partition netlist")
    parser.add_argument("--top", help="cluster top netlist; the top level is skipped without it")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every threshold the kit models lack")
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="behavioural models of the memory macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE"))
    arguments = parser.parse_args()
    if not arguments.simulator:
        raise SystemExit("Scan: FAIL, no simulator command (SIMULATE)")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [arguments.engine] + ([arguments.top] if arguments.top else [])
    for netlist in netlists:
        if not Path(netlist).exists():
            raise SystemExit(f"Scan: FAIL, no netlist {netlist}")

    # CELL MODELS
    models = out / "cells.v"
    count = cell_models.write_models(models, arguments.liberty, arguments.kit, netlists)
    print(f"Scan: {count} cell models written from Liberty")
    sources = [f"-v {path}" for path in arguments.kit] + [str(models)] + arguments.macros + [arguments.engine]
    failed = []

    # ENGINE
    engine_chains, failures = chains_of(read_netlist(arguments.engine)[ENGINE_TOP], ENGINE_CHAINS)
    for failure in failures:
        print(f"Scan: engine {failure}")
    if failures:
        raise SystemExit("Scan: FAIL, the engine's chains are broken in the netlist")
    for chain, (length, inverted, segments, own, ahead) in enumerate(engine_chains):
        spares = sum(instance.startswith("spare_") for instance in own)
        print(f"Scan: engine chain {chain}: {length} flops with {spares} spares, "
              f"{'inverted' if inverted else 'not inverted'}")
    if not flush("engine", arguments.simulator, sources, ROOT / "tb/scan/engine_scan_tb.sv", engine_chains, out):
        failed.append("engine")

    # TOP
    if arguments.top:
        top_chains, failures = chains_of(read_netlist(arguments.top)[TOP], TOP_CHAINS,
                                         [chain[:2] for chain in engine_chains])
        for failure in failures:
            print(f"Scan: top {failure}")
        if failures:
            raise SystemExit("Scan: FAIL, the top's chains are broken in the netlist")
        for chain, (length, inverted, segments, own, ahead) in enumerate(top_chains):
            spares = sum(instance.startswith("spare_") for instance in own)
            print(f"Scan: top chain {chain}: {length} flops ({ahead} of the top's, then {segments[0]}, then "
                  f"{len(own) - ahead} of the top's with {spares} spares), {'inverted' if inverted else 'not inverted'}")
        if not flush("cluster", arguments.simulator, sources + [arguments.top], ROOT / "tb/scan/cluster_scan_tb.sv",
                     top_chains, out):
            failed.append("top")

    print("Scan: FAIL at " + " and ".join(failed) if failed else "Scan: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
