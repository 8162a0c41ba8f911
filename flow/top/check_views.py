#!/usr/bin/env python3
# ============================================================================
# check_views.py : bfn_top views against RTL ports and layout
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile
import tomllib

CORNERS = {
    "slow": (1.08, 125.0),
    "typ": (1.20, 25.0),
    "fast": (1.32, -40.0),
}

# Process monitor's keep-out of the specification, in um
KEEPOUT = (3646.72, 1823.36, 5470.08, 2735.04)

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_LAYER = "TopMetal2"
CLOCKS = ["clk", "fclk", "tck"]
GRID = 0.001

failures = []


def check(ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


def fail(text):
    print(f"check_views: {text}")
    sys.exit(2)


def names(items, limit=5):
    items = sorted(items)
    return str(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")


# ============================================================================
# Geometry
# ============================================================================

def overlaps(a, b):
    return a[0] < b[2] - GRID and b[0] < a[2] - GRID and a[1] < b[3] - GRID and b[1] < a[3] - GRID


def same(a, b):
    return all(abs(p - q) < GRID for p, q in zip(a, b))


def subtract(rect, cutters):
    pieces = [rect]
    for cut in cutters:
        remaining = []
        for piece in pieces:
            if not overlaps(piece, cut):
                remaining.append(piece)
                continue
            x1, y1, x2, y2 = piece
            if cut[1] > y1:
                remaining.append((x1, y1, x2, cut[1]))
            if cut[3] < y2:
                remaining.append((x1, cut[3], x2, y2))
            low, high = max(y1, cut[1]), min(y2, cut[3])
            if cut[0] > x1:
                remaining.append((x1, low, cut[0], high))
            if cut[2] < x2:
                remaining.append((cut[2], low, x2, high))
        pieces = [piece for piece in remaining if piece[2] - piece[0] > GRID and piece[3] - piece[1] > GRID]
    return pieces


# ============================================================================
# Sources
# ============================================================================

def rtl_ports(path, module):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"module\s+" + module + r"\b\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        fail(f"no ANSI port list of {module} in {path}")
    ports = {}
    direction = None
    width = None
    for item in header.group(1).split(","):
        found = re.match(r"\s*(input|output|inout)?\s*(?:wire|reg)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*$", item)
        if not found:
            fail(f"cannot read port '{item.strip()}' of {path}")
        if found.group(1):
            direction = found.group(1)
            width = (int(found.group(3)), int(found.group(4))) if found.group(2) else None
        name = found.group(5)
        if width is None:
            ports[name] = direction
        else:
            high, low = width
            for index in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


def locked_sources(path):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    sources = {}
    for net in ("VDD", "VSS"):
        points = power.get("sources", {}).get(net)
        if not points:
            fail(f"no [power] sources.{net} in {path}")
        sources[net] = [(layer, float(x), float(y)) for layer, x, y in points]
    return sources


LAYOUT_DUMP = r"""
read_db @ODB@
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {box} {
  return [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($v) / $::dbu}}]
}
puts "DIE [um [$block getDieArea]]"
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts "PITCH [$layer getName] [expr {double([$layer getPitch]) / $dbu}]"
  }
}
foreach bterm [$block getBTerms] {
  puts "BTERM [$bterm getName] [$bterm getSigType] [$bterm getIoType]"
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "PIN [$bterm getName] [[$box getTechLayer] getName] [um $box]"
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts "OBSTRUCTION [[$box getTechLayer] getName] [um $box]"
}
foreach blockage [$block getBlockages] {
  puts "BLOCKAGE [um [$blockage getBBox]]"
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {TopMetal1 TopMetal2}} {
        puts "WIRE $net $layer [um $box]"
      }
    }
  }
}
puts "END"
"""


def layout(odb):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(LAYOUT_DUMP.replace("@ODB@", str(odb)))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                            capture_output=True, text=True)
    pathlib.Path(handle.name).unlink()
    design = {"die": None, "pitches": {}, "bterms": {}, "pins": {}, "obstructions": [], "blockages": [],
              "wires": []}
    complete = False
    for line in result.stdout.splitlines():
        fields = line.split()
        key = fields[0] if fields else ""
        if key == "DIE":
            design["die"] = tuple(float(value) for value in fields[1:5])
        elif key == "PITCH":
            design["pitches"][fields[1]] = float(fields[2])
        elif key == "BTERM":
            design["bterms"][fields[1]] = (fields[2], fields[3])
        elif key == "PIN":
            design["pins"].setdefault(fields[1], []).append((fields[2], tuple(float(v) for v in fields[3:7])))
        elif key == "OBSTRUCTION":
            design["obstructions"].append((fields[1], tuple(float(v) for v in fields[2:6])))
        elif key == "BLOCKAGE":
            design["blockages"].append(tuple(float(v) for v in fields[1:5]))
        elif key == "WIRE":
            design["wires"].append((fields[1], fields[2], tuple(float(v) for v in fields[3:7])))
        elif key == "END":
            complete = True
    if not complete or design["die"] is None:
        fail(f"openroad did not read {odb}\n{result.stderr}")
    return design


# ============================================================================
# LEF
# ============================================================================

def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        key = fields[0]
        if key == "MACRO":
            macro["name"] = fields[1]
        elif key == "CLASS" and pin is None:
            macro["class"] = fields[1]
        elif key == "SIZE":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif key == "PIN":
            pin = {"name": fields[1], "shapes": []}
            macro["pins"][fields[1]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = fields[1].lower()
        elif key == "USE" and pin is not None:
            pin["use"] = fields[1]
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = fields[1]
        elif key == "RECT":
            rect = tuple(float(value) for value in fields[1:5])
            if in_obs:
                macro["obs"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
        elif key in ("POLYGON", "PATH"):
            fail(f"{key} in {path} is not read by this check")
        elif key == "END" and len(fields) > 1 and pin is not None and fields[1] == pin["name"]:
            pin = None
        elif key == "END" and len(fields) == 1 and in_obs:
            in_obs = False
    if "name" not in macro:
        fail(f"no MACRO in {path}")
    return macro


def expected_landing(wires, net, x, y):
    best = None
    for wire_net, layer, wire in wires:
        if wire_net != net or layer != SUPPLY_LAYER:
            continue
        if not (wire[0] - GRID <= x <= wire[2] + GRID and wire[1] - GRID <= y <= wire[3] + GRID):
            continue
        half = min(wire[2] - wire[0], wire[3] - wire[1]) / 2
        square = (max(x - half, wire[0]), max(y - half, wire[1]), min(x + half, wire[2]), min(y + half, wire[3]))
        area = (square[2] - square[0]) * (square[3] - square[1])
        if best is None or area > best[1]:
            best = (square, area)
    return best[0] if best else None


def check_lef(path, ports, design, sources):
    print(f"\n{path}")
    macro = read_lef(path)
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    check(macro.get("name") == "bfn_top" and macro.get("class") == "BLOCK",
          f"macro {macro.get('name')} of class {macro.get('class')}")
    size = macro.get("size", (0.0, 0.0))
    check(abs(size[0] - width) < GRID and abs(size[1] - height) < GRID,
          f"size {size[0]:.3f} x {size[1]:.3f} um against the die {width:.3f} x {height:.3f} um")

    # Signal pins
    signals = {name: pin for name, pin in macro["pins"].items() if pin.get("use") in ("SIGNAL", "CLOCK")}
    missing = set(ports) - set(signals)
    extra = set(signals) - set(ports)
    check(not missing and not extra,
          f"signal pins {len(signals)} against {len(ports)} RTL port bits"
          + (f", missing {names(missing)}" if missing else "") + (f", extra {names(extra)}" if extra else ""))
    layout_signals = {name for name, (kind, _) in design["bterms"].items() if kind not in ("POWER", "GROUND")}
    check(layout_signals == set(signals), f"signal pins equal the layout's {len(layout_signals)} ports")

    wrong = [name for name, pin in signals.items() if name in ports and pin.get("direction") != ports[name]]
    check(not wrong, "pin directions as in the RTL" + (f", wrong: {names(wrong)}" if wrong else ""))

    moved = []
    for name, pin in signals.items():
        drawn = design["pins"].get(name, [])
        if len(drawn) != len(pin["shapes"]) or not all(
                any(layer == drawn_layer and same(rect, drawn_rect) for drawn_layer, drawn_rect in drawn)
                for layer, rect in pin["shapes"]):
            moved.append(name)
    check(not moved, "signal pin shapes as in the layout" + (f", differ: {names(moved)}" if moved else ""))

    clocks = sorted(name for name, pin in signals.items() if pin.get("use") == "CLOCK")
    check(clocks == sorted(CLOCKS), f"USE CLOCK on {clocks}")

    others = sorted(name for name, pin in macro["pins"].items()
                    if name not in signals and name not in ("VDD", "VSS"))
    check(not others, "no pins beyond the signals, VDD and VSS" + (f", also: {others}" if others else ""))

    # Supply pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        shapes = pin["shapes"] if pin else []
        layers = sorted({layer for layer, _ in shapes})
        check(pin is not None and pin.get("use") == use and layers == [SUPPLY_LAYER],
              f"{net} USE {pin.get('use') if pin else None}, {len(shapes)} shapes on {layers}")
        points = [(x, y) for _, x, y in sources[net]]
        rects = [rect for layer, rect in shapes if layer == SUPPLY_LAYER]
        check(len(rects) == len(points), f"{net}: {len(rects)} shapes for {len(points)} locked landings")
        for x, y in points:
            covering = [rect for rect in rects if rect[0] - GRID <= x <= rect[2] + GRID
                        and rect[1] - GRID <= y <= rect[3] + GRID]
            landing = expected_landing(design["wires"], net, x, y)
            if landing is None:
                check(False, f"{net} landing at ({x:.3f}, {y:.3f}) lies on no {net} {SUPPLY_LAYER} wire of the layout")
                continue
            check(len(covering) == 1 and same(covering[0], landing),
                  f"{net} landing at ({x:.3f}, {y:.3f}): pin {[tuple(round(v, 3) for v in r) for r in covering]}, "
                  f"drawn {landing[2] - landing[0]:.2f} x {landing[3] - landing[1]:.2f} um")
        stray = [rect for rect in rects if not any(rect[0] - GRID <= x <= rect[2] + GRID
                                                    and rect[1] - GRID <= y <= rect[3] + GRID
                                                    for x, y in points)]
        check(not stray, f"{net}: no shape away from the landings" + (f", {len(stray)} stray" if stray else ""))

    # Obstructions
    for layer in OBSTRUCTED:
        check(bool(macro["obs"].get(layer)), f"obstruction on {layer}: {len(macro['obs'].get(layer, []))} rectangles")
    other_layers = sorted(set(macro["obs"]) - set(OBSTRUCTED))
    check(not other_layers, f"no obstruction beyond {OBSTRUCTED[0]} to {OBSTRUCTED[-1]}"
          + (f", also on {other_layers}" if other_layers else ""))
    covered = {name for name, pin in macro["pins"].items() for layer, rect in pin["shapes"]
               if any(overlaps(rect, obs) for obs in macro["obs"].get(layer, []))}
    check(not covered, "no pin under an obstruction of its layer" + (f", covered: {names(covered)}" if covered else ""))
    crowded = set()
    for name, pin in signals.items():
        for layer, rect in pin["shapes"]:
            pitch = design["pitches"].get(layer, 0.0)
            clearance = (max(rect[0] - pitch, die[0]), max(rect[1] - pitch, die[1]),
                         min(rect[2] + pitch, die[2]), min(rect[3] + pitch, die[3]))
            if any(overlaps(clearance, obs) for obs in macro["obs"].get(layer, [])):
                crowded.add(name)
    check(not crowded, "every signal pin clear of obstructions by one track pitch of its layer"
          + (f", not: {names(crowded)}" if crowded else ""))

    landings = [rect for net in ("VDD", "VSS") for layer, rect in macro["pins"].get(net, {}).get("shapes", [])]
    bare = []
    for net, layer, wire in design["wires"]:
        cutters = macro["obs"].get(layer, []) + [KEEPOUT] + (landings if layer == SUPPLY_LAYER else [])
        if subtract(wire, cutters):
            bare.append((net, layer, wire))
    check(not bare, f"the supply grid on TopMetal1 and TopMetal2 ({len(design['wires'])} wires) is obstructed "
          "outside the landings" + (f", bare: {bare[:3]}" if bare else ""))

    # Keep-out
    intruders = [f"{layer} {rect}" for layer, rects in macro["obs"].items() for rect in rects if overlaps(rect, KEEPOUT)]
    intruders += [f"{name} {layer} {rect}" for name, pin in macro["pins"].items()
                  for layer, rect in pin["shapes"] if overlaps(rect, KEEPOUT)]
    check(not intruders, f"nothing in the keep-out {KEEPOUT} on any layer"
          + (f", found {len(intruders)}: {intruders[:3]}" if intruders else ""))


def check_keepout(design):
    print("\nlayout")
    top = [rect for layer, rect in design["obstructions"] if layer == "TopMetal2"]
    check(len(top) == 1 and same(top[0], KEEPOUT), f"keep-out of the layout {top} is {KEEPOUT}")
    unblocked = [layer for layer in OBSTRUCTED
                 if not any(kind == layer and same(rect, KEEPOUT) for kind, rect in design["obstructions"])]
    check(not unblocked, "the layout obstructs the keep-out on every layer"
          + (f", not on {unblocked}" if unblocked else ""))
    check(any(same(rect, KEEPOUT) for rect in design["blockages"]), "the layout blocks placement in the keep-out")


# ============================================================================
# Liberty
# ============================================================================

TOKEN = re.compile(r'\\\n|/\*.*?\*/|\n|[ \t\r]+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = pathlib.Path(path).read_text()
    tokens = [token for token in TOKEN.findall(text)
              if token == "\n" or (token.strip() and not token.startswith("/*") and token != "\\\n")]
    position = 0

    # A simple attribute ends at its semicolon or, where that is left out,
    # at the end of its line. Elsewhere line ends carry no meaning.
    def peek():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
        if position >= len(tokens):
            raise ValueError("unexpected end of file")
        return tokens[position]

    def take():
        token = peek()
        nonlocal position
        position += 1
        return token

    def statement(parent):
        nonlocal position
        name = take()
        mark = take()
        if mark == ":":
            values = []
            while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                values.append(tokens[position].strip('"'))
                position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes[name] = " ".join(values)
            return
        if mark != "(":
            raise ValueError(f"'{mark}' after '{name}'")
        arguments = []
        while peek() != ")":
            token = take()
            if token != ",":
                arguments.append(token.strip('"'))
        take()
        following = tokens[position:position + 64]
        after = next((token for token in following if token != "\n"), None)
        if after == "{":
            take()
            group = Group(name, arguments)
            while peek() != "}":
                statement(group)
            take()
            parent.groups.append(group)
        else:
            if after == ";":
                take()
            parent.groups.append(Group(name, arguments))

    root = Group("file", [])
    while True:
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
        if position >= len(tokens):
            break
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    return libraries[0]


def liberty_pins(library, cell):
    types = {group.arguments[0]: group.attributes for group in library.children("type") if group.arguments}
    pins = {}
    for pin in cell.children("pin"):
        for name in pin.arguments:
            pins[name] = pin.attributes
    for bus in cell.children("bus"):
        kind = types.get(bus.attributes.get("bus_type"), {})
        first, last = int(kind.get("bit_from", 0)), int(kind.get("bit_to", -1))
        for index in range(min(first, last), max(first, last) + 1):
            pins[f"{bus.arguments[0]}[{index}]"] = bus.attributes
        for pin in bus.children("pin"):
            for name in pin.arguments:
                pins[name] = {**bus.attributes, **pin.attributes}
    return pins


def check_liberty(path, corner, lef_signals):
    print(f"\n{path}")
    if not path.exists():
        check(False, f"{path.name} exists")
        return
    try:
        library = parse_liberty(path)
        compare_liberty(library, corner, lef_signals)
    except (ValueError, IndexError, KeyError) as error:
        check(False, f"{path.name} reads: {error}")


def compare_liberty(library, corner, lef_signals):
    cells = library.children("cell")
    check([cell.arguments[0] for cell in cells] == ["bfn_top"],
          f"one cell bfn_top ({[cell.arguments[0] for cell in cells]})")
    if not cells:
        return
    cell = cells[0]

    volts, degrees = CORNERS[corner]
    voltage = float(library.attributes.get("nom_voltage", "nan"))
    temperature = float(library.attributes.get("nom_temperature", "nan"))
    check(abs(voltage - volts) < 1e-3 and abs(temperature - degrees) < 1e-3,
          f"corner {corner}: {voltage} V, {temperature} C")

    voltage_map = {group.arguments[0]: float(group.arguments[1])
                   for group in library.children("voltage_map") if len(group.arguments) == 2}
    check(set(voltage_map) == {"VDD", "VSS"} and abs(voltage_map["VDD"] - volts) < 1e-3
          and abs(voltage_map["VSS"]) < 1e-3, f"voltage_map {voltage_map}")

    pg_pins = {group.arguments[0]: group.attributes for group in cell.children("pg_pin")}
    check(set(pg_pins) == {"VDD", "VSS"}
          and pg_pins["VDD"].get("pg_type") == "primary_power" and pg_pins["VDD"].get("voltage_name") == "VDD"
          and pg_pins["VSS"].get("pg_type") == "primary_ground" and pg_pins["VSS"].get("voltage_name") == "VSS",
          f"pg_pins {({name: attributes.get('pg_type') for name, attributes in pg_pins.items()})}")

    pins = liberty_pins(library, cell)
    missing = set(lef_signals) - set(pins)
    extra = set(pins) - set(lef_signals)
    check(not missing and not extra, f"pins {len(pins)} against the LEF's {len(lef_signals)} signal pins"
          + (f", not in the Liberty {names(missing)}" if missing else "")
          + (f", not in the LEF {names(extra)}" if extra else ""))
    wrong = [name for name, attributes in pins.items()
             if name in lef_signals and attributes.get("direction") != lef_signals[name]]
    check(not wrong, "pin directions as in the LEF" + (f", wrong: {names(wrong)}" if wrong else ""))
    not_clock = [name for name in CLOCKS if pins.get(name, {}).get("clock") != "true"]
    check(not not_clock, f"clock pins {CLOCKS}" + (f", not marked: {not_clock}" if not_clock else ""))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the LEF and Liberty views of bfn_top.")
    parser.add_argument("--rtl", required=True, help="Verilog file of module bfn_top")
    parser.add_argument("--odb", required=True, help="database the views come from")
    parser.add_argument("--views", required=True, help="folder of bfn_top.lef and bfn_top_{slow,typ,fast}.lib")
    parser.add_argument("--lef", help="abstract to check in place of VIEWS/bfn_top.lef")
    parser.add_argument("--limits", default=str(pathlib.Path(__file__).resolve().parents[2]
                                                / "signoff" / "bfn_top.limits.toml"))
    args = parser.parse_args()

    views = pathlib.Path(args.views)
    lef = pathlib.Path(args.lef) if args.lef else views / "bfn_top.lef"
    if not lef.exists():
        fail(f"no abstract {lef}")
    ports = rtl_ports(args.rtl, "bfn_top")
    sources = locked_sources(args.limits)
    design = layout(args.odb)
    print(f"RTL {args.rtl}: {len(ports)} port bits; layout {args.odb}: die {design['die']}")

    check_keepout(design)
    check_lef(lef, ports, design, sources)

    macro = read_lef(lef)
    lef_signals = {name: pin.get("direction") for name, pin in macro["pins"].items()
                   if pin.get("use") in ("SIGNAL", "CLOCK")}
    for corner in CORNERS:
        check_liberty(views / f"bfn_top_{corner}.lib", corner, lef_signals)

    print(f"\nVIEWS CHECK {'FAILED' if failures else 'PASSED'}: {len(failures)} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
