#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M | re.S)
SKIPPED = ("FILLER", "DECAP", "TAPCELL", "fakeram")


def fail(message):
    print(f"spare_plan: {message}")
    sys.exit(1)


def read_widths(paths):
    widths = {}
    for path in paths:
        for name, width in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY", open(path).read(), re.M | re.S):
            widths[name] = float(width)
    if not widths:
        fail("no cell sizes in the LEFs")
    return widths


def read_rows(text, dbu):
    rows = []
    for name, x, y, orientation, count, step in re.findall(
            r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        # the database's names for the DEF's row orientations
        orientation = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}[orientation]
        rows.append((int(y), int(x), int(x) + int(count) * int(step), orientation, int(step)))
    if not rows:
        fail("no rows")
    return rows


def read_cells(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if not units or start < 0 or end < 0:
        fail(f"{path} has no units or components")
    dbu = int(units.group(1))
    cells = []
    occupied = []
    for entry in text[start:end].split(";"):
        match = COMPONENT.search(entry)
        if not match:
            continue
        name, master, x, y = match.groups()
        if not master.startswith(("FILLER", "DECAP", "fakeram")):
            occupied.append((master, int(x), int(y)))
        if master.startswith(SKIPPED):
            continue
        cells.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu))
    if not cells:
        fail(f"no placed cells in {path}")
    return text, dbu, cells, occupied


# Runs of sites in each row that hold no cell but fillers and decaps
def free_runs(rows, occupied, widths, dbu):
    by_row = {}
    for master, x, y in occupied:
        if master not in widths:
            fail(f"{master} is not in the LEFs")
        by_row.setdefault(y, []).append((x, x + round(widths[master] * dbu)))
    runs = {}
    for y, left, right, orientation, step in rows:
        cursor = left
        for start, end in sorted(by_row.get(y, [])):
            if end <= left or start >= right:
                continue
            if start > cursor:
                runs.setdefault(y, []).append([cursor, start, orientation, step])
            cursor = max(cursor, end)
        if cursor < right:
            runs.setdefault(y, []).append([cursor, right, orientation, step])
    return runs


# The nearest free run that takes the cell with two free sites on each side, searched
# row by row outward from the point. Two sites leave room for the padding of a padded
# spare and of a padded neighbour, which the legalizer adds up.
def place(runs, row_ys, point, width):
    best = None
    for y in sorted(row_ys, key=lambda row: abs(row - point[1])):
        if best and abs(y - point[1]) >= best[0]:
            break
        for index, (start, end, orientation, step) in enumerate(runs[y]):
            low = start + 2 * step
            high = end - 2 * step - width
            if high < low:
                continue
            x = min(max(point[0] - width // 2, low), high)
            x = low + (x - low) // step * step
            cost = abs(x + width // 2 - point[0]) + abs(y - point[1])
            if not best or cost < best[0]:
                best = (cost, y, index, x, orientation)
    if not best:
        fail("no free run takes the cell")
    cost, y, index, x, orientation = best
    start, end, orientation, step = runs[y][index]
    runs[y][index:index + 1] = [[start, x, orientation, step], [x + width, end, orientation, step]]
    return x, y, orientation, cost


def mean(values):
    return sum(values) / len(values)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def grid_points(cells, pitch, min_cells):
    squares = defaultdict(list)
    for cell in cells:
        squares[(int(cell[2] // pitch), int(cell[3] // pitch))].append(cell)
    points = []
    for key in sorted(squares):
        members = squares[key]
        if len(members) >= min_cells:
            points.append((mean([c[2] for c in members]), mean([c[3] for c in members])))
    return points


# Fixed start and a fixed number of rounds, so the plan is the same on every run.
def unit_points(registers, count):
    registers = sorted(registers, key=lambda c: (c[2], c[3], c[0]))
    centres = [(registers[int((i + 0.5) * len(registers) / count)][2],
                registers[int((i + 0.5) * len(registers) / count)][3]) for i in range(count)]
    for _ in range(25):
        groups = defaultdict(list)
        for cell in registers:
            nearest = min(range(count), key=lambda j: (distance((cell[2], cell[3]), centres[j]), j))
            groups[nearest].append(cell)
        centres = [(mean([c[2] for c in groups[j]]), mean([c[3] for c in groups[j]])) if groups[j] else centres[j]
                   for j in range(count)]
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="grid pitch in um")
    parser.add_argument("--min-cells", type=int, required=True, help="logic cells that a grid square needs")
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--registers-per-cluster", type=int, required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--mix", nargs="+", required=True, help="KIND:CELL of each spare in a cluster, the tie cell last")
    parser.add_argument("--vt", required=True, help="threshold voltage suffix of the masters")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    text, dbu, cells, occupied = read_cells(args.def_file)
    widths = read_widths(args.lef)
    runs = free_runs(read_rows(text, dbu), occupied, widths, dbu)
    row_ys = sorted(runs)
    registers = [c for c in cells if c[1].startswith(("SDF", "DFF"))]

    clusters = [(x, y, "grid") for x, y in grid_points(cells, args.pitch, args.min_cells)]
    unit_counts = {}
    for unit in args.units:
        members = [c for c in registers if c[0].startswith(unit + ".")]
        if not members:
            fail(f"no registers of {unit}")
        count = math.ceil(len(members) / args.registers_per_cluster)
        unit_counts[unit] = (len(members), count)
        clusters += [(x, y, unit) for x, y in unit_points(members, count)]

    # Larger cells first within a cluster, so that they take the nearest long runs
    mix = [entry.split(":") for entry in args.mix]
    order = sorted(range(len(mix)), key=lambda i: (-widths[f"{mix[i][1]}_ASAP7_75t_{args.vt}"], i))
    placed = []
    reach = []
    for index, (x, y, origin) in enumerate(clusters):
        cluster = f"spare_c{index:03d}"
        point = (round(x * dbu), round(y * dbu))
        for i in order:
            kind, cell = mix[i]
            master = f"{cell}_ASAP7_75t_{args.vt}"
            width = round(widths[master] * dbu)
            px, py, orientation, cost = place(runs, row_ys, point, width)
            placed.append((f"{cluster}_{kind}", master, px, py, orientation, cluster, i))
            reach.append(cost / dbu)
    placed.sort(key=lambda p: (p[5], p[6]))

    with open(args.out, "w") as stream:
        stream.write("# Spare cells written by scripts/spare_plan.py: name, master, x and y in database\n")
        stream.write("# units, row orientation, cluster\n")
        stream.write("set spare_cells {\n")
        for name, master, px, py, orientation, cluster, _ in placed:
            stream.write(f"  {{{name} {master} {px} {py} {orientation} {cluster}}}\n")
        stream.write("}\n")
        stream.write("set spare_clusters {\n")
        for index, (x, y, origin) in enumerate(clusters):
            stream.write(f"  {{spare_c{index:03d} {x:.3f} {y:.3f} {origin}}}\n")
        stream.write("}\n")

    lines = [f"spare clusters: {len(clusters)} ({sum(1 for c in clusters if c[2] == 'grid')} on the "
             f"{args.pitch:g} um grid, {len(clusters) - sum(1 for c in clusters if c[2] == 'grid')} at control units)"]
    for unit, (registers_of_unit, count) in unit_counts.items():
        lines.append(f"  {unit}: {registers_of_unit} registers, {count} clusters")
    lines.append("distance from a register to its nearest cluster centre (um, Manhattan):")
    groups = [("every register", registers)] + [(u, [c for c in registers if c[0].startswith(u + ".")])
                                                 for u in args.units]
    for label, members in groups:
        reach = sorted(min(distance((c[2], c[3]), (x, y)) for x, y, _ in clusters) for c in members)
        lines.append(f"  {label}: {len(members)} registers, mean {mean(reach):.1f}, "
                     f"95% within {reach[int(0.95 * (len(reach) - 1))]:.1f}, max {reach[-1]:.1f}")
    lines.append(f"spare cells: {len(placed)}, each from its cluster centre: mean {mean(reach):.2f} um, "
                 f"max {max(reach):.2f} um")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
