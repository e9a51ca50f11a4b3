#!/usr/bin/env python3
import argparse
import math
import re
import sys

RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 5                     # one track in five, counted from the die origin


def tech_layers(path):
    text = open(path).read()
    layers = {}
    for name in RESERVED_LAYERS:
        match = re.search(rf"\nLAYER {name}\s*\n(.*?)\nEND {name}\s*\n", text, re.S)
        if not match:
            sys.exit(f"abstract_check: layer {name} not in {path}")
        body = match.group(1)
        table = []
        rows = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[0-9.]+\s+([^;]*);", body)
        if rows:
            words = rows.group(1).split()
            for index in range(0, len(words), 3):
                table.append((float(words[index + 1]), float(words[index + 2])))
        else:
            table.append((0.0, float(re.search(r"\n\s*SPACING\s+([0-9.]+)\s*;", body).group(1))))
        layers[name] = {
            "horizontal": re.search(r"DIRECTION\s+(\w+)", body).group(1) == "HORIZONTAL",
            "pitch": float(re.search(r"\n\s*PITCH\s+([0-9.]+)", body).group(1)),
            "width": float(re.search(r"\n\s*WIDTH\s+([0-9.]+)\s*;", body).group(1)),
            "table": table,
        }
    return layers


def first_tracks(def_path, layers):
    first = {}
    pattern = re.compile(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\w+)")
    units = 1000.0
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = pattern.match(line)
            if match and match.group(4) in layers:
                axis, start, name = match.group(1), int(match.group(2)), match.group(4)
                if (axis == "Y") == layers[name]["horizontal"]:
                    first[name] = start / units
            if line.startswith("COMPONENTS"):
                break
    for name in layers:
        if name not in first:
            sys.exit(f"abstract_check: no {name} tracks in {def_path}")
    return first


def needed(layer, width):
    spacing = 0.0
    for row_width, row_spacing in layer["table"]:
        if width >= row_width - 1e-9:
            spacing = row_spacing
    return layer["width"] / 2 + spacing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_path", required=True, help="layout with the track grid")
    args = parser.parse_args()

    layers = tech_layers(args.tech)
    first = first_tracks(args.def_path, layers)
    for name in layers:
        step = layers[name]["pitch"] * RESERVED_EVERY
        print(f"reserved {name}: first track {first[name]:.3f}, every {step:.3f} um")

    count = 0
    shapes = 0
    layer = None
    with open(args.lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                continue
            if words[0] != "RECT" or layer not in layers:
                continue
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            shapes += 1
            info = layers[layer]
            keep = needed(info, min(x1 - x0, y1 - y0)) - 1e-6
            low, high = (y0, y1) if info["horizontal"] else (x0, x1)
            step = info["pitch"] * RESERVED_EVERY
            k = max(0, math.floor((low - keep - first[layer]) / step))
            while first[layer] + k * step < high + keep:
                centre = first[layer] + k * step
                if high > centre - keep and low < centre + keep:
                    count += 1
                    if count <= 20:
                        print(f"{layer} ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}) near track at {centre:.3f}")
                    break
                k += 1
    if shapes == 0:
        sys.exit(f"ABSTRACT CHECK FAIL: no M6 or M7 shapes in {args.lef}")
    print(f"shapes_near_reserved_tracks {count} (of {shapes} on {','.join(RESERVED_LAYERS)})")
    if count:
        print("ABSTRACT CHECK FAIL")
        sys.exit(1)
    print("ABSTRACT CHECK PASS")


if __name__ == "__main__":
    main()
