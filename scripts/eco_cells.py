#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\\[\].$]+)\s*;", re.M)


def fail(message):
    print(f"eco_cells: {message}")
    sys.exit(1)


def bits(kind, high, low, name):
    if not high:
        return [name]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized patch module")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    if "assign" in body:
        fail("assign statements are not handled")

    ports = []
    for kind, high, low, name in DECLARATION.findall(body):
        if kind in ("input", "output"):
            ports += [(bit, kind) for bit in bits(kind, high, low, name)]
    port_names = {name for name, _ in ports}

    reference = set(re.findall(r"^\s*\w+\s+\\(\S+)\s*\(", open(args.reference).read(), re.M))
    reference_by_base = {}
    for name in reference:
        reference_by_base.setdefault(name.split("$")[0], []).append(name)

    cells = []
    registers = 0
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        if "$" in name:
            # Registers take the name that synthesis of the patched RTL gives them.
            matches = reference_by_base.get(name.split("$")[0], [])
            if len(matches) != 1:
                fail(f"register {name} has {len(matches)} namesakes in {args.reference}")
            name = matches[0]
            registers += 1
        else:
            name = args.prefix + name
        connections = []
        for pin, net in CONNECTION.findall(pins):
            net = net.strip().lstrip("\\").strip()
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                fail(f"{name}: constant {net} on {pin}")
            if not net:
                continue
            if net not in port_names:
                net = args.prefix + net
            connections.append((pin, net))
        cells.append((name, master, connections))
    if not cells:
        fail(f"no cells in {args.netlist}")

    with open(args.out, "w") as stream:
        stream.write(f"# Written by scripts/eco_cells.py from {args.netlist}\n")
        stream.write("set eco_ports {\n")
        for name, kind in ports:
            stream.write(f"  {{{tcl_word(name)} {kind}}}\n")
        stream.write("}\nset eco_cells {\n")
        for name, master, connections in cells:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in connections)
            stream.write(f"  {{{tcl_word(name)} {master} {{{pins}}}}}\n")
        stream.write("}\n")
    print(f"eco_cells: {len(cells)} cells, {registers} registers, {len(ports)} port bits")


if __name__ == "__main__":
    main()
