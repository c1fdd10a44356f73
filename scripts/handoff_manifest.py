#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-over files into one folder and list them.")
    parser.add_argument("entries", nargs="+", help="DESTINATION=SOURCE=STAGE, the destination inside the folder")
    parser.add_argument("--out", required=True, help="the hand-over folder, emptied first")
    parser.add_argument("--commit", required=True, help="the checkout's git describe")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest's notes")
    arguments = parser.parse_args()

    entries = []
    for entry in arguments.entries:
        parts = entry.split("=")
        if len(parts) != 3 or not all(parts):
            sys.exit(f"hand-over: entry {entry} is not DESTINATION=SOURCE=STAGE")
        entries.append(parts)

    # A failed gathering leaves no folder, so that an older package is never taken for this one.
    if os.path.exists(arguments.out):
        shutil.rmtree(arguments.out)
    missing = [source for _, source, _ in entries if not os.path.isfile(source)]
    if missing:
        sys.exit("hand-over: missing " + ", ".join(missing))

    # COPY
    rows = []
    for destination, source, stage in entries:
        path = os.path.join(arguments.out, destination)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        shutil.copyfile(source, path)
        rows.append((destination, os.path.getsize(path), sha256(path), stage, source))

    # MANIFEST
    width = max(len(row[0]) for row in rows)
    stage_width = max(len(row[3]) for row in rows)
    lines = [f"Hand-over of ldpc_engine and ldpc_cluster, checkout {arguments.commit}", ""]
    lines += [f"- {note}" for note in arguments.note]
    lines += ["", f"{'File':{width}s} {'Bytes':>11s} {'SHA-256':64s} {'Written by':{stage_width}s} Source"]
    for destination, size, digest, stage, source in rows:
        lines.append(f"{destination:{width}s} {size:11d} {digest} {stage:{stage_width}s} {source}")
    with open(os.path.join(arguments.out, "MANIFEST.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    total = sum(row[1] for row in rows)
    print(f"Hand-over: {len(rows)} files, {total / 1e6:.0f} MB, in {arguments.out}")


if __name__ == "__main__":
    main()
