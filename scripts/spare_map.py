#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
SPARE = re.compile(r"^(spare_c\d+)_(\w+)$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OUTPUTS = {"QN", "Y", "L", "H"}


def fail(message):
    print(f"spare_map: {message}")
    sys.exit(1)


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"END {name}")
    if start < 0 or end < 0:
        fail(f"no {name} section")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail("no units")
    dbu = int(units.group(1))

    spares = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = COMPONENT.search(entry)
        if not match:
            continue
        name, master, x, y, orientation = match.groups()
        spare = SPARE.match(name)
        if spare:
            spares[name] = (master, spare.group(1), spare.group(2), int(x) / dbu, int(y) / dbu)
    if not spares:
        fail("no spare cells")

    # Nets on each spare pin
    pins = defaultdict(dict)
    for entry in section(text, "NETS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = head.group(1)
        connections = entry.split("+")[0]
        for instance, pin in PIN.findall(connections):
            if instance in spares:
                pins[instance][pin] = net

    # A spare is used once an output drives a net or an input leaves the tie net.
    rows = []
    for name in sorted(spares):
        master, cluster, kind, x, y = spares[name]
        tie_net = f"{cluster}_tie_lo"
        if kind == "tie":
            used = any(net != tie_net for net in pins[name].values())
        else:
            used = any((pin in OUTPUTS) or net != tie_net for pin, net in pins[name].items())
        rows.append(f"{name},{master},{cluster},{kind},{x:.3f},{y:.3f},{'yes' if used else 'no'}")

    with open(args.out, "w") as stream:
        stream.write("# Spare cells of dmu, written by scripts/spare_map.py from the final layout\n")
        stream.write("name,master,cluster,kind,x_um,y_um,used\n")
        stream.write("\n".join(rows) + "\n")
    used = sum(1 for row in rows if row.endswith(",yes"))
    print(f"spare map: {len(rows)} cells in {len({s[1] for s in spares.values()})} clusters, {used} used")


if __name__ == "__main__":
    main()
