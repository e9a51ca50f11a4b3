#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib

# TARGETS
UTILIZATION = 66.0                     # percent, scan-inserted netlist and macros over the core
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.2                           # core width over height
ASPECT_TOLERANCE = 0.01
RESERVED_EVERY = 5
MAX_CHAIN = 1500
# The SRAM's read pins lie at the lower end of its pin edge, so the north row stands
# upright and the south row mirrored in y, both with their read pins toward the band.
MACRO_ORIENTS = {"north": {"N": "R0", "FN": "MY"}, "south": {"S": "R180", "FS": "MX"}}
PIN_SIDES = [
    (r"^s_pix_", "west"),
    (r"^m_pix_", "east"),
    (r"^s_fetch_", "north"),
    (r"^(apb_|irq$|clk$|pclk$|rst_n$|presetn$|scan_)", "south"),
]
CLOCK_CENTRE_TOLERANCE = 10.0          # um from the middle of the south edge
SPARE_FLOP = re.compile(r"^spare_c\d+_flop\d+$")
SYNC_FIRST_STAGE = re.compile(r"sync.*stage1")


# LEF
def read_lef(paths):
    macros = {}
    sites = {}
    layers = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"(?ms)^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text):
            body = match.group(2)
            layer = {}
            for key in ("DIRECTION", "PITCH", "WIDTH", "OFFSET"):
                found = re.search(rf"^\s*{key}\s+(\S+)", body, re.M)
                if found:
                    layer[key] = found.group(1)
            layers[match.group(1)] = layer
        for match in re.finditer(r"(?ms)^SITE\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"(?ms)^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"(?ms)^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = use.group(1) if use else "SIGNAL"
            macros[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE", "pins": pins}
    return macros, sites, layers


# DEF
def statements(text, section):
    match = re.search(rf"(?ms)^{section}\s+\d+\s*;(.*?)^END\s+{section}", text)
    if not match:
        return []
    return [item.strip() for item in re.split(r"(?m)^\s*-\s", match.group(1)) if item.strip()]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = {}
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) for value in die.groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(count_x), int(step_x)))
    design["rows"] = rows
    tracks = {}
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
    design["tracks"] = tracks

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        name, master = words[0], words[1]
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        components[name] = {"master": master, "placed": None}
        if placed:
            components[name]["placed"] = (int(placed.group(2)), int(placed.group(3)), placed.group(4))
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[0]
        direction = re.search(r"DIRECTION\s+(\w+)", item)
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        placed = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        box = None
        if layer and placed:
            x, y = int(placed.group(2)), int(placed.group(3))
            box = (x + int(layer.group(2)), y + int(layer.group(3)), x + int(layer.group(4)), y + int(layer.group(5)))
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL",
                      "layer": layer.group(1) if layer else "",
                      "box": box,
                      "net": net.group(1) if net else name}
    design["pins"] = pins

    blockages = []
    match = re.search(r"(?ms)^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text)
    if match:
        for item in re.split(r"(?m)^\s*-\s", match.group(1)):
            layer = re.search(r"LAYER\s+(\S+)", item)
            if not layer:
                continue
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                blockages.append((layer.group(1), [int(value) for value in rect.groups()]))
    design["blockages"] = blockages

    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[0]
        body = item.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    design["nets"] = nets
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {text}")
        if not ok:
            self.failures += 1


# UTILIZATION AND OUTLINE
def core_box(design, sites):
    boxes = []
    for site, x, y, count, step in design["rows"]:
        width, height = sites[site]
        units = design["units"]
        boxes.append((x, y, x + count * step, y + round(height * units)))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def scan_twin(master, macros):
    match = re.match(r"^DFF([HL])QNx(\d+)(_.*)$", master)
    if match:
        twin = f"SDF{match.group(1)}x{match.group(2)}{match.group(3)}"
        if twin in macros:
            return twin
    return master


def check_outline(check, design, macros, sites, synth, utilization_max=None):
    units = design["units"]
    x0, y0, x1, y1 = core_box(design, sites)
    core_area = (x1 - x0) * (y1 - y0) / units / units
    instance = re.compile(r"^\s*(\S+)\s+\\?\S+\s*\(")
    area = 0.0
    with open(synth) as stream:
        for line in stream:
            match = instance.match(line)
            if match and match.group(1) in macros:
                master = macros[scan_twin(match.group(1), macros)]
                area += master["width"] * master["height"]
    utilization = 100.0 * area / core_area
    if utilization_max is None:
        check.result("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{utilization:.2f}% of the scan-inserted netlist and macros over {core_area:.0f} um2, "
                     f"target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE}")
    else:
        # The core was derived from an earlier netlist and stays frozen, so a smaller
        # netlist only has to fit under the ceiling.
        check.result("utilization", utilization <= utilization_max,
                     f"{utilization:.2f}% of the scan-inserted netlist and macros over the frozen core "
                     f"of {core_area:.0f} um2, at most {utilization_max:g}")
    placed = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master and not master["class"].startswith("CORE SPACER"):
            placed += master["width"] * master["height"]
    print(f"      placed design: {100.0 * placed / core_area:.2f}% with buffers and taps")
    aspect = (x1 - x0) / (y1 - y0)
    check.result("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"core {(x1 - x0) / units:.3f} x {(y1 - y0) / units:.3f} um, {aspect:.3f}:1, target {ASPECT}:1")


# KEEP-OUTS AND PADDING
def check_reserved(check, design, layers):
    units = design["units"]
    die = design["die"]
    for name in ("M6", "M7"):
        layer = layers[name]
        horizontal = layer["DIRECTION"] == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        grids = design["tracks"].get((name, axis))
        if not grids:
            check.result(f"keep-outs {name}", False, "no tracks in the layout")
            continue
        start, count, step = min(grids)
        low, high = (die[1], die[3]) if horizontal else (die[0], die[2])
        span = (die[0], die[2]) if horizontal else (die[1], die[3])
        width = round(float(layer["WIDTH"]) * units)
        first = start + ((low - start) % step if start < low else 0)
        wanted = set()
        position = first
        while position <= high:
            wanted.add(position)
            position += step * RESERVED_EVERY
        found = set()
        for layer_name, (bx0, by0, bx1, by1) in design["blockages"]:
            if layer_name != name:
                continue
            across = (by0, by1) if horizontal else (bx0, bx1)
            along = (bx0, bx1) if horizontal else (by0, by1)
            if across[1] - across[0] == width and along[0] <= span[0] and along[1] >= span[1]:
                found.add((across[0] + across[1]) // 2)
        missing = sorted(wanted - found)
        check.result(f"keep-outs {name}", not missing,
                     f"{len(wanted & found)} of {len(wanted)} reserved tracks obstructed, {width / units:.3f} um wide"
                     + (f"; first missing at {missing[0] / units:.3f}" if missing else ""))


def padded_kind(master):
    if re.match(r"^(SDF|ICG)", master["name"]):
        return True
    return sum(1 for use in master["pins"].values() if use in ("SIGNAL", "CLOCK")) >= 6


def check_padding(check, design, macros, sites):
    units = design["units"]
    site_width = round(min(width for width, _ in sites.values()) * units)
    rows = {}
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if not master or component["placed"] is None:
            continue
        if master["class"].startswith("CORE SPACER") or master["class"].startswith("BLOCK"):
            continue
        x, y, _ = component["placed"]
        rows.setdefault(y, []).append((x, x + round(master["width"] * units), name, master))
    short = []
    total = 0
    for y, cells in rows.items():
        cells.sort()
        for index, (x0, x1, name, master) in enumerate(cells):
            if not padded_kind(master):
                continue
            total += 1
            left = index > 0 and x0 - cells[index - 1][1] < site_width
            right = index < len(cells) - 1 and cells[index + 1][0] - x1 < site_width
            if left or right:
                short.append(name)
    check.result("padding", not short,
                 f"{total} padded cells, {len(short)} without a free site beside them"
                 + (f", such as {short[0]}" if short else ""))


# PINS AND MACROS
def check_pins(check, design):
    x0, y0, x1, y1 = design["die"]
    units = design["units"]
    wrong = []
    for name, pin in design["pins"].items():
        base = re.sub(r"\[\d+\]$", "", name)
        for pattern, side in PIN_SIDES:
            if not re.search(pattern, base):
                continue
            if pin["box"] is None:
                wrong.append(f"{name} unplaced")
                break
            px0, py0, px1, py1 = pin["box"]
            actual = ("west" if px0 <= x0 else "east" if px1 >= x1 else
                      "south" if py0 <= y0 else "north" if py1 >= y1 else "inside")
            if actual != side:
                wrong.append(f"{name} on {actual}, not {side}")
            break
    check.result("pin sides", not wrong,
                 f"{len(design['pins'])} pins" + (f", {len(wrong)} misplaced: {'; '.join(wrong[:4])}" if wrong else ""))
    clock = design["pins"].get("clk")
    if clock and clock["box"]:
        px0, py0, px1, py1 = clock["box"]
        offset = abs((px0 + px1) / 2 - (x0 + x1) / 2) / units
        check.result("clock pin", py0 <= y0 and offset <= CLOCK_CENTRE_TOLERANCE,
                     f"clk {offset:.1f} um from the middle of the south edge")


def check_macros(check, design, macros):
    wrong = []
    count = 0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if not master or not master["class"].startswith("BLOCK"):
            continue
        count += 1
        if component["placed"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y, orient = component["placed"]
        row = "south" if 2 * y + master["height"] * design["units"] < design["die"][1] + design["die"][3] else "north"
        if orient not in MACRO_ORIENTS[row]:
            wrong.append(f"{name} {orient} in the {row} row")
    check.result("macro orientation", not wrong,
                 f"{count} macros, read pins toward the band" +
                 (f"; {len(wrong)} not in R0 or MY (north) or MX or R180 (south): {', '.join(wrong[:4])}" if wrong else ""))


# SCAN CHAINS
def check_chains(check, design, macros):
    components = design["components"]
    pins_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pins_of[(instance, pin)] = net
    loads = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = components.get(instance, {}).get("master", "")
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def through_buffers(net):
        # follow buffers and inverters forward to the first other loads
        found = []
        for instance, pin in loads.get(net, []):
            master = components.get(instance, {}).get("master", "")
            if re.match(r"^(BUF|INV|HB|CKINV)", master) and pin == "A":
                found += through_buffers(pins_of.get((instance, "Y"), ""))
            else:
                found.append((instance, pin))
        return found

    def source(net, seen=0):
        # walk a net back through buffers, inverters and clock gates to a port
        driver = drivers.get(net)
        if driver is None or seen > 64:
            return ""
        instance, pin = driver
        if instance == "PIN":
            return pin
        master = components.get(instance, {}).get("master", "")
        if re.match(r"^(BUF|INV|HB|CKINV)", master):
            return source(pins_of.get((instance, "A"), ""), seen + 1)
        if master.startswith("ICG"):
            return source(pins_of.get((instance, "CLK"), ""), seen + 1)
        return ""

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    plain_flops = [name for name, c in components.items()
                   if re.match(r"^DFF", c["master"])]
    inputs = sorted((name for name in design["pins"] if name.startswith("scan_in")),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    problems = []
    seen = set()
    lengths = []
    for port in inputs:
        index = int(re.search(r"\d+", port).group())
        net = design["pins"][port]["net"]
        stage = [load for load in through_buffers(net)]
        if len(stage) != 1 or not components.get(stage[0][0], {}).get("master", "").startswith("AND2"):
            problems.append(f"{port} does not enter one head gate")
            lengths.append(0)
            continue
        gate = stage[0][0]
        if source(pins_of.get((gate, "B"), "")) != "scan_en":
            problems.append(f"head gate of chain {index} is not enabled by scan_en")
        net = pins_of.get((gate, "Y"), "")
        chain = []
        domains = set()
        while True:
            following = [load for load in through_buffers(net)
                         if load[1] == "SI" or (load[0] == "PIN" and load[1].startswith("scan_out")) or (
                             components.get(load[0], {}).get("master", "").startswith("AND2")
                             and any(item[0] == "PIN" and item[1].startswith("scan_out")
                                     for item in through_buffers(pins_of.get((load[0], "Y"), ""))))]
            if len(following) != 1:
                problems.append(f"chain {index} splits or ends after {len(chain)} flops")
                break
            instance, pin = following[0]
            if pin == "SI":
                if instance in seen:
                    problems.append(f"{instance} is in two chains")
                    break
                seen.add(instance)
                chain.append(instance)
                domains.add(source(pins_of.get((instance, "CLK"), "")))
                net = pins_of.get((instance, "QN"), "")
                continue
            if instance == "PIN":
                problems.append(f"chain {index} reaches {pin} without a tail gate")
                break
            tail_out = through_buffers(pins_of.get((instance, "Y"), ""))
            if source(pins_of.get((instance, "B"), "")) != "scan_en":
                problems.append(f"tail gate of chain {index} is not enabled by scan_en")
            if tail_out != [("PIN", f"scan_out[{index}]")]:
                problems.append(f"chain {index} does not end on scan_out[{index}]")
            break
        lengths.append(len(chain))
        if len(domains) != 1 or "" in domains:
            problems.append(f"chain {index} holds clock domains {sorted(domains)}")
        if len(chain) > MAX_CHAIN:
            problems.append(f"chain {index} holds {len(chain)} flops")
        if chain and SYNC_FIRST_STAGE.search(chain[-1]):
            problems.append(f"chain {index} ends on a synchronizer's first stage")
    # Spare scan flops stay out of the chains with scan enable and scan input tied low.
    def tied_low(instance, pin):
        driver = drivers.get(pins_of.get((instance, pin)))
        return bool(driver) and components.get(driver[0], {}).get("master", "").startswith("TIELO")

    unchained = scan_flops - seen
    spares = {name for name in unchained
              if SPARE_FLOP.match(name) and tied_low(name, "SE") and tied_low(name, "SI")}
    unchained -= spares
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, such as {sorted(unchained)[0]}")
    plain = [name for name in plain_flops if not SYNC_FIRST_STAGE.search(name)]
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if not inputs:
        problems.append("no scan_in ports")
    check.result("scan chains", not problems,
                 f"{len(inputs)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{len(seen)} scan flops, {len(plain_flops)} synchronizer first stages left plain"
                 + (f", {len(spares)} spare scan flops outside the chains with scan pins tied low" if spares else "")
                 + (f"; {'; '.join(problems[:4])}" if problems else ""))


# ROUTING LAYERS
def check_layers(check, design, flow, limits):
    with open(limits, "rb") as stream:
        top = tomllib.load(stream)["routing"]["top_layer"]
    number = lambda layer: int(re.sub(r"\D", "", layer))
    problems = []
    for name in ("back/route.tcl", "back/eco.tcl"):
        with open(f"{flow}/{name}") as stream:
            text = stream.read()
        settings = re.findall(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)\s+-clock\s+(M\d)-(M\d)", text)
        if not settings:
            problems.append(f"{name} sets no routing layers")
        for low, high, clock_low, clock_high in settings:
            if number(high) > number(top):
                problems.append(f"{name} routes signals to {high}")
            if (clock_low, clock_high) != ("M6", "M7"):
                problems.append(f"{name} routes clock trunks on {clock_low}-{clock_high}")
        if not re.search(r"keep_nets_on_layers\s+.*\s+M6-M7", text):
            problems.append(f"{name} leaves the clock nets that feed clock gates free")
        for layer in re.findall(r"-top_routing_layer\s+(M\d)", text):
            if number(layer) > number(top):
                problems.append(f"{name} routes up to {layer}")
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and number(pin["layer"]) > number(top)]
    if high_pins:
        problems.append(f"{len(high_pins)} pins above {top}, such as {high_pins[0]}")
    check.result("routing layers", not problems,
                 f"signals up to {top}, clock trunks on M6-M7" + (f"; {'; '.join(problems)}" if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--flow", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--utilization-max", type=float,
                        help="percent; holds utilization under this ceiling instead of at the target")
    args = parser.parse_args()

    macros, sites, layers = read_lef(args.lef)
    for name, master in macros.items():
        master["name"] = name
    design = read_def(args.def_file)
    check = Checker()
    check_outline(check, design, macros, sites, args.synth, args.utilization_max)
    check_reserved(check, design, layers)
    check_padding(check, design, macros, sites)
    check_pins(check, design)
    check_macros(check, design, macros)
    check_chains(check, design, macros)
    check_layers(check, design, args.flow, args.limits)
    if check.failures:
        print(f"FLOORPLAN CHECK FAIL: {check.failures} targets missed")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    main()
