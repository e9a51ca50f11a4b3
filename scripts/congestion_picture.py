import argparse
import sys

import numpy as np

from layout_draw import HOLLOW, Picture

# RATIO CLASSES
# Upper bounds of usage over capacity; the last two classes are a full GCell
# and one beyond its capacity.
BOUNDS = [0.5, 0.6, 0.7, 0.8, 0.9, 0.999]
COLORS = [0xf7f7f7, 0xffffb2, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xf03b20, 0xbd0026, 0x3f007d]
NAMES = ["below 0.5", "0.5", "0.6", "0.7", "0.8", "0.9", "full", "over"]
RESERVED_STEP = 5


def read_dump(path):
    dump = {"macros": [], "tracks": {}, "gcells": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "die":
                dump["die"] = [int(value) for value in words[1:5]]
            elif key == "macro":
                dump["macros"].append([int(value) for value in words[2:6]])
            elif key == "tracks":
                dump["tracks"][words[1]] = (words[2], np.array(words[3:], dtype=np.int64))
            elif key in ("grid_x", "grid_y"):
                dump[key] = np.array(words[1:], dtype=np.int64)
            elif key == "gcells":
                values = np.array(words[3:], dtype=np.int64).reshape(-1, 2)
                dump["gcells"].setdefault(words[1], {})[int(words[2])] = values
    for name, rows in dump["gcells"].items():
        stack = np.stack([rows[y] for y in range(len(rows))])
        dump["gcells"][name] = (stack[:, :, 0], stack[:, :, 1])
    return dump


def gcell_edges(starts, end):
    return np.append(starts, end)


def reserved_per_gcell(dump, name, shape):
    """Reserved tracks in each GCell: every fifth track counted from the die origin."""
    direction, tracks = dump["tracks"][name]
    x0, y0, x1, y1 = dump["die"]
    low = y0 if direction == "horizontal" else x0
    tracks = np.sort(tracks[tracks >= low])
    reserved = tracks[np.arange(len(tracks)) % RESERVED_STEP == 0]
    if direction == "horizontal":
        edges = gcell_edges(dump["grid_y"], y1)
        counts = np.histogram(reserved, bins=edges)[0]
        return np.repeat(counts[:, None], shape[1], axis=1)
    edges = gcell_edges(dump["grid_x"], x1)
    counts = np.histogram(reserved, bins=edges)[0]
    return np.repeat(counts[None, :], shape[0], axis=0)


def ratio_class(ratio):
    classes = np.digitize(ratio, BOUNDS)
    classes[ratio > 1.0] = len(COLORS) - 1
    return classes


def draw_panel(picture, dump, classes, offset_x):
    xs = gcell_edges(dump["grid_x"], dump["die"][2])
    ys = gcell_edges(dump["grid_y"], dump["die"][3])
    for row in range(classes.shape[0]):
        values = classes[row]
        start = 0
        for column in range(1, len(values) + 1):
            if column == len(values) or values[column] != values[start]:
                picture.box(COLORS[values[start]], offset_x + xs[start], ys[row],
                            offset_x + xs[column], ys[row + 1])
                start = column
    for x0, y0, x1, y1 in dump["macros"]:
        picture.box(0x000000, offset_x + x0, y0, offset_x + x1, y1, pattern=HOLLOW, width=1)
    x0, y0, x1, y1 = dump["die"]
    picture.box(0x000000, offset_x + x0, y0, offset_x + x1, y1, pattern=HOLLOW, width=1)


def clusters(mask):
    """Groups of touching GCells, largest first, as (count, row and column bounds)."""
    seen = np.zeros_like(mask, dtype=bool)
    found = []
    for start in zip(*np.nonzero(mask)):
        if seen[start]:
            continue
        seen[start] = True
        pending = [start]
        cells = []
        while pending:
            row, column = pending.pop()
            cells.append((row, column))
            for step_row, step_column in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                near = (row + step_row, column + step_column)
                if 0 <= near[0] < mask.shape[0] and 0 <= near[1] < mask.shape[1] \
                        and mask[near] and not seen[near]:
                    seen[near] = True
                    pending.append(near)
        rows = [cell[0] for cell in cells]
        columns = [cell[1] for cell in cells]
        found.append((len(cells), min(rows), max(rows), min(columns), max(columns)))
    return sorted(found, reverse=True)


def macro_mask(dump, shape):
    xs = np.broadcast_to(dump["grid_x"][None, :], shape)
    ys = np.broadcast_to(dump["grid_y"][:, None], shape)
    mask = np.zeros(shape, dtype=bool)
    for x0, y0, x1, y1 in dump["macros"]:
        mask |= (xs >= x0) & (xs < x1) & (ys >= y0) & (ys < y1)
    return mask


def figures(name, capacity, usage, reserved, adjusted, dump, worst):
    blocked = reserved + adjusted
    demand = usage - blocked
    open_tracks = capacity - reserved
    lines = []
    if (demand < 0).any():
        lines.append("%s: %d GCells use less than their blocked tracks, so the split below is wrong"
                     % (name, int((demand < 0).sum())))
    lines.append("%s usage/capacity %.3f (%d of %d tracks), blocked %.3f (reserved %.3f, "
                 "adjustment %.3f)" % (
                     name, usage.sum() / capacity.sum(), usage.sum(), capacity.sum(),
                     blocked.sum() / capacity.sum(), reserved.sum() / capacity.sum(),
                     adjusted.sum() / capacity.sum()))
    lines.append("%s wires %d tracks: %.3f of the four tracks in five, %.3f of what the "
                 "adjustment leaves" % (
                     name, demand.sum(), demand.sum() / open_tracks.sum(),
                     demand.sum() / (open_tracks - adjusted).sum()))
    ratio = usage / capacity
    lines.append("%s GCells: %d, full %d, over %d (by %d tracks), at 0.9 or more %d" % (
        name, ratio.size, int((usage == capacity).sum()), int((usage > capacity).sum()),
        int(np.clip(usage - capacity, 0, None).sum()), int((ratio >= 0.9).sum())))
    full = usage >= capacity
    lines.append("%s full or over GCells over the macros: %d" % (
        name, int((full & macro_mask(dump, full.shape)).sum())))
    xs = np.append(dump["grid_x"], dump["die"][2]) / 1000
    ys = np.append(dump["grid_y"], dump["die"][3]) / 1000
    for count, row0, row1, column0, column1 in clusters(full)[:worst]:
        lines.append("%s full area of %d GCells: x %.1f to %.1f, y %.1f to %.1f um" % (
            name, count, xs[column0], xs[column1 + 1], ys[row0], ys[row1 + 1]))
    wire_ratio = demand / open_tracks
    lines.append("%s wires over open tracks per GCell: mean %.3f, 99th percentile %.3f, max %.3f" % (
        name, wire_ratio.mean(), np.percentile(wire_ratio, 99), wire_ratio.max()))
    order = np.lexsort((-demand.ravel(), -(usage - capacity).ravel()))[:worst]
    for index in order:
        row, column = np.unravel_index(index, usage.shape)
        lines.append("%s worst x %.2f y %.2f um: usage %d capacity %d (reserved %d, adjustment %d, "
                     "wires %d of %d open)" % (
                         name, dump["grid_x"][column] / 1000, dump["grid_y"][row] / 1000,
                         usage[row, column], capacity[row, column], reserved[row, column],
                         adjusted[row, column], demand[row, column], open_tracks[row, column]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="M6 and M7 usage over capacity per GCell.")
    parser.add_argument("--dump", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--adjustment", type=float, required=True,
                        help="capacity share that the route stage takes off M2 to M7")
    parser.add_argument("--title", default="")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--width", type=int, default=1800)
    args = parser.parse_args()

    dump = read_dump(args.dump)
    layers = sorted(dump["gcells"])
    if not layers:
        sys.exit("no GCells in %s" % args.dump)

    picture = Picture()
    x0, y0, x1, y1 = dump["die"]
    gap = 20000
    lines = []
    for panel, name in enumerate(layers):
        capacity, usage = dump["gcells"][name]
        reserved = reserved_per_gcell(dump, name, capacity.shape)
        adjusted = np.floor(capacity * args.adjustment + 1e-9).astype(np.int64)
        lines += figures(name, capacity, usage, reserved, adjusted, dump, args.worst)
        offset = panel * (x1 - x0 + gap)
        draw_panel(picture, dump, ratio_class(usage / capacity), offset)
        picture.text(name, offset + x0, y1 + 4000, 7.0)

    # SCALE
    right = len(layers) * (x1 - x0 + gap) - gap
    picture.text(args.title, x0, y1 + 16000, 6.0)
    size = 4.5
    step = (right - x0) / len(COLORS)
    for index, (color, label) in enumerate(zip(COLORS, NAMES)):
        left = x0 + index * step
        picture.box(color, left, y0 - 16000, left + step - 1500, y0 - 8000, frame=0x000000,
                    width=1)
        picture.text(label, left, y0 - 24000, size)
    picture.text("usage over capacity per GCell, with reserved tracks and the layer "
                 "adjustment counted as usage", x0, y0 - 34000, size)
    picture.save(args.out, x0 - 4000, y0 - 38000, right + 4000, y1 + 26000, args.width,
                 note="generated by scripts/congestion_picture.py from " + args.dump)

    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)
    print("wrote %s" % args.out)


if __name__ == "__main__":
    main()
