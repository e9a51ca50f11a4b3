#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

DECLARATION = re.compile(r"^\s*(module|package|interface|program)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTION = re.compile(r"^(input|output|inout)\b\s*(?:(?:wire|var)\b\s*)?(.*)$", re.S)
REPORTED = 10


def fail(message):
    print(f"LOCKSTEP FAIL: {message}")
    sys.exit(1)


def read_tree(folder):
    """The tree's files with the package files first, in name order."""
    names = sorted(name for name in os.listdir(folder) if name.endswith(".sv"))
    if not names:
        fail(f"no RTL files in {folder}")
    texts = {name: open(os.path.join(folder, name)).read() for name in names}
    packages = [name for name in names if re.search(r"^\s*package\b", texts[name], re.M)]
    return {name: texts[name] for name in packages + [name for name in names if name not in packages]}


def rename(texts, prefix):
    names = {match.group(2) for text in texts.values() for match in DECLARATION.finditer(text)}
    if "dmu" not in names:
        fail("no module dmu in the RTL")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return {name: pattern.sub(lambda match: prefix + match.group(1), text) for name, text in texts.items()}


def top_ports(texts):
    """Imports and ANSI ports of module dmu, in declaration order."""
    for text in texts.values():
        text = COMMENT.sub("", text)
        match = re.search(r"\bmodule\s+dmu\b(.*?)\(", text, re.S)
        if match:
            break
    else:
        fail("no module dmu in the RTL")
    header = match.group(1)
    if "#" in header:
        fail("module dmu has parameters, which the wrapper does not pass")
    imports = re.findall(r"\bimport\s+(\w+)::\*\s*;", header)

    depth = 0
    start = match.end()
    for position in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        if depth < 0:
            break
    items = [""]
    depth = 0
    for character in text[start:position]:
        depth += {"(": 1, "[": 1, "{": 1, ")": -1, "]": -1, "}": -1}.get(character, 0)
        if character == "," and depth == 0:
            items.append("")
        else:
            items[-1] += character

    ports = []
    direction = kind = None
    for item in (" ".join(item.split()) for item in items):
        declaration = DIRECTION.match(item)
        if declaration:
            direction = declaration.group(1)
            item = declaration.group(2)
            kind = item.rsplit(" ", 1)[0] if " " in item else ""
            if not re.match(r"(logic|bit|reg)\b", kind):
                kind = ("logic " + kind).strip()
        name = item.rsplit(" ", 1)[-1]
        if direction is None or not re.fullmatch(r"\w+", name):
            fail(f"cannot read the port declaration '{item}' of module dmu")
        ports.append((direction, kind, name))
    if any(direction == "inout" for direction, _, _ in ports):
        fail("module dmu has inout ports, which the comparison does not handle")
    return imports, ports


def wrapper(imports, ports, clocks, plant, checks):
    outputs = [name for direction, _, name in ports if direction == "output"]
    kinds = {name: kind for _, kind, name in ports}
    lines = ["// Release 3.0 run beside release 2.0.2 on the same inputs, with every output compared.",
             "`timescale 1ns/1ps", "", "module dmu"]
    lines += [f"  import r3_{package}::*;" for package in imports]
    lines += ["("] + [f"  {direction} {kind} {name}," for direction, kind, name in ports]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", "", "  // RELEASE 2.0.2"]
    lines += [f"  {kinds[name]} reference_{name};" for name in outputs]
    connections = lambda rename: ",\n".join(f"    .{name} ({rename(name)})" for _, _, name in ports)
    lines += ["", "  r2_dmu reference (", connections(lambda name: f"reference_{name}" if name in outputs else name),
              "  );", "", "  // RELEASE 3.0"]

    if plant:
        lines += [f"  {kinds[plant]} candidate_{plant};", "",
                  f"  r3_dmu candidate (", connections(lambda name: f"candidate_{name}" if name == plant else name),
                  "  );", "", "  // PLANTED FAULT",
                  f"  // {plant} reaches the bench one {clocks[0]} edge late, which the comparison must find.",
                  f"  always_ff @(posedge {clocks[0]})", f"    {plant} <= candidate_{plant};"]
    else:
        lines += ["  r3_dmu candidate (", connections(lambda name: name), "  );"]

    lines += ["", "  // COMPARISON",
              "  // Ports are read as they stood before the edge ($sampled), as every register at that edge sees them,",
              "  // so that the bench's own drives and the designs' updates in the same time step cannot race the check.",
              "  int unsigned mismatches = 0;"]
    lines += [f"  int unsigned {clock}_edges = 0;" for clock in clocks]
    lines += ["", "  function automatic void mismatch(string clock, string text);", "    mismatches++;",
              f"    if (mismatches <= {REPORTED})",
              "      $error(\"LOCKSTEP MISMATCH at the %s edge of %0.3f ns: %s\", clock, $realtime, text);", "  endfunction"]
    for clock in clocks:
        lines += ["", f"  always @(posedge {clock}) begin", f"    {clock}_edges++;"]
        for name in outputs:
            lines += [f"    if ($sampled({name}) !== $sampled(reference_{name}))",
                      f"      mismatch(\"{clock}\", $sformatf(\"{name} release 3.0 %h, release 2.0.2 %h\", "
                      f"$sampled({name}), $sampled(reference_{name})));"]
        lines += ["  end"]

    # Checks of release 3.0's own invariants, on its hierarchy, count as mismatches.
    if checks:
        lines += ["", "  function automatic void violation(string text);", "    mismatches++;",
                  f"    if (mismatches <= {REPORTED})",
                  "      $error(\"LOCKSTEP VIOLATION at %0.3f ns: %s\", $realtime, text);", "  endfunction", ""]
        lines += checks.rstrip("\n").split("\n")

    counts = ", ".join(f"%0d {clock}" for clock in clocks)
    values = ", ".join(f"{clock}_edges" for clock in clocks)
    total = " + ".join(f"{clock}_edges" for clock in clocks)
    lines += ["", "  // VERDICT", "  final begin",
              f"    if (mismatches == 0 && {' && '.join(f'{clock}_edges > 0' for clock in clocks)})",
              f"      $display(\"LOCKSTEP PASS: %0d edges ({counts}), 0 mismatches\", {total}, {values});",
              "    else",
              f"      $error(\"LOCKSTEP FAIL: %0d edges ({counts}), %0d mismatches\", {total}, {values}, mismatches);",
              "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes two renamed RTL trees and a comparing wrapper named dmu.")
    parser.add_argument("--reference", required=True, help="release 2.0.2's RTL folder")
    parser.add_argument("--candidate", required=True, help="release 3.0's RTL folder")
    parser.add_argument("--config", required=True, help="design description with the clock ports")
    parser.add_argument("--plant", metavar="PORT", help="delay this output of release 3.0 by one core clock edge")
    parser.add_argument("--checks", metavar="FILE", help="invariants of release 3.0 to check in the wrapper")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    clocks = [clock["port"] for clock in json.load(open(args.config))["clocks"]]
    reference = read_tree(args.reference)
    candidate = read_tree(args.candidate)
    imports, ports = top_ports(candidate)
    if [(direction, name) for direction, _, name in top_ports(reference)[1]] != \
            [(direction, name) for direction, _, name in ports]:
        fail("the two releases' dmu ports differ")
    if args.plant and args.plant not in [name for direction, _, name in ports if direction == "output"]:
        fail(f"{args.plant} is not an output of dmu")

    # TREES
    # The bench's model reads release 3.0's packages under their own names.
    sources = []
    for folder, texts in (("bench", {name: text for name, text in candidate.items()
                                     if re.search(r"^\s*package\b", text, re.M)}),
                          ("r2", rename(reference, "r2_")), ("r3", rename(candidate, "r3_"))):
        os.makedirs(os.path.join(args.out, folder), exist_ok=True)
        for name, text in texts.items():
            with open(os.path.join(args.out, folder, name), "w") as stream:
                stream.write(text)
            sources.append(f"{folder}/{name}")

    # WRAPPER
    with open(os.path.join(args.out, "dmu.sv"), "w") as stream:
        stream.write(wrapper(imports, ports, clocks, args.plant, open(args.checks).read() if args.checks else ""))
    with open(os.path.join(args.out, "sources.txt"), "w") as stream:
        stream.write("\n".join(sources + ["dmu.sv"]) + "\n")
    print(f"LOCKSTEP DESIGN: {len(ports)} ports, {len(clocks)} clocks, {len(sources)} files in {args.out}")


if __name__ == "__main__":
    main()
