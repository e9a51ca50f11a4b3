import argparse
import re
import sys
from collections import defaultdict

import numpy as np

from congestion_picture import read_dump, reserved_per_gcell
from layout_draw import HOLLOW, Picture
from layout_read import GREY, assign_units, connectivity, is_sram, read_def, read_lef

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram")
REPEATERS = ("BUF", "INV", "HB")
SCAN_AND_CLOCK_PINS = {"CLK", "SE", "SI", "clk"}
CAPTURE_REACH = 20000                  # nm from the SRAM pin edge
BANK_SRAM = r"^u_colbasis\.g_lane\[\d\]\.g_bank\[\d\]\.u_sram\.u_ram$"
ROUTED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# BUSES
# Fan-out buses start at the outputs of their registers or SRAMs and run through
# repeaters to the logic. The lane mux is the cone in front of the stage-2
# basis registers, back to the capture registers beside the banks.
FANOUT_BUSES = [
    ("read data lane 0", r"^u_colbasis\.g_lane\[0\]\.g_bank\[\d\]\.u_sram\.u_ram$"),
    ("read data lane 1", r"^u_colbasis\.g_lane\[1\]\.g_bank\[\d\]\.u_sram\.u_ram$"),
    ("basis lane 0", r"^u_colbasis\.s2_basis0\["),
    ("basis lane 1", r"^u_colbasis\.s2_basis1\["),
    ("coefficients", r"^u_coef\.s2_coef\["),
]
CONE_BUSES = [
    ("lane mux 0", r"^u_colbasis\.s2_basis0\["),
    ("lane mux 1", r"^u_colbasis\.s2_basis1\["),
]
BUS_COLORS = {
    "read data lane 0": 0x8c564b,
    "read data lane 1": 0xe377c2,
    "basis lane 0": 0x1f77b4,
    "basis lane 1": 0x9467bd,
    "coefficients": 0x2ca02c,
    "lane mux 0": 0xd62728,
    "lane mux 1": 0xff7f0e,
}


def sequential(master):
    return master.startswith(SEQUENTIAL)


def fanout_nets(design, starts, outputs, sink_pins):
    nets = set()
    pending = [net for cell in starts for net in outputs.get(cell, ())]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for sink, pin in sink_pins.get(net, ()):
            if design.cells[sink][0].startswith(REPEATERS):
                pending.extend(outputs.get(sink, ()))
    return nets


def cone_nets(design, ends, drivers, pin_nets):
    nets = set()
    pending = [net for cell in ends for pin, net in pin_nets[cell] if pin not in SCAN_AND_CLOCK_PINS]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        driver = drivers.get(net)
        if driver is None or sequential(design.cells[driver][0]):
            continue
        pending.extend(net for pin, net in pin_nets[driver] if net not in nets)
    return nets


def layer_lengths(segments):
    lengths = defaultdict(float)
    for layer, x0, y0, x1, y1 in segments:
        lengths[layer] += ((x1 - x0) + (y1 - y0)) / 1000
    return lengths


def pin_box(design, net):
    points = [design.cells[cell][1:] for cell, _ in design.nets[net]
              if cell is not None and cell in design.cells]
    if len(points) < 2:
        return 0.0
    xs = [(p[0] + p[2]) / 2 for p in points]
    ys = [(p[1] + p[3]) / 2 for p in points]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / 1000


def clock_trunk(design, masters, outputs):
    """Clock nets above the leaf buffers, traced from the clock ports."""
    pending = [net for net, pins in design.nets.items()
               if any(cell is None and pin in ("clk", "pclk") for cell, pin in pins)]
    seen = set()
    trunk = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = False
        for cell, pin in design.nets[net]:
            if cell is None or cell not in design.cells:
                continue
            master = design.cells[cell][0]
            if pin in masters[master]["outputs"]:
                continue
            if (master.startswith(REPEATERS) and pin == "A") or \
                    (master.startswith("ICG") and pin == "CLK"):
                pending.extend(outputs.get(cell, ()))
            else:
                leaf = True
        if not leaf:
            trunk.add(net)
    return trunk


def occupancy(segments, layer, horizontal, dump):
    """Tracks that routed wires of one layer take in each GCell, preferred direction only."""
    xs = np.append(dump["grid_x"], dump["die"][2])
    ys = np.append(dump["grid_y"], dump["die"][3])
    used = np.zeros((len(ys) - 1, len(xs) - 1))
    if not horizontal:
        xs, ys = ys, xs
        used = used.T
    for name, x0, y0, x1, y1 in segments:
        if name != layer:
            continue
        if not horizontal:
            x0, y0, x1, y1 = y0, x0, y1, x1
        if y0 != y1 or x1 <= x0:
            continue
        row = min(np.searchsorted(ys, y0, side="right") - 1, len(ys) - 2)
        first = max(np.searchsorted(xs, x0, side="right") - 1, 0)
        last = min(np.searchsorted(xs, x1, side="left"), len(xs) - 1)
        for column in range(first, last):
            overlap = min(x1, xs[column + 1]) - max(x0, xs[column])
            used[row, column] += overlap / (xs[column + 1] - xs[column])
    return used if horizontal else used.T


def gcell_of(dump, x, y):
    column = min(max(np.searchsorted(dump["grid_x"], x, side="right") - 1, 0),
                 len(dump["grid_x"]) - 1)
    row = min(max(np.searchsorted(dump["grid_y"], y, side="right") - 1, 0),
              len(dump["grid_y"]) - 1)
    return row, column


def full_length(segments, layer, dump):
    """Wire length of one layer that lies in GCells that global routing left full or over."""
    capacity, usage = dump["gcells"][layer]
    length = 0.0
    for name, x0, y0, x1, y1 in segments:
        if name == layer:
            row, column = gcell_of(dump, (x0 + x1) / 2, (y0 + y1) / 2)
            if usage[row, column] >= capacity[row, column]:
                length += ((x1 - x0) + (y1 - y0)) / 1000
    return length


def spread(design, cells):
    array = np.array([design.cells[cell][1:] for cell in cells], dtype=float) / 1000
    return "%d cells, x %.1f to %.1f (mean %.1f), y %.1f to %.1f (mean %.1f)" % (
        len(cells), array[:, 0].min(), array[:, 2].max(), (array[:, 0] + array[:, 2]).mean() / 2,
        array[:, 1].min(), array[:, 3].max(), (array[:, 1] + array[:, 3]).mean() / 2)


def report_bus(name, nets, places, design, dump, out):
    segments = [segment for net in nets for segment in design.wires.get(net, ())]
    lengths = layer_lengths(segments)
    total = sum(lengths.values())
    hpwl = sum(pin_box(design, net) for net in nets)
    out.append("%s: %d nets, routed %.0f um, pin boxes %.0f um, routed over pin boxes %.2f" % (
        name, len(nets), total, hpwl, total / hpwl if hpwl else 0.0))
    out.append("%s layers: %s" % (name, ", ".join(
        "%s %.0f um (%.1f%%)" % (layer, lengths[layer], 100 * lengths[layer] / total)
        for layer in ROUTED_LAYERS if lengths[layer] > 0)))
    for place, cells in places:
        if cells:
            out.append("%s %s: %s" % (name, place, spread(design, cells)))
    if dump is not None:
        for layer in ("M6", "M7"):
            full = full_length(segments, layer, dump)
            out.append("%s %s: %.0f um, of which %.0f um (%.1f%%) in GCells that global "
                       "routing left full or over" % (
                           name, layer, lengths[layer], full,
                           100 * full / lengths[layer] if lengths[layer] else 0.0))
    return segments


def main():
    parser = argparse.ArgumentParser(description="Routes of the basis and coefficient buses.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gcells", help="GCell dump of the global route")
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", help="picture of the bus routes")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file, masters, routes=True, skip_masters=PHYSICAL)
    if not any(design.wires.values()):
        sys.exit("no routed nets in %s" % args.def_file)
    dump = read_dump(args.gcells) if args.gcells else None
    unit, _ = assign_units(design, masters)
    drivers, _, _, outputs = connectivity(design, masters)
    pin_nets = defaultdict(list)
    sink_pins = defaultdict(list)
    for net, pins in design.nets.items():
        for cell, pin in pins:
            if cell in design.cells and pin not in masters[design.cells[cell][0]]["outputs"]:
                pin_nets[cell].append((pin, net))
                sink_pins[net].append((cell, pin))
    out = []

    # LAYER TOTALS
    totals = defaultdict(float)
    routed = 0.0
    boxes = 0.0
    for net, segments in design.wires.items():
        lengths = layer_lengths(segments)
        for layer, length in lengths.items():
            totals[layer] += length
        if design.uses[net] == "SIGNAL" and segments:
            routed += sum(lengths.values())
            boxes += pin_box(design, net)
    out.append("routed: %s" % ", ".join("%s %.0f um" % (layer, totals[layer])
                                        for layer in ROUTED_LAYERS))
    out.append("signal nets: routed %.0f um, pin boxes %.0f um, routed over pin boxes %.2f" % (
        routed, boxes, routed / boxes))

    # CLOCK TRUNK
    trunk = clock_trunk(design, masters, outputs)
    trunk_lengths = defaultdict(float)
    for net in trunk:
        for layer, length in layer_lengths(design.wires.get(net, ())).items():
            trunk_lengths[layer] += length
    out.append("clock trunk: %d nets, %s" % (len(trunk), ", ".join(
        "%s %.0f um (%.2f%% of the layer)" % (layer, trunk_lengths[layer],
                                               100 * trunk_lengths[layer] / totals[layer])
        for layer in ROUTED_LAYERS if trunk_lengths[layer] > 0)))

    # ROUTED OCCUPANCY
    # Routed tracks of each GCell against the tracks that the reserved ones leave.
    if dump is not None:
        upper = [s for segments in design.wires.values() for s in segments if s[0] in ("M6", "M7")]
        trunk_segments = [s for net in trunk for s in design.wires.get(net, ())]
        for layer, horizontal in (("M6", True), ("M7", False)):
            capacity, _ = dump["gcells"][layer]
            open_tracks = capacity - reserved_per_gcell(dump, layer, capacity.shape)
            used = occupancy(upper, layer, horizontal, dump)
            clock = occupancy(trunk_segments, layer, horizontal, dump)
            share = used / open_tracks
            out.append("%s routed tracks over the four in five: mean %.3f, 99th percentile "
                       "%.3f, max %.3f, GCells at 0.75 or more %d" % (
                           layer, used.sum() / open_tracks.sum(), np.percentile(share, 99),
                           share.max(), int((share >= 0.75).sum())))
            out.append("%s clock trunk: %.4f of the open tracks, %.2f%% of the routed ones, "
                       "%.0f um of %.0f um in GCells that global routing left full or over" % (
                           layer, clock.sum() / open_tracks.sum(), 100 * clock.sum() / used.sum(),
                           full_length(trunk_segments, layer, dump),
                           full_length(upper, layer, dump)))

    # BUSES
    def logic_sinks(nets):
        cells = defaultdict(set)
        for net in nets:
            for cell, pin in sink_pins[net]:
                master = design.cells[cell][0]
                if pin not in SCAN_AND_CLOCK_PINS and not master.startswith(REPEATERS):
                    cells[unit.get(cell, "other")].add(cell)
        return cells

    drawn = {}
    for name, pattern in FANOUT_BUSES:
        starts = [cell for cell in design.cells if re.match(pattern, cell)]
        nets = fanout_nets(design, starts, outputs, sink_pins)
        places = [("registers", starts)]
        places += [("sinks in " + own, sorted(cells))
                   for own, cells in sorted(logic_sinks(nets).items())]
        drawn[name] = report_bus(name, nets, places, design, dump, out)
    for name, pattern in CONE_BUSES:
        ends = [cell for cell in design.cells if re.match(pattern, cell)]
        nets = cone_nets(design, ends, drivers, pin_nets)
        sources = sorted({drivers[net] for net in nets if net in drivers
                          and sequential(design.cells[drivers[net]][0])})
        gates = sorted({drivers[net] for net in nets if net in drivers
                        and not sequential(design.cells[drivers[net]][0])
                        and not design.cells[drivers[net]][0].startswith(REPEATERS)})
        places = [("capture registers", sources), ("mux gates", gates), ("stage-2 registers", ends)]
        drawn[name] = report_bus(name, nets, places, design, dump, out)

    # READ CAPTURE
    # The read data of each bank should end beside its pin edge, in the channel.
    for sram in sorted(cell for cell in design.cells if re.match(BANK_SRAM, cell)):
        nets = outputs.get(sram, ())
        lengths = layer_lengths([s for net in nets for s in design.wires.get(net, ())])
        _, x0, _, x1, _ = design.cells[sram]
        edge = x0 if design.orients[sram] == "N" else x1
        prefix = sram[:sram.index(".u_sram")]
        words = [cell for cell in design.cells if cell.startswith(prefix + ".word[")]
        far = [cell for cell in words
               if abs((design.cells[cell][1] + design.cells[cell][3]) / 2 - edge) > CAPTURE_REACH]
        out.append("read data %s: %d nets, routed %.0f um (M6 %.0f um, M7 %.0f um), capture "
                   "registers beyond %.0f um of the pin edge %d of %d" % (
                       prefix.replace("u_colbasis.", ""), len(nets), sum(lengths.values()),
                       lengths["M6"], lengths["M7"], CAPTURE_REACH / 1000, len(far), len(words)))

    with open(args.report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(out))

    # PICTURE
    if args.out:
        picture = Picture()
        x0, y0, x1, y1 = design.die
        picture.box(0x000000, x0, y0, x1, y1, pattern=HOLLOW, width=1)
        for name, (master, cx0, cy0, cx1, cy1) in design.cells.items():
            if is_sram(master):
                picture.box(0x000000, cx0, cy0, cx1, cy1, pattern=HOLLOW, width=2)
            elif unit.get(name) != GREY:
                picture.box(0xe8e8e8, cx0, cy0, cx1, cy1)
        half = 150
        for name, segments in drawn.items():
            for layer, sx0, sy0, sx1, sy1 in segments:
                picture.box(BUS_COLORS[name], sx0 - half, sy0 - half, sx1 + half, sy1 + half)
        picture.text(args.title, x0, y1 + 4000, 5.0)
        left = x1 + 8000
        for row, name in enumerate(BUS_COLORS):
            y = y1 - 14000 - row * 8000
            picture.box(BUS_COLORS[name], left, y, left + 5000, y + 5000)
            picture.text(name, left + 8000, y + 500, 4.0)
        right = left + 8000 + max(picture.text_width(name, 4.0) for name in BUS_COLORS)
        picture.save(args.out, x0 - 3000, y0 - 3000, right + 3000, y1 + 13000, args.width,
                     note="generated by scripts/bus_trace.py from " + args.def_file)
        print("wrote %s" % args.out)


if __name__ == "__main__":
    main()
