#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT = 35.0                           # percent of standard cells on SLVT
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    counts = {name: 0 for name in FLAVOURS.values()}
    instance = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(")
    with open(args.netlist) as stream:
        for line in stream:
            match = instance.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                counts[FLAVOURS[match.group(2)]] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no standard cells in {args.netlist}")
    for name, count in counts.items():
        print(f"{name:5} {count:7d} {100.0 * count / total:5.1f}%")
    share = 100.0 * counts["SLVT"] / total
    if share > LIMIT:
        print(f"VT CHECK FAIL: SLVT on {share:.1f}% of {total} cells, limit {LIMIT:.0f}%")
        sys.exit(1)
    print(f"VT CHECK PASS: SLVT on {share:.1f}% of {total} cells, limit {LIMIT:.0f}%")


if __name__ == "__main__":
    main()
