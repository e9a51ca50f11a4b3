#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 5                     # one track in five, counted from the die origin
BUCKET = 4000                          # dbu, grid of the coverage index


def fail(message):
    print(f"ABSTRACT CHECK FAIL: {message}")
    sys.exit(1)


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


# TECHNOLOGY LEF
def tech_layers(path):
    text = open(path).read()
    layers = {}
    for match in re.finditer(r"^LAYER (\w+)[ \t]*\n(.*?)\nEND \1[ \t]*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"TYPE\s+(\w+)", body)
        if not kind or kind.group(1) != "ROUTING":
            continue
        layer = {"width": float(re.search(r"\n\s*WIDTH\s+([0-9.]+)\s*;", body).group(1))}
        if name in RESERVED_LAYERS:
            table = []
            rows = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[0-9.]+\s+([^;]*);", body)
            if rows:
                words = rows.group(1).split()
                for index in range(0, len(words), 3):
                    table.append((float(words[index + 1]), float(words[index + 2])))
            else:
                table.append((0.0, float(re.search(r"\n\s*SPACING\s+([0-9.]+)\s*;", body).group(1))))
            layer["horizontal"] = re.search(r"DIRECTION\s+(\w+)", body).group(1) == "HORIZONTAL"
            layer["pitch"] = float(re.search(r"\n\s*PITCH\s+([0-9.]+)", body).group(1))
            layer["table"] = table
        layers[name] = layer
    for name in RESERVED_LAYERS:
        if name not in layers:
            fail(f"layer {name} not in {path}")
    vias = {}
    for match in re.finditer(r"^VIA (\w+).*?\n(.*?)\nEND \1[ \t]*$", text, re.S | re.M):
        boxes = []
        layer = None
        for line in match.group(2).split("\n"):
            words = tokens(line)
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in layers:
                boxes.append((layer, *(float(word) for word in words[1:5])))
        vias[match.group(1)] = boxes
    return layers, vias


def needed(layer, width):
    spacing = 0.0
    for row_width, row_spacing in layer["table"]:
        if width >= row_width - 1e-9:
            spacing = row_spacing
    return layer["width"] / 2 + spacing


# LAYOUT
class Layout:
    """Tracks, pins and every routed shape on a routing layer of a DEF."""

    def __init__(self, path, layers, tech_vias):
        self.layers = layers
        self.units = 1000
        self.die = None
        self.tracks = {}
        self.pins = {}
        self.shapes = defaultdict(list)
        self.vias = {}
        self.path = path
        self.tech_vias = tech_vias
        self.read()

    def via_boxes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.tech_vias:
            boxes = [(layer, *(round(value * self.units) for value in box))
                     for layer, *box in self.tech_vias[name]]
            self.vias[name] = boxes
            return boxes
        fail(f"via {name} defined neither in {self.path} nor in the technology LEF")

    def add_via(self, name, x, y, what):
        for layer, x0, y0, x1, y1 in self.via_boxes(name):
            self.shapes[layer].append((x + x0, y + y0, x + x1, y + y1, what))

    def read(self):
        section = None
        statement = []
        handlers = {"VIAS": self.read_via, "PINS": self.read_pin, "SPECIALNETS": self.read_special,
                    "NETS": self.read_net}
        with open(self.path) as stream:
            for line in stream:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = tuple(int(word) for word in re.findall(r"-?\d+", line))
                    elif words[0] == "TRACKS":
                        match = re.match(r"TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\w+)", line.strip())
                        self.tracks[(match.group(4), match.group(1))] = (int(match.group(2)), int(match.group(3)))
                    elif words[0] in handlers:
                        section = words[0]
                    continue
                if line.startswith(f"END {section}"):
                    if statement:
                        fail(f"unfinished statement in {section}: {' '.join(statement)[:80]}")
                    section = None
                    continue
                statement += tokens(line)
                if statement and statement[-1] == ";":
                    handlers[section](statement[:-1])
                    statement = []
        if self.die is None or len(self.die) != 4:
            fail(f"no rectangular die area in {self.path}")

    def read_via(self, words):
        name = words[1]
        boxes = []
        rule = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                fail(f"via {name}: unread '{words[index]}'")
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                values = [int(words[index + 4]), int(words[index + 5]), int(words[index + 8]), int(words[index + 9])]
                if layer in self.layers:
                    boxes.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3])))
                index += 11
            elif key in ("VIARULE", "PATTERN"):
                index += 3
            elif key == "LAYERS":
                rule["layers"] = words[index + 2:index + 5]
                index += 5
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[key] = (int(words[index + 2]), int(words[index + 3]))
                index += 4
            elif key in ("ENCLOSURE", "OFFSET"):
                rule[key] = [int(word) for word in words[index + 2:index + 6]]
                index += 6
            else:
                fail(f"via {name}: unread '+ {key}'")
        if rule:
            cut_x, cut_y = rule["CUTSIZE"]
            space_x, space_y = rule.get("CUTSPACING", (0, 0))
            rows, columns = rule.get("ROWCOL", (1, 1))
            origin_x, origin_y = rule.get("ORIGIN", (0, 0))
            offset = rule.get("OFFSET", [0, 0, 0, 0])
            enclosure = rule["ENCLOSURE"]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (rule["layers"][0], enclosure[0:2], offset[0:2]),
                    (rule["layers"][2], enclosure[2:4], offset[2:4])):
                centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
                boxes.append((layer, math.floor(centre_x - half_x - enclose_x), math.floor(centre_y - half_y - enclose_y),
                              math.ceil(centre_x + half_x + enclose_x), math.ceil(centre_y + half_y + enclose_y)))
        self.vias[name] = boxes

    def read_pin(self, words):
        name = words[1]
        pin = {"direction": None, "shapes": set()}
        shapes = []
        index = 2
        while index < len(words):
            key = words[index + 1] if words[index] == "+" else words[index]
            if words[index] != "+":
                fail(f"pin {name}: unread '{words[index]}'")
            if key in ("NET", "DIRECTION", "USE"):
                if key == "DIRECTION":
                    pin["direction"] = words[index + 2]
                index += 3
            elif key in ("SPECIAL", "PORT"):
                index += 2
            elif key == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] != "(":
                    index += 2
                shapes.append((layer, int(words[index + 1]), int(words[index + 2]),
                               int(words[index + 5]), int(words[index + 6])))
                index += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                for layer, x0, y0, x1, y1 in shapes:
                    if orientation == "N":
                        box = (x + x0, y + y0, x + x1, y + y1)
                    elif orientation == "S":
                        box = (x - x1, y - y1, x - x0, y - y0)
                    elif orientation == "FN":
                        box = (x - x1, y + y0, x - x0, y + y1)
                    elif orientation == "FS":
                        box = (x + x0, y - y1, x + x1, y - y0)
                    else:
                        fail(f"pin {name}: orientation {orientation} not handled")
                    pin["shapes"].add((layer, *box))
                    self.shapes[layer].append((*box, f"pin {name}"))
                shapes = []
                index += 7
            else:
                fail(f"pin {name}: unread '+ {key}'")
        if shapes:
            fail(f"pin {name} has shapes without a placement")
        self.pins[name] = pin

    def read_special(self, words):
        name = words[1]
        index = words.index("+") if "+" in words else len(words)
        while index < len(words):
            if words[index] != "+":
                fail(f"special net {name}: unread '{words[index]}'")
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index = self.special_path(name, words, index + 2 + (key == "SHIELD"))
            elif key in ("USE", "SOURCE", "WEIGHT", "PATTERN"):
                index += 3
            elif key == "RECT":
                layer = words[index + 2]
                values = [int(words[index + 4]), int(words[index + 5]), int(words[index + 8]), int(words[index + 9])]
                self.shapes[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                           max(values[0], values[2]), max(values[1], values[3]), f"net {name}"))
                index += 11
            else:
                fail(f"special net {name}: unread '+ {key}'")

    def special_path(self, name, words, index):
        """Special wiring: each segment as wide as given, ends flush with its points."""
        layer, width = words[index], int(words[index + 1])
        index += 2
        point = None
        what = f"net {name}"
        while index < len(words):
            word = words[index]
            if word == "+":
                if words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                    break
                index += 3
            elif word == "NEW":
                layer, width = words[index + 1], int(words[index + 2])
                point = None
                index += 3
            elif word == "MASK":
                index += 2
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) != 2:
                    fail(f"special net {name}: point with an extension not handled")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and layer in self.layers:
                    half = width // 2
                    if x == point[0]:
                        box = (x - half, min(y, point[1]), x + half, max(y, point[1]))
                    elif y == point[1]:
                        box = (min(x, point[0]), y - half, max(x, point[0]), y + half)
                    else:
                        fail(f"special net {name}: diagonal segment")
                    self.shapes[layer].append((*box, what))
                point = (x, y)
                index = end + 1
            elif index + 1 < len(words) and words[index + 1] == "DO":
                count_x, count_y = int(words[index + 2]), int(words[index + 4])
                step_x, step_y = int(words[index + 6]), int(words[index + 7])
                for column in range(count_x):
                    for row in range(count_y):
                        self.add_via(word, point[0] + column * step_x, point[1] + row * step_y, what)
                index += 8
            else:
                self.add_via(word, point[0], point[1], what)
                index += 1
        return index

    def read_net(self, words):
        name = words[1]
        index = words.index("+") if "+" in words else len(words)
        while index < len(words):
            if words[index] != "+":
                fail(f"net {name}: unread '{words[index]}'")
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.net_path(name, words, index + 2)
            elif key in ("USE", "SOURCE", "WEIGHT", "PATTERN"):
                index += 3
            else:
                fail(f"net {name}: unread '+ {key}'")

    def net_path(self, name, words, index):
        """Regular wiring at the layer's width, each end extended by half of it
        unless the point gives its own extension."""
        layer = words[index]
        index += 1
        point = None
        extension = None
        what = f"net {name}"
        while index < len(words) and words[index] != "+":
            word = words[index]
            if word == "NEW":
                layer = words[index + 1]
                point = None
                index += 2
            elif word in ("MASK", "STYLE"):
                index += 2
            elif word == "VIRTUAL":
                point = None
                index += 1
            elif word in ("TAPER", "TAPERRULE"):
                fail(f"net {name}: {word} not handled")
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                self.shapes[layer].append((point[0] + values[0], point[1] + values[1],
                                           point[0] + values[2], point[1] + values[3], what))
                index += 7
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if layer not in self.layers:
                    fail(f"net {name}: layer {layer} is no routing layer")
                half = round(self.layers[layer]["width"] * self.units) // 2
                new_extension = int(values[2]) if len(values) > 2 else half
                if point is not None:
                    if x == point[0]:
                        low, high = sorted(((y, new_extension), (point[1], extension)))
                        box = (x - half, low[0] - low[1], x + half, high[0] + high[1])
                    elif y == point[1]:
                        low, high = sorted(((x, new_extension), (point[0], extension)))
                        box = (low[0] - low[1], y - half, high[0] + high[1], y + half)
                    else:
                        fail(f"net {name}: diagonal segment")
                    self.shapes[layer].append((*box, what))
                point = (x, y)
                extension = new_extension
                index = end + 1
            else:
                if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if words[index + 1] != "N":
                        fail(f"net {name}: via {word} turned {words[index + 1]}, not handled")
                    index += 1
                self.add_via(word, point[0], point[1], what)
                index += 1
        return index


# ABSTRACT
def read_abstract(path, units):
    """Pins and obstructions of the single macro, in database units."""
    abstract = {"size": None, "pins": {}, "obstructions": defaultdict(list)}
    pin = None
    in_obstructions = False
    layer = None
    rule_width = None
    with open(path) as stream:
        for line in stream:
            words = tokens(line.split("#")[0])
            if not words:
                continue
            if words[0] == "SIZE":
                abstract["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = {"direction": None, "shapes": set()}
                abstract["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in abstract["pins"]:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstructions and layer is not None:
                in_obstructions = False
                layer = None
            elif words[0] == "LAYER":
                layer = words[1]
                rule_width = None
                if "DESIGNRULEWIDTH" in words:
                    rule_width = float(words[words.index("DESIGNRULEWIDTH") + 1])
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != "MASK"]
                x0, y0, x1, y1 = (round(float(word) * units) for word in values[:4])
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if in_obstructions:
                    abstract["obstructions"][layer].append((*box, rule_width))
                elif pin is not None:
                    pin["shapes"].add((layer, *box))
                else:
                    fail(f"rectangle outside a pin or the obstructions in {path}: {line.strip()}")
            elif words[0] in ("POLYGON", "PATH", "VIA"):
                fail(f"{words[0]} in {path} is not handled: {line.strip()}")
    if abstract["size"] is None:
        fail(f"no SIZE in {path}")
    return abstract


# (a) RESERVED TRACKS
def check_reserved(abstract, layout, layers, origin):
    first = {}
    for name in layers:
        if name not in RESERVED_LAYERS:
            continue
        axis = "Y" if layers[name]["horizontal"] else "X"
        if (name, axis) not in layout.tracks:
            fail(f"no {name} tracks in {layout.path}")
        start, step = layout.tracks[(name, axis)]
        low = origin[1] if layers[name]["horizontal"] else origin[0]
        first[name] = (start + max(0, -((start - low) // step)) * step) / layout.units
        print(f"reserved {name}: first track {first[name]:.3f}, every {layers[name]['pitch'] * RESERVED_EVERY:.3f} um")

    boxes = [(name, box[:4], box[4]) for name in RESERVED_LAYERS for box in abstract["obstructions"].get(name, [])]
    boxes += [(shape[0], shape[1:], None) for pin in abstract["pins"].values() for shape in pin["shapes"]
              if shape[0] in RESERVED_LAYERS]
    count = 0
    for name, box, rule_width in boxes:
        x0, y0, x1, y1 = (value / layout.units for value in box)
        info = layers[name]
        width = rule_width if rule_width is not None else min(x1 - x0, y1 - y0)
        keep = needed(info, width) - 1e-6
        low, high = (y0, y1) if info["horizontal"] else (x0, x1)
        step = info["pitch"] * RESERVED_EVERY
        k = math.floor((low - keep - first[name]) / step)
        while first[name] + k * step < high + keep:
            centre = first[name] + k * step
            if high > centre - keep and low < centre + keep:
                count += 1
                if count <= 20:
                    print(f"{name} ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}) near track at {centre:.3f}")
                break
            k += 1
    print(f"shapes_near_reserved_tracks {count} (of {len(boxes)} on {','.join(RESERVED_LAYERS)})")
    return count


# (b) COVERAGE
def subtract(pieces, hole):
    hx0, hy0, hx1, hy1 = hole[:4]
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


def check_coverage(abstract, layout, layers, origin):
    """Every routed shape of the layout lies within the union of the abstract's
    obstructions and pins on its layer."""
    count = 0
    total = 0
    for name in sorted(layout.shapes):
        shapes = layout.shapes[name]
        cover = [box[:4] for box in abstract["obstructions"].get(name, [])]
        cover += [shape[1:] for pin in abstract["pins"].values() for shape in pin["shapes"] if shape[0] == name]
        cover = [(x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]) for x0, y0, x1, y1 in cover]
        index = defaultdict(list)
        for box in cover:
            for bx in range(box[0] // BUCKET, (box[2] - 1) // BUCKET + 1):
                for by in range(box[1] // BUCKET, (box[3] - 1) // BUCKET + 1):
                    index[(bx, by)].append(box)
        missed = 0
        for x0, y0, x1, y1, what in shapes:
            total += 1
            if x1 <= x0 or y1 <= y0:
                continue
            near = index.get((x0 // BUCKET, y0 // BUCKET), ())
            if any(b[0] <= x0 and b[1] <= y0 and b[2] >= x1 and b[3] >= y1 for b in near):
                continue
            candidates = set()
            for bx in range(x0 // BUCKET, (x1 - 1) // BUCKET + 1):
                for by in range(y0 // BUCKET, (y1 - 1) // BUCKET + 1):
                    candidates.update(index.get((bx, by), ()))
            left = [(x0, y0, x1, y1)]
            for box in candidates:
                left = subtract(left, box)
                if not left:
                    break
            if left:
                missed += 1
                count += 1
                if count <= 20:
                    scale = layout.units
                    lx0, ly0, lx1, ly1 = left[0]
                    print(f"uncovered {name} {what} ({x0 / scale:.3f} {y0 / scale:.3f}) ({x1 / scale:.3f} "
                          f"{y1 / scale:.3f}), open at ({lx0 / scale:.3f} {ly0 / scale:.3f}) "
                          f"({lx1 / scale:.3f} {ly1 / scale:.3f})")
        print(f"layer {name}: {len(shapes)} routed shapes, {len(cover)} covering shapes, {missed} uncovered")
    if total == 0:
        fail(f"no routed shapes in {layout.path}")
    print(f"uncovered_shapes {count} (of {total} routed shapes)")
    return count


# (c) PINS
def check_pins(abstract, layout, origin):
    count = 0
    messages = []
    for name in sorted(set(layout.pins) | set(abstract["pins"])):
        if name not in abstract["pins"]:
            messages.append(f"pin {name} is missing from the abstract")
            continue
        if name not in layout.pins:
            messages.append(f"pin {name} is not in the layout")
            continue
        ours, theirs = layout.pins[name], abstract["pins"][name]
        if ours["direction"] != theirs["direction"]:
            messages.append(f"pin {name} is {theirs['direction']} in the abstract, {ours['direction']} in the layout")
        shapes = {(layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
                  for layer, x0, y0, x1, y1 in theirs["shapes"]}
        for shape in sorted(shapes - ours["shapes"]):
            messages.append(f"pin {name} shape {shape[0]} {shape[1:]} is not in the layout")
        for shape in sorted(ours["shapes"] - shapes):
            messages.append(f"pin {name} shape {shape[0]} {shape[1:]} is missing from the abstract")
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    if abstract["size"] != (width, height):
        messages.append(f"size {abstract['size']} differs from the die {width} x {height}")
    for message in messages[:20]:
        print(message)
    count = len(messages)
    print(f"pin_mismatches {count} (of {len(layout.pins)} pins in the layout)")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout of the block")
    args = parser.parse_args()

    layers, vias = tech_layers(args.tech)
    layout = Layout(args.def_path, layers, vias)
    abstract = read_abstract(args.lef, layout.units)
    origin = layout.die[:2]

    failures = check_reserved(abstract, layout, layers, origin)
    failures += check_coverage(abstract, layout, layers, origin)
    failures += check_pins(abstract, layout, origin)
    if failures:
        print("ABSTRACT CHECK FAIL")
        sys.exit(1)
    print("ABSTRACT CHECK PASS")


if __name__ == "__main__":
    main()
