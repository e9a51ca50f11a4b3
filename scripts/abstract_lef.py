#!/usr/bin/env python3
import argparse
import re
import sys

COVERED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M8")
RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 5                     # one track in five, counted from the die origin
SUPPLY_LAYER = "M9"

# Pin shapes relative to the placement point, for each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def fail(message):
    sys.exit(f"abstract_lef: {message}")


# TECHNOLOGY LEF
def spacing_table(body):
    """Rows of (width, [(parallel run, spacing)]), or a single rule for SPACING alone."""
    match = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", body)
    if not match:
        spacing = re.search(r"\n\s*SPACING\s+([0-9.]+)\s*;", body)
        if not spacing:
            return None
        return [(0.0, [(0.0, float(spacing.group(1)))])]
    words = match.group(1).split()
    first_width = words.index("WIDTH")
    runs = [float(word) for word in words[:first_width]]
    rows = []
    index = first_width
    while index < len(words):
        if words[index] != "WIDTH":
            fail(f"unexpected '{words[index]}' in a spacing table")
        width = float(words[index + 1])
        values = [float(word) for word in words[index + 2:index + 2 + len(runs)]]
        rows.append((width, list(zip(runs, values))))
        index += 2 + len(runs)
    return rows


def read_tech(path):
    text = open(path).read()
    layers = {}
    for match in re.finditer(r"^LAYER (\w+)[ \t]*\n(.*?)\nEND \1[ \t]*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"TYPE\s+(\w+)", body)
        if not kind or kind.group(1) != "ROUTING":
            continue
        width = re.search(r"\n\s*WIDTH\s+([0-9.]+)\s*;", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        layers[name] = {
            "width": float(width.group(1)) if width else None,
            "horizontal": direction and direction.group(1) == "HORIZONTAL",
            "table": spacing_table(body),
        }
    for name in COVERED_LAYERS + RESERVED_LAYERS + (SUPPLY_LAYER,):
        if name not in layers or layers[name]["width"] is None or layers[name]["table"] is None:
            fail(f"routing layer {name} with width and spacing not found in {path}")
    return layers


def spacing(layer, width, run):
    """Spacing that a shape of this width needs beside another over this parallel run."""
    needed = 0.0
    for row_width, row in layer["table"]:
        if width >= row_width - 1e-9:
            for row_run, value in row:
                if run >= row_run - 1e-9:
                    needed = value
    return needed


# LAYOUT
def read_def(path):
    design = {"units": None, "die": None, "tracks": {}, "pins": []}
    pattern_tracks = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)")
    pin_text = None
    with open(path) as stream:
        for line in stream:
            if pin_text is not None:
                if line.startswith("END PINS"):
                    break
                pin_text.append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"die area is not a rectangle: {line.strip()}")
                design["die"] = tuple(numbers)
            elif words[0] == "TRACKS":
                match = pattern_tracks.match(line)
                if not match:
                    fail(f"unread track line: {line.strip()}")
                axis, start, count, step, layer = match.groups()
                design["tracks"][(layer, axis)] = (int(start), int(count), int(step))
            elif words[0] == "PINS":
                pin_text = []
    if design["units"] is None or design["die"] is None:
        fail(f"no units or die area in {path}")
    if pin_text is None:
        fail(f"no PINS section in {path}")
    for statement in " ".join(pin_text).split(";"):
        if statement.strip():
            design["pins"].append(read_pin(statement))
    return design


def read_pin(statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if words[0] != "-":
        fail(f"unread pin statement: {statement.strip()[:80]}")
    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "ports": []}
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ("DIRECTION", "USE"):
            pin[words[index + 1].lower()] = words[index + 2]
            index += 3
        elif word == "+" and words[index + 1] == "PORT":
            shapes = []
            pin["ports"].append(shapes)
            index += 2
        elif word == "+" and words[index + 1] == "LAYER":
            layer = words[index + 2]
            index += 3
            while words[index] != "(":
                index += 2 if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            numbers = [int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6])]
            if not pin["ports"]:
                pin["ports"].append(shapes)
            shapes.append([layer] + numbers)
            index += 8
        elif word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
            if orientation not in ORIENTATIONS:
                fail(f"pin {pin['name']}: orientation {orientation} not handled")
            turn = ORIENTATIONS[orientation]
            for shape in shapes:
                ax, ay = turn(shape[1], shape[2])
                bx, by = turn(shape[3], shape[4])
                shape[1:] = [x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)]
                shape.append("placed")
            index += 7
        elif word == "+" and words[index + 1] in ("NET", "SPECIAL"):
            index += 3 if words[index + 1] == "NET" else 2
        else:
            fail(f"pin {pin['name']}: unread '{word} {words[index + 1] if index + 1 < len(words) else ''}'")
    for port in pin["ports"]:
        for shape in port:
            if shape[-1] != "placed":
                fail(f"pin {pin['name']} has a shape without a placement")
            shape.pop()
    if not any(pin["ports"]):
        fail(f"pin {pin['name']} has no shape")
    return pin


# GEOMETRY
def subtract(pieces, hole):
    """Rectangles that cover pieces less the hole."""
    hx0, hy0, hx1, hy1 = hole
    result = []
    for x0, y0, x1, y1 in pieces:
        if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
            result.append((x0, y0, x1, y1))
            continue
        if hx0 > x0:
            result.append((x0, y0, hx0, y1))
        if hx1 < x1:
            result.append((hx1, y0, x1, y1))
        left, right = max(x0, hx0), min(x1, hx1)
        if hy0 > y0:
            result.append((left, y0, right, hy0))
        if hy1 < y1:
            result.append((left, hy1, right, y1))
    return result


def reserved_stripes(design, layers, name):
    """Obstructions between the reserved tracks, each held off a track by half a
    minimum-width wire plus the spacing that wire needs."""
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    layer = layers[name]
    axis = "Y" if layer["horizontal"] else "X"
    if (name, axis) not in design["tracks"]:
        fail(f"no {name} tracks across its direction in the layout")
    start, count, step = design["tracks"][(name, axis)]
    low, high = (y0, y1) if layer["horizontal"] else (x0, x1)
    width = round(layer["width"] * units)
    keep = width // 2 + round(spacing(layer, layer["width"], 0.0) * units)
    first = start + max(0, -((start - low) // step)) * step
    centres = []
    centre = first
    while centre <= high:
        centres.append(centre)
        centre += step * RESERVED_EVERY

    # The SoC's reserved tracks go on beyond the die, and the one past each
    # edge needs its spacing too.
    edges = [first - step * RESERVED_EVERY] + centres + [centre]
    stripes = []
    for below, above in zip(edges, edges[1:]):
        bottom, top = max(low, below + keep), min(high, above - keep)
        if top > bottom:
            stripes.append((x0, bottom, x1, top) if layer["horizontal"] else (bottom, y0, top, y1))
    return stripes, centres, keep


def supply_cover(design, layers, supply_pins):
    """The supply layer less each strap and the spacing that a wide strap needs."""
    units = design["units"]
    layer = layers[SUPPLY_LAYER]
    pieces = [design["die"]]
    for pin in supply_pins:
        for port in pin["ports"]:
            for name, x0, y0, x1, y1 in port:
                if name != SUPPLY_LAYER:
                    continue
                width, run = min(x1 - x0, y1 - y0) / units, max(x1 - x0, y1 - y0) / units
                gap = round(spacing(layer, width, run) * units)
                pieces = subtract(pieces, (x0 - gap, y0 - gap, x1 + gap, y1 + gap))
    return sorted(pieces)


# WRITE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--source", required=True, help="commit of the layout's inputs, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = read_tech(args.tech)
    design = read_def(args.def_path)
    units = design["units"]
    x0, y0, x1, y1 = design["die"]

    def um(value, offset=0):
        return f"{(value - offset) / units:.4f}".rstrip("0").rstrip(".")

    def rect(box):
        return f"RECT {um(box[0], x0)} {um(box[1], y0)} {um(box[2], x0)} {um(box[3], y0)} ;"

    supply_pins = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    if not supply_pins or any(shape[0] != SUPPLY_LAYER for pin in supply_pins for port in pin["ports"] for shape in port):
        fail(f"supply pins must be on {SUPPLY_LAYER} alone")

    lines = [f"# Abstract of {design['name']}, written by scripts/abstract_lef.py from the routed layout of commit "
             f"{args.source}",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", f"  DATABASE MICRONS {units} ;",
             "END UNITS", "",
             f"MACRO {design['name']}", "  CLASS BLOCK ;", f"  FOREIGN {design['name']} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {um(x1, x0)} BY {um(y1, y0)} ;"]

    # PINS
    for pin in sorted(design["pins"], key=lambda pin: pin["name"]):
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;"]
        for port in pin["ports"]:
            lines.append("    PORT")
            for name in sorted({shape[0] for shape in port}):
                lines.append(f"      LAYER {name} ;")
                lines += [f"        {rect(shape[1:])}" for shape in sorted(port) if shape[0] == name]
            lines.append("    END")
        lines.append(f"  END {pin['name']}")

    # OBSTRUCTIONS
    # The stripes are given the design-rule width of a minimum wire, because at
    # their drawn width the spacing table would ask 0.072 um of the SoC's wire
    # and close the reserved track that they leave.
    lines.append("  OBS")
    shape_count = 0
    for name in layers:
        if name in COVERED_LAYERS:
            lines += [f"    LAYER {name} ;", f"      {rect(design['die'])}"]
            shape_count += 1
        elif name in RESERVED_LAYERS:
            stripes, centres, keep = reserved_stripes(design, layers, name)
            lines.append(f"    LAYER {name} DESIGNRULEWIDTH {um(round(layers[name]['width'] * units))} ;")
            lines += [f"      {rect(stripe)}" for stripe in stripes]
            shape_count += len(stripes)
            print(f"abstract_lef: {name} {len(stripes)} stripes, {len(centres)} reserved tracks "
                  f"kept {um(keep)} um clear of their centres")
        elif name == SUPPLY_LAYER:
            pieces = supply_cover(design, layers, supply_pins)
            lines.append(f"    LAYER {name} ;")
            lines += [f"      {rect(piece)}" for piece in pieces]
            shape_count += len(pieces)
    lines += ["  END", f"END {design['name']}", "", "END LIBRARY", ""]

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    pin_shapes = sum(len(port) for pin in design["pins"] for port in pin["ports"])
    print(f"abstract_lef: {args.out}, {len(design['pins'])} pins with {pin_shapes} shapes, "
          f"{shape_count} obstructions")


if __name__ == "__main__":
    main()
