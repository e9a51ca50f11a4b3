#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
DATA_SLEW = "fold_data_slew"
CLOCK_SLEW = "fold_clock_slew"
CLOCK_SLEW_LOAD = "fold_clock_slew_load"
TEMPLATES = f"""  lu_table_template({DATA_SLEW}) {{
    variable_1 : constrained_pin_transition;
    index_1("0, 100");
  }}
  lu_table_template({CLOCK_SLEW}) {{
    variable_1 : input_net_transition;
    index_1("0, 100");
  }}
  lu_table_template({CLOCK_SLEW_LOAD}) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0, 100");
    index_2("1, 10");
  }}"""


def fail(message):
    sys.exit(f"fold_model: {message}")


def read_figures(path):
    figures = {}
    insertion = {}
    slews = {}
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[1] == "insertion":
            insertion[words[0]] = (float(words[2]), float(words[3]))
        elif len(words) == 6 and words[1].startswith("slew"):
            slews[(words[0], words[1][len("slew"):])] = [float(word) for word in words[2:]]
        elif len(words) == 3:
            figures[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
        else:
            fail(f"unread line in {path}: {line.strip()}")
    return figures, insertion, slews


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


def quoted(numbers):
    return '"' + ", ".join(f"{number:.5f}" for number in numbers) + '"'


def spread_tables(group, corrections, templates):
    """Give each named table a slew axis of two points, at which its values move
    by the two offsets. A scalar table takes the template of the first name in
    templates, a table over the load the second. Corrections map a table name
    to the slews of the two points and the two offsets."""
    def spread(match):
        name, template, body = match.group(1), match.group(2).strip(), match.group(3)
        (slow, fast), (first, second) = corrections[name]
        values = [float(value) for value in NUMBER.findall(re.search(r"values\s*\(([^;]*)\)", body).group(1))]
        if fast - slow < 0.01:
            moved = re.sub(r"values\s*\([^;]*\)", lambda _: "values(" + quoted(value + first for value in values) + ")", body)
            return f"{name}({template}) {{{moved}}}"
        index = re.search(r"index_1\s*\(\s*(\"[^\"]*\")\s*\)", body)
        indent = re.search(r"\n([ \t]*)\S", body)
        indent = indent.group(1) if indent else "          "
        if template == "scalar":
            if len(values) != 1:
                fail(f"scalar {name} table with {len(values)} values")
            lines = [f"index_1({quoted((slow, fast))});", f"values({quoted((values[0] + first, values[0] + second))});"]
            template = templates[0]
        elif templates[1] and index and "index_2" not in body:
            rows = ", ".join(quoted(value + offset for value in values) for offset in (first, second))
            lines = [f"index_1({quoted((slow, fast))});", f"index_2({index.group(1)});", f"values({rows});"]
            template = templates[1]
        else:
            fail(f"{name}({template}) table is neither scalar nor indexed by the load alone")
        return f"{name}({template}) {{\n" + "".join(f"{indent}{line}\n" for line in lines) + indent[:-2] + "}"

    pattern = rf"\b({'|'.join(corrections)})\s*\(([^)]*)\)\s*\{{([^}}]*)\}}"
    return re.sub(pattern, spread, group)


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

    flat, insertion, _ = read_figures(args.flat)
    model, _, slews = read_figures(args.model)
    text = open(args.lib).read()
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)]

    def offset(pin, kind):
        if flat.get((pin, kind)) is None or model.get((pin, kind)) is None:
            return None
        return flat[(pin, kind)] - model[(pin, kind)]

    def correction(pin, kind, slew_pin, column):
        """Slews at the two probes and the offsets there. Without a figure at
        the driven probe the offset of the ideal one holds at every slew."""
        ideal, driven = offset(pin, kind), offset(pin, kind + "_driven")
        if (slew_pin, "") not in slews:
            fail(f"no slew of {slew_pin} in {args.model}")
        slow = slews[(slew_pin, "")][column]
        if driven is None:
            return (slow, slow), (ideal, ideal)
        return (slow, slews[(slew_pin, "_driven")][column]), (ideal, driven)

    # ARCS
    # Setup, hold and the latest clock-to-output arcs move by the difference
    # between the flat block and the model, found at two probes: ideal port
    # slews and the block's own port drivers. In between, and beyond, the
    # difference is taken as linear in the slew of the data pin for setup and
    # hold, and of the clock pin for clock-to-output, the two probes being the
    # points of a new slew axis of each table. The earliest clock-to-output
    # stands in a copy of the arc ahead of it, told apart by an sdf_cond,
    # which the timer takes as an arc of its own.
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
                check = kind.split("_")[0]
                if offset(pin, check) is None:
                    continue
                late = 0 if check == "setup" else 2
                new = spread_tables(group, {"rise_constraint": correction(pin, check, pin, late),
                                            "fall_constraint": correction(pin, check, pin, late + 1)},
                                    (DATA_SLEW, None))
            elif kind == "rising_edge":
                if offset(pin, "out_max") is None or offset(pin, "out_min") is None:
                    continue
                clock = re.search(r'related_pin\s*:\s*"?(\w+)"?', group).group(1)
                (slow, fast), latest = correction(pin, "out_max", clock, 0)
                slews_early, earliest = correction(pin, "out_min", clock, 2)
                if abs(slews_early[1] - fast) > 0.01:
                    fail(f"{clock} has two slews at the driven probe, {slews_early[1]} and {fast} ps")
                earliest = tuple(min(pair) for pair in zip(earliest, latest))
                templates = (CLOCK_SLEW, CLOCK_SLEW_LOAD)
                new = spread_tables(group, {"cell_rise": ((slow, fast), latest), "cell_fall": ((slow, fast), latest)}, templates)
                copy = spread_tables(group, {"cell_rise": ((slow, fast), earliest), "cell_fall": ((slow, fast), earliest)}, templates)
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

    # SLEW TEMPLATES
    found = re.search(r"\n[ \t]*(lu_table_template|type|cell)\s*\(", text)
    if not found:
        fail(f"no templates, types or cells in {args.lib}")
    text = text[:found.start()] + "\n" + TEMPLATES + text[found.start():]

    text = text.replace("written by flow/back/views.tcl", "written by flow/back/views.tcl and scripts/fold_model.py", 1)
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"fold_model: {args.out}, {counts['setup_rising']} setup, {counts['hold_rising']} hold, "
          f"{counts['rising_edge']} clock-to-output and {counts['clock_tree_path']} clock tree arcs moved")


if __name__ == "__main__":
    main()
