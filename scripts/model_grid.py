#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from model_check import read_points  # noqa: E402

EDGES = ("rise", "fall")


def fail(message):
    print(f"MODEL GRID FAIL: {message}")
    sys.exit(1)


def read_grid(folder):
    """Slews at each model pin for each grid driver, from the model side of the fold."""
    drivers = None
    for line in open(os.path.join(folder, "grid.txt")):
        words = line.split()
        if words and words[0] == "drivers":
            drivers = words[1:]
    if not drivers:
        fail(f"no drivers in {folder}/grid.txt")
    slews = defaultdict(dict)
    for name in ("grid_model_clock.txt", "grid_model_data.txt"):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            fail(f"{path} is missing")
        for line in open(path):
            words = line.split()
            if len(words) != 7:
                fail(f"unread line in {path}: {line.strip()}")
            clock_point, data_point, _, port, quantity = words[:5]
            if quantity != "slew":
                continue
            # data ports driven with the clock ideal, clock ports with the data ideal
            point = data_point if clock_point == "ideal" else clock_point if data_point == "ideal" else None
            if point in drivers and float(words[5]) > 0:
                slews[port].setdefault(point, (float(words[5]), float(words[6])))
    return drivers, slews


def read_check(folder):
    slews = {}
    path = os.path.join(folder, "model.txt")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    for line in open(path):
        words = line.split()
        if len(words) == 6 and words[1] == "slew_check":
            slews[words[0]] = (float(words[2]), float(words[3]))
    if not slews:
        fail(f"no check-driver slews in {path}")
    return slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="filled timing model")
    parser.add_argument("--grid-dir", required=True, help="fold folder with the grid and its figures")
    parser.add_argument("--check-dir", required=True, help="model check folder with model.txt")
    parser.add_argument("--label", default="")
    parser.add_argument("--min-ps", type=float, default=0.4)
    args = parser.parse_args()

    drivers, grid = read_grid(args.grid_dir)
    check = read_check(args.check_dir)

    # AXES
    # Each table reads its related pin's slew and, for the checks, its own
    # pin's slew on the edge of the table.
    axes = set()
    for pin, related, table, related_points, own_points in read_points(args.lib):
        if related_points:
            axes.add((related, 0))
        if own_points:
            axes.add((pin, 0 if table in ("rise_constraint", "cell_rise") else 1))
    if not axes:
        fail(f"no table axes in {args.lib}")

    # DISTANCES
    nearest = {}
    ranges = {driver: [None, None, None] for driver in drivers}
    targets = []
    faults = []
    for port, edge in sorted(axes):
        if port not in check or port not in grid:
            fail(f"no slews of {port}")
        target = check[port][edge]
        targets.append(target)
        for driver in drivers:
            if driver not in grid[port]:
                fail(f"no slew of {port} with {driver}")
            slew = grid[port][driver][edge]
            low, high, closest = ranges[driver]
            distance = slew - target
            ranges[driver] = [slew if low is None else min(low, slew), slew if high is None else max(high, slew),
                              distance if closest is None or abs(distance) < abs(closest) else closest]
            if abs(distance) < args.min_ps:
                faults.append(f"{port} {EDGES[edge]}: {driver} at {slew:.4f} ps, check driver at {target:.4f} ps")
        below = [grid[port][driver][edge] for driver in drivers if grid[port][driver][edge] < target]
        above = [grid[port][driver][edge] for driver in drivers if grid[port][driver][edge] > target]
        nearest[(port, edge)] = (target - max(below) if below else None, min(above) - target if above else None,
                                 target)

    # REPORT
    label = f"{args.label}: " if args.label else ""
    print(f"{label}check driver slews {min(targets):.2f} to {max(targets):.2f} ps on {len(axes)} table axes")
    print(f"{'grid driver':24} {'slews ps':>15} {'nearest to check':>17}")
    for driver in drivers:
        low, high, closest = ranges[driver]
        print(f"{driver:24} {low:6.2f} to {high:6.2f} {closest:+17.3f}")
    below = [(value[0], value[0] / value[2], key) for key, value in nearest.items() if value[0] is not None]
    above = [(value[1], value[1] / value[2], key) for key, value in nearest.items() if value[1] is not None]
    for name, rows in (("below", below), ("above", above)):
        if rows:
            smallest = min(rows)
            relative = min(row[1] for row in rows)
            print(f"{label}nearest grid slew {name} the check: {smallest[0]:.3f} ps at {smallest[2][0]} "
                  f"{EDGES[smallest[2][1]]}, {100 * relative:.1f}% at least, on {len(rows)} axes")
    unbracketed = [key for key, value in nearest.items() if value[0] is None or value[1] is None]
    for port, edge in unbracketed[:10]:
        faults.append(f"{port} {EDGES[edge]}: the check driver's slew is outside the grid")
    for message in faults[:20]:
        print(message)
    print(f"{label}grid_points_near_check {len(faults)} (within {args.min_ps:g} ps, of {len(axes) * len(drivers)})")
    if faults:
        print("MODEL GRID FAIL")
        sys.exit(1)
    print("MODEL GRID PASS")


if __name__ == "__main__":
    main()
