#!/usr/bin/env python3
"""The partition's unit bench in the project's simulator.

Runs every case that the partition's sign-off configuration lists for its unit bench
([[extra_bench]] in signoff/ldpc_engine.toml), on the partition's RTL as designs/ldpc_engine.json
lists it, with the memory models and the kit's clock-gate model. A case passes only if the
simulator exits 0, the bench prints BENCH PASS and no line reports an assertion failure or an
error. With --fault, each case's expected ring entries are inverted first, and every case must
fail with the bench reporting a ring entry that differs; a case that fails for another reason,
such as a simulator that cannot start, does not count.
"""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff" / "ldpc_engine.toml"
DESIGN = ROOT / "designs" / "ldpc_engine.json"
FAILURE = re.compile(r"ERROR|FATAL|BENCH FAIL|assertion failed", re.IGNORECASE)
RING_MISMATCH = re.compile(r"ring entry \d+ is \S+, want \S+")
SCOPE = re.compile(r"Scope:\s*(\S+)")


def benches():
    config = tomllib.loads(CONFIG.read_text())
    found = config.get("extra_bench", [])
    if not found:
        sys.exit(f"unit bench: {CONFIG.relative_to(ROOT)} lists no [[extra_bench]]")
    return found


def invert_rings(case, out):
    """A copy of the case whose expected ring entries all differ from the design's."""
    shutil.copytree(case, out, dirs_exist_ok=True)
    rings = out / "rings.hex"
    lines = rings.read_text().splitlines()
    flipped = []
    for line in lines:
        word = line.strip()
        if word and not word.startswith(("@", "//")):
            width = len(word)
            word = format(int(word, 16) ^ ((1 << (4 * width)) - 1), f"0{width}x")
        flipped.append(word)
    rings.write_text("\n".join(flipped) + "\n")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="the simulator's command line")
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's cell models, read as a library")
    parser.add_argument("--macros", nargs="+", required=True, help="the memories' models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", action="store_true", help="invert the expected ring entries; every case must fail")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    rtl = [str(ROOT / name) for name in json.loads(DESIGN.read_text())["files"]]

    results = []
    for bench in benches():
        files = rtl + [str(Path(m).resolve()) for m in args.macros] + [str(ROOT / name) for name in bench["files"]]
        listing = out / f"{bench['top']}.f"
        listing.write_text("\n".join(files + [item for kit in args.kit for item in ("-v", kit)]) + "\n")
        for number, plusargs in enumerate(bench.get("plusargs", [""])):
            words = shlex.split(plusargs)
            case_words = [w for w in words if w.startswith("+case=")]
            if not case_words:
                sys.exit(f"unit bench: plusargs '{plusargs}' name no case")
            case = ROOT / case_words[0].split("=", 1)[1]
            if args.fault:
                case = invert_rings(case, out / f"fault{number}")
            words = [w if not w.startswith("+case=") else f"+case={case}" for w in words]
            log = out / f"case{number}.log"
            command = shlex.split(args.simulator) + ["-f", str(listing), "--top", bench["top"]] + words
            start = time.time()
            with open(log, "w") as output:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=out).returncode
            seconds = time.time() - start
            text = log.read_text(errors="replace").splitlines()
            failures = [line for line in text if FAILURE.search(line)]
            scopes = {}
            for line in text:
                match = SCOPE.search(line)
                if match:
                    name = match.group(1).rsplit(".", 1)[-1]
                    scopes[name] = scopes.get(name, 0) + 1
            passed = status == 0 and any("BENCH PASS" in line for line in text) and not failures
            # A fault run counts as seen only where the bench itself reports the inverted ring entries.
            seen = status != 0 and any(RING_MISMATCH.search(line) for line in text)
            results.append(seen if args.fault else passed)
            where = ", ".join(f"{name} {count}" for name, count in sorted(scopes.items())) or "none"
            verdict = ("SEEN" if seen else "NOT SEEN") if args.fault else ("PASS" if passed else "FAIL")
            print(f"{verdict}  {bench['top']} {plusargs}: exit {status}, "
                  f"{len(failures)} failure lines, assertion scopes: {where}, {seconds:.1f} s, log {log}")

    if args.fault:
        if not all(results):
            print("UNIT BENCH FAULT NOT SEEN: a case did not report the inverted expected ring entries")
            return 1
        print(f"UNIT BENCH FAULT SEEN: all {len(results)} cases failed with inverted expected ring entries")
        return 0
    if all(results):
        print(f"UNIT BENCH PASS: {len(results)} cases")
        return 0
    print(f"UNIT BENCH FAIL: {results.count(False)} of {len(results)} cases failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
