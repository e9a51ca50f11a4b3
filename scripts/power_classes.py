#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

TOLERANCE = 0.001                      # of sign-off's total, for the sum of the classes
SPLIT_TOLERANCE = 1e-4                 # of the registers' power, for the timer session against sign-off
CANDIDATE_SIZE = 60                    # registers on the free-running clock, for a gating candidate
CLASSES = ("clock tree", "register clock pins", "register data", "combinational logic", "hold buffers",
           "setup, slew and port buffers", "SRAMs", "scan, spare and tie cells")
CLOCK_PORTS = ("clk", "pclk")

# NAMES
# The flow's own names for the cells it adds, read from the routed netlist.
# Synthesis cells are _<n>_ and registers keep their RTL name.
NAMES = (
    ("physical", re.compile(r"^(FILLER_|ECO\d_FILLER_|TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)")),
    ("clock", re.compile(r"^clkbuf_")),
    ("hold", re.compile(r"^hold\d+$")),
    ("setup", re.compile(r"^rebuffer\d+$")),
    ("slew", re.compile(r"^(load_slew|max_length)\d+$")),
    ("port", re.compile(r"^(input|output)\d+$")),
    ("remap", re.compile(r"^remap\d+$")),
    ("scan", re.compile(r"^scan_(en_buf|out_buf|head_gate|tail_gate)_")),
    ("spare", re.compile(r"^spare_c\d+_")),
    ("eco", re.compile(r"^eco\d+_")),
    ("synthesis", re.compile(r"^_\d+_$")),
    ("repair tie", re.compile(r"^_\d+__\d+$")),
    ("unit", re.compile(r"^u_\w+\.")),
    ("top register", re.compile(r"^\w+\$_\w+_$")),
)
NAME_CLASS = {"hold": "hold buffers", "setup": "setup, slew and port buffers", "slew": "setup, slew and port buffers",
              "port": "setup, slew and port buffers", "scan": "scan, spare and tie cells",
              "spare": "scan, spare and tie cells"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(SDF[HL]|DFF[HL]|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
SRAM = re.compile(r"^fakeram")
TIE = re.compile(r"^TIE")


def fail(message):
    print(f"POWER CLASSES FAIL: {message}")
    sys.exit(1)


def read_tsv(path):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def name_kind(name):
    for kind, pattern in NAMES:
        if pattern.match(name):
            return kind
    return None


# LIBRARY VIEWS
def read_lefs(paths):
    """Cell areas and pin directions."""
    areas, directions = {}, collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return areas, directions


# NETLIST
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        return [name.strip().lstrip("\\") for name in text[1:-1].split(",")
                if name.strip() and "'" not in name]
    return [text.lstrip("\\")] if text and "'" not in text else []


def read_netlist(path):
    """Instances with their master and the nets on each pin of a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed netlist statement: {statement.strip()[:80]}")
        master, name, connections = match.groups()
        pins = {pin: net_names(nets) for pin, nets in CONNECTION.findall(connections)}
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances


class Design:
    def __init__(self, instances, directions):
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        unknown = set()
        for name, (master, pins) in instances.items():
            for pin, nets in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    unknown.add(f"{master}/{pin}")
                    continue
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (name, pin)
                        self.outputs[name].append(net)
                    elif direction == "input":
                        self.loads[net].append((name, pin))
                        self.inputs[name].append(net)
        if unknown:
            fail(f"pins without a direction in the cell views: {', '.join(sorted(unknown)[:5])}")

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if nets else None


# CLOCK NETWORK
def trace_clocks(design):
    """Cells of each clock's tree and the clock pins behind it, with the gated flag."""
    tree, sinks = {}, {}
    frontier = [(port, port, False) for port in CLOCK_PORTS]
    seen = set()
    while frontier:
        net, root, gated = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            master = design.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                tree[name] = (root, gated)
                frontier.extend((out, root, gated) for out in design.outputs[name])
            elif CLOCK_GATE.match(master) and pin == "CLK":
                tree[name] = (root, gated)
                frontier.extend((out, root, True) for out in design.outputs[name])
            else:
                sinks[(name, pin)] = (root, gated)
    return tree, sinks


# UNITS
def assign_units(design, names):
    """A cell without a unit in its name takes the unit with most input pins among
    the cells that it drives, those resolved first. A cell that drives only ports
    or nothing takes the unit of the cells that drive it."""
    unit = {}
    for name in names:
        kind = name_kind(name)
        if kind == "unit":
            unit[name] = name.split(".")[0]
        elif kind == "top register":
            unit[name] = "top"
    pending = [name for name in names if name not in unit]
    pending_set = set(pending)
    load_cells = {name: [cell for net in design.outputs[name] for cell, _ in design.loads.get(net, [])]
                  for name in pending}
    waiting = {name: sum(1 for cell in load_cells[name] if cell in pending_set) for name in pending}
    drivers = collections.defaultdict(set)
    for name in pending:
        for cell in load_cells[name]:
            if cell in pending_set:
                drivers[cell].add(name)
    queue = [name for name in pending if waiting[name] == 0]
    split = 0

    def vote(cells):
        counts = collections.Counter(unit[cell] for cell in cells if cell in unit)
        if not counts:
            return None, 0
        ranked = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
        return ranked[0][0], len(ranked)

    while queue:
        name = queue.pop()
        choice, choices = vote(load_cells[name])
        if choice is not None:
            unit[name] = choice
            split += choices > 1
        for driver in drivers[name]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                queue.append(driver)

    # Cells that drive only ports or nothing, and the cells behind them
    sources = {name: [design.driver[net][0] for net in design.inputs[name] if net in design.driver]
               for name in pending}
    left = [name for name in pending if name not in unit]
    while left:
        resolved = []
        for name in left:
            choice, choices = vote(load_cells[name])
            if choice is None:
                choice, choices = vote(sources[name])
            if choice is not None:
                unit[name] = choice
                split += choices > 1
                resolved.append(name)
        if not resolved:
            break
        left = [name for name in left if name not in unit]
    for name in left:
        unit[name] = "none"
    return unit, split


# FEEDBACK GATES
def feedback_gate(design, register):
    """The gate that holds a register's value when its enable is low: the first
    gate behind D, past buffers, that reads the register's own output through at
    most three buffers or inverters. Returns the gate and the cells only it reads."""
    net = design.pin_net(register, "D")
    for _ in range(12):
        if net not in design.driver:
            return None
        cell = design.driver[net][0]
        if not BUFFER.match(design.master(cell)):
            break
        net = design.inputs[cell][0] if design.inputs[cell] else None
    else:
        return None
    gate = cell
    if SEQUENTIAL.match(design.master(gate)):
        return None
    output = design.pin_net(register, "QN") or design.pin_net(register, "Q")
    path = {output: []}
    frontier = [output]
    for _ in range(3):
        following = []
        for net in frontier:
            for cell, _ in design.loads.get(net, []):
                master = design.master(cell)
                if BUFFER.match(master) or INVERTER.match(master):
                    for out in design.outputs[cell]:
                        if out not in path:
                            path[out] = path[net] + [cell]
                            following.append(out)
        frontier = following
    for net in design.inputs[gate]:
        if net in path:
            owned = [cell for cell in path[net] if len(design.loads.get(design.outputs[cell][0], [])) == 1]
            return gate, owned
    return None


def index_of(register, group_rows):
    """The probe's index that a register belongs to: its generate indices where
    the name has them, else its place in the group's packed bits."""
    name = register.split("$")[0]
    generate = [int(value) for value in re.findall(r"(?:^|\.)g_\w+\[(\d+)\]", name)]
    bits = re.findall(r"\[(\d+)\]$", name)
    bit = int(bits[0]) if bits else 0
    if generate:
        for row in group_rows:
            if row["key"] == tuple(generate[:len(row["key"])]):
                return row
        return None
    first = 0
    for row in group_rows:
        if first <= bit < first + row["registers"]:
            return row
        first += row["registers"]
    return None


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder of one configuration")
    parser.add_argument("--split", required=True, help="registers' power with the clock pin alone")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--activity", help="enable activity by index")
    parser.add_argument("--gates", help="clock gate power by index")
    parser.add_argument("--total", type=float, help="mW to check against, else sign-off's report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ
    power_rows = read_tsv(os.path.join(args.signoff, "power", "instances.tsv"))
    power = {}
    for row in power_rows:
        try:
            power[row["instance"]] = {key: float(row[f"{key}_w"]) * 1e3
                                      for key in ("internal", "switching", "leakage", "total")}
        except (KeyError, ValueError):
            fail(f"unparsed power row: {row}")
    if args.total is None:
        try:
            report = json.load(open(os.path.join(args.signoff, "report.json")))
            expected = float(report["figures"]["power_mw"])
        except (OSError, KeyError, ValueError) as error:
            fail(f"no total power in the sign-off report: {error}")
    else:
        expected = args.total
    areas, directions = read_lefs(args.lef)
    instances = read_netlist(os.path.join(args.signoff, "layout", "final.v"))
    # The netlist leaves out cells without signal pins.
    missing = sorted((set(instances) - set(power)) | {name for name in set(power) - set(instances)
                                                      if name_kind(name) != "physical"})
    if missing:
        fail(f"{len(missing)} instances in only one of the power table and the netlist, such as {missing[0]}")
    physical = [name for name in power if name_kind(name) == "physical"]
    unnamed = sorted(name for name in instances if name_kind(name) is None)
    if unnamed:
        fail(f"{len(unnamed)} instances with names of no known kind, such as {unnamed[0]}")
    design = Design(instances, directions)
    os.makedirs(args.out, exist_ok=True)

    # REGISTER SPLIT
    split = {}
    for row in read_tsv(args.split):
        split[row["instance"]] = {key: float(row[f"{key}_w"]) * 1e3
                                  for key in ("internal", "switching", "leakage", "clock_internal")}
    session = sum(sum(split[name][key] for key in ("internal", "switching", "leakage")) for name in split)
    signed = sum(power[name]["total"] for name in split if name in power)
    if abs(session - signed) > SPLIT_TOLERANCE * signed:
        fail(f"the timer session reads the registers at {session:.4f} mW, sign-off at {signed:.4f} mW")

    # CLASSES
    tree, sinks = trace_clocks(design)
    clock_pins = {name: value for (name, pin), value in sinks.items() if SEQUENTIAL.match(design.master(name))}
    cell_class = {}
    for name, (master, _) in instances.items():
        kind = name_kind(name)
        if kind == "physical":
            continue
        elif SRAM.match(master):
            cell_class[name] = "SRAMs"
        elif name in tree:
            cell_class[name] = "clock tree"
        elif SEQUENTIAL.match(master) and name in clock_pins:
            cell_class[name] = "register"
        elif kind in NAME_CLASS:
            cell_class[name] = NAME_CLASS[kind]
        elif TIE.match(master) or SEQUENTIAL.match(master):
            cell_class[name] = "scan, spare and tie cells"
        else:
            cell_class[name] = "combinational logic"
    missing = [name for name, kind in cell_class.items() if kind == "register" and name not in split]
    if missing:
        fail(f"{len(missing)} registers have no clock pin figure, such as {missing[0]}")

    # Figures of each cell by class
    share = {}
    for name, kind in cell_class.items():
        figures = power[name]
        if kind == "register":
            clock = split[name]["clock_internal"]
            share[name] = {"register clock pins": (clock, 0.0, 0.0),
                           "register data": (figures["internal"] - clock, figures["switching"], figures["leakage"])}
        else:
            share[name] = {kind: (figures["internal"], figures["switching"], figures["leakage"])}

    def empty():
        return {"cells": 0, "area": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0}

    classes = {kind: empty() for kind in CLASSES}
    for name, parts in share.items():
        area = areas.get(design.master(name), 0.0)
        for kind, (internal, switching, leakage) in parts.items():
            entry = classes[kind]
            if kind != "register clock pins":
                entry["cells"] += 1
                entry["area"] += area
            entry["internal"] += internal
            entry["switching"] += switching
            entry["leakage"] += leakage
    classes["register clock pins"]["cells"] = classes["register data"]["cells"]
    physical_power = sum(power[name]["total"] for name in physical)
    total = physical_power + sum(entry["internal"] + entry["switching"] + entry["leakage"]
                                 for entry in classes.values())
    dynamic_total = sum(entry["internal"] + entry["switching"] for entry in classes.values())
    leakage_total = sum(entry["leakage"] for entry in classes.values())
    standard_area = sum(entry["area"] for kind, entry in classes.items() if kind != "SRAMs")

    with open(os.path.join(args.out, "classes.tsv"), "w") as stream:
        stream.write("class\tcells\tarea_um2\tinternal_mw\tswitching_mw\tdynamic_mw\tdynamic_percent\tleakage_mw\t"
                     "total_mw\ttotal_percent\n")
        for kind in CLASSES:
            entry = classes[kind]
            dynamic = entry["internal"] + entry["switching"]
            stream.write(f"{kind}\t{entry['cells']}\t{entry['area']:.1f}\t{entry['internal']:.4f}\t"
                         f"{entry['switching']:.4f}\t{dynamic:.4f}\t{percent(dynamic, total):.2f}\t"
                         f"{entry['leakage']:.4f}\t{dynamic + entry['leakage']:.4f}\t"
                         f"{percent(dynamic + entry['leakage'], total):.2f}\n")
        stream.write(f"all\t{sum(classes[kind]['cells'] for kind in CLASSES if kind != 'register clock pins')}\t"
                     f"{standard_area + classes['SRAMs']['area']:.1f}\t"
                     f"{sum(entry['internal'] for entry in classes.values()):.4f}\t"
                     f"{sum(entry['switching'] for entry in classes.values()):.4f}\t{dynamic_total:.4f}\t"
                     f"{percent(dynamic_total, total):.2f}\t{leakage_total:.4f}\t{total:.4f}\t100.00\n")

    # Names against classes
    crossing = collections.Counter()
    for name, kind in cell_class.items():
        crossing[(name_kind(name), kind)] += 1
    with open(os.path.join(args.out, "names.tsv"), "w") as stream:
        stream.write("name_kind\tclass\tcells\n")
        for (kind, cls), count in sorted(crossing.items()):
            stream.write(f"{kind}\t{cls}\t{count}\n")

    # UNITS
    unit, split_cells = assign_units(design, list(cell_class))
    units = collections.defaultdict(lambda: {"cells": 0, "area": 0.0, **{kind: 0.0 for kind in CLASSES},
                                             "leakage": 0.0})
    for name, parts in share.items():
        entry = units[unit[name]]
        entry["cells"] += 1
        entry["area"] += areas.get(design.master(name), 0.0)
        for kind, (internal, switching, leakage) in parts.items():
            entry[kind] += internal + switching
            entry["leakage"] += leakage
    with open(os.path.join(args.out, "units.tsv"), "w") as stream:
        stream.write("unit\tcells\tarea_um2\t" + "\t".join(f"{kind}_mw" for kind in CLASSES)
                     + "\tleakage_mw\ttotal_mw\ttotal_percent\n")
        for name in sorted(units, key=lambda key: -sum(units[key][kind] for kind in CLASSES)):
            entry = units[name]
            unit_total = sum(entry[kind] for kind in CLASSES) + entry["leakage"]
            stream.write(f"{name}\t{entry['cells']}\t{entry['area']:.1f}\t"
                         + "\t".join(f"{entry[kind]:.4f}" for kind in CLASSES)
                         + f"\t{entry['leakage']:.4f}\t{unit_total:.4f}\t{percent(unit_total, total):.2f}\n")

    # ENABLE REGISTER GROUPS
    leaf_share = collections.defaultdict(float)
    leaves = collections.defaultdict(list)
    for (name, pin), _ in sinks.items():
        if cell_class.get(name) == "register":
            net = design.pin_net(name, pin)
            leaves[design.driver[net][0]].append(name)
    for leaf, registers in leaves.items():
        for name in registers:
            leaf_share[name] += power[leaf]["total"] / len(registers)

    groups = collections.defaultdict(list)
    for name, kind in cell_class.items():
        if kind == "register" and "$_DFFE_" in name:
            groups[re.sub(r"\[\d+\]", "", name.split("$")[0])].append(name)
    gates = {name: feedback_gate(design, name) for names in groups.values() for name in names}
    gate_owner = collections.Counter(found[0] for found in gates.values() if found)

    def gate_figure(name, figure):
        found = gates[name]
        if not found or gate_owner[found[0]] > 1:
            return 0.0
        gate, owned = found
        return sum(figure(cell) for cell in [gate, *owned])

    def gate_power(name):
        return gate_figure(name, lambda cell: power[cell]["total"])

    def gate_area(name):
        return gate_figure(name, lambda cell: areas.get(design.master(cell), 0.0))

    group_rows = []
    for group, names in sorted(groups.items()):
        roots = collections.Counter(clock_pins[name] for name in names)
        (root, gated), _ = roots.most_common(1)[0]
        group_rows.append({"group": group, "names": names, "registers": len(names), "clock": root, "gated": gated,
                           "power": sum(power[name]["total"] for name in names),
                           "clock_pin": sum(split[name]["clock_internal"] for name in names),
                           "found": sum(1 for name in names if gates[name]),
                           "feedback": sum(gate_power(name) for name in names),
                           "feedback_area": sum(gate_area(name) for name in names),
                           "leaf": sum(leaf_share[name] for name in names)})
    free = [row for row in group_rows if row["clock"] == "clk" and not row["gated"]]

    # GATING
    # Each enable of the probe gets a gate. Groups that share an enable share its
    # gates, whose cost is split between them by register count.
    candidates = []
    if args.activity and args.gates:
        activity = collections.defaultdict(list)
        for row in read_tsv(args.activity):
            row["key"] = tuple(int(value) for value in re.findall(r"\[(\d+)\]", row["index"]))
            row["registers"] = int(row["registers"])
            row["activity"] = float(row["activity"])
            activity[row["group"]].append(row)
        for rows in activity.values():
            rows.sort(key=lambda row: row["key"])
        gate_cost = {(row["group"], row["index"]): float(row["cost_w"]) * 1e3 for row in read_tsv(args.gates)}
        for row in group_rows:
            rows = activity.get(row["group"])
            if not rows:
                fail(f"no enable activity for {row['group']}")
            row["enable"] = rows[0]["shared"] if rows[0]["shared"] != "-" else row["group"]
            row["indices"] = set()
            row["activity"] = row["clock_saving"] = row["leaf_saving"] = 0.0
            for name in row["names"]:
                place = index_of(name, rows)
                if place is None:
                    fail(f"{name} has no index in the enable activity")
                row["indices"].add(place["index"])
                idle = 1.0 - place["activity"]
                row["activity"] += place["activity"] / row["registers"]
                row["clock_saving"] += split[name]["clock_internal"] * idle
                row["leaf_saving"] += leaf_share[name] * idle
            row["gate_cost"] = sum(gate_cost[(row["group"], index)] for index in row["indices"])
        sharing = collections.defaultdict(list)
        for row in group_rows:
            sharing[row["enable"]].append(row)
        for members in sharing.values():
            registers = sum(row["registers"] for row in members)
            for row in members:
                row["gate_share"] = row["gate_cost"] * row["registers"] / registers
                row["saving"] = row["clock_saving"] + row["feedback"] - row["gate_share"]

        # Candidates: enables of the free-running clock with enough registers
        by_register = {name: row["enable"] for row in free for name in row["names"]}
        for enable, members in sorted(sharing.items()):
            members = [row for row in members if row in free]
            registers = sum(row["registers"] for row in members)
            if registers < CANDIDATE_SIZE:
                continue
            exclusive = [leaf for leaf, names in leaves.items()
                         if all(by_register.get(name) == enable for name in names)]
            candidates.append({
                "enable": enable, "groups": " ".join(row["group"] for row in members), "registers": registers,
                "gates": len(members[0]["indices"]),
                "activity": sum(row["activity"] * row["registers"] for row in members) / registers,
                **{key: sum(row[key] for row in members)
                   for key in ("power", "clock_pin", "clock_saving", "feedback", "feedback_area", "gate_share",
                               "saving", "leaf_saving")},
                "leaves": len(exclusive), "leaf_power": sum(power[leaf]["total"] for leaf in exclusive)})
        candidates.sort(key=lambda row: -row["saving"])
        with open(os.path.join(args.out, "gating.tsv"), "w") as stream:
            stream.write("enable\tgroups\tregisters\tgates\tactivity\tpower_mw\tclock_pin_mw\tclock_saving_mw\t"
                         "feedback_mw\tfeedback_um2\tgate_cost_mw\tsaving_mw\tleaf_saving_mw\tleaves_alone\t"
                         "leaves_alone_mw\n")
            for row in candidates:
                stream.write(f"{row['enable']}\t{row['groups']}\t{row['registers']}\t{row['gates']}\t"
                             f"{row['activity']:.4f}\t{row['power']:.4f}\t{row['clock_pin']:.4f}\t"
                             f"{row['clock_saving']:.4f}\t{row['feedback']:.4f}\t{row['feedback_area']:.1f}\t"
                             f"{row['gate_share']:.4f}\t"
                             f"{row['saving']:.4f}\t{row['leaf_saving']:.4f}\t{row['leaves']}\t"
                             f"{row['leaf_power']:.4f}\n")

    with open(os.path.join(args.out, "groups.tsv"), "w") as stream:
        stream.write("group\tregisters\tclock\tbehind_gate\tpower_mw\tclock_pin_mw\tclock_share\t"
                     "feedback_found\tfeedback_mw\tfeedback_um2\tleaf_share_mw\tenable\tactivity\tgates\t"
                     "clock_saving_mw\t"
                     "gate_cost_mw\tsaving_mw\tleaf_saving_mw\n")
        for row in sorted(group_rows, key=lambda row: -row["power"]):
            stream.write(f"{row['group']}\t{row['registers']}\t{row['clock']}\t{'yes' if row['gated'] else 'no'}\t"
                         f"{row['power']:.4f}\t{row['clock_pin']:.4f}\t{row['clock_pin'] / row['power']:.3f}\t"
                         f"{row['found']}\t{row['feedback']:.4f}\t{row['feedback_area']:.1f}\t{row['leaf']:.4f}")
            # Behind a gate the clock pins already rest with it, and the saving is left out.
            if row["gated"] and "enable" in row:
                stream.write(f"\t{row['enable']}\t{row['activity']:.4f}\t{len(row['indices'])}\t\t\t\t")
            elif "enable" in row:
                stream.write(f"\t{row['enable']}\t{row['activity']:.4f}\t{len(row['indices'])}\t"
                             f"{row['clock_saving']:.4f}\t{row['gate_share']:.4f}\t{row['saving']:.4f}\t"
                             f"{row['leaf_saving']:.4f}")
            stream.write("\n")

    figures = {
        "free-running enable registers": (sum(row["registers"] for row in free), sum(row["power"] for row in free),
                                          sum(row["clock_pin"] for row in free)),
        "column-basis capture registers": tuple(
            sum(row[key] for row in group_rows if row["group"].startswith("u_colbasis.g_lane"))
            for key in ("registers", "power", "clock_pin")),
        "enable registers behind a clock gate": tuple(
            sum(row[key] for row in group_rows if row["gated"]) for key in ("registers", "power", "clock_pin")),
        "enable registers on pclk": tuple(
            sum(row[key] for row in group_rows if row["clock"] == "pclk")
            for key in ("registers", "power", "clock_pin")),
        "hold buffers": (classes["hold buffers"]["cells"],
                         sum(classes["hold buffers"][key] for key in ("internal", "switching", "leakage")), 0.0),
        "clock tree": (classes["clock tree"]["cells"],
                       sum(classes["clock tree"][key] for key in ("internal", "switching", "leakage")), 0.0),
    }

    # REPORT
    lines = [f"{'class':30} {'cells':>7} {'um2':>9} {'dynamic mW':>11} {'leakage mW':>11} {'total mW':>9} {'%':>6}"]
    for kind in CLASSES:
        entry = classes[kind]
        dynamic = entry["internal"] + entry["switching"]
        lines.append(f"{kind:30} {entry['cells']:7d} {entry['area']:9.1f} {dynamic:11.3f} {entry['leakage']:11.4f} "
                     f"{dynamic + entry['leakage']:9.3f} {percent(dynamic + entry['leakage'], total):6.2f}")
    lines.append(f"{'all':30} {len(cell_class):7d} {standard_area + classes['SRAMs']['area']:9.1f} "
                 f"{dynamic_total:11.3f} {leakage_total:11.4f} {total:9.3f} {100:6.2f}")
    lines.append(f"standard cells {standard_area:.1f} um2, {len(physical)} filler, decap and tap cells left out "
                 f"({physical_power:.4f} mW)")
    lines.append(f"clock tree: {len(tree)} cells, {len(clock_pins)} register clock pins, "
                 f"{sum(1 for name, _ in sinks if SRAM.match(design.master(name)))} SRAM clock pins")
    lines.append(f"units: {split_cells} cells drive cells of more than one unit and took the unit with most pins")
    for label, (count, value, clock) in figures.items():
        lines.append(f"{label}: {count} cells, {value:.3f} mW" + (f", clock pins {clock:.3f} mW" if clock else ""))
    found = sum(1 for value in gates.values() if value)
    lines.append(f"feedback gates found for {found} of {len(gates)} enable registers")
    for line in lines:
        print(line)
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    if abs(total - expected) > TOLERANCE * expected:
        fail(f"the classes add up to {total:.4f} mW, sign-off reads {expected:.4f} mW")
    print(f"POWER CLASSES PASS: {total:.3f} mW in {len(CLASSES)} classes, sign-off {expected:.3f} mW, "
          f"{len(groups)} enable groups, {len(candidates)} gating candidates")


if __name__ == "__main__":
    main()
