import re
from collections import defaultdict, deque

# LEF
def read_lef(paths):
    """Size and pin directions of each master."""
    masters = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"(?ms)^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            outputs = set()
            for pin in re.finditer(r"(?ms)^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
            masters[match.group(1)] = {
                "width": round(float(size.group(1)) * 1000),
                "height": round(float(size.group(2)) * 1000),
                "outputs": outputs,
            }
    return masters


# DEF
SWAPPED = {"E", "W", "FE", "FW"}
LAYER_NAMES = ["M%d" % n for n in range(1, 10)]


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self):
        self.die = None
        self.cells = {}           # name: (master, x0, y0, x1, y1)
        self.orients = {}
        self.nets = {}            # name: list of (cell or None, pin)
        self.wires = {}           # name: list of (layer, x0, y0, x1, y1)
        self.uses = {}            # name: USE of the net


def read_def(path, masters, routes=False, skip_masters=()):
    design = Design()
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design.die = tuple(numbers[:4])
                elif line.startswith("COMPONENTS"):
                    section = "COMPONENTS"
                elif line.startswith("NETS"):
                    section = "NETS"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                add_component(design, text, masters, skip_masters)
            else:
                add_net(design, text, routes)
    return design


def add_component(design, text, masters, skip_masters):
    words = text.split()
    name, master = unescape(words[1]), words[2]
    if master.startswith(skip_masters):
        return
    found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not found:
        return
    x, y, orient = int(found.group(1)), int(found.group(2)), found.group(3)
    width, height = masters[master]["width"], masters[master]["height"]
    if orient in SWAPPED:
        width, height = height, width
    design.cells[name] = (master, x, y, x + width, y + height)
    design.orients[name] = orient


def add_net(design, text, routes):
    head, _, rest = text.partition("+")
    words = head.split()
    name = unescape(words[1])
    pins = []
    for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        pins.append((None if cell == "PIN" else unescape(cell), unescape(pin)))
    design.nets[name] = pins
    use = re.search(r"\+ USE (\w+)", text)
    design.uses[name] = use.group(1) if use else "SIGNAL"
    if routes:
        design.wires[name] = route_segments(text)


def route_segments(text):
    """Wire segments of a routed net, one tuple per straight piece."""
    segments = []
    for path in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
        layer = path.split(None, 1)[0]
        if layer not in LAYER_NAMES:
            continue
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path.split("RECT")[0]):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if point != last:
                segments.append((layer, min(last[0], point[0]), min(last[1], point[1]),
                                 max(last[0], point[0]), max(last[1], point[1])))
            last = point
    return segments


# CONNECTIVITY
def connectivity(design, masters):
    """Driver and sinks of each net, and the nets on each cell's pins."""
    drivers = {}
    sinks = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net, pins in design.nets.items():
        for cell, pin in pins:
            if cell is None or cell not in design.cells:
                continue
            if pin in masters[design.cells[cell][0]]["outputs"]:
                drivers[net] = cell
                outputs[cell].append(net)
            else:
                sinks[net].append(cell)
                inputs[cell].append(net)
    return drivers, sinks, inputs, outputs


# UNITS
# Registers, macros and clock gates keep their hierarchical names. The numbered
# gates between them take the unit of the nearest register that they feed.
GREY = "buffers"
UNIT_ORDER = [
    "mac lane 0", "mac lane 1", "colbasis capture", "colbasis mux", "coef", "fetch",
    "store", "interp", "out", "apb", "other", GREY,
]
MAC_WIDTHS = {"s3_low": 56, "s3_high": 56, "s4_low": 16, "s4_high_sum": 16,
              "s4_high_carry": 16, "s5_offset": 12}
MAC_SUMS_PER_LANE = 15
REPAIR_PREFIXES = ("rebuffer", "load_slew", "hold", "input", "output", "scan_out_buf",
                   "scan_en_buf", "clkbuf", "clkload", "delaybuf", "split", "wire", "place",
                   "max_length", "cts")
NUMBERED = re.compile(r"^(_\d+_|remap\d+)$")


def named_unit(name):
    """Unit of a cell from its own name, or None for a numbered gate."""
    if name.startswith("u_mac."):
        found = re.match(r"u_mac\.(\w+)\[(\d+)\]", name)
        if found and found.group(1) in MAC_WIDTHS:
            sum_index = int(found.group(2)) // MAC_WIDTHS[found.group(1)]
            return "mac lane %d" % (sum_index // MAC_SUMS_PER_LANE)
        return "other"
    if name.startswith("u_colbasis."):
        return "colbasis mux" if name.startswith(("u_colbasis.s2_", "u_colbasis.lane")) \
            else "colbasis capture"
    found = re.match(r"u_(coef|fetch|store|interp|out|apb)\.", name)
    if found:
        return found.group(1)
    if name.startswith(REPAIR_PREFIXES):
        return GREY
    if NUMBERED.match(name):
        return None
    return "other"


def is_sram(master):
    return master.startswith("fakeram")


def assign_units(design, masters):
    drivers, sinks, inputs, outputs = connectivity(design, masters)
    unit = {}
    carried = {}
    queue = deque()
    for name in design.cells:
        own = named_unit(name)
        if own is None or own == GREY:
            continue
        unit[name] = own
        carried[name] = own
        queue.append(name)

    # walk back from registers and macros
    while queue:
        cell = queue.popleft()
        for net in inputs.get(cell, ()):
            driver = drivers.get(net)
            if driver is None or driver in carried:
                continue
            carried[driver] = carried[cell]
            queue.append(driver)

    # gates that feed only ports or other gates take their driver's unit
    queue = deque(carried)
    while queue:
        cell = queue.popleft()
        for net in outputs.get(cell, ()):
            for sink in sinks.get(net, ()):
                if sink not in carried:
                    carried[sink] = carried[cell]
                    queue.append(sink)

    for name in design.cells:
        own = named_unit(name)
        if own == GREY:
            unit[name] = GREY
        elif own is None:
            unit[name] = carried.get(name, "other")
    return unit, carried
