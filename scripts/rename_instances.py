#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="A copy of a netlist with some instances renamed.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rename", nargs="+", required=True, help="OLD=NEW, NEW written as an escaped identifier")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for pair in args.rename:
        old, new = pair.split("=", 1)
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2), text)
        if count != 1:
            sys.exit("%s: %d instances named %s" % (args.netlist, count, old))
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
