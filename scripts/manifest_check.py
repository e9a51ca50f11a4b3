#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True, help="committed manifest")
    parser.add_argument("--build", required=True, help="build folder that the manifest's paths count from")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        lines = open(args.manifest).read().splitlines()
    except OSError as error:
        print(f"MANIFEST CHECK FAIL: {error}")
        sys.exit(1)

    # ENTRIES
    entries = []
    failures = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            failures.append(f"line {number} of {args.manifest} not understood: {line}")
            continue
        entries.append(match.groups())
    if not entries:
        failures.append(f"no entries in {args.manifest}")

    # BUILT FILES
    for expected, name in entries:
        path = os.path.join(args.build, name)
        if not os.path.isfile(path):
            failures.append(f"{name}: not built")
            continue
        built = digest(path)
        if built != expected:
            failures.append(f"{name}: built {built[:16]}, manifest {expected[:16]}")

    label = f"{args.label}: " if args.label else ""
    for message in failures:
        print(f"{label}{message}")
    print(f"{label}manifest_mismatches {len(failures)} (of {len(entries)} entries)")
    if failures:
        print("MANIFEST CHECK FAIL")
        sys.exit(1)
    print("MANIFEST CHECK PASS")


if __name__ == "__main__":
    main()
