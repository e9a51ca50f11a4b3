#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

RUNS = {
    "workload": ["+test=workload"],
    "stalls_seed1": ["+test=stalls", "+seed=1"],
    "stalls_seed2": ["+test=stalls", "+seed=2"],
}
STALL_RUNS = ("stalls_seed1", "stalls_seed2")
RUN_TIMEOUT = 900

# Bounds that are exact counts of the enable logic take a margin of this share of the run's cycles, for the
# cycles at the edges of the counting window. The store's bound estimates its reads from the line widths and
# takes a relative margin.
EXACT_MARGIN = 0.005
STORE_MARGIN = 0.25

WINDOWS = 8                                     # 256-pair windows of a line, one per bank of a lane
LOW_WINDOWS = range(0, 4)                       # pairs 0 to 1023, whose weights sit in the lower SRAM of a half
WORDS_PER_PAIR = 1 / 4                          # four weight words a block of 16 pairs

GATE_LINE = re.compile(r"^GATE (\S+) (\S+) (\d+) (\d+) (\d+)$")
COUNT_LINE = re.compile(r"^COUNT (\S+) (\S+)$")
COUNT_NAMES = ["cycles", "pix_ready", "pix_pairs", "pix_lines", "fetch_ready", "fetch_beats", "out_beats"] + \
    [f"window_{kind}[{w}]" for w in range(WINDOWS) for kind in ("ready", "pairs")]


def fail(message):
    print(f"GATE ACTIVITY FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def rtl_number(text, pattern, path):
    match = re.search(pattern, text)
    if not match:
        fail(f"no match for '{pattern}' in {path}")
    return int(match.group(1))


def expected_gates(rtl_files):
    """The new gates, with the sizes of their generate loops taken from the RTL."""
    by_name = {os.path.basename(path): path for path in rtl_files}
    for name in ("dmu_pkg.sv", "dmu_colbasis.sv", "dmu_store.sv", "dmu_fetch.sv", "dmu_out.sv"):
        if name not in by_name:
            fail(f"{name} is not among the RTL files")
    text = {name: read_text(path) for name, path in by_name.items()}

    instances = {
        "dmu_colbasis.sv": r"dmu_clock_gate u_capture_gate \(\s*\.clk\s*\(clk\),\s*\.enable\s*\(read_done\)",
        "dmu_store.sv": r"dmu_clock_gate u_capture_gate \(\s*\.clk\s*\(clk\),\s*\.enable\s*\(read_pending\[i\]\)",
        "dmu_fetch.sv": r"dmu_clock_gate u_slot_gate \(\s*\.clk\s*\(clk\),\s*\.enable\s*\(beat_ready & write_slot\[i\]\)",
        "dmu_out.sv": r"dmu_clock_gate u_entry_gate \(\s*\.clk\s*\(clk\),\s*\.enable\s*\(s7_valid & \(tail == POINTER'\(i\)\)\)",
    }
    for name, pattern in instances.items():
        found = len(re.findall(pattern, text[name]))
        if found != 1:
            fail(f"{by_name[name]} has {found} instances matching the gate of its group, not 1")

    lanes = rtl_number(text["dmu_colbasis.sv"], r"localparam int LANES = (\d+);", by_name["dmu_colbasis.sv"])
    banks = rtl_number(text["dmu_colbasis.sv"], r"localparam int BANKS = (\d+);", by_name["dmu_colbasis.sv"])
    srams = rtl_number(text["dmu_store.sv"], r"for \(genvar i = 0; i < (\d+); i\+\+\) begin : g_sram",
                       by_name["dmu_store.sv"])
    slots = rtl_number(text["dmu_fetch.sv"], r"localparam int SLOTS = (\d+);", by_name["dmu_fetch.sv"])
    credits = rtl_number(text["dmu_pkg.sv"], r"localparam int CREDITS = (\d+);", by_name["dmu_pkg.sv"])
    if not re.search(r"localparam int DEPTH = CREDITS - 1;", text["dmu_out.sv"]):
        fail(f"the FIFO depth in {by_name['dmu_out.sv']} is no longer CREDITS - 1")
    if banks != WINDOWS:
        fail(f"{banks} banks a lane, the probe counts {WINDOWS} windows")

    gates = {}
    for lane in range(lanes):
        for bank in range(banks):
            gates[f"u_colbasis.g_lane[{lane}].g_bank[{bank}].u_capture_gate"] = ("colbasis", lane, bank)
    for index in range(srams):
        gates[f"u_store.g_sram[{index}].u_capture_gate"] = ("store", index, None)
    for index in range(slots):
        gates[f"u_fetch.g_slot[{index}].u_slot_gate"] = ("fetch", index, None)
    for index in range(credits - 1):
        gates[f"u_out.g_entry[{index}].u_entry_gate"] = ("out", index, None)
    return gates


def simulate(hook, out, probe, tb, rtl, run, stuck):
    run_dir = os.path.join(out, run)
    args = RUNS[run] + ([f"+stuck_gate={stuck}"] if stuck else [])
    try:
        result = subprocess.run([hook, run_dir, probe, tb, *args, *rtl], capture_output=True, text=True,
                                timeout=RUN_TIMEOUT)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return run, os.path.join(run_dir, "sim.log"), status


def read_log(path, run, gates, faults):
    """Probe lines of one run. Every line the probe writes must parse, and every gate and count must be there."""
    rows = {}
    counts = {}
    passed = False
    with open(path, errors="replace") as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("BENCH PASS"):
                passed = True
            if line.startswith("GATE "):
                match = GATE_LINE.match(line)
                if not match:
                    fail(f"{run}: unparsed probe line: {line}")
                name, group, cycles, enabled, unknown = match.groups()
                if name not in gates or gates[name][0] != group:
                    fail(f"{run}: the probe reports a gate that the RTL does not have: {name} ({group})")
                if name in rows:
                    fail(f"{run}: {name} reported twice")
                rows[name] = {"cycles": int(cycles), "enabled": int(enabled), "unknown": int(unknown)}
            elif line.startswith("COUNT "):
                match = COUNT_LINE.match(line)
                if not match:
                    fail(f"{run}: unparsed probe line: {line}")
                key, value = match.groups()
                if key == "stuck_gate":
                    counts[key] = value
                elif re.fullmatch(r"\d+", value):
                    counts[key] = int(value)
                else:
                    fail(f"{run}: unparsed probe line: {line}")
    missing = sorted(set(gates) - set(rows))
    if missing:
        fail(f"{run}: {len(missing)} gates missing from the probe output, first {missing[0]}")
    for key in COUNT_NAMES + ["stuck_gate"]:
        if key not in counts:
            fail(f"{run}: the probe wrote no count {key}")
    for name, row in rows.items():
        if row["cycles"] != counts["cycles"]:
            fail(f"{run}: {name} counted {row['cycles']} cycles, the probe {counts['cycles']}")
    if counts["cycles"] == 0:
        fail(f"{run}: no clk cycle was counted")
    if not passed:
        faults.append(f"{run}: the bench did not pass")
    return rows, counts


def gate_bound(group, first, second, counts):
    """Upper bound on a gate's enabled cycles from the interface counts of the same run."""
    margin = EXACT_MARGIN * counts["cycles"]
    if group == "colbasis":
        # A bank is read when the pixel input is ready and the line position lies in its window.
        return counts[f"window_ready[{second}]"] + margin
    if group == "store":
        # A half's lower SRAM holds the weights of pairs 0 to 1023 and the upper one the rest and the row basis.
        half_index = first % 2
        if half_index == 0:
            words = sum(counts[f"window_pairs[{w}]"] for w in LOW_WINDOWS) * WORDS_PER_PAIR
        else:
            words = sum(counts[f"window_pairs[{w}]"] for w in range(WINDOWS) if w not in LOW_WINDOWS) \
                * WORDS_PER_PAIR + counts["pix_lines"]
        return (1 + STORE_MARGIN) * words
    if group == "fetch":
        # The slot under the write pointer is clocked whenever tready was high. Each beat moves the pointer on,
        # and a beat written to another slot takes a ready cycle from this one.
        beats = counts["fetch_beats"]
        return counts["fetch_ready"] - beats + math.ceil(beats / 3) + margin
    if group == "out":
        return counts["out_beats"] + margin
    raise ValueError(group)


def sum_bounds(counts):
    """Bounds on the summed enabled cycles of gates whose enables are one-hot."""
    margin = EXACT_MARGIN * counts["cycles"]
    return {
        "colbasis_lane0": counts["pix_ready"] + margin,
        "colbasis_lane1": counts["pix_ready"] + margin,
        "fetch": counts["fetch_ready"] + margin,
        "out": counts["out_beats"] + margin,
    }


def sum_members(gates):
    members = {}
    for name, (group, first, _) in gates.items():
        if group == "colbasis":
            members.setdefault(f"colbasis_lane{first}", []).append(name)
        elif group in ("fetch", "out"):
            members.setdefault(group, []).append(name)
    return members


def must_open(group, run):
    # The workload's sink never pauses, so the FIFO tail stays at entry 0 and the other entries open only in the
    # stalls runs.
    if group == "out":
        return run in STALL_RUNS
    return run == "workload"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", help="hook that runs one bench test with the probe")
    parser.add_argument("--probe")
    parser.add_argument("--tb")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stuck", help="gate whose enable is forced high in every run")
    parser.add_argument("--log", action="append", default=[], metavar="RUN=PATH",
                        help="read this simulation log for a run instead of running the bench")
    args = parser.parse_args()

    gates = expected_gates(args.rtl)
    if args.stuck and args.stuck not in gates:
        fail(f"--stuck {args.stuck} is not one of the {len(gates)} gates")
    os.makedirs(args.out, exist_ok=True)

    # SIMULATION
    logs = {}
    statuses = {}
    for item in args.log:
        run, _, path = item.partition("=")
        if run not in RUNS or not path:
            fail(f"--log takes RUN=PATH with RUN one of {', '.join(RUNS)}: {item}")
        logs[run] = path
        statuses[run] = 0
    pending = [run for run in RUNS if run not in logs]
    if pending and not (args.simulate and args.probe and args.tb):
        fail("--simulate, --probe and --tb are needed to run " + ", ".join(pending))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        jobs = [pool.submit(simulate, args.simulate, args.out, args.probe, args.tb, args.rtl, run, args.stuck)
                for run in pending]
        for job in jobs:
            run, path, status = job.result()
            logs[run] = path
            statuses[run] = status

    # PROBE LINES
    faults = []
    results = {}
    for run in RUNS:
        if not os.path.isfile(logs[run]):
            fail(f"{run}: no simulation log at {logs[run]} (hook exit {statuses[run]})")
        if statuses[run] == "time-out":
            fail(f"{run}: the bench did not finish in {RUN_TIMEOUT} s")
        if statuses[run] != 0:
            faults.append(f"{run}: the bench run ended with exit {statuses[run]}")
        rows, counts = read_log(logs[run], run, gates, faults)
        if counts["stuck_gate"] != (args.stuck or "-"):
            fail(f"{run}: the probe ran with stuck gate {counts['stuck_gate']}, expected {args.stuck or '-'}")
        results[run] = (rows, counts)

    # BOUNDS
    table = []
    over = set()
    for run, (rows, counts) in results.items():
        cycles = counts["cycles"]
        for name, (group, first, second) in gates.items():
            row = rows[name]
            bound = gate_bound(group, first, second, counts)
            verdict = "pass"
            if row["unknown"]:
                verdict = "unknown"
                faults.append(f"{run}: {name} has an unknown enable in {row['unknown']} cycles")
            if row["enabled"] > bound:
                verdict = "over"
                over.add(name)
                faults.append(f"{run}: {name} enabled in {row['enabled']} of {cycles} cycles "
                              f"({100 * row['enabled'] / cycles:.2f}%), bound {100 * bound / cycles:.2f}%")
            elif row["enabled"] == 0 and must_open(group, run):
                verdict = "closed"
                over.add(name)
                faults.append(f"{run}: {name} never opened")
            table.append((name, group, run, cycles, row["enabled"], row["enabled"] / cycles, bound / cycles, verdict))

        for key, names in sorted(sum_members(gates).items()):
            bound = sum_bounds(counts)[key]
            enabled = sum(rows[name]["enabled"] for name in names)
            verdict = "pass"
            if enabled > bound:
                verdict = "over"
                widest = max(names, key=lambda name: rows[name]["enabled"])
                over.add(widest)
                faults.append(f"{run}: the {len(names)} gates of {key} enabled in {enabled} cycles together, bound "
                              f"{bound:.0f}; the widest is {widest} ({100 * rows[widest]['enabled'] / cycles:.2f}%)")
            table.append((f"{key}.sum", gates[names[0]][0], run, cycles, enabled, enabled / cycles, bound / cycles,
                          verdict))

    # TABLES
    with open(os.path.join(args.out, "gate_activity.tsv"), "w") as stream:
        stream.write("gate\tgroup\trun\tcycles\tenabled\tshare\tbound\tverdict\n")
        for name, group, run, cycles, enabled, share, bound, verdict in table:
            stream.write(f"{name}\t{group}\t{run}\t{cycles}\t{enabled}\t{share:.6f}\t{bound:.6f}\t{verdict}\n")

    with open(os.path.join(args.out, "gate_groups.tsv"), "w") as stream:
        stream.write("group\trun\tgates\tshare_min\tshare_max\tbound_min\tbound_max\n")
        for run in RUNS:
            for group in ("colbasis", "store", "fetch", "out"):
                items = [item for item in table if item[1] == group and item[2] == run and item[0] in gates]
                stream.write(f"{group}\t{run}\t{len(items)}\t{min(item[5] for item in items):.6f}\t"
                             f"{max(item[5] for item in items):.6f}\t{min(item[6] for item in items):.6f}\t"
                             f"{max(item[6] for item in items):.6f}\n")
                print(f"{run:13} {group:9} share {100 * min(item[5] for item in items):6.2f}% to "
                      f"{100 * max(item[5] for item in items):6.2f}%, bound {100 * min(item[6] for item in items):6.2f}%"
                      f" to {100 * max(item[6] for item in items):6.2f}%")

    if faults:
        for fault in faults:
            print(fault)
        named = ", ".join(sorted(over)) if over else "none over its bound"
        fail(f"{len(faults)} faults, gates: {named}")
    print(f"GATE ACTIVITY PASS: {len(gates)} gates within their bounds in {len(RUNS)} runs, "
          + ", ".join(f"{run} {counts['cycles']} cycles" for run, (_, counts) in results.items()))


if __name__ == "__main__":
    main()
