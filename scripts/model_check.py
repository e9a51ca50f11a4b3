#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

PORT_DELAYS = ("set_driving_cell", "set_input_delay", "set_output_delay")
KINDS = {"input": ("setup", "hold"), "output": ("out_max", "out_min")}
PASSES = (("", None), ("_clock", "clock_drivers.sdc"), ("_driven", "drivers.sdc"), ("_check", "check_drivers.sdc"))


def pass_of(kind):
    return next(suffix for suffix, _ in reversed(PASSES) if kind.endswith(suffix))


def fail(message):
    print(f"MODEL CHECK FAIL: {message}")
    sys.exit(1)


def read_model(path):
    """Direction and arcs of each pin, and the clock tree paths of the clock pins."""
    text = open(path).read()
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = re.findall(r'related_pin\s*:\s*"?(\w+)"?\s*;\s*timing_type\s*:\s*(\w+)', body)
        tree = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            match = re.search(rf"timing_type\s*:\s*{kind};\s*cell_rise\([^)]*\)\s*\{{\s*values\(\"([-0-9.eE]+)", body)
            if match:
                tree[kind] = float(match.group(1))
        pins[name] = {"direction": direction.group(1) if direction else None, "arcs": arcs, "tree": tree}
    if not pins:
        fail(f"no pins in {path}")
    return pins


def prepare(args):
    pins = read_model(args.lib)
    clocks = {clock for pin in pins.values() for clock, _ in pin["arcs"]}
    os.makedirs(os.path.join(args.out, "sdc"), exist_ok=True)

    # PROBES
    # Each port is probed on the clock of its arcs. A port without arcs is
    # probed on every clock, so that paths left out of the model show.
    lines = []
    for name, pin in sorted(pins.items()):
        if name in clocks or pin["direction"] not in KINDS:
            continue
        own = sorted({clock for clock, kind in pin["arcs"] if kind in ("setup_rising", "hold_rising", "rising_edge")})
        if len(own) > 1:
            fail(f"{name} has arcs on {', '.join(own)}")
        lines.append(f"{name} {pin['direction']} {own[0] if own else '-'}")
    with open(os.path.join(args.out, "probes.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # CONSTRAINTS WITHOUT PORT DRIVERS AND BUDGETS
    # The drivers are kept apart. The second pass puts them on the clock ports
    # only, the third on every input, and the fourth puts another cell of the
    # library in their place.
    folder = os.path.dirname(args.sdc) or "."
    drivers = []
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".sdc"):
            continue
        text = open(os.path.join(folder, name)).readlines()
        drivers += [line for line in text if line.strip().startswith("set_driving_cell")]
        with open(os.path.join(args.out, "sdc", name), "w") as stream:
            stream.writelines(line for line in text if not line.strip().startswith(PORT_DELAYS))
    with open(os.path.join(args.out, "drivers.sdc"), "w") as stream:
        stream.writelines(drivers)
    clock_ports = " ".join(sorted(clocks))
    with open(os.path.join(args.out, "clock_drivers.sdc"), "w") as stream:
        for line in drivers:
            if not line.rstrip().endswith("[all_inputs]"):
                fail(f"cannot tell the clock ports' driver from: {line.strip()}")
            stream.write(line.rstrip()[:-len("[all_inputs]")] + f"[get_ports {{{clock_ports}}}]\n")
    with open(os.path.join(args.out, "check_drivers.sdc"), "w") as stream:
        stream.writelines(re.sub(r"(-lib_cell\s+)\S+", rf"\g<1>{args.check_driver}", line) for line in drivers)
    print(f"model_check: {len(lines)} ports probed on {', '.join(sorted(clocks))}")
    if args.grid_drivers:
        write_grid(args, drivers, clocks)


def write_grid(args, drivers, clocks):
    """Points of the fold: the ideal edge, the block's own driver and the
    grid's cells, on the clock ports and on the data ports, and output loads."""
    cells = {match.group(1): match.group(2) for match in
             (re.search(r"-lib_cell\s+(\S+)\s+-pin\s+(\S+)", line) for line in drivers) if match}
    if len(cells) != 1:
        fail(f"cannot tell the block's own port driver from {len(drivers)} set_driving_cell lines")
    own, pin = next(iter(cells.items()))
    grid = {"clocks": sorted(clocks), "pin": [pin], "drivers": [own] + [cell for cell in args.grid_drivers if cell != own],
            "loads": [f"{load:g}" for load in sorted(set(args.grid_loads))]}
    with open(os.path.join(args.out, "grid.txt"), "w") as stream:
        stream.writelines(f"{key} {' '.join(values)}\n" for key, values in grid.items())
    print(f"model_check: fold grid of the ideal edge and {len(grid['drivers'])} drivers, {len(grid['loads'])} loads")


def read_points(path):
    """Slew points of each table of the model: pin, related pin, table, the
    points on the related pin's slew and those on the pin's own slew."""
    text = open(path).read()
    variables = {match.group(1): re.findall(r"variable_\d\s*:\s*(\w+)", match.group(2))
                 for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text)}
    points = []
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = text[pin.end():]
        body = body[:re.search(r'\bpin\s*\(|\Z', body).start()]
        for group in re.finditer(r'related_pin\s*:\s*"?(\w+)"?\s*;(.*?)(?=\btiming\s*\(\s*\)|\Z)', body, re.S):
            for table in re.finditer(r"\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}",
                                     group.group(2)):
                axes = {"related": [], "own": []}
                for number, index in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', table.group(3)):
                    variable = variables.get(table.group(2), [])[int(number) - 1:int(number)]
                    side = {"related_pin_transition": "related", "input_net_transition": "related",
                            "constrained_pin_transition": "own"}.get(variable[0] if variable else None)
                    if side:
                        axes[side] += [float(value) for value in index.split(",")]
                points.append((pin.group(1), group.group(1), table.group(1), axes["related"], axes["own"]))
    return points


def read_results(path):
    values = {}
    insertion = {}
    slews = {}
    if not os.path.exists(path):
        fail(f"{path} is missing")
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[1] == "insertion":
            insertion[words[0]] = tuple(float(word) for word in words[2:])
        elif len(words) == 6 and words[1].startswith("slew"):
            slews[(words[0], words[1][len("slew"):])] = [float(word) for word in words[2:]]
        elif len(words) == 3:
            values[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
        else:
            fail(f"unread line in {path}: {line.strip()}")
    if not values:
        fail(f"no port timing in {path}")
    return values, insertion, slews


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(args):
    pins = read_model(args.lib)
    flat, flat_insertion, _ = read_results(os.path.join(args.dir, "flat.txt"))
    model, _, model_slews = read_results(os.path.join(args.dir, "model.txt"))
    if set(flat) != set(model):
        fail("the two sides probed different ports")
    for suffix, name in PASSES[1:]:
        drivers = os.path.join(args.dir, name)
        if not os.path.exists(drivers):
            fail(f"{drivers} is missing")
        if os.path.getsize(drivers) and not any(kind.endswith(suffix) for _, kind in flat):
            fail(f"no figures of the pass with the drivers of {name}")

    # PORTS
    failures = []
    passes = defaultdict(lambda: {"figures": 0, "fails": 0, "diff": 0.0})
    groups = defaultdict(lambda: {"ports": 0, "flat": None, "model": None, "diff": 0.0, "fails": 0})
    for (port, kind), flat_value in sorted(flat.items()):
        model_value = model[(port, kind)]
        if kind.startswith("constrained"):
            if flat_value:
                failures.append(f"{port} has timed paths in the flat block but no arc in the model")
            continue
        group = groups[(group_of(port), kind)]
        group["ports"] += 1
        totals = passes[pass_of(kind)]
        totals["figures"] += 1
        if (flat_value is None) != (model_value is None):
            failures.append(f"{port} {kind}: flat {flat_value}, model {model_value}")
            group["fails"] += 1
            totals["fails"] += 1
            continue
        if flat_value is None:
            continue
        worst = min if kind.startswith("out_min") else max
        group["flat"] = flat_value if group["flat"] is None else worst(group["flat"], flat_value)
        group["model"] = model_value if group["model"] is None else worst(group["model"], model_value)
        difference = model_value - flat_value
        allowed = max(args.tolerance_ps, args.tolerance_percent / 100 * abs(flat_value))
        if abs(difference) > abs(group["diff"]):
            group["diff"] = difference
        if abs(difference) > abs(totals["diff"]):
            totals["diff"] = difference
        if abs(difference) > allowed:
            group["fails"] += 1
            totals["fails"] += 1
            failures.append(f"{port} {kind}: model {model_value:.1f} ps, flat {flat_value:.1f} ps, "
                            f"{difference:+.1f} ps beyond {allowed:.1f} ps")

    print(f"{args.label}: tolerance {args.tolerance_ps:g} ps or {args.tolerance_percent:g}% of the flat figure")
    print(f"{'group':18} {'kind':15} {'ports':>5} {'flat ps':>9} {'model ps':>9} {'worst diff':>10}  verdict")
    order = [suffix for suffix, _ in PASSES]
    for (group, kind), row in sorted(groups.items(), key=lambda item: (order.index(pass_of(item[0][1])), item[0])):
        flat_text = "none" if row["flat"] is None else f"{row['flat']:.1f}"
        model_text = "none" if row["model"] is None else f"{row['model']:.1f}"
        verdict = "ok" if row["fails"] == 0 else f"{row['fails']} out"
        print(f"{group:18} {kind:15} {row['ports']:5d} {flat_text:>9} {model_text:>9} {row['diff']:+10.1f}  {verdict}")

    # CLOCK INSERTION
    for clock in sorted(flat_insertion):
        early, late, mean = flat_insertion[clock]
        tree = pins.get(clock, {}).get("tree", {})
        carried = (f"model clock tree paths {tree['min_clock_tree_path']:.1f} and {tree['max_clock_tree_path']:.1f} ps"
                   if len(tree) == 2 else "no clock tree path in the model")
        print(f"insertion {clock}: flat earliest {early:.1f}, latest {late:.1f}, mean of latest {mean:.1f} ps; "
              f"{carried}")

    # PASSES
    names = {"": "ideal slews", "_clock": "clock drivers", "_driven": "port drivers", "_check": "check drivers"}
    for suffix, _ in PASSES:
        if suffix in passes:
            row = passes[suffix]
            print(f"pass {names[suffix]}: {row['fails']} of {row['figures']} figures out, worst difference {row['diff']:+.1f} ps")

    # INDEPENDENT LAST PASS
    # The check drivers' slews at the model's pins must fall between the
    # points of its tables, never on one, or the last pass would only repeat
    # a point that the fold was fitted to. Another cell of the grid can come
    # within a few femtoseconds of a check slew, so only the same value as
    # written counts.
    shared = 0
    tables = read_points(args.lib)
    for pin, related, table, related_points, own_points in tables:
        columns = (0, 2) if table in ("rise_constraint", "cell_rise") else (1, 3)
        for port, points, columns in ((related, related_points, (0, 2)), (pin, own_points, columns)):
            check_slews = model_slews.get((port, "_check"))
            if not points or not check_slews:
                continue
            if any(abs(point - check_slews[column]) < 0.0005 for point in points for column in columns):
                shared += 1
                failures.append(f"{pin} {table}: the check drivers' slew at {port} is a point of the table")
    print(f"model_shared_points {shared} (of {len(tables)} tables)")

    for message in failures[:40]:
        print(message)
    print(f"model_mismatches {len(failures)} (of {len(flat)} port figures)")
    if failures:
        print("MODEL CHECK FAIL")
        sys.exit(1)
    print("MODEL CHECK PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="probes and constraints for both sides")
    step.add_argument("--lib", required=True, help="timing model")
    step.add_argument("--sdc", required=True, help="constraints of the mode")
    step.add_argument("--out", required=True)
    step.add_argument("--check-driver", required=True, help="library cell driving the ports in the last pass")
    step.add_argument("--grid-drivers", nargs="*", default=[], help="library cells of the fold's grid")
    step.add_argument("--grid-loads", nargs="*", type=float, default=[], help="output loads of the fold's grid, fF")
    step = commands.add_parser("compare", help="model against flat timing")
    step.add_argument("--lib", required=True, help="timing model")
    step.add_argument("--dir", required=True, help="folder with flat.txt and model.txt")
    step.add_argument("--label", default="")
    step.add_argument("--tolerance-ps", type=float, default=2.0)
    step.add_argument("--tolerance-percent", type=float, default=2.0)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else compare(args)


if __name__ == "__main__":
    main()
