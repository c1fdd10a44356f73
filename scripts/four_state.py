#!/usr/bin/env python3

import argparse
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb" / "scan"))
import cell_models  # noqa: E402

BENCH = ROOT / "tb" / "xprop" / "cluster_xprop_tb.sv"
BENCH_TOP = "cluster_xprop_tb"

# The power-up reset from unknown pins, at once or after a few cycles, and then each reset alone.
RUNS = {
    "power_up": [],
    "late_power_up": ["+unknown_cycles=5"],
    "each_alone": ["+alone"],
}


def run(simulator, files, plusargs, log):
    command = shlex.split(simulator) + ["-f", str(files), "--top", BENCH_TOP] + plusargs
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    text = Path(log).read_text(errors="replace")
    result = [line for line in text.splitlines() if "FOUR-STATE" in line]
    return status == 0 and any("FOUR-STATE PASS" in line for line in result), seconds, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", help="the top's RTL, in compile order")
    parser.add_argument("--netlists", nargs=2, metavar=("ENGINE", "TOP"), help="run the netlists instead of the RTL")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty of the thresholds the kit models lack")
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="behavioural models of the memory macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE"))
    arguments = parser.parse_args()
    if not arguments.simulator:
        raise SystemExit("no simulator command: set SIMULATE")
    if bool(arguments.rtl) == bool(arguments.netlists):
        raise SystemExit("give either --rtl or --netlists")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # SOURCES
    sources = [f"-v {path}" for path in arguments.kit]
    if arguments.netlists:
        for netlist in arguments.netlists:
            if not Path(netlist).exists():
                raise SystemExit(f"no netlist {netlist}")
        models = out / "cells.v"
        cell_models.write_models(models, arguments.liberty, arguments.kit, arguments.netlists)
        sources += [str(models)] + arguments.macros + arguments.netlists
        level = "netlist"
    else:
        sources += arguments.macros + arguments.rtl
        level = "RTL"
    files = out / "files.f"
    files.write_text("\n".join(sources + [str(BENCH)]) + "\n")

    # RUNS
    failed = []
    for name, plusargs in RUNS.items():
        log = out / f"{name}.log"
        passed, seconds, result = run(arguments.simulator, files, plusargs, log)
        for line in result:
            print(f"  {line.strip()}")
        print(f"Four-state: {level}, {name.replace('_', ' ')}: {'passed' if passed else 'FAILED'} "
              f"in {seconds:.0f} s (log {log})")
        if not passed:
            failed.append(name)
    print(f"Four-state: FAIL in {', '.join(failed)}" if failed else "Four-state: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
