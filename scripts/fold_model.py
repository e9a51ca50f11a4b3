#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
CLOCK_DATA = "fold_clock_data"
CLOCK_LOAD = "fold_clock_load"
TEMPLATES = f"""  lu_table_template({CLOCK_DATA}) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0, 100");
    index_2("0, 100");
  }}
  lu_table_template({CLOCK_LOAD}) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0, 100");
    index_2("1, 10");
  }}"""

# Two grid points whose slews at a pin lie closer than this give one index
# point, the one earlier in the grid, so that no table gets a steep step
# between near neighbours that the timer would extend beyond its last point.
MINIMUM_GAP = 0.5


def fail(message):
    sys.exit(f"fold_model: {message}")


def read_grid(path):
    grid = {}
    for line in open(path):
        words = line.split()
        if words:
            grid[words[0]] = words[1:]
    for key in ("clocks", "drivers", "loads"):
        if not grid.get(key):
            fail(f"no {key} in {path}")
    return grid


def read_figures(paths):
    """Figures by clock point, data point, load, port and quantity, each a
    rise and a fall value, and the clock insertion of the flat side."""
    figures = {}
    insertion = {}
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) == 5 and words[1] == "insertion":
                insertion[words[0]] = (float(words[2]), float(words[3]))
            elif len(words) == 7:
                key = tuple(words[:5])
                value = tuple(None if word == "none" else float(word) for word in words[5:])
                known = figures.get(key)
                if known and any((old is None) != (new is None) or (old is not None and abs(old - new) > 0.01)
                                 for old, new in zip(known, value)):
                    fail(f"the two sessions differ at {' '.join(key)}: {known} and {value}")
                figures[key] = value
            else:
                fail(f"unread line in {path}: {line.strip()}")
    if not figures:
        fail(f"no figures in {', '.join(paths)}")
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


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


def quoted(values):
    return '"' + ", ".join(f"{value:.5f}" for value in values) + '"'


def interpolate(points, values, x):
    """A one-dimensional table read at x as the timer reads it, straight
    through its two nearest points, beyond its ends too."""
    if len(points) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(points, x), 1), len(points) - 1)
    x0, x1 = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (x - x0) / (x1 - x0)


def axis(points, slews):
    """Grid points and their slews in rising order, without near neighbours."""
    kept = []
    for point, slew in zip(points, slews):
        if all(abs(slew - other) >= MINIMUM_GAP for _, other in kept):
            kept.append((point, slew))
    return sorted(kept, key=lambda item: item[1])


def table_text(name, template, indent, axes, rows):
    lines = [f"index_{number + 1}({quoted(points)});" for number, points in enumerate(axes)]
    lines.append(f"values({', '.join(quoted(row) for row in rows)});")
    return f"{name}({template}) {{\n" + "".join(f"{indent}{line}\n" for line in lines) + indent[:-2] + "}"


def at_zero_slew(group, name):
    """A one-dimensional table read at zero input slew, by straight extension of its first two points."""
    match = re.search(rf"\b{name}\s*\([^)]*\)\s*\{{([^}}]*)\}}", group)
    if not match:
        fail(f"no {name} table")
    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", match.group(1))
    values = numbers(re.search(r"values\s*\(([^;]*)\)", match.group(1)).group(1))
    if not index or len(values) < 2:
        return values[0]
    return interpolate([float(value) for value in index.group(1).split(",")], values, 0.0)


def shift_tables(group, names, offset):
    def shift_table(match):
        return re.sub(r"values\s*\([^;]*\)",
                      lambda values: NUMBER.sub(lambda number: f"{float(number.group(0)) + offset:.5f}", values.group(0)),
                      match.group(0))

    return re.sub(rf"\b({'|'.join(names)})\s*\([^)]*\)\s*\{{[^}}]*\}}", shift_table, group)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="model as written by the timer")
    parser.add_argument("--grid", required=True, help="points of the grid")
    parser.add_argument("--flat", required=True, nargs="+", help="grid figures of the flat block")
    parser.add_argument("--model", required=True, nargs="+", help="grid figures of the model as written")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    grid = read_grid(args.grid)
    flat, insertion = read_figures(args.flat)
    model, _ = read_figures(args.model)
    text = open(args.lib).read()
    points = ["ideal"] + grid["drivers"]
    loads = grid["loads"]

    templates = {match.group(1): re.findall(r"variable_\d\s*:\s*(\w+)", match.group(2))
                 for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text)}

    def slews(clock_point, data_point, port):
        value = model.get((clock_point, data_point, "-", port, "slew"))
        if value is None or None in value:
            fail(f"no slew of {port} at {clock_point} on the clock ports and {data_point} on the data ports")
        return value

    clock_axes = {clock: axis(points, [slews(point, "ideal", clock)[0] for point in points]) for clock in grid["clocks"]}

    def offsets(clock_axis, columns, pin, quantity, edge):
        """Flat minus model at each point of the table, or None where neither
        side has a path for this edge."""
        rows = []
        missing = 0
        for clock_point, _ in clock_axis:
            row = []
            for data_point, load in columns:
                key = (clock_point, data_point, load, pin, quantity)
                if key not in flat or key not in model:
                    fail(f"no grid figure {' '.join(key)}")
                flat_value, model_value = flat[key][edge], model[key][edge]
                if flat_value is None and model_value is None:
                    missing += 1
                    row.append(0.0)
                elif flat_value is None or model_value is None:
                    fail(f"{' '.join(key)}: flat {flat_value}, model {model_value}")
                else:
                    row.append(flat_value - model_value)
            rows.append(row)
        if missing and missing < len(rows) * len(columns):
            fail(f"{pin} {quantity}: some grid points have no path")
        return None if missing else rows

    def table_parts(match):
        body = match.group(3)
        indent = re.search(r"\n([ \t]*)\S", body)
        return (match.group(1), match.group(2).strip(), body, indent.group(1) if indent else "          ",
                numbers(re.search(r"values\s*\(([^;]*)\)", body).group(1)))

    # ARCS
    # Each setup and hold table is filled at its own grid of index points,
    # the slews at the model's pins with the ideal edge and with each cell of
    # the grid driving the clock ports and the data ports, and each value is
    # the model's own plus the flat-minus-model difference timed there. Each
    # clock-to-output table is filled the same way over the clock slew and the
    # output load. The earliest clock-to-output stands in a copy of the arc
    # ahead of it, told apart by an sdf_cond, which the timer takes as an arc
    # of its own.
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)]
    counts = {"setup_rising": 0, "hold_rising": 0, "rising_edge": 0, "clock_tree_path": 0}
    index_points = 0
    pieces = []
    for start, pin in reversed(pins):
        end = block_end(text, start)
        body = text[start:end]
        capacitance = re.search(r"\bcapacitance\s*:\s*([-0-9.eE]+)", body)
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
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                clock_axis = clock_axes.get(related.group(1))
                if clock_axis is None:
                    fail(f"{pin} is checked on {related.group(1)}, which is no clock of the grid")

                def fill_constraint(match):
                    nonlocal index_points
                    name, template, _, indent, values = table_parts(match)
                    if template != "scalar" or len(values) != 1:
                        fail(f"{pin} {name}({template}) is not a scalar table")
                    edge = 0 if name == "rise_constraint" else 1
                    data_axis = axis(points, [slews("ideal", point, pin)[edge] for point in points])
                    rows = offsets(clock_axis, [(point, "-") for point, _ in data_axis], pin, check, edge)
                    if rows is None:
                        return match.group(0)
                    index_points += len(clock_axis) * len(data_axis)
                    return table_text(name, CLOCK_DATA, indent, ([slew for _, slew in clock_axis],
                                      [slew for _, slew in data_axis]), [[values[0] + offset for offset in row] for row in rows])

                new = re.sub(r"\b(rise_constraint|fall_constraint)\s*\(([^)]*)\)\s*\{([^}]*)\}", fill_constraint, group)
            elif kind == "rising_edge":
                clock_axis = clock_axes.get(related.group(1))
                if clock_axis is None or not capacitance:
                    fail(f"{pin} has no grid clock or no capacitance")
                loads_at_pin = [float(capacitance.group(1)) + float(load) for load in loads]
                tables = {}

                def fill_output(quantity):
                    def fill(match):
                        nonlocal index_points
                        name, template, body, indent, values = table_parts(match)
                        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
                        if templates.get(template) != ["total_output_net_capacitance"] or not index:
                            fail(f"{pin} {name}({template}) is not a table over the output load")
                        base = [interpolate(numbers(index.group(1)), values, load) for load in loads_at_pin]
                        edge = 0 if name == "cell_rise" else 1
                        rows = offsets(clock_axis, [("-", load) for load in loads], pin, quantity, edge)
                        if rows is None:
                            fail(f"{pin} {quantity} has no path on the {name} edge")
                        rows = [[value + offset for value, offset in zip(base, row)] for row in rows]
                        tables[(quantity, name)] = rows
                        if quantity == "out_min":
                            rows = [[min(early, late) for early, late in zip(row, other)]
                                    for row, other in zip(rows, tables[("out_max", name)])]
                        index_points += len(clock_axis) * len(loads)
                        return table_text(name, CLOCK_LOAD, indent, ([slew for _, slew in clock_axis], loads_at_pin), rows)
                    return fill

                pattern = r"\b(cell_rise|cell_fall)\s*\(([^)]*)\)\s*\{([^}]*)\}"
                new = re.sub(pattern, fill_output("out_max"), group)
                copy = re.sub(pattern, fill_output("out_min"), group)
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
    for start, end, body in pieces:
        text = text[:start] + body + text[end:]

    # GRID TEMPLATES
    found = re.search(r"\n[ \t]*(lu_table_template|type|cell)\s*\(", text)
    if not found:
        fail(f"no templates, types or cells in {args.lib}")
    text = text[:found.start()] + "\n" + TEMPLATES + text[found.start():]

    text = text.replace("written by flow/back/views.tcl", "written by flow/back/views.tcl and scripts/fold_model.py", 1)
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"fold_model: {args.out}, {counts['setup_rising']} setup, {counts['hold_rising']} hold, "
          f"{counts['rising_edge']} clock-to-output and {counts['clock_tree_path']} clock tree arcs filled, "
          f"{index_points} table points from {len(points)} port points and {len(loads)} loads")


if __name__ == "__main__":
    main()
