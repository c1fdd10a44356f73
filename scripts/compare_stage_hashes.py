#!/usr/bin/env python3

import argparse
import re
import sys

LINE = re.compile(r"^(\S+) (\S+) ([0-9a-f]{64}) (\S+)$")


# Exit 1 means that the lists differ, so an input that cannot be read ends with 2.
def fail(message):
    print(f"Stage hashes: {message}", file=sys.stderr)
    sys.exit(2)


def read_list(path):
    entries = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path} line {number} is not 'level stage sha256 path': {line!r}")
        entries.append(match.groups())
    if not entries:
        fail(f"{path} lists no file")
    return entries


def main():
    parser = argparse.ArgumentParser(description="Compare two stage hash lists and name the first stage that differs.")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    first = read_list(arguments.first)
    second = read_list(arguments.second)
    second_hashes = {(level, stage, path): digest for level, stage, digest, path in second}
    first_keys = {(level, stage, path) for level, stage, _, path in first}

    # Differences in the first list's order, which is the flow's
    differing = []
    for level, stage, digest, path in first:
        other = second_hashes.get((level, stage, path))
        if other is None:
            differing.append((level, stage, path, "only in the first list"))
        elif other != digest:
            differing.append((level, stage, path, ""))
    for level, stage, digest, path in second:
        if (level, stage, path) not in first_keys:
            differing.append((level, stage, path, "only in the second list"))

    if not differing:
        stages = len({(level, stage) for level, stage, _, _ in first})
        print(f"Stage hashes agree: {len(first)} files in {stages} stages")
        return 0

    level, stage = differing[0][:2]
    print(f"First difference: {level} {stage}")
    for level, stage, path, note in differing:
        print(f"Differs: {level} {stage} {path}" + (f" ({note})" if note else ""))
    print(f"Stage hashes differ: {len(differing)} of {len(first)} files")
    return 1


if __name__ == "__main__":
    sys.exit(main())
