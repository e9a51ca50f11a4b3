#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import klayout.db as db

# DEF orientations as KLayout's codes, r0 to r270 and m0 to m135
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}
NAMES = {code: name for name, code in ORIENTATIONS.items()}


def fail(message):
    print(f"SRAM CHECK FAIL: {message}")
    sys.exit(1)


def macro_sizes(paths, pattern):
    """SIZE of each matching macro, in microns, with its origin at the lower left."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            if not pattern.search(name):
                continue
            size = re.search(r"\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            origin = re.search(r"\n\s*ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)", body)
            foreign = re.search(r"\n\s*FOREIGN\s+\S+\s+([-0-9.]+)\s+([-0-9.]+)", body)
            for offset in (origin, foreign):
                if offset and (float(offset.group(1)) != 0 or float(offset.group(2)) != 0):
                    fail(f"{name} in {path} has an offset origin, which is not handled")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_instances(path, pattern):
    units = None
    found = []
    statement = ""
    in_components = False
    with open(path) as stream:
        for line in stream:
            if not in_components:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            statement = ""
            if pattern.search(words[2]):
                if "FIXED" not in words and "PLACED" not in words:
                    fail(f"{words[1]} is not placed")
                at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
                found.append((words[1], words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
    if units is None or not in_components:
        fail(f"no units or components in {path}")
    return units, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the SRAMs")
    parser.add_argument("--cells", default="^fakeram", help="masters that the SoC merges")
    args = parser.parse_args()

    pattern = re.compile(args.cells)
    sizes = macro_sizes(args.lef, pattern)
    units, instances = def_instances(args.def_path, pattern)
    if not instances:
        fail(f"no instance of {args.cells} in {args.def_path}")

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {args.gds}")
    top = tops[0]
    dbu = layout.dbu

    # REFERENCES IN THE GDS
    references = Counter()
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            name = layout.cell(instance.cell_index).name
            if not pattern.search(name):
                continue
            if cell.cell_index() != top.cell_index():
                fail(f"{name} is referenced in {cell.name}, not in the top cell {top.name}")
            if instance.is_regular_array():
                fail(f"{name} is referenced as an array")
            trans = instance.trans
            references[(name, trans.disp.x, trans.disp.y, trans.rot)] += 1
    for name in sorted({key[0] for key in references}):
        cell = layout.cell(layout.cell_by_name(name))
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"cell {name}: {'empty' if shapes == 0 and cell.child_cells() == 0 else f'{shapes} shapes'}")

    # EXPECTED REFERENCES
    # A DEF location is the lower left of the placed macro, a GDS reference
    # places the cell's origin.
    mismatches = 0
    print(f"{'instance':50} {'cell':16} {'x um':>8} {'y um':>8} {'orient':>6}  {'GDS origin um':>18} {'':4}")
    for name, master, x, y, orientation in instances:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        if orientation not in ORIENTATIONS:
            fail(f"{name}: orientation {orientation} not handled")
        width, height = (round(value / dbu) for value in sizes[master])
        code = ORIENTATIONS[orientation]
        turn = db.Trans(code % 4, code >= 4, 0, 0)
        box = turn * db.Box(0, 0, width, height)
        origin_x = round(x / units / dbu) - box.left
        origin_y = round(y / units / dbu) - box.bottom
        key = (master, origin_x, origin_y, code)
        if references[key] > 0:
            references[key] -= 1
            status = "found"
        else:
            mismatches += 1
            status = "MISSING"
        print(f"{name:50} {master:16} {x / units:8.3f} {y / units:8.3f} {orientation:>6}  "
              f"{origin_x * dbu:8.3f} {origin_y * dbu:8.3f} {db.Trans(code % 4, code >= 4, 0, 0).to_s().split()[0]:4} "
              f"{status}")
    for (master, origin_x, origin_y, code), count in sorted(references.items()):
        for _ in range(count):
            mismatches += 1
            print(f"extra reference of {master} with its origin at ({origin_x * dbu:.3f} {origin_y * dbu:.3f}) "
                  f"{NAMES[code]}")
    print(f"sram_mismatches {mismatches} (of {len(instances)} SRAM instances in the layout)")
    if mismatches:
        print("SRAM CHECK FAIL")
        sys.exit(1)
    print("SRAM CHECK PASS")


if __name__ == "__main__":
    main()
