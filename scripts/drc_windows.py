import argparse
import csv
import glob
import os
import sys

import klayout.db as db

CUTS = [(21, 0), (25, 0)]


def main():
    parser = argparse.ArgumentParser(description="Which cells of a change lie in the windows that a DRC run drew.")
    parser.add_argument("--drc", required=True, help="the sign-off run's drc folder")
    parser.add_argument("--map", required=True, help="spare map of the layout")
    parser.add_argument("--used", action="store_true", help="count the used spares only")
    args = parser.parse_args()

    windows = []
    bare = []
    for path in sorted(glob.glob(os.path.join(args.drc, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            sys.exit("no top cell in %s" % path)
        # A window keeps every wire and cell that reaches into it, whole, and the die
        # outline. Its own extent is read from the V1 and V2 cuts, which are small.
        box = db.DBox()
        for layer, datatype in CUTS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                box += db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        # A window with no cut holds no connected cell, so no spare either.
        if box.empty():
            bare.append(os.path.basename(path))
            continue
        windows.append((os.path.basename(path), box.left, box.bottom, box.right, box.top))
    if not windows and not bare:
        sys.exit("no DRC windows in %s" % args.drc)

    with open(args.map) as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    if args.used:
        rows = [row for row in rows if row["used"] == "yes"]
    if not rows:
        sys.exit("no cells to look for in %s" % args.map)

    inside = []
    clusters = {}
    for row in rows:
        x, y = float(row["x_um"]), float(row["y_um"])
        hit = [name for name, left, bottom, right, top in windows if left <= x <= right and bottom <= y <= top]
        clusters.setdefault(row["cluster"], []).append(bool(hit))
        if hit:
            inside.append((row["name"], hit[0]))
    covered = sum(1 for flags in clusters.values() if all(flags))
    touched = sum(1 for flags in clusters.values() if any(flags))
    print("drc windows: %d drawn (%d without cuts), %d of %d cells inside, %d of %d clusters whole and %d in part"
          % (len(windows) + len(bare), len(bare), len(inside), len(rows), covered, len(clusters), touched - covered))
    for name, window in inside:
        print("  %s in %s" % (name, window))


if __name__ == "__main__":
    main()
