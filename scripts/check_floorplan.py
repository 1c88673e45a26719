# ---------------------------------------------------------------------------
# check_floorplan.py  Placed design against the floorplan and scan targets
# ---------------------------------------------------------------------------
"""Holds a placed database and the flow settings of its level to the floorplan.

Run with OpenROAD's Python:
    openroad -python -no_init -no_splash -exit scripts/check_floorplan.py top \
        --odb build/trig_top/results/3_place.odb --config flow/trig_top/config.mk \
        --partition-config flow/quad_fit/config.mk --partition-lef build/quad_fit/views/quad_fit.lef
    openroad -python -no_init -no_splash -exit scripts/check_floorplan.py partition \
        --odb build/quad_fit/results/3_place.odb --config flow/quad_fit/config.mk

One line per check, PASS or FAIL. Exit status 1 on any failure, including a
file, setting or object that cannot be read.
"""

import argparse
import re
import sys

import odb

# Utilization targets, and how far the placed figure may lie from them. The
# outlines follow from the first synthesis with scan flops and taps: the top
# was then at 44.6%. Placement repair adds buffers and upsizes cells on top
# of that. At the top it added 38% of the top's own cell area in the first
# placement, 1.5 points, since the macros are most of the area. In a
# partition of standard cells alone it is about half of the 7 to 10 points
# that taps, repair and the clock tree add together. Below the target by
# more than 2 points, or above it by more than the growth allowed here, the
# outline no longer follows from the netlist and must be derived again.
TARGET_UTILIZATION = {"top": 44.0, "partition": 50.0}
TOLERANCE_BELOW = {"top": 2.0, "partition": 2.0}
TOLERANCE_ABOVE = {"top": 3.0, "partition": 5.0}

MIN_HALO = 40.0
MAX_CHANNEL = 50.0
MIN_STRIP = 14.0
CHAINS = {"top": 20, "partition": 4}
LAYERS = {"top": ("met1", "met5"), "partition": ("met1", "met4")}
SUPPLY_LAYERS = {"top": {"met1", "met4", "met5"}}
PARTITION = "quad_fit"
SRAM_PINS = {"dout1": "north", "csb0": "west", "csb1": "east"}
# Record SRAMs in facing pairs: u_mem0 and u_mem2 mirrored, read data south
RECORD_SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
RECORD_SOUTH = ("u_mem0", "u_mem2")

PASSING = "PASS"
FAILING = "FAIL"


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, passed, name, message):
        if not passed:
            self.failures += 1
        print(f"{PASSING if passed else FAILING}  {name:<13} {message}", flush=True)

    def run(self, name, check, *args):
        try:
            passed, message = check(*args)
        except Unreadable as error:
            passed, message = False, f"cannot read: {error}"
        except Exception as error:  # a crash of a check is a failure, never a pass
            passed, message = False, f"check crashed: {type(error).__name__}: {error}"
        self.line(passed, name, message)


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

def read_settings(path, seen=None):
    """Make-style assignments of a config.mk; 'include' is followed."""
    seen = seen or set()
    if path in seen:
        raise Unreadable(f"{path} includes itself")
    seen.add(path)
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    settings = {}
    for raw in text.replace("\\\n", " ").splitlines():
        line = raw.split("#", 1)[0].strip()
        words = line.split()
        if words[:1] == ["include"]:
            for name in words[1:]:
                settings.update(read_settings(name, seen))
            continue
        match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in settings:
            continue
        if operator == "+=" and name in settings:
            value = settings[name] + " " + value
        settings[name] = value.strip()
    return settings


def setting(settings, name, kind=str):
    if name not in settings or settings[name] == "":
        raise Unreadable(f"setting {name} is missing")
    value = settings[name]
    if "$(" in value:
        raise Unreadable(f"setting {name} = {value} is not a literal")
    try:
        return kind(value)
    except ValueError:
        raise Unreadable(f"setting {name} = {value} is not a {kind.__name__}")


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        try:
            odb.read_db(self.db, path)
        except Exception as error:
            raise Unreadable(f"{path}: {error}")
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise Unreadable(f"{path} holds no design")
        self.block = chip.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.dbu

    def box(self, shape):
        return (self.um(shape.xMin()), self.um(shape.yMin()), self.um(shape.xMax()), self.um(shape.yMax()))

    def die_points(self):
        polygon = self.block.getDieAreaPolygon()
        points = []
        for point in polygon.getPoints():
            xy = (self.um(point.x()), self.um(point.y()))
            if not points or (xy != points[-1] and xy != points[0]):
                points.append(xy)
        return points

    def instances(self):
        return list(self.block.getInsts())

    def macros(self, master=None):
        found = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        if master is not None:
            found = [inst for inst in found if inst.getMaster().getName() == master]
        return sorted(found, key=lambda inst: inst.getName())

    def cells(self):
        return [inst for inst in self.block.getInsts() if not inst.getMaster().isBlock()]

    def pin_boxes(self, bterm):
        return [self.box(shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]


def area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def inset(points, distance):
    """Rectilinear polygon moved inwards by distance on every edge."""
    winding = 1 if sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1])) > 0 else -1
    lines = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if y1 == y2:
            step = 1 if x2 > x1 else -1
            lines.append(("h", y1 + winding * step * distance))
        else:
            step = 1 if y2 > y1 else -1
            lines.append(("v", x1 - winding * step * distance))
    corners = []
    for this, following in zip(lines, lines[1:] + lines[:1]):
        corners.append((following[1], this[1]) if this[0] == "h" else (this[1], following[1]))
    return corners


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def edge_distance(box, points):
    """Least distance from a box to the polygon's edges."""
    least = float("inf")
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if y1 == y2:
            low, high = sorted((x1, x2))
            if box[2] > low and box[0] < high:
                least = min(least, abs(box[1] - y1), abs(box[3] - y1))
        else:
            low, high = sorted((y1, y2))
            if box[3] > low and box[1] < high:
                least = min(least, abs(box[0] - x1), abs(box[2] - x1))
    return least


def notch_corner(points):
    """The one vertex of an L that lies inside its bounding box."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    inner = [(x, y) for x, y in points if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(points) != 6 or len(inner) != 1:
        raise Unreadable(f"the die is not an L ({len(points)} vertices)")
    return inner[0]


def ring_inner(settings):
    return (setting(settings, "TOP_RING_OFFSET", float) + 2 * setting(settings, "TOP_RING_WIDTH", float)
            + setting(settings, "TOP_RING_SPACING", float))


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_utilization(design, settings, level):
    if level == "top":
        region = inset(design.die_points(), ring_inner(settings))
        where = "the L core inside the ring"
    else:
        core = design.box(design.block.getCoreArea())
        region = [(core[0], core[1]), (core[2], core[1]), (core[2], core[3]), (core[0], core[3])]
        where = "the core"
    used = 0.0
    for inst in design.instances():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        used += design.um(master.getWidth()) * design.um(master.getHeight())
    figure = 100.0 * used / area(region)
    target = TARGET_UTILIZATION[level]
    low, high = target - TOLERANCE_BELOW[level], target + TOLERANCE_ABOVE[level]
    passed = low <= figure <= high
    macros = sum(design.um(inst.getMaster().getWidth()) * design.um(inst.getMaster().getHeight())
                 for inst in design.macros())
    return passed, (f"{figure:.1f}% of {where} ({area(region) / 1e6:.3f} mm2; cells, taps and macros at "
                    f"their outlines, macros {100.0 * macros / area(region):.1f}%); target {target:.0f}%, "
                    f"accepted {low:.0f} to {high:.0f}%")


def check_keepouts(design, settings):
    halo = setting(settings, "TOP_MACRO_HALO", float)
    if halo < MIN_HALO:
        return False, f"TOP_MACRO_HALO = {halo} um, below {MIN_HALO:.0f} um"
    srams = [inst for inst in design.macros() if inst.getMaster().getName() != PARTITION]
    if not srams:
        raise Unreadable("no SRAM in the design")
    cells = [(inst, design.box(inst.getBBox())) for inst in design.cells()]
    die = design.die_points()
    inner = ring_inner(settings)
    faults = []
    for sram in srams:
        box = design.box(sram.getBBox())
        zone = grow(box, halo)
        inside = [inst.getName() for inst, cell in cells if overlaps(cell, zone)]
        if inside:
            faults.append(f"{sram.getName()}: {len(inside)} cells within {halo:.0f} um, e.g. {inside[0]}")
        clearance = edge_distance(box, die) - inner
        if clearance < halo - 1e-6:
            faults.append(f"{sram.getName()}: {clearance:.1f} um from the ring")
        for other in design.macros():
            if other != sram and overlaps(grow(design.box(other.getBBox()), 0), zone):
                faults.append(f"{sram.getName()}: {other.getName()} within {halo:.0f} um")
    if faults:
        return False, "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
    return True, f"{len(srams)} SRAMs: no cell or macro within {halo:.0f} um of any side, {halo:.0f} um clear of the ring"


def bus_bits(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def inside(point, points):
    """True if the point lies inside the rectilinear polygon (ray casting)."""
    x, y = point
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and x1 > x and min(y1, y2) <= y < max(y1, y2):
            crossings += 1
    return crossings % 2 == 1


def pin_edge(box, edges):
    """Name of the edge that the pin box touches, or None."""
    for name, (axis, value, low, high) in edges.items():
        if axis == "x" and (abs(box[0] - value) < 1e-3 or abs(box[2] - value) < 1e-3) and low <= box[1] and box[3] <= high:
            return name
        if axis == "y" and (abs(box[1] - value) < 1e-3 or abs(box[3] - value) < 1e-3) and low <= box[0] and box[2] <= high:
            return name
    return None


def check_pin_sides(design, settings, level):
    points = design.die_points()
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    west, east, south, north = min(xs), max(xs), min(ys), max(ys)
    if level == "top":
        notch_x, notch_y = notch_corner(points)
        edges = {"west": ("x", west, south, north), "south": ("y", south, west, east),
                 "notch west": ("x", notch_x, notch_y, north), "notch south": ("y", notch_y, notch_x, east)}

        def wanted(port):
            if port.startswith("seg_q"):
                return "west"
            if port.startswith("veto"):
                return "notch west"
            if port.startswith("ro_"):
                return "notch south"
            return "south"
    else:
        edges = {"west": ("x", west, south, north), "east": ("x", east, south, north)}

        def wanted(port):
            return "west" if port.startswith("seg") else "east"

    faults = []
    placed = {}
    count = 0
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = design.pin_boxes(bterm)
        if not boxes:
            faults.append(f"{name} has no pin")
            continue
        count += 1
        edge = pin_edge(boxes[0], edges)
        if edge != wanted(name):
            faults.append(f"{name} on {edge or 'no edge'}, wanted {wanted(name)}")
        elif not inside(((boxes[0][0] + boxes[0][2]) / 2, (boxes[0][1] + boxes[0][3]) / 2), points):
            faults.append(f"{name} lies outside the die")
        placed[name] = boxes[0]

    # Segment bits in order, seg[0] at the south; at the top, each bus
    # within the span of its partition's west edge
    partitions = {}
    if level == "top":
        for inst in design.macros(PARTITION):
            match = re.search(r"u_quad(\d)$", inst.getName())
            if match:
                partitions["seg_q" + match.group(1)] = design.box(inst.getBBox())
        if len(partitions) != 4:
            raise Unreadable(f"{len(partitions)} partitions u_quad0..3 found, 4 wanted")
        order = sorted(partitions, key=lambda bus: -partitions[bus][1])
        if order != ["seg_q0", "seg_q1", "seg_q2", "seg_q3"]:
            faults.append(f"partitions from the north are {order}, wanted quadrant order")
    buses = {}
    for name, box in placed.items():
        bus, bit = bus_bits(name)
        if bus.startswith("seg") and bit is not None:
            buses.setdefault(bus, []).append((bit, (box[1] + box[3]) / 2))
    for bus, bits in sorted(buses.items()):
        heights = [y for _, y in sorted(bits)]
        if any(b <= a for a, b in zip(heights, heights[1:])):
            faults.append(f"{bus} bits not in order from the south")
        if bus in partitions:
            span = partitions[bus]
            if min(heights) < span[1] or max(heights) > span[3]:
                faults.append(f"{bus} leaves the span of its partition's west edge")
    if faults:
        return False, f"{len(faults)} faults: " + "; ".join(faults[:5])
    return True, f"{count} ports on their edges, segment buses in bit order" + (
        " facing their partitions" if level == "top" else "")


def side_of(box, outline):
    distances = {"west": box[0] - outline[0], "east": outline[2] - box[2],
                 "south": box[1] - outline[1], "north": outline[3] - box[3]}
    return min(distances, key=distances.get)


def check_orientation(design):
    faults = []
    summary = []
    for inst in design.macros():
        master = inst.getMaster().getName()
        outline = design.box(inst.getBBox())
        if master == PARTITION:
            wanted = {"seg[0]": "west"}
            if inst.getOrient() != "R0":
                faults.append(f"{inst.getName()} is {inst.getOrient()}, partitions are R0")
        else:
            wanted = {pin + ("[0]" if pin == "dout1" else ""): side for pin, side in SRAM_PINS.items()}
            if master == RECORD_SRAM and any(f"/{name}/" in inst.getName() for name in RECORD_SOUTH):
                wanted["dout1[0]"] = "south"
        for pin, side in wanted.items():
            iterm = inst.findITerm(pin)
            if iterm is None:
                raise Unreadable(f"{inst.getName()} has no pin {pin}")
            found = side_of(design.box(iterm.getBBox()), outline)
            if found != side:
                faults.append(f"{inst.getName()} ({inst.getOrient()}): {pin} faces {found}, wanted {side}")
        summary.append(f"{inst.getName().split('/')[0]} {inst.getOrient()}")
    if not summary:
        raise Unreadable("no macro in the design")
    if faults:
        return False, "; ".join(faults[:4])
    return True, f"{len(summary)} macros, pins on their sides: " + ", ".join(sorted(set(summary)))


def check_channels(design):
    partitions = sorted((design.box(inst.getBBox()) for inst in design.macros(PARTITION)), key=lambda box: box[1])
    if len(partitions) < 2:
        raise Unreadable(f"{len(partitions)} partitions found")
    cells = [design.box(inst.getBBox()) for inst in design.cells()]
    blockages = [design.box(blockage.getBBox()) for blockage in design.block.getBlockages()]
    faults = []
    widths = []
    for lower, upper in zip(partitions, partitions[1:]):
        width = upper[1] - lower[3]
        widths.append(width)
        channel = (max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1])
        if width <= 0 or width > MAX_CHANNEL:
            faults.append(f"channel at y {lower[3]:.1f} is {width:.1f} um wide")
        inside = sum(1 for cell in cells if overlaps(cell, channel))
        if inside:
            faults.append(f"{inside} cells in the channel at y {lower[3]:.1f}")
        covered = any(b[0] <= channel[0] and b[1] <= channel[1] and b[2] >= channel[2] and b[3] >= channel[3]
                      for b in blockages)
        if not covered:
            faults.append(f"no hard blockage over the channel at y {lower[3]:.1f}")
    if faults:
        return False, "; ".join(faults)
    return True, f"{len(widths)} channels of " + ", ".join(f"{width:.1f}" for width in widths) + \
        f" um (at most {MAX_CHANNEL:.0f}), no cells, each under a hard blockage"


def check_strip(design, settings):
    inner = min(x for x, _ in design.die_points()) + ring_inner(settings)
    partitions = design.macros(PARTITION)
    if not partitions:
        raise Unreadable("no partition in the design")
    rows = [design.box(row.getBBox()) for row in design.block.getRows()]
    faults = []
    narrowest = float("inf")
    for inst in partitions:
        box = design.box(inst.getBBox())
        strip = [row for row in rows if row[1] >= box[1] - 1e-6 and row[3] <= box[3] + 1e-6
                 and row[0] >= inner - 1e-6 and row[2] <= box[0] + 1e-6]
        covered = sum(row[3] - row[1] for row in strip)
        width = min((row[2] - row[0] for row in strip), default=0.0)
        narrowest = min(narrowest, width)
        if covered < 0.95 * (box[3] - box[1]):
            faults.append(f"{inst.getName()}: rows cover {covered:.0f} of {box[3] - box[1]:.0f} um of its west edge")
        if width < MIN_STRIP:
            faults.append(f"{inst.getName()}: strip {width:.1f} um wide")
    if faults:
        return False, "; ".join(faults)
    return True, f"rows at least {narrowest:.1f} um wide (at least {MIN_STRIP:.0f}) between the ring and every partition"


def lef_layers(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    match = re.search(rf"^MACRO\s+{macro}\b(.*?)^END\s+{macro}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path} has no macro {macro}")
    body = match.group(1)
    signal, supply = set(), set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
        layers = set(re.findall(r"\bLAYER\s+(\S+)", pin.group(2)))
        (supply if use and use.group(1) in ("POWER", "GROUND") else signal).update(layers)
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
    blocked = set(re.findall(r"\bLAYER\s+(\S+)", obstruction.group(1))) if obstruction else set()
    return signal, supply, blocked


def check_layers(design, settings, level, partition_settings, partition_lef):
    faults = []
    notes = []
    low, high = LAYERS[level]
    for name, wanted in (("MIN_ROUTING_LAYER", low), ("MAX_ROUTING_LAYER", high)):
        value = setting(settings, name)
        if value != wanted:
            faults.append(f"{name} = {value}, wanted {wanted}")
    notes.append(f"{level} {setting(settings, 'MIN_ROUTING_LAYER')}..{setting(settings, 'MAX_ROUTING_LAYER')}")

    if level == "top":
        part_low, part_high = LAYERS["partition"]
        for name, wanted in (("MIN_ROUTING_LAYER", part_low), ("MAX_ROUTING_LAYER", part_high)):
            value = setting(partition_settings, name)
            if value != wanted:
                faults.append(f"partition {name} = {value}, wanted {wanted}")
        signal, supply, blocked = lef_layers(partition_lef, PARTITION)
        order = [layer.getName() for layer in design.block.getTech().getLayers() if layer.getType() == "ROUTING"]
        top_index = order.index(part_high)
        above = sorted(layer for layer in signal | supply | blocked if layer in order and order.index(layer) > top_index)
        if above:
            faults.append(f"partition view uses {', '.join(above)}")
        if supply != {"met4"}:
            faults.append(f"partition supply pins on {', '.join(sorted(supply)) or 'no layer'}, wanted met4")
        notes.append(f"partition {part_low}..{part_high} with supply pins on met4")

        used = set()
        for net in design.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for wire in net.getSWires():
                for shape in wire.getWires():
                    # DRCFILL patches belong to via stacks, not to straps
                    if not shape.isVia() and shape.getWireShapeType() != "DRCFILL":
                        used.add(shape.getTechLayer().getName())
        extra = used - SUPPLY_LAYERS["top"]
        if extra:
            faults.append(f"top supply wires on {', '.join(sorted(extra))}")
        for layer in ("met4", "met5"):
            if layer not in used:
                faults.append(f"no top supply wires on {layer}")
        notes.append("top supply on " + ", ".join(sorted(used)))
    if faults:
        return False, "; ".join(faults)
    return True, "; ".join(notes)


# Scan chains are traced in the database: from each scan_in port through
# buffers and inverters to a scan flop's SCD, from its Q onwards, through a
# partition from scan_in[i] to scan_out[i], until a scan_out port. At the
# top a chain's ends can lie 3 mm apart, and repair buffers such a wire in
# a dozen places, so the trace passes up to 64 buffers between two flops.
PASS_THROUGH = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)")
MAX_BUFFERS = 64


def scan_targets(net, depth=0):
    """Scan inputs, partition scan inputs and scan_out ports reached from a net."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.isBlock() and master.getName() == PARTITION and pin.startswith("scan_in"):
            found.append(("partition", iterm))
        elif pin == "SCD":
            found.append(("flop", iterm))
        elif PASS_THROUGH.search(master.getName()) and depth < MAX_BUFFERS:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(scan_targets(output.getNet(), depth + 1))
    return found


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for candidate in net.getITerms():
            if candidate.isOutputSignal():
                driver = candidate
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def trace_chains(design, level):
    chains = {}
    for bterm in design.block.getBTerms():
        name = bterm.getName()
        if not name.startswith("scan_in") or bterm.getIoType() != "INPUT":
            continue
        net = bterm.getNet()
        flops, clocks, end, fault = 0, set(), None, None
        visited = set()
        while net is not None and end is None and fault is None:
            targets = scan_targets(net)
            if len(targets) != 1:
                fault = f"{len(targets)} scan successors after {flops} flops"
                break
            kind, target = targets[0]
            if kind == "port":
                end = target.getName()
            elif kind == "partition":
                inst = target.getInst()
                pin = target.getMTerm().getName().replace("scan_in", "scan_out")
                output = inst.findITerm(pin)
                clocks.add("clk")
                net = output.getNet() if output is not None else None
                if net is None:
                    fault = f"{inst.getName()}/{pin} is open"
            else:
                inst = target.getInst()
                if inst.getName() in visited:
                    fault = f"loop at {inst.getName()}"
                    break
                visited.add(inst.getName())
                flops += 1
                clock = inst.findITerm("CLK") or inst.findITerm("CLK_N")
                clocks.add(clock_port(clock) if clock is not None else None)
                output = inst.findITerm("Q")
                net = output.getNet() if output is not None else None
                if net is None:
                    fault = f"{inst.getName()}/Q is open"
        chains[name] = (flops, clocks, end, fault)
    return chains


def check_chains(design, level):
    chains = trace_chains(design, level)
    wanted = CHAINS[level]
    faults = []
    complete = 0
    flops = 0
    for name, (count, clocks, end, fault) in sorted(chains.items(), key=lambda item: bus_bits(item[0])[1] or 0):
        expected_end = name.replace("scan_in", "scan_out")
        if fault:
            faults.append(f"{name}: {fault}")
        elif end != expected_end:
            faults.append(f"{name} ends at {end}, wanted {expected_end}")
        elif len(clocks) != 1 or None in clocks:
            faults.append(f"{name} mixes clocks {sorted(str(clock) for clock in clocks)}")
        else:
            complete += 1
            flops += count
    if complete != wanted or faults:
        detail = "; ".join(faults[:4]) if faults else ""
        return False, f"{complete} complete chains of {len(chains)} scan inputs, {wanted} wanted. {detail}".strip()
    return True, f"{complete} chains from scan_in[i] to scan_out[i], one clock each, {flops} flops of this level"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=("top", "partition"))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--partition-config")
    parser.add_argument("--partition-lef")
    args = parser.parse_args()

    report = Report()
    try:
        design = Design(args.odb)
        settings = read_settings(args.config)
        partition_settings = read_settings(args.partition_config) if args.level == "top" else None
        if args.level == "top" and not args.partition_lef:
            raise Unreadable("--partition-lef is needed at the top")
    except Unreadable as error:
        report.line(False, "inputs", f"cannot read: {error}")
        return 1
    report.line(True, "inputs", f"{args.odb}, {args.config}")

    report.run("utilization", check_utilization, design, settings, args.level)
    if args.level == "top":
        report.run("keep-outs", check_keepouts, design, settings)
    report.run("pin sides", check_pin_sides, design, settings, args.level)
    if args.level == "top":
        report.run("orientation", check_orientation, design)
        report.run("channels", check_channels, design)
        report.run("buffer strip", check_strip, design, settings)
    report.run("layers", check_layers, design, settings, args.level, partition_settings, args.partition_lef)
    report.run("scan chains", check_chains, design, args.level)

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} of the checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
