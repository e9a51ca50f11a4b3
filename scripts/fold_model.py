#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
DATA_SLEW = "fold_data_slew"
CLOCK_SLEW = "fold_clock_slew"
CLOCK_SLEW_LOAD = "fold_clock_slew_load"
TEMPLATES = f"""  lu_table_template({DATA_SLEW}) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0, 100");
    index_2("0, 100");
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


def spread_tables(group, corrections):
    """Give each named table the slew axes of the probes, at whose points its
    values move by the offsets found there. A correction is the template, the
    points of each new axis and the offsets, one row for each point of the
    first axis, and a template for a scalar table and one for a table over the
    load, which keeps the load as its last axis."""
    def spread(match):
        name, template, body = match.group(1), match.group(2).strip(), match.group(3)
        templates, axes, offsets = corrections[name]
        values = [float(value) for value in NUMBER.findall(re.search(r"values\s*\(([^;]*)\)", body).group(1))]
        index = re.search(r"index_1\s*\(\s*(\"[^\"]*\")\s*\)", body)
        indent = re.search(r"\n([ \t]*)\S", body)
        indent = indent.group(1) if indent else "          "
        lines = [f"index_{number + 1}({quoted(axis)});" for number, axis in enumerate(axes)]
        if template == "scalar" and len(values) == 1 and len(axes) == 1:
            new_template = templates[0]
            rows = [quoted(values[0] + row[0] for row in offsets)]
        elif template == "scalar" and len(values) == 1:
            new_template = templates[0]
            rows = [quoted(values[0] + offset for offset in row) for row in offsets]
        elif template != "scalar" and templates[1] and index and "index_2" not in body and len(axes) == 1:
            new_template = templates[1]
            lines.append(f"index_2({index.group(1)});")
            rows = [quoted(value + row[0] for value in values) for row in offsets]
        else:
            fail(f"{name}({template}) table is neither scalar nor indexed by the load alone")
        lines.append(f"values({', '.join(rows)});")
        return f"{name}({new_template}) {{\n" + "".join(f"{indent}{line}\n" for line in lines) + indent[:-2] + "}"

    pattern = rf"\b({'|'.join(corrections)})\s*\(([^)]*)\)\s*\{{([^}}]*)\}}"
    return re.sub(pattern, spread, group)


def axis(slew):
    """Points of a slew axis from zero, and the slew they stand for. A probe
    slew too small to divide by gives an axis along which nothing changes."""
    return ((0.0, slew), slew) if slew >= 0.01 else ((0.0, 1.0), None)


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

    def slew(port, suffix, column):
        if (port, suffix) not in slews:
            fail(f"no slew of {port} at the {suffix or 'ideal'} probe in {args.model}")
        if any(slews[(port, "")]):
            fail(f"{port} has a slew at the ideal probe")
        return slews[(port, suffix)][column]

    def offsets(pin, kind):
        """Offsets at the ideal, the clock driver and the port driver probes.
        Without a figure at a driven probe the one before it holds."""
        ideal = offset(pin, kind)
        clock = offset(pin, kind + "_clock")
        clock = ideal if clock is None else clock
        driven = offset(pin, kind + "_driven")
        return ideal, clock, clock if driven is None else driven

    # ARCS
    # Setup, hold and the latest clock-to-output arcs move by the difference
    # between the flat block and the model, found at three probes: ideal port
    # slews, the block's own driver on the clock ports and the same on every
    # input. The difference is taken as linear in the clock pin slew and, for
    # setup and hold, in the data pin slew, and the probes become the points
    # of new slew axes of each table. The clock and data slews must be told
    # apart because a weaker driver can raise the one and lower the other. The
    # earliest clock-to-output stands in a copy of the arc ahead of it, told
    # apart by an sdf_cond, which the timer takes as an arc of its own.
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
                clock = re.search(r'related_pin\s*:\s*"?(\w+)"?', group).group(1)
                late = 0 if check == "setup" else 2
                ideal, clock_driven, driven = offsets(pin, check)
                clock_points, clock_slew = axis(slew(clock, "_driven", late))
                clock_slope = 0.0 if clock_slew is None else (clock_driven - ideal) / clock_slew
                corrections = {}
                for table, column in (("rise_constraint", late), ("fall_constraint", late + 1)):
                    data_points, data_slew = axis(slew(pin, "_driven", column))
                    data_slope = 0.0 if data_slew is None else (driven - clock_driven) / data_slew
                    rows = [[ideal + clock_slope * clock_point + data_slope * data_point for data_point in data_points]
                            for clock_point in clock_points]
                    corrections[table] = ((DATA_SLEW, None), (clock_points, data_points), rows)
                new = spread_tables(group, corrections)
            elif kind == "rising_edge":
                if offset(pin, "out_max") is None or offset(pin, "out_min") is None:
                    continue
                clock = re.search(r'related_pin\s*:\s*"?(\w+)"?', group).group(1)
                points, clock_slew = axis(slew(clock, "_driven", 0))
                if abs(slew(clock, "_driven", 2) - slew(clock, "_driven", 0)) > 0.01:
                    fail(f"{clock} has two slews at the driven probe")
                rows = {}
                for kind_name in ("out_max", "out_min"):
                    ideal, _, driven = offsets(pin, kind_name)
                    slope = 0.0 if clock_slew is None else (driven - ideal) / clock_slew
                    rows[kind_name] = [[ideal + slope * point] for point in points]
                rows["out_min"] = [[min(early[0], late[0])] for early, late in zip(rows["out_min"], rows["out_max"])]
                templates = (CLOCK_SLEW, CLOCK_SLEW_LOAD)
                new = spread_tables(group, {table: (templates, (points,), rows["out_max"]) for table in ("cell_rise", "cell_fall")})
                copy = spread_tables(group, {table: (templates, (points,), rows["out_min"]) for table in ("cell_rise", "cell_fall")})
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
