#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

FIELDS = ("group", "first", "second", "clock", "bits", "cycles", "enabled", "rises", "changed", "missed", "shared")
ENABLE_REGISTER = re.compile(r"^\s*\S+\s+\\?(\S+)\$_DFFE_\w+\s*\(")


def fail(message):
    print(f"ENABLE ACTIVITY FAIL: {message}")
    sys.exit(1)


def group_name(register):
    return re.sub(r"\[\d+\]", "", register)


def synthesized_groups(path):
    """Enable registers of the synthesis netlist, counted by group."""
    counts = collections.Counter()
    try:
        with open(path) as stream:
            for line in stream:
                match = ENABLE_REGISTER.match(line)
                if match:
                    counts[group_name(match.group(1))] += 1
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not counts:
        fail(f"no enable registers in {path}")
    return counts


def read_log(path):
    rows = []
    passed = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("BENCH PASS"):
                passed = True
            if not line.startswith("ENABLE "):
                continue
            words = line.split()
            if len(words) != len(FIELDS) + 1:
                fail(f"unparsed probe line: {line.strip()}")
            row = dict(zip(FIELDS, words[1:]))
            for key in FIELDS[1:]:
                if key not in ("clock", "shared"):
                    row[key] = int(row[key])
            rows.append(row)
    if not passed:
        fail(f"the workload did not pass in {path}")
    if not rows:
        fail(f"no probe lines in {path}")
    return rows


def index_label(row):
    return "".join(f"[{row[key]}]" for key in ("first", "second") if row[key] >= 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="hook that runs the bench with the probe")
    parser.add_argument("--probe", required=True)
    parser.add_argument("--tb", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--log", help="read this simulation log instead of running the bench")
    args = parser.parse_args()

    expected = synthesized_groups(args.synth)
    os.makedirs(args.out, exist_ok=True)

    # SIMULATION
    log = args.log
    if log is None:
        sim_dir = os.path.join(args.out, "sim")
        result = subprocess.run([args.simulate, sim_dir, args.probe, args.tb, *args.rtl])
        if result.returncode != 0:
            fail(f"the bench run ended with exit {result.returncode}")
        log = os.path.join(sim_dir, "sim.log")
    rows = read_log(log)

    # GROUPS AGAINST THE NETLIST
    by_group = collections.defaultdict(list)
    for row in rows:
        by_group[row["group"]].append(row)
    probed = {group: sum(row["bits"] for row in items) for group, items in by_group.items()}
    faults = []
    for group, count in sorted(expected.items()):
        if probed.get(group) != count:
            faults.append(f"{group} has {count} enable registers, the probe counts {probed.get(group, 0)}")
    missed = [row for row in rows if row["missed"] > 0]
    for row in missed:
        faults.append(f"{row['group']}{index_label(row)} changed in {row['missed']} cycles with its enable low")
    for row in rows:
        if row["cycles"] == 0:
            faults.append(f"{row['group']}{index_label(row)} saw no {row['clock']} edge")

    # TABLES
    with open(os.path.join(args.out, "enable_index.tsv"), "w") as stream:
        stream.write("group\tindex\tclock\tregisters\tcycles\tenabled\tactivity\trises\tchanges\tshared\n")
        for row in rows:
            stream.write(f"{row['group']}\t{index_label(row) or '-'}\t{row['clock']}\t{row['bits']}\t{row['cycles']}\t"
                         f"{row['enabled']}\t{row['enabled'] / max(row['cycles'], 1):.6f}\t{row['rises']}\t"
                         f"{row['changed']}\t{row['shared']}\n")

    with open(os.path.join(args.out, "enable_activity.tsv"), "w") as stream:
        stream.write("group\tclock\tregisters\tindices\tactivity\tactivity_min\tactivity_max\trise_rate\tchange_rate\t"
                     "shared\n")
        for group, items in sorted(by_group.items()):
            if group not in expected:
                continue
            bits = sum(row["bits"] for row in items)
            shares = [row["enabled"] / row["cycles"] for row in items]
            mean = sum(share * row["bits"] for share, row in zip(shares, items)) / bits
            rises = sum(row["rises"] * row["bits"] for row in items) / bits / items[0]["cycles"]
            changes = sum(row["changed"] for row in items) / len(items) / items[0]["cycles"]
            stream.write(f"{group}\t{items[0]['clock']}\t{bits}\t{len(items)}\t{mean:.6f}\t{min(shares):.6f}\t"
                         f"{max(shares):.6f}\t{rises:.6f}\t{changes:.6f}\t{items[0]['shared']}\n")

    cycles = {row["clock"]: row["cycles"] for row in rows}
    for group, items in sorted(by_group.items()):
        if group not in expected:
            share = items[0]["enabled"] / items[0]["cycles"]
            print(f"{group:36} {items[0]['clock']:5} enabled in {100 * share:.2f}% of cycles (not a register group)")
    if faults:
        for fault in faults:
            print(fault)
        fail(f"{len(faults)} faults")
    print(f"ENABLE ACTIVITY PASS: {len(expected)} groups, {sum(expected.values())} registers, "
          + ", ".join(f"{count} {clock} cycles" for clock, count in sorted(cycles.items())))


if __name__ == "__main__":
    main()
