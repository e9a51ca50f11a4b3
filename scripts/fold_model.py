#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(message):
    sys.exit(f"fold_model: {message}")


def read_figures(path):
    figures = {}
    insertion = {}
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[1] == "insertion":
            insertion[words[0]] = (float(words[2]), float(words[3]))
        elif len(words) == 3:
            figures[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
        else:
            fail(f"unread line in {path}: {line.strip()}")
    return figures, insertion


def block_end(text, start):
    """Index just past the brace that closes the first brace after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def shift_tables(group, names, offset):
    def shift_values(match):
        return NUMBER.sub(lambda number: f"{float(number.group(0)) + offset:.5f}", match.group(0))

    def shift_table(match):
        return re.sub(r"values\s*\([^;]*\)", shift_values, match.group(0))

    pattern = rf"\b({'|'.join(names)})\s*\([^)]*\)\s*\{{[^}}]*\}}"
    return re.sub(pattern, shift_table, group)


def at_zero_slew(group, name):
    """A one-dimensional table read at zero input slew, by straight extension of its first two points."""
    match = re.search(rf"\b{name}\s*\([^)]*\)\s*\{{([^}}]*)\}}", group)
    if not match:
        fail(f"no {name} table")
    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", match.group(1))
    values = [float(value) for value in NUMBER.findall(re.search(r"values\s*\(([^;]*)\)", match.group(1)).group(1))]
    if not index or len(values) < 2:
        return values[0]
    points = [float(value) for value in index.group(1).split(",")]
    return values[0] - (values[1] - values[0]) * points[0] / (points[1] - points[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="model as written by the timer")
    parser.add_argument("--flat", required=True, help="figures of the flat block")
    parser.add_argument("--model", required=True, help="figures of the model as written")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flat, insertion = read_figures(args.flat)
    model, _ = read_figures(args.model)
    text = open(args.lib).read()
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)]

    def offset(pin, kind):
        if flat.get((pin, kind)) is None or model.get((pin, kind)) is None:
            return None
        return flat[(pin, kind)] - model[(pin, kind)]

    # ARCS
    # Setup, hold and the latest clock-to-output arcs move by the difference
    # between the flat block and the model at the probe. The earliest
    # clock-to-output stands in a copy of the arc ahead of it, told apart by
    # an sdf_cond, which the timer takes as an arc of its own.
    pieces = []
    done = 0
    counts = {"setup_rising": 0, "hold_rising": 0, "rising_edge": 0, "clock_tree_path": 0}
    for start, pin in reversed(pins):
        end = block_end(text, start)
        body = text[start:end]
        groups = []
        position = 0
        while True:
            found = body.find("timing()", position)
            if found < 0:
                break
            group_end = block_end(body, found)
            groups.append((found, group_end))
            position = group_end
        for group_start, group_end in reversed(groups):
            group = body[group_start:group_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
            if kind in ("setup_rising", "hold_rising"):
                shift = offset(pin, kind.split("_")[0])
                if shift is None:
                    continue
                new = shift_tables(group, ("rise_constraint", "fall_constraint"), shift)
            elif kind == "rising_edge":
                late, early = offset(pin, "out_max"), offset(pin, "out_min")
                if late is None or early is None:
                    continue
                new = shift_tables(group, ("cell_rise", "cell_fall"), late)
                copy = shift_tables(group, ("cell_rise", "cell_fall"), min(early, late))
                copy = re.sub(r"(timing_type\s*:\s*rising_edge\s*;)", "\\1\n        sdf_cond : \"1'b1\";", copy)
                new = copy + "\n      " + new
            elif kind in ("min_clock_tree_path", "max_clock_tree_path") and pin in insertion:
                target = insertion[pin][0 if kind.startswith("min") else 1]
                new = shift_tables(group, ("cell_rise", "cell_fall"), target - at_zero_slew(group, "cell_rise"))
                kind = "clock_tree_path"
            else:
                continue
            counts[kind] += 1
            body = body[:group_start] + new + body[group_end:]
        pieces.append((start, end, body))
        done += 1
    for start, end, body in pieces:
        text = text[:start] + body + text[end:]

    text = text.replace("written by flow/back/views.tcl", "written by flow/back/views.tcl and scripts/fold_model.py", 1)
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"fold_model: {args.out}, {counts['setup_rising']} setup, {counts['hold_rising']} hold, "
          f"{counts['rising_edge']} clock-to-output and {counts['clock_tree_path']} clock tree arcs moved")


if __name__ == "__main__":
    main()
