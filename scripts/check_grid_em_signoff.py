#!/usr/bin/env python3
# ============================================================================
# check_grid_em_signoff.py : grid current density from sign-off's IR solution
# ============================================================================
# Segments inside the supply pins of cells and macros are printed but not
# judged, because those pins are the library's.

import argparse
import collections
import csv
import hashlib
import json
import math
import os
import pathlib
import subprocess
import sys
import tempfile
import tomllib

from check_grid_em import read_lef_limits

# ============================================================================
# Limits
# ============================================================================

PEAK_FACTOR = 1.25     # margin over the peak workload's currents
DERATE = 0.70          # share of the LEF's DC limit that may be used
BALANCE = 0.02         # sources against power over supply voltage
BUCKET = 20000         # spatial index cell, database units

# The IR solver merges the nodes of one shape that lie within half a node
# pitch of a node it keeps, the pitch being the smaller of 10 um and ten
# routing pitches of the layer. A via's cut nodes can so end up on a node
# just outside the via array, on the pad of a neighbouring via or the
# centre of a macro pin.
NODE_PITCH_UM = 10.0
NODE_PITCH_TRACKS = 10

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Supply wires, vias with their pads and cuts, block pins and the supply
# pins of placed instances, in database units. The last line marks a
# complete dump.
ODB_DUMP = r"""
import sys
import odb

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
if database is None:
    sys.exit(f"cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
out = open(sys.argv[2], "w")
out.write(f"U {block.getDbUnitsPerMicron()} {block.getName()}\n")
for layer in block.getTech().getLayers():
    if layer.getRoutingLevel() != 0:
        out.write(f"P {layer.getName()} {layer.getPitch()}\n")


def placed(transform, box):
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return (f"{min(low.x(), high.x())} {min(low.y(), high.y())} "
            f"{max(low.x(), high.x())} {max(low.y(), high.y())}")


for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    name = net.getName()
    out.write(f"N {name} {net.getSigType()}\n")
    for swire in net.getSWires():
        for box in swire.getWires():
            rect = f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"
            if not box.isVia():
                out.write(f"W {name} {box.getTechLayer().getName()} {box.getWireShapeType()} {rect}\n")
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            pads, cuts = [], {}
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                corners = (f"{x + shape.xMin()} {y + shape.yMin()} "
                           f"{x + shape.xMax()} {y + shape.yMax()}")
                if layer.getType() == "CUT":
                    cuts[layer.getName()] = cuts.get(layer.getName(), 0) + 1
                else:
                    pads.append(f"{layer.getName()} {corners}")
            if len(cuts) != 1:
                sys.exit(f"via {via.getName()} of {name} has cuts on {sorted(cuts)}")
            (cut_layer, count), = cuts.items()
            out.write(f"V {name} {via.getBottomLayer().getName()} {via.getTopLayer().getName()} "
                      f"{cut_layer} {count} {via.getName()} {rect}\n")
            for pad in pads:
                out.write(f"D {name} {pad}\n")
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None:
                    out.write(f"B {name} {box.getTechLayer().getName()} "
                              f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.isPlaced():
            continue
        kind = "M" if inst.getMaster().isBlock() else "C"
        transform = inst.getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.isVia() or box.getTechLayer() is None:
                    continue
                out.write(f"{kind} {name} {box.getTechLayer().getName()} {placed(transform, box)}\n")
out.write("E\n")
out.close()
"""


# ============================================================================
# Layout
# ============================================================================

class Shapes:
    """Rectangles by key, with a coarse grid index."""

    def __init__(self, bucket=BUCKET):
        self.bucket = bucket
        self.index = collections.defaultdict(list)
        self.rects = []

    def add(self, key, rect, payload=None):
        number = len(self.rects)
        self.rects.append((rect, payload))
        x0, y0, x1, y1 = rect
        for column in range(x0 // self.bucket, x1 // self.bucket + 1):
            for row in range(y0 // self.bucket, y1 // self.bucket + 1):
                self.index[(key, column, row)].append(number)

    def near(self, key, x0, y0, x1, y1):
        """Rectangles whose bucket meets the box, each once, in the order added."""
        found = set()
        for column in range(min(x0, x1) // self.bucket, max(x0, x1) // self.bucket + 1):
            for row in range(min(y0, y1) // self.bucket, max(y0, y1) // self.bucket + 1):
                found.update(self.index.get((key, column, row), ()))
        return [self.rects[number] for number in sorted(found)]

    def at(self, key, x, y):
        return [(rect, payload) for rect, payload in self.near(key, x, y, x, y)
                if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]


class Layout:
    def __init__(self):
        self.units = 1000
        self.name = ""
        self.nets = {}
        self.grid = Shapes()           # special wires, via pads and block pins
        self.pins = Shapes(5000)       # supply pins of cells and macros
        self.vias = Shapes()
        self.via_list = []
        self.block_pins = collections.defaultdict(list)
        self.pitches = {}

    def um(self, value):
        return value / self.units

    def reach(self, layer):
        """How far the solver can move a node on the layer when it merges."""
        pitch = min(round(NODE_PITCH_UM * self.units), NODE_PITCH_TRACKS * max(1, self.pitches[layer]))
        return pitch // 2

    def on_metal(self, net, layer, x, y):
        return bool(self.grid.at((net, layer), x, y) or self.pins.at((net, layer), x, y))


def read_layout(odb_path, scratch):
    script = scratch / "dump.py"
    dump = scratch / "grid.txt"
    script.write_text(ODB_DUMP)
    try:
        run = subprocess.run(["openroad", "-python", "-no_splash", str(script), str(odb_path), str(dump)],
                             capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"check_grid_em_signoff: FAIL, openroad could not dump {odb_path}: {error}")
    lines = dump.read_text().splitlines() if dump.exists() else []
    if run.returncode != 0 or not lines or lines[-1] != "E":
        sys.exit(f"check_grid_em_signoff: FAIL, openroad could not dump {odb_path}\n{run.stdout}{run.stderr}")

    layout = Layout()
    for line in lines[:-1]:
        fields = line.split()
        kind = fields[0]
        if kind == "U":
            layout.units, layout.name = int(fields[1]), fields[2]
        elif kind == "P":
            layout.pitches[fields[1]] = int(fields[2])
        elif kind == "N":
            layout.nets[fields[1]] = fields[2]
        elif kind == "W":
            layout.grid.add((fields[1], fields[2]), tuple(map(int, fields[4:8])), fields[3].lower())
        elif kind == "D":
            layout.grid.add((fields[1], fields[2]), tuple(map(int, fields[3:7])), "via pad")
        elif kind == "B":
            rect = tuple(map(int, fields[3:7]))
            layout.grid.add((fields[1], fields[2]), rect, "block pin")
            layout.block_pins[fields[1]].append((fields[2], rect))
        elif kind == "V":
            net, lower, upper, cut_layer, cuts, name = fields[1:7]
            rect = tuple(map(int, fields[7:11]))
            number = len(layout.via_list)
            layout.via_list.append((net, cut_layer, int(cuts), name, rect))
            layout.vias.add((net, lower, upper), rect, number)
        elif kind in ("C", "M"):
            layout.pins.add((fields[1], fields[2]), tuple(map(int, fields[3:7])),
                            "cell pin" if kind == "C" else "macro pin")
    return layout


# ============================================================================
# Segments on shapes
# ============================================================================

def clip(rect, x0, y0, x1, y1):
    """Part of the segment inside the closed rectangle, as a range of t."""
    low, high = 0.0, 1.0
    for start, step, minimum, maximum in ((x0, x1 - x0, rect[0], rect[2]),
                                          (y0, y1 - y0, rect[1], rect[3])):
        if step == 0:
            if not minimum <= start <= maximum:
                return None
            continue
        near, far = (minimum - start) / step, (maximum - start) / step
        if near > far:
            near, far = far, near
        low, high = max(low, near), min(high, far)
        if low > high:
            return None
    return low, high


def across(rect, x0, y0, x1, y1):
    """Width of the rectangle at right angles to the segment."""
    if y0 == y1 and x0 != x1:
        return rect[3] - rect[1]
    if x0 == x1 and y0 != y1:
        return rect[2] - rect[0]
    return min(rect[2] - rect[0], rect[3] - rect[1])


def cover(pieces, x0, y0, x1, y1):
    """Narrowest width along the segment if the pieces cover all of it, else
    None, with the kind and rectangle of the piece at the narrowest place.
    The width at a place is that of the widest piece there, a wire ahead of
    a via pad of the same width."""
    spans = []
    for rect, kind in pieces:
        span = clip(rect, x0, y0, x1, y1)
        if span:
            spans.append((span, (across(rect, x0, y0, x1, y1), kind != "via pad", kind, rect)))
    if not spans:
        return None
    cuts = sorted({0.0, 1.0} | {span[0] for span, _ in spans} | {span[1] for span, _ in spans})
    middles = [(low + high) / 2.0 for low, high in zip(cuts, cuts[1:])] or [0.0]
    narrowest = None
    for middle in middles:
        here = [piece for span, piece in spans if span[0] <= middle <= span[1]]
        if not here:
            return None
        widest = max(here)
        if narrowest is None or widest[0] < narrowest[0]:
            narrowest = widest
    width, _, kind, rect = narrowest
    return width, kind, rect


def gap(rect, point):
    """Distance from the point to the rectangle along the worse axis."""
    return max(rect[0] - point[0], point[0] - rect[2], rect[1] - point[1], point[1] - rect[3], 0)


def via_candidates(layout, net, lower, upper, lower_point, upper_point):
    """Via arrays of the net between the two layers that hold the segment's
    lower or upper node, with how many of the two each holds and how far its
    centre is from the middle of the segment. If none holds either, the
    arrays that the solver's merging can have moved both nodes off, with
    both nodes on metal of the net."""
    found = collections.Counter()
    for point in (lower_point, upper_point):
        for _, number in layout.vias.at((net, lower, upper), *point):
            found[number] += 1
    if not found and all(layout.on_metal(net, layer, *point)
                         for layer, point in ((lower, lower_point), (upper, upper_point))):
        low_reach, high_reach = layout.reach(lower), layout.reach(upper)
        margin = max(low_reach, high_reach)
        box = (min(lower_point[0], upper_point[0]) - margin, min(lower_point[1], upper_point[1]) - margin,
               max(lower_point[0], upper_point[0]) + margin, max(lower_point[1], upper_point[1]) + margin)
        for rect, number in layout.vias.near((net, lower, upper), *box):
            if gap(rect, lower_point) <= low_reach and gap(rect, upper_point) <= high_reach:
                found[number] = 0
    middle_x = (lower_point[0] + upper_point[0]) / 2.0
    middle_y = (lower_point[1] + upper_point[1]) / 2.0
    ranked = []
    for number, held in found.items():
        rect = layout.via_list[number][4]
        distance = abs((rect[0] + rect[2]) / 2.0 - middle_x) + abs((rect[1] + rect[3]) / 2.0 - middle_y)
        ranked.append((-held, distance, number))
    return sorted(ranked)


def assign_vias(segments):
    """Via array of each via segment. The solver merges nodes closer than its
    node pitch, so a segment can run from the node of one array to the node
    of its neighbour. A segment with both nodes in one array takes it first,
    one with a single node in an array then takes the best array still free,
    or else the best. A segment with neither node in an array takes the
    nearest, because merging left no node of that array to compete for."""
    owner = {}
    taken = set()
    for number, ranked in enumerate(segments):
        if ranked and ranked[0][0] == -2:
            owner[number] = ranked[0][2]
            taken.add(ranked[0][2])
    for number, ranked in enumerate(segments):
        if number in owner or not ranked or ranked[0][0] == 0:
            continue
        free = [item for item in ranked if item[2] not in taken]
        owner[number] = (free or ranked)[0][2]
        taken.add(owner[number])
    for number, ranked in enumerate(segments):
        if number not in owner and ranked:
            owner[number] = ranked[0][2]
    return owner


# ============================================================================
# Inputs of the run
# ============================================================================

def fail(message):
    sys.exit(f"check_grid_em_signoff: FAIL, {message}")


def read_config(path, seen=()):
    """power.sources of a sign-off configuration and of what it includes."""
    path = pathlib.Path(path)
    if path.resolve() in seen:
        return {}
    if not path.exists():
        fail(f"{path} does not exist")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    included = config.get("include", [])
    sources = {}
    for other in [included] if isinstance(included, str) else included:
        if "$" in other:
            fail(f"{path} includes {other}, which names a variable")
        sources.update(read_config(other, seen + (path.resolve(),)))
    sources.update(config.get("power", {}).get("sources", {}))
    return sources


def read_report(path, odb_path):
    """Power of the run's power check, in mW, with the check's own words.
    The layout must be one of the run's inputs."""
    try:
        report = json.loads(pathlib.Path(path).read_text())
        power = report["checks"]["power"]
        milliwatts = float(power["figures"]["power_mw"]["value"])
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no power figure or inputs ({error!r}), so the currents cannot be tied to a power")
    digest = hashlib.sha256()
    with open(odb_path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in inputs.values():
        fail(f"{odb_path} is none of the layouts that {path} lists as inputs")
    words = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    return milliwatts, power.get("status", "?"), words


def read_currents(path, layers, units):
    """Segments in database units, current in A."""
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if header != COLUMNS:
            fail(f"{path} has columns {header}, expected {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != 7 or fields[0] not in layers or fields[3] not in layers:
                    raise ValueError(fields)
                x0, y0, x1, y1 = (round(float(fields[index]) * units) for index in (1, 2, 4, 5))
                current = abs(float(fields[6]))
                if not math.isfinite(current):
                    raise ValueError(fields)
                rows.append((fields[0], x0, y0, fields[3], x1, y1, current))
            except ValueError:
                fail(f"{path} line {number} is not a segment: {','.join(fields)}")
    if not rows:
        fail(f"{path} holds no segment")
    return rows


def source_boxes(layout, net, points, metals):
    """The (layer, rectangle) shapes where the solver held the net: a square
    as wide as the wire under each configured point, or else the net's block
    pins on their highest routing layer."""
    if not points:
        pins = layout.block_pins.get(net, [])
        if not pins:
            fail(f"{net} has no power.sources and no block pin")
        top = max((layer for layer, _ in pins), key=metals.index)
        boxes = [(layer, rect) for layer, rect in pins if layer == top]
        return boxes, f"{len(boxes)} pin shapes on"
    boxes = []
    for point in points:
        if not (isinstance(point, list) and len(point) == 3):
            fail(f"power.sources.{net} holds {point!r}, not [layer, x, y]")
        layer, x, y = point[0], round(point[1] * layout.units), round(point[2] * layout.units)
        under = [rect for rect, kind in layout.grid.at((net, layer), x, y) if kind != "via pad"]
        if not under:
            fail(f"the source {point} of {net} lies on no wire of {net}")
        left, low, right, high = under[0]
        side = min(right - left, high - low)
        x = min(max(x - side // 2, left), right - side)
        y = min(max(y - side // 2, low), high - side)
        boxes.append((layer, (x, y, x + side, y + side)))
    return boxes, f"{len(boxes)} point" + ("s" if len(boxes) > 1 else "") + " on"


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", required=True, help="sign-off configuration of the run")
    parser.add_argument("--run", required=True, help="the run's --out folder")
    parser.add_argument("--odb", required=True, help="routed database the run read")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--supply", type=float, default=1.08, help="supply at the sign-off corner, V")
    parser.add_argument("--worst", type=int, default=3, help="worst shapes to print a layer")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    for path in (args.odb, args.lef, run / "report.json"):
        if not pathlib.Path(path).exists():
            fail(f"{path} does not exist")

    layers, limits, kinds = read_lef_limits(args.lef)
    metals = [layer for layer in layers if kinds[layer] == "ROUTING"]
    cut_between = {}
    for index in range(1, len(layers) - 1):
        below, layer, above = layers[index - 1:index + 2]
        if kinds[layer] == "CUT" and kinds[below] == "ROUTING" == kinds[above]:
            cut_between[(below, above)] = layer
    for layer in metals + list(cut_between.values()):
        if layer not in limits:
            fail(f"{args.lef} gives {layer} no DCCURRENTDENSITY")

    sources = read_config(args.config)
    milliwatts, power_status, power_words = read_report(run / "report.json", args.odb)
    with tempfile.TemporaryDirectory() as scratch:
        layout = read_layout(args.odb, pathlib.Path(scratch))
    if not layout.nets:
        fail(f"{args.odb} has no supply net")

    print(f"check_grid_em_signoff: {layout.name}, {PEAK_FACTOR} times the solved currents "
          f"against {DERATE:.0%} of DCCURRENTDENSITY")
    print(f"  power check ({power_status}): {power_words or f'{milliwatts:.2f} mW'}")
    expected = milliwatts * 1e-3 / args.supply
    failures = []
    if power_status != "pass":
        failures.append(f"the run's power check is {power_status}, so its currents may not be at peak power")
    highest = (0.0, "")

    def place(rect):
        return (f"({layout.um(rect[0]):.2f}, {layout.um(rect[1]):.2f}) "
                f"({layout.um(rect[2]):.2f}, {layout.um(rect[3]):.2f})")

    for net in sorted(layout.nets):
        path = run / "ir" / f"{net}.current.csv"
        if not path.exists():
            fail(f"{path} does not exist; the run solved no IR drop for {net}")
        rows = read_currents(path, set(metals), layout.units)
        boxes, how = source_boxes(layout, net, sources.get(net), metals)

        # Worst segment on each wire shape, and the sum over each via array
        # in case the solver split it over several nodes
        wires = collections.defaultdict(dict)
        via_segments, via_currents = [], []
        merged = []
        pins = {}
        pin_count = collections.Counter()
        unmapped = []
        tap_current = [0.0] * len(boxes)
        tap_segments = [0] * len(boxes)

        source_shapes = Shapes()
        for number, (layer, rect) in enumerate(boxes):
            source_shapes.add(layer, rect, number)

        def source_of(layer, x, y):
            found = source_shapes.at(layer, x, y)
            return found[0][1] if found else None

        for layer0, x0, y0, layer1, x1, y1, current in rows:
            start, end = source_of(layer0, x0, y0), source_of(layer1, x1, y1)
            if start != end:
                for number in (start, end):
                    if number is not None:
                        tap_current[number] += current
                        tap_segments[number] += 1

            if layer0 != layer1:
                lower, upper = sorted((layer0, layer1), key=metals.index)
                points = ((x0, y0), (x1, y1)) if lower == layer0 else ((x1, y1), (x0, y0))
                ranked = []
                if (lower, upper) in cut_between:
                    ranked = via_candidates(layout, net, lower, upper, *points)
                if ranked:
                    if ranked[0][0] == 0:
                        merged.append((len(via_segments), layer0, x0, y0, layer1, x1, y1))
                    via_segments.append(ranked)
                    via_currents.append(current)
                else:
                    unmapped.append((layer0, x0, y0, layer1, x1, y1, "no via array of the net holds either node "
                                     "or lies within the solver's merging distance of both"))
                continue

            segment = (x0, y0, x1, y1)
            grid = layout.grid.near((net, layer0), *segment)
            found = cover(grid, x0, y0, x1, y1)
            if found:
                width, kind, rect = found
                ratio = current * PEAK_FACTOR * 1e3 / (DERATE * limits[layer0] * layout.um(width))
                if ratio >= wires[layer0].get(rect, (-1.0,))[0]:
                    wires[layer0][rect] = (ratio, current, f"{kind} {layout.um(width):.2f} um wide", segment)
                continue
            pin_pieces = layout.pins.near((net, layer0), *segment)
            found = cover(grid + pin_pieces, x0, y0, x1, y1)
            if found:
                width = found[0]
                touching = {kind for piece, kind in pin_pieces if clip(piece, *segment)}
                kind = "macro pin" if "macro pin" in touching else "cell pin"
                pin_count[kind] += 1
                ratio = current * PEAK_FACTOR * 1e3 / (DERATE * limits[layer0] * layout.um(width))
                if ratio > pins.get(kind, (-1.0,))[0]:
                    pins[kind] = (ratio, current, f"{layer0} {layout.um(width):.2f} um wide", segment)
                continue
            unmapped.append((layer0, x0, y0, layer1, x1, y1, "on no shape of the net"))

        judged = collections.defaultdict(list)
        for layer, shapes in wires.items():
            for rect, (ratio, current, what, segment) in shapes.items():
                judged[layer].append((ratio, current, what, f"segment {place(segment)} on {place(rect)}"))
        via_current = collections.defaultdict(float)
        owner = assign_vias(via_segments)
        for segment, number in owner.items():
            via_current[number] += via_currents[segment]
        via_ratio = {}
        for number, current in via_current.items():
            _, cut_layer, cuts, name, rect = layout.via_list[number]
            via_ratio[number] = current * PEAK_FACTOR * 1e3 / (DERATE * limits[cut_layer] * cuts)
            judged[cut_layer].append((via_ratio[number], current, f"{name}, {cuts} cuts", place(rect)))
        unused = sum(1 for number, via in enumerate(layout.via_list) if via[0] == net and number not in via_current)

        # Report
        print(f"\n{net}: {len(rows)} segments from {path}")
        print(f"  {'layer':10s} {'shapes':>7s} {'ratio':>7s} {'mA':>8s}  shape")
        for layer in layers:
            if layer not in judged:
                continue
            ranked = sorted(judged[layer], key=lambda item: item[0], reverse=True)
            for rank, (ratio, current, what, where) in enumerate(ranked[:args.worst]):
                label = f"{layer:10s} {len(ranked):7d}" if rank == 0 else " " * 18
                print(f"  {label} {ratio:7.1%} {current * PEAK_FACTOR * 1e3:8.3f}  {what}, {where}")
            if ranked[0][0] > highest[0]:
                highest = (ranked[0][0], f"{net} {layer}")
            over = [item for item in ranked if item[0] >= 1.0]
            if over:
                failures.append(f"{net}: {len(over)} {layer} shapes at or over the bar, worst {over[0][0]:.1%}")
        for kind, (ratio, current, what, segment) in sorted(pins.items()):
            print(f"  {pin_count[kind]} segments inside {kind}s, not judged: worst {ratio:.1%}, "
                  f"{current * PEAK_FACTOR * 1e3:.3f} mA, {what}, segment {place(segment)}")
        if unused:
            print(f"  {unused} via arrays of {net} carry no segment of the solution")
        if merged:
            print(f"  {len(merged)} via segments have both nodes merged off their via array "
                  f"and are judged with it, largest:")
            merged.sort(key=lambda item: via_currents[item[0]], reverse=True)
            for segment, layer0, xa, ya, layer1, xb, yb in merged[:args.worst]:
                number = owner[segment]
                _, _, cuts, name, rect = layout.via_list[number]
                print(f"    {layer0} ({layout.um(xa):.4f}, {layout.um(ya):.4f}) {layer1} "
                      f"({layout.um(xb):.4f}, {layout.um(yb):.4f}) {via_currents[segment] * PEAK_FACTOR * 1e3:.4f} mA "
                      f"in {name}, {cuts} cuts, {place(rect)}, array at {via_ratio[number]:.1%}")
        if unmapped:
            print(f"  {len(unmapped)} segments map to no shape, for example:")
            for layer0, xa, ya, layer1, xb, yb, why in unmapped[:5]:
                print(f"    {layer0} ({layout.um(xa):.4f}, {layout.um(ya):.4f}) {layer1} "
                      f"({layout.um(xb):.4f}, {layout.um(yb):.4f}): {why}")
            failures.append(f"{net}: {len(unmapped)} segments map to no shape")

        # Sources: the current across the edge of each source shape. Its
        # whole current across the shape's own width bounds the current along
        # it, which the solver cannot see because it holds the shape ideal.
        total = sum(tap_current)
        print(f"  sources: {how} {boxes[0][0]}; mA at {PEAK_FACTOR} times, and as a ratio "
              f"if all of it crossed the shape's width")
        entries = []
        worst_source = (-1.0, "")
        for number, (layer, rect) in enumerate(boxes):
            middle = f"({layout.um(rect[0] + rect[2]) / 2:.2f}, {layout.um(rect[1] + rect[3]) / 2:.2f})"
            width = layout.um(min(rect[2] - rect[0], rect[3] - rect[1]))
            ratio = tap_current[number] * PEAK_FACTOR * 1e3 / (DERATE * limits[layer] * width)
            entries.append(f"{middle:>22s} {tap_current[number] * PEAK_FACTOR * 1e3:6.2f} {ratio:6.1%}")
            worst_source = max(worst_source, (ratio, f"{net} source at {middle}"))
            if ratio >= 1.0:
                failures.append(f"{net}: the source at {middle}, {width:.2f} um wide, is at {ratio:.1%} of the bar")
            if not tap_segments[number]:
                failures.append(f"{net}: the source at {middle} meets no segment")
        for first in range(0, len(entries), 3):
            print("   " + "".join(entries[first:first + 3]))
        highest = max(highest, worst_source)
        apart = total / expected - 1.0 if expected > 0 else float("inf")
        print(f"  sources together {total * 1e3:.2f} mA at peak, {total * PEAK_FACTOR * 1e3:.2f} mA at "
              f"{PEAK_FACTOR} times; the run's {milliwatts:.2f} mW at {args.supply} V is "
              f"{expected * 1e3:.2f} mA ({apart:+.2%})")
        if abs(apart) > BALANCE:
            failures.append(f"{net}: the sources carry {apart:+.1%} against the run's power over the supply")

    print()
    for failure in failures:
        print(f"  {failure}")
    if failures:
        findings = f"{len(failures)} finding" + ("s" if len(failures) > 1 else "")
        print(f"check_grid_em_signoff: FAIL, {findings}, worst {highest[0]:.1%} of the bar ({highest[1]})")
        return 1
    print(f"check_grid_em_signoff: PASS, worst {highest[0]:.1%} of the bar ({highest[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
