#!/usr/bin/env python3
import argparse
import collections
import csv
import gzip
import math
import re
import statistics
import sys

MODES = ("func", "shift")
CORNERS = ("fast", "slow")
CHECKS = [(mode, corner) for mode in MODES for corner in CORNERS]
MARGIN = {"func": 5.0, "shift": 1.0}   # ps, the tree stage's hold margins
LATCH_AREA = 0.2187                    # um2, DLLx1
HB_CELLS = ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")


def fail(message):
    print(f"HOLD DIAGNOSIS FAIL: {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def label(mode, corner):
    return f"{mode} {'FF' if corner == 'fast' else 'SS'}"


# REPORTS
def parse_report(path):
    """Hold paths with their clock arrivals, by endpoint pin."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    paths = {}
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        lines = block.splitlines()
        arrival_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        required_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data required time"))
        point = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
        figures = {}
        data = []
        for line in lines[:arrival_at]:
            match = point.match(line)
            if match:
                data.append((float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)))
        launch = [i for i, item in enumerate(data) if item[2] == f"{start}/CLK"]
        if not launch:
            continue
        index = launch[0]
        figures["launch_clock"] = data[index][1]
        figures["clock_to_output"] = data[index + 1][0]
        figures["launch_cell"] = data[index][3]
        figures["output"] = data[index + 1][2]
        pin = end_pin = data[-1][2]
        for line in lines[arrival_at + 1:required_at]:
            match = point.match(line)
            if match and match.group(3).endswith("/CLK"):
                figures["capture_clock"] = float(match.group(2))
                figures["capture_cell"] = match.group(4)
            for name, key in (("clock uncertainty", "uncertainty"),
                              ("clock reconvergence pessimism", "pessimism"),
                              ("library hold time", "hold_time")):
                if line.strip().endswith(name):
                    figures[key] = float(line.split()[0])
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        if "capture_clock" not in figures or slack is None:
            fail(f"{path}: path to {end_pin} has no capture clock or slack")
        figures["slack"] = float(slack.group(1))
        figures["skew"] = figures["capture_clock"] + figures.get("pessimism", 0.0) - figures["launch_clock"]
        paths[pin] = figures
    if not paths:
        fail(f"{path} holds no path")
    return paths


# LIBRARY DELAYS
def cell_delay(lib_path, cell, slew, load):
    """Mean of rise and fall delay from A to Y at one input slew and load."""
    with gzip.open(lib_path, "rt") as stream:
        text = stream.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{cell} not in {lib_path}")
    body = text[start:text.find("\n  cell (", start + 10)]
    delays = []
    for arc in ("cell_rise", "cell_fall"):
        match = re.search(arc + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                          r"\s*values \(([^;]+)\);", body)
        if not match:
            fail(f"{cell}: no {arc} table in {lib_path}")
        slews = [float(v) for v in match.group(1).split(",")]
        loads = [float(v) for v in match.group(2).split(",")]
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
        delays.append(interpolate(slews, loads, rows, slew, load))
    return sum(delays) / 2


def interpolate(xs, ys, table, x, y):
    def bracket(values, value):
        for i in range(len(values) - 1):
            if value <= values[i + 1]:
                return i
        return len(values) - 2
    i, j = bracket(xs, x), bracket(ys, y)
    tx = (x - xs[i]) / (xs[i + 1] - xs[i])
    ty = (y - ys[j]) / (ys[j + 1] - ys[j])
    low = table[i][j] + (table[i][j + 1] - table[i][j]) * ty
    high = table[i + 1][j] + (table[i + 1][j + 1] - table[i + 1][j]) * ty
    return low + (high - low) * tx


def delay_cells(delay, options):
    """Fewest cells, then least area, whose delays add up to at least the given delay."""
    best = None
    longest = max(d for _, d, _ in options)
    count = max(1, math.ceil(delay / longest))
    while best is None:
        for combo in combinations(options, count):
            total = sum(d for _, d, _ in combo)
            area = sum(a for _, _, a in combo)
            if total >= delay and (best is None or area < best[1]):
                best = (combo, area)
        count += 1
    return best


def combinations(options, count):
    if count == 0:
        yield ()
        return
    for index, option in enumerate(options):
        for rest in combinations(options[index:], count - 1):
            yield (option,) + rest


# SUMMARY
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True)
    parser.add_argument("--power", required=True, help="per-instance power table of sign-off")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--stages", nargs="+", default=["cts", "grt"], help="stage databases named in the dump")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    dump = args.dump

    cells = read_table(f"{dump}/cells_func.tsv")
    chains = {row["chain"]: row for row in read_table(f"{dump}/chains_func.tsv")}
    for mode in MODES[1:]:
        if {row["chain"]: row["members"] for row in read_table(f"{dump}/chains_{mode}.tsv")} != \
                {key: row["members"] for key, row in chains.items()}:
            fail(f"chains of {mode} differ from those of func")
    sinks = {mode: read_table(f"{dump}/sinks_{mode}.tsv") for mode in MODES}
    pairs = read_table(f"{dump}/pairs_func.tsv")
    reports = {(label_, mode, corner): parse_report(f"{dump}/{label_}_{mode}_{corner}.rpt")
               for label_ in ("scan", "d") for mode, corner in CHECKS}

    power = {}
    cell_of = {}
    with open(args.power) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"]) * 1e3
            cell_of[row["instance"]] = row["cell"]
    flops = [value for name, value in power.items() if cell_of.get(name, "").startswith("SDFHx1_")]
    if not flops:
        fail(f"no SDFHx1 in {args.power}")
    flop_power = sum(flops) / len(flops)
    buffer_power = {}
    for row in cells:
        if row["buffer"] not in power:
            fail(f"{row['buffer']} has no power in {args.power}")
        buffer_power[row["buffer"]] = power[row["buffer"]]

    # inserting stage, by the names left after each stage
    stage_of = {}
    for stage in args.stages:
        with open(f"{dump}/names_{stage}.txt") as stream:
            for line in stream:
                stage_of.setdefault(line.split()[0], stage)

    # chain figures
    members = {key: row["members"].split(",") for key, row in chains.items()}
    area = {row["buffer"]: float(row["area_um2"]) for row in cells}
    chain_area = {key: sum(area[m] for m in names) for key, names in members.items()}
    chain_power = {key: sum(buffer_power[m] for m in names) for key, names in members.items()}
    kinds = collections.defaultdict(set)
    without = collections.defaultdict(dict)     # chain -> check -> worst slack with the chain bypassed
    with_chain = collections.defaultdict(dict)
    estimate = collections.defaultdict(dict)    # slack less the chain's arrival
    chain_delay = {}
    for mode in MODES:
        for row in sinks[mode]:
            key = row["chain"]
            kinds[key].add(row["kind"])
            check = (mode, row["corner"])
            if row["bypass_slack"] in ("-", "") or row["slack"] in ("-", ""):
                continue
            bypass, slack = float(row["bypass_slack"]), float(row["slack"])
            if check not in without[key] or bypass < without[key][check]:
                without[key][check] = bypass
            if check not in with_chain[key] or slack < with_chain[key][check]:
                with_chain[key][check] = slack
            if row["chain_delay"] not in ("-", ""):
                rest = slack - float(row["chain_delay"])
                estimate[key][check] = min(rest, estimate[key].get(check, rest))
                if check == ("func", "fast"):
                    chain_delay[key] = max(chain_delay.get(key, 0.0), float(row["chain_delay"]))

    sinks_by_chain = {mode: collections.defaultdict(list) for mode in MODES}
    for mode in MODES:
        for row in sinks[mode]:
            sinks_by_chain[mode][row["chain"]].append(row)

    def end_kind(key):
        found = kinds[key]
        return "SI" if "SI" in found else "D" if "D" in found else "other"

    def need(key, figures=None):
        figures = figures if figures is not None else without[key]
        if len(figures) < len(CHECKS):
            return "untimed"
        if any(figures[check] < 0 for check in CHECKS):
            return "fails"
        if any(figures[(mode, corner)] < MARGIN[mode] for mode, corner in CHECKS):
            return "margin"
        return "met"

    out = []
    total_buffers = len(cells)
    total_area = sum(area.values())
    total_power = sum(buffer_power.values())
    out.append(f"hold buffers {total_buffers}, chains {len(chains)}, area {total_area:.2f} um2, "
               f"power {total_power:.3f} mW")

    # direct loads
    direct = collections.Counter()
    for row in cells:
        loads = set(row["loads"].split(","))
        kind = "SI" if loads == {"SI"} else "D" if loads == {"D"} else "hold" if "hold" in loads else "other"
        direct[kind] += 1
    out.append("buffers by what they drive: " + ", ".join(f"{k} {direct[k]}" for k in ("SI", "D", "hold", "other")))

    # need by end kind and check
    out.append("\nbuffers by chain end and by the checks that fail with the chain bypassed")
    out.append(f"{'end':6} {'chains':>7} {'buffers':>8} {'area':>8} {'mW':>7} "
               + " ".join(f"{label(*c):>9}" for c in CHECKS) + f" {'margin':>7} {'met':>7}")
    grand = collections.Counter()
    for kind in ("SI", "D", "other"):
        keys = [k for k in chains if end_kind(k) == kind]
        counts = collections.Counter()
        for key in keys:
            n = len(members[key])
            for check in CHECKS:
                if without[key].get(check, 1e9) < 0:
                    counts[check] += n
            counts[need(key)] += n
        buffers = sum(len(members[k]) for k in keys)
        out.append(f"{kind:6} {len(keys):7d} {buffers:8d} {sum(chain_area[k] for k in keys):8.2f} "
                   f"{sum(chain_power[k] for k in keys):7.3f} "
                   + " ".join(f"{counts[c]:9d}" for c in CHECKS)
                   + f" {counts['margin']:7d} {counts['met']:7d}  (fails {counts['fails']}, untimed {counts['untimed']})")
        for name in ("fails", "margin", "met", "untimed"):
            grand[name] += counts[name]
            grand[name, "area"] += sum(chain_area[k] for k in keys if need(k) == name)
            grand[name, "power"] += sum(chain_power[k] for k in keys if need(k) == name)
    for name in ("fails", "margin", "met", "untimed"):
        out.append(f"  {name:8} {grand[name]:6d} buffers {grand[name, 'area']:8.2f} um2 {grand[name, 'power']:.3f} mW")

    causes = collections.Counter()
    for key in chains:
        if need(key) != "fails":
            continue
        starts = {row["startpoint"] for mode in MODES for row in sinks_by_chain[mode][key]}
        if any("/" not in start and start != "-" for start in starts):
            cause = "input port"
        elif "sram" in kinds[key] or any("u_ram/" in row["endpoint"] for row in sinks_by_chain["func"][key]):
            cause = "SRAM pin"
        else:
            cause = end_kind(key)
        causes[cause] += len(members[key])
    out.append("buffers whose chain fails without them, by cause: "
               + ", ".join(f"{name} {count}" for name, count in causes.most_common()))

    # estimate against bypass
    gaps = [without[k][c] - estimate[k][c] for k in estimate for c in estimate[k] if c in without[k]]
    if gaps:
        out.append(f"bypass less estimate (slack less chain arrival): median {statistics.median(gaps):+.2f} ps, "
                   f"mean {statistics.mean(gaps):+.2f} ps over {len(gaps)} chain figures")
    agree = sum(1 for k in chains if need(k) == need(k, estimate[k]))
    out.append(f"chains whose need class is the same by bypass and by estimate: {agree} of {len(chains)}")

    # stage
    out.append("\nbuffers by inserting stage and need")
    for stage in args.stages:
        row = collections.Counter()
        for key in chains:
            for member in members[key]:
                if stage_of.get(member) == stage:
                    row[need(key)] += 1
        out.append(f"  {stage:6} {sum(row.values()):6d}: " + ", ".join(f"{n} {row[n]}" for n in ("fails", "margin", "met", "untimed")))

    # worst slacks with and without chains
    for check in CHECKS:
        values = [without[k][check] for k in without if check in without[k]]
        out.append(f"worst bypassed slack {label(*check)}: {min(values):+.2f} ps, "
                   f"under 0 at {sum(1 for v in values if v < 0)} chains")

    # SCAN NEIGHBOURS
    out.append("\nscan neighbours (QN to SI), by hold path of each check")
    for check in CHECKS:
        paths = reports[("scan", *check)]
        groups = collections.defaultdict(list)
        for pair in pairs:
            pin = pair["capture"].replace("\\", "") + "/SI"
            if pin not in paths:
                continue
            group = ("same leaf" if pair["same_leaf"] == "1" else "other leaf") + \
                    (", chain" if int(pair["buffers"]) else ", none")
            groups[group].append(paths[pin])
        for group in sorted(groups):
            items = groups[group]
            skews = sorted(p["skew"] for p in items)
            out.append(f"  {label(*check):9} {group:18} {len(items):6d} pairs: skew median {statistics.median(skews):+6.2f} "
                       f"p90 {skews[int(0.9 * (len(skews) - 1))]:+6.2f} max {skews[-1]:+6.2f}, clock to QN median "
                       f"{statistics.median(p['clock_to_output'] for p in items):5.2f}, hold time median "
                       f"{statistics.median(p['hold_time'] for p in items):5.2f} max {max(p['hold_time'] for p in items):5.2f}, "
                       f"pessimism removed median {statistics.median(-p.get('pessimism', 0) for p in items):5.2f}")
    clock_to_output = collections.defaultdict(list)
    for pin, item in reports[("scan", "func", "fast")].items():
        clock_to_output[item["launch_cell"]].append(item["clock_to_output"])
    out.append("  clock to QN at FF by launch cell: " + ", ".join(
        f"{cell} {statistics.median(v):.2f} ({len(v)})" for cell, v in sorted(clock_to_output.items())))
    same = sum(1 for p in pairs if p["same_leaf"] == "1")
    leaves = len({p["launch_leaf"] for p in pairs} | {p["capture_leaf"] for p in pairs})
    out.append(f"  pairs {len(pairs)}, on one leaf {same}, on two leaves {len(pairs) - same}, leaf nets {leaves}, "
               f"pairs with a chain: one leaf {sum(1 for p in pairs if p['same_leaf'] == '1' and int(p['buffers']))}, "
               f"two leaves {sum(1 for p in pairs if p['same_leaf'] == '0' and int(p['buffers']))}")

    # REMEDIES
    out.append("\nremedies (buffers, area um2, power mW saved)")
    si_keys = [k for k in chains if end_kind(k) == "SI"]

    # (a) scan order after the tree: zero skew between neighbours
    si_rows = collections.defaultdict(list)
    for row in sinks["func"]:
        if row["kind"] == "SI" and row["corner"] == "fast":
            si_rows[row["chain"]].append(row["sink"].replace("\\", ""))

    def zero_skew(key):
        figures = {}
        for check in CHECKS:
            pins = si_rows[key]
            paths = reports[("scan", *check)]
            skew = max([paths[p]["skew"] for p in pins if p in paths] or [0.0])
            figures[check] = without[key].get(check, -1e9) + max(skew, 0.0)
        return figures
    for threshold in ("sign-off", "flow margin"):
        saved = [k for k in si_keys if need(k) != "met" and need(k, zero_skew_cache(k, zero_skew)) in
                 (("met", "margin") if threshold == "sign-off" else ("met",))]
        out.append(f"  (a) reorder to zero skew, {threshold}: {sum(len(members[k]) for k in saved)} buffers of "
                   f"{sum(len(members[k]) for k in si_keys if need(k) != 'met')} still needed at SI, "
                   f"{sum(chain_area[k] for k in saved):.2f} um2, {sum(chain_power[k] for k in saved):.3f} mW")
    adverse = [k for k in si_keys if need(k) != "met"]
    cross = [p for p in pairs if p["same_leaf"] == "0"]
    failing = [k for k in si_keys if need(k) == "fails"]
    per_link = sum(len(members[k]) for k in failing) / max(1, len(failing))
    after = (leaves - 16) * len(failing) / max(1, len(cross))
    out.append(f"  (a) links between leaves today {len(cross)}, of which {len(failing)} fail without their chain "
               f"({per_link:.2f} buffers each); stitched leaf by leaf about {leaves - 16} such links remain, "
               f"so about {after:.0f} chains and {after * per_link:.0f} buffers at today's share, none where "
               f"each leaf feeds one that the clock reaches no later")

    # (b) delay cells like for like at FF
    lib = f"{args.lib_dir}/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz"
    options = []
    hb_area = {"HB1xp67": 0.05832, "HB2xp67": 0.0729, "HB3xp67": 0.08748, "HB4xp67": 0.10206}
    for cell in HB_CELLS:
        options.append((cell, cell_delay(lib, f"{cell}_ASAP7_75t_R", 10.0, 1.0), hb_area[cell]))
    buffer_delay = cell_delay(lib, "BUFx2_ASAP7_75t_R", 10.0, 1.0)
    out.append("  delay at FF, 10 ps slew, 1 fF: " + ", ".join(f"{c} {d:.2f} ps" for c, d, _ in options)
               + f", BUFx2 {buffer_delay:.2f} ps")
    for scope, keys in (("all chains", list(chains)), ("chains still needed", [k for k in chains if need(k) != "met"])):
        cells_saved = area_saved = power_saved = 0.0
        used = collections.Counter()
        for key in keys:
            if key not in chain_delay:
                continue
            combo, combo_area = delay_cells(chain_delay[key], options)
            n = len(members[key])
            if len(combo) >= n and combo_area >= chain_area[key]:
                continue
            for cell, _, _ in combo:
                used[cell] += 1
            cells_saved += n - len(combo)
            area_saved += chain_area[key] - combo_area
            power_saved += chain_power[key] * (1 - combo_area / chain_area[key])
        out.append(f"  (b) {scope}: {int(cells_saved)} cells, {area_saved:.2f} um2, {power_saved:.3f} mW "
                   f"(power scaled by area); cells used " + ", ".join(f"{c} {used[c]}" for c in HB_CELLS))

    # (c) one lockup latch in place of each chain at SI
    for scope, keys in (("all SI chains", si_keys), ("SI chains still needed", adverse)):
        worth = [k for k in keys if chain_area[k] > LATCH_AREA]
        latch_power = len(worth) * flop_power / 2
        out.append(f"  (c) {scope}: latch where the chain is larger, {len(worth)} latches, "
                   f"{sum(len(members[k]) - 1 for k in worth)} cells, "
                   f"{sum(chain_area[k] - LATCH_AREA for k in worth):.2f} um2, "
                   f"{sum(chain_power[k] for k in worth) - latch_power:+.3f} mW with each latch at half "
                   f"an SDFHx1 ({flop_power / 2 * 1e3:.2f} uW)")

    # (d) repair on routed wires, margins
    for name in ("met", "margin"):
        out.append(f"  (d) {name}: {grand[name]} buffers, {grand[name, 'area']:.2f} um2, {grand[name, 'power']:.3f} mW")

    # D chain skew
    out.append("\nD pins behind a chain, by need (func FF hold path)")
    paths = reports[("d", "func", "fast")]
    d_rows = collections.defaultdict(list)
    for row in sinks["func"]:
        if row["kind"] == "D" and row["corner"] == "fast":
            d_rows[row["chain"]].append(row["sink"].replace("\\", ""))
    for name in ("fails", "margin", "met"):
        skews = [paths[p]["skew"] for k, pins in d_rows.items() if need(k) == name for p in pins if p in paths]
        if skews:
            out.append(f"  {name:7} {len(skews):5d} pins: skew median {statistics.median(skews):+6.2f} "
                       f"max {max(skews):+6.2f}")
    out.append("")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print("\n".join(out))
    print(f"HOLD DIAGNOSIS SUMMARY {total_buffers} buffers, {len(chains)} chains")


_zero_cache = {}


def zero_skew_cache(key, function):
    if key not in _zero_cache:
        _zero_cache[key] = function(key)
    return _zero_cache[key]


if __name__ == "__main__":
    main()
