#!/usr/bin/env python3
# ============================================================================
# metal_fill_gds.py : metal fill boxes from a GDS
# ============================================================================

# $PYTHON_EXE flow/fill/metal_fill_gds.py --gds bfn_pfb.gds --top bfn_pfb
# --out bfn_pfb_fill.txt writes one box a line ("Metal2 x1 y1 x2 y2", um)
# for fill_import.py. The free space of a layer is filled with the largest
# rectangle first and then with smaller ones in what remains, each by
# KLayout's origin-free fill until no more fits. The fill is then thinned
# tile by tile down to the target density, so the kit's maximum densities
# hold on open layers. Exclusion boxes are taken as they are given, while
# the metal inside them still counts for the clearance.

import argparse
import json
import multiprocessing
import os
import pathlib
import sys
import time

import klayout.db as kdb

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

KIT_RULES = "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"

GRID_UM          = 0.005
FILL_DATATYPE    = 22
NOFILL_DATATYPE  = 23
SLIT_DATATYPE    = 24
TRANS            = (26, 0)
NO_METAL_FILLER  = (160, 0)
PR_BOUNDARY      = (189, 0)

# GDS layer and rule keys: min side, max side, fill space, clearance, TRANS space
LAYERS = {
    "Metal1":    (8,   (None,       "MFil_a2",   "MFil_b",   "MFil_c",   "MFil_d")),
    "Metal2":    (10,  (None,       "MFil_a2",   "MFil_b",   "MFil_c",   "MFil_d")),
    "Metal3":    (30,  (None,       "MFil_a2",   "MFil_b",   "MFil_c",   "MFil_d")),
    "Metal4":    (50,  (None,       "MFil_a2",   "MFil_b",   "MFil_c",   "MFil_d")),
    "Metal5":    (67,  (None,       "MFil_a2",   "MFil_b",   "MFil_c",   "MFil_d")),
    "TopMetal1": (126, ("TM1Fil_a", "TM1Fil_a1", "TM1Fil_b", "TM1Fil_c", "TM1Fil_d")),
    "TopMetal2": (134, ("TM2Fil_a", "TM2Fil_a1", "TM2Fil_b", "TM2Fil_c", "TM2Fil_d")),
}
DEFAULT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# The kit's JSON has no key for the minimum Metal fill side, which its main
# deck checks as MnFil.a1 = 1.00 um
METAL_MIN_SIDE_UM = 1.0

WINDOW_KEY = "MFil_h_w"

# Fill rectangles (um), in the order they are placed
METAL_SIZES = [(5, 5), (5, 3), (3, 5), (5, 2), (2, 5), (5, 1), (1, 5),
               (3, 3), (3, 1), (1, 3), (2, 2), (2, 1), (1, 2), (1, 1)]
TOP_SIZES   = [(10, 10), (10, 7), (7, 10), (10, 5), (5, 10), (7, 7), (7, 5), (5, 7), (5, 5)]

TARGET_DENSITY = 0.50
TILE_UM        = 100
GUARD_UM       = 10


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_rules(kit, dbu):
    path = pathlib.Path(kit) / KIT_RULES
    try:
        values = json.loads(path.read_text())["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the kit's rule values {path} ({error})")
    rules = {}
    for name, (_, keys) in LAYERS.items():
        numbers = []
        for key in keys:
            if key is None:
                numbers.append(METAL_MIN_SIDE_UM)
                continue
            try:
                numbers.append(float(values[key]))
            except (KeyError, TypeError, ValueError):
                fail(f"the kit's rule values give no number for {key}")
        minimum, maximum, space, clearance, trans = numbers
        rules[name] = {
            "min": round(minimum / dbu), "max": round(maximum / dbu), "space": round(space / dbu),
            "clearance": round(clearance / dbu), "trans": round(trans / dbu),
        }
    try:
        window = float(values[WINDOW_KEY])
    except (KeyError, TypeError, ValueError):
        fail(f"the kit's rule values give no number for {WINDOW_KEY}")
    return rules, round(window / dbu)


# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

def per_layer(texts, layers, default, what):
    """Values given as 'X' for every Metal layer or as 'Layer=X'."""
    values = dict(default)
    for text in texts:
        if "=" in text:
            name, value = text.split("=", 1)
            names = [name]
        else:
            value = text
            names = [name for name in layers if name.startswith("Metal")]
        for name in names:
            if name not in LAYERS:
                fail(f"{what}: unknown layer {name}")
            try:
                values[name] = float(value)
            except ValueError:
                fail(f"{what}: {text} is not a number")
    return values


def parse_box(text, dbu, where):
    try:
        x1, y1, x2, y2 = (round(float(value) / dbu) for value in text.replace(",", " ").split())
    except ValueError:
        fail(f"{where}: {text!r} is not a box x1 y1 x2 y2")
    if x2 <= x1 or y2 <= y1:
        fail(f"{where}: box {text!r} is empty")
    return kdb.Box(x1, y1, x2, y2)


def read_exclusions(arguments, dbu):
    """Boxes by layer name, 'all' for every layer."""
    boxes = {}
    for text in arguments.exclude:
        name, _, numbers = text.rpartition(":")
        name = name or "all"
        boxes.setdefault(name, []).append(parse_box(numbers, dbu, "--exclude"))
    for path in arguments.exclude_file:
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            fail(f"cannot read {path} ({error})")
        for number, line in enumerate(lines, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"{path}:{number}: expected 'layer x1 y1 x2 y2'")
            boxes.setdefault(fields[0], []).append(parse_box(" ".join(fields[1:]), dbu, f"{path}:{number}"))
    for name in boxes:
        if name != "all" and name not in LAYERS:
            fail(f"exclusion for unknown layer {name}")
    return boxes


# ----------------------------------------------------------------------------
# Layer fill
# ----------------------------------------------------------------------------

# Set in the parent before the workers are forked, so the layout is shared
LAYOUT = None
TOP = None
SETUP = None


def layer_shapes(number, reach):
    """Top cell and cell shapes of one GDS layer number, by datatype."""
    shapes = {}
    for index in LAYOUT.layer_indexes():
        info = LAYOUT.get_info(index)
        if info.layer != number:
            continue
        if reach is None:
            iterator = TOP.begin_shapes_rec(index)
        else:
            iterator = kdb.RecursiveShapeIterator(LAYOUT, TOP, index, reach, False)
        shapes[info.datatype] = kdb.Region(iterator)
    return shapes


def other_layer(layer_datatype, reach):
    index = LAYOUT.find_layer(*layer_datatype)
    if index is None:
        return kdb.Region()
    if reach is None:
        return kdb.Region(TOP.begin_shapes_rec(index))
    return kdb.Region(kdb.RecursiveShapeIterator(LAYOUT, TOP, index, reach, False))


def place(free, sizes, space, dbu, grid):
    """Boxes from the largest size down, each size until nothing more fits."""
    layout = kdb.Layout()
    layout.dbu = dbu
    holder = layout.create_cell("FILL")
    layer = layout.layer(1, 0)
    remaining = free
    for width, height in sizes:
        pattern = layout.create_cell(f"FILL_{width}_{height}")
        footprint = kdb.Box(0, 0, width, height)
        pattern.shapes(layer).insert(footprint)
        left = kdb.Region()
        remaining.fill_multi(holder, pattern.cell_index(), footprint,
                             kdb.Vector(width + space, 0), kdb.Vector(0, height + space),
                             kdb.Vector(space, space), left)
        remaining = left
        if remaining.is_empty():
            break
    boxes = kdb.Region(holder.begin_shapes_rec(layer))
    boxes = [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in boxes.each())]
    on_grid = [box for box in boxes if not any(value % grid for value in box)]
    return on_grid, len(boxes) - len(on_grid)


def separate(boxes, space):
    """Drops the smaller box of every pair closer than the fill space."""
    fill = kdb.Region([kdb.Box(*box) for box in boxes])
    pairs = fill.space_check(space)
    if pairs.is_empty():
        return boxes, 0
    involved = [polygon.bbox() for polygon in fill.interacting(pairs.polygons(1)).each()]
    dropped = set()
    for pair in pairs.each():
        owners = []
        for edge in (pair.first, pair.second):
            owner = next((box for box in involved if box.contains(edge.p1) and box.contains(edge.p2)), None)
            if owner is not None:
                owners.append(owner)
        owners = [box for box in owners if (box.left, box.bottom, box.right, box.top) not in dropped]
        if len(owners) == 2:
            smaller = min(owners, key=lambda box: box.area())
            dropped.add((smaller.left, smaller.bottom, smaller.right, smaller.top))
    return [box for box in boxes if box not in dropped], len(dropped)


def scramble(box):
    return ((box[0] * 73856093) ^ (box[1] * 19349663)) & 0xFFFFFFFF


def thin(boxes, material, die, target, tile):
    """Keeps, per tile, the largest boxes up to the target density."""
    bbox = die.bbox()
    columns = -(-bbox.width() // tile)
    rows = -(-bbox.height() // tile)
    origin = kdb.Point(bbox.left, bbox.bottom)
    drawn = material.rasterize(origin, kdb.Vector(tile, tile), columns, rows)
    inside = die.rasterize(origin, kdb.Vector(tile, tile), columns, rows)
    by_tile = {}
    for box in boxes:
        column = min(columns - 1, ((box[0] + box[2]) // 2 - bbox.left) // tile)
        row = min(rows - 1, ((box[1] + box[3]) // 2 - bbox.bottom) // tile)
        by_tile.setdefault((column, row), []).append(box)
    kept = []
    for (column, row), members in by_tile.items():
        budget = target * inside[row][column] - drawn[row][column]
        members.sort(key=lambda box: (-(box[2] - box[0]) * (box[3] - box[1]), scramble(box)))
        for box in members:
            area = (box[2] - box[0]) * (box[3] - box[1])
            if area <= budget:
                kept.append(box)
                budget -= area
    return kept


def window_origins(low, high, size):
    """Window corners as the kit's density deck steps them, half a window apart."""
    step = size // 2
    count = max(1 + (high - low - size) // step, 1) if high - low >= size else 1
    origins = [low + index * step for index in range(count)]
    if high - low > size + (count - 1) * step:
        origins.append(high - size)
    return origins


def densities(material, die, window):
    die_area = die.area()
    bbox = die.bbox()
    overall = material.area() / die_area
    found = []
    for x in window_origins(bbox.left, bbox.right, window):
        for y in window_origins(bbox.bottom, bbox.top, window):
            origin = kdb.Point(x, y)
            size = kdb.Vector(window, window)
            inside = die.rasterize(origin, size, 1, 1)[0][0]
            if inside > 0:
                found.append((material.rasterize(origin, size, 1, 1)[0][0] / inside, x, y))
    return overall, min(found), max(found)


def check(name, boxes, free, rules, grid):
    """The fill's own rules, on the boxes as written."""
    fill = kdb.Region()
    for box in boxes:
        if any(value % grid for value in box):
            fail(f"{name}: box {box} is off the {GRID_UM} um grid")
        for side in (box[2] - box[0], box[3] - box[1]):
            if not rules["min"] <= side <= rules["max"]:
                fail(f"{name}: box {box} has a side outside the kit's range")
        fill.insert(kdb.Box(*box))
    if not (fill - free).is_empty():
        fail(f"{name}: fill outside the free area (clearance, die margin or exclusion)")
    if fill.merged().count() != len(boxes):
        fail(f"{name}: fill boxes overlap or touch")
    if not fill.space_check(rules["space"]).is_empty():
        fail(f"{name}: fill boxes closer than {rules['space'] * LAYOUT.dbu:.3f} um")


def fill_layer(name):
    start = time.monotonic()
    setup = SETUP
    rules = setup["rules"][name]
    dbu = LAYOUT.dbu
    number = LAYERS[name][0]
    clearance = setup["clearance"][name]
    die = setup["die"]

    # Area open to fill
    inner = die.sized(-setup["margin"][name])
    keepout = kdb.Region()
    for box in setup["exclude"].get("all", []) + setup["exclude"].get(name, []):
        keepout.insert(box)
    keepout.merge()
    reach = None if keepout.is_empty() else (inner - keepout).sized(round(GUARD_UM / dbu))

    # Shapes that fill keeps clear of
    shapes = layer_shapes(number, reach)
    drawing = shapes.get(0, kdb.Region()).merged()
    drawn = drawing.dup()
    for datatype, region in shapes.items():
        if datatype not in (0, FILL_DATATYPE, NOFILL_DATATYPE, SLIT_DATATYPE):
            drawn += region
    old_fill = shapes.get(FILL_DATATYPE, kdb.Region())
    slit = shapes.get(SLIT_DATATYPE, kdb.Region())
    blocked = (drawn.sized(clearance) + old_fill.sized(rules["space"]) + slit
               + shapes.get(NOFILL_DATATYPE, kdb.Region())
               + other_layer(TRANS, reach).sized(rules["trans"]) + other_layer(NO_METAL_FILLER, reach)
               + keepout)
    free = inner - blocked
    free.merge()

    # Fill and thinning
    # A pattern starts at a corner of its free polygon, and a box that ends
    # up off the grid (possible beside slanted metal) is dropped. Each free
    # polygon is filled on its own, so fill in two polygons that lie closer
    # than the fill space clashes and the smaller box of the two goes.
    grid = round(GRID_UM / dbu)
    placed, off_grid = place(free, setup["sizes"][name], rules["space"], dbu, grid)
    placed, clashes = separate(placed, rules["space"])

    # Density as the kit's deck counts it: drawing and filler less slits
    if reach is not None:
        shapes = layer_shapes(number, None)
        drawing = shapes.get(0, kdb.Region())
        old_fill = shapes.get(FILL_DATATYPE, kdb.Region())
        slit = shapes.get(SLIT_DATATYPE, kdb.Region())
    material = ((drawing + old_fill - slit) & die).merged()
    boxes = thin(placed, material, die, setup["target"][name], round(TILE_UM / dbu))
    check(name, boxes, free, rules, grid)

    fill = kdb.Region([kdb.Box(*box) for box in boxes])
    before = material.area() / die.area()
    overall, lowest, highest = densities((material + fill).merged(), die, setup["window"])
    return {
        "name": name, "boxes": boxes, "placed": len(placed), "dropped": off_grid + clashes,
        "placed_area": sum((box[2] - box[0]) * (box[3] - box[1]) for box in placed) * dbu * dbu,
        "fill_area": fill.area() * dbu * dbu, "drawn": before, "overall": overall,
        "lowest": (lowest[0], lowest[1] * dbu, lowest[2] * dbu),
        "highest": (highest[0], highest[1] * dbu, highest[2] * dbu),
        "clearance": clearance * dbu,
        "seconds": time.monotonic() - start,
    }


def guarded(name):
    try:
        return fill_layer(name)
    except Failure as error:
        return {"name": name, "error": str(error)}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    global LAYOUT, TOP, SETUP
    parser = argparse.ArgumentParser(description="Metal fill boxes from a GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="boxes file, one 'layer x1 y1 x2 y2' (um) a line")
    parser.add_argument("--layers", default=",".join(DEFAULT_LAYERS),
                        help="comma list, TopMetal2 only when named")
    parser.add_argument("--clearance", action="append", default=[],
                        help="um from drawn metal, 'X' for Metal1..5 or 'Layer=X'")
    parser.add_argument("--margin", type=float, help="um inside the die edge, the clearance if not given")
    parser.add_argument("--target", action="append", default=[],
                        help=f"density per {TILE_UM} um tile, 'X' for Metal1..5 or 'Layer=X' (default {TARGET_DENSITY})")
    parser.add_argument("--exclude", action="append", default=[], help="[Layer:]x1,y1,x2,y2 in um")
    parser.add_argument("--exclude-file", action="append", default=[],
                        help="lines 'Layer x1 y1 x2 y2' in um, Layer 'all' for every layer")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    parser.add_argument("--jobs", type=int, default=4, help="layers filled at the same time")
    arguments = parser.parse_args()
    start = time.monotonic()

    layers = [name.strip() for name in arguments.layers.split(",") if name.strip()]
    for name in layers:
        if name not in LAYERS:
            fail(f"unknown layer {name}")

    # Layout and die
    LAYOUT = kdb.Layout()
    try:
        LAYOUT.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds} ({error})")
    TOP = LAYOUT.cell(arguments.top)
    if TOP is None:
        fail(f"no cell {arguments.top} in {arguments.gds}")
    dbu = LAYOUT.dbu
    die = kdb.Region()
    boundary = LAYOUT.find_layer(*PR_BOUNDARY)
    if boundary is not None:
        die = kdb.Region(TOP.shapes(boundary)).merged()
    die_source = "prBoundary"
    if die.is_empty():
        die = kdb.Region(TOP.bbox())
        die_source = "top cell box"
    read_seconds = time.monotonic() - start
    bbox = die.bbox()
    print(f"metal_fill_gds: {arguments.top} die ({die_source}) {bbox.left * dbu:.3f} {bbox.bottom * dbu:.3f}"
          f" {bbox.right * dbu:.3f} {bbox.top * dbu:.3f} um, read in {read_seconds:.1f} s")

    # Rules and options
    rules, window = read_rules(arguments.kit, dbu)
    kit_clearance = {name: rules[name]["clearance"] * dbu for name in LAYERS}
    clearance = per_layer(arguments.clearance, layers, kit_clearance, "--clearance")
    for name in layers:
        if clearance[name] < kit_clearance[name] - 1e-9:
            fail(f"clearance {clearance[name]} um on {name} is below the kit's {kit_clearance[name]} um")
    target = per_layer(arguments.target, layers, {name: TARGET_DENSITY for name in LAYERS}, "--target")
    for name in layers:
        if not 0 < target[name] <= 1:
            fail(f"target density {target[name]} on {name} is not a fraction")
    sizes = {}
    for name in layers:
        table = TOP_SIZES if name.startswith("Top") else METAL_SIZES
        sizes[name] = [(round(width / dbu), round(height / dbu)) for width, height in table]
        for width, height in sizes[name]:
            if not (rules[name]["min"] <= min(width, height) and max(width, height) <= rules[name]["max"]):
                fail(f"fill size {width * dbu} x {height * dbu} um breaks the kit's {name} fill rules")
    margin = {name: clearance[name] if arguments.margin is None else arguments.margin for name in layers}
    SETUP = {
        "rules": rules, "window": window, "die": die, "sizes": sizes, "target": target,
        "clearance": {name: round(clearance[name] / dbu) for name in layers},
        "margin": {name: round(margin[name] / dbu) for name in layers},
        "exclude": read_exclusions(arguments, dbu),
    }

    # Layers in parallel
    order = sorted(layers, key=lambda name: LAYERS[name][0])
    jobs = max(1, min(arguments.jobs, len(order)))
    if jobs == 1:
        results = [guarded(name) for name in order]
    else:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            results = pool.map(guarded, order, chunksize=1)
    errors = [result for result in results if "error" in result]
    if errors:
        fail("; ".join(result["error"] for result in errors))

    # Boxes file
    with open(arguments.out, "w") as out:
        for result in results:
            for x1, y1, x2, y2 in sorted(result["boxes"], key=lambda box: (box[1], box[0])):
                out.write(f"{result['name']} {x1 * dbu:.3f} {y1 * dbu:.3f} {x2 * dbu:.3f} {y2 * dbu:.3f}\n")

    # Report
    die_um2 = die.area() * dbu * dbu
    print(f"metal_fill_gds: densities of the die, placed before thinning to the target per"
          f" {TILE_UM} um tile, windows {window * dbu:.0f} um")
    print(f"{'layer':<10} {'clear':>5} {'target':>6} {'drawn':>6} {'placed':>6} {'drop':>5} {'boxes':>7}"
          f" {'fill um2':>9} {'fill':>6} {'total':>6} {'lowest window':>25} {'highest':>7} {'time s':>6}")
    for result in results:
        lowest = result["lowest"]
        print(f"{result['name']:<10} {result['clearance']:>5.2f} {100 * target[result['name']]:>5.0f}%"
              f" {100 * result['drawn']:>5.1f}% {100 * result['placed_area'] / die_um2:>5.1f}%"
              f" {result['dropped']:>5} {len(result['boxes']):>7} {result['fill_area']:>9.0f}"
              f" {100 * result['fill_area'] / die_um2:>5.1f}% {100 * result['overall']:>5.1f}%"
              f" {100 * lowest[0]:>5.1f}% at {lowest[1]:>7.1f} {lowest[2]:>7.1f}"
              f" {100 * result['highest'][0]:>6.1f}% {result['seconds']:>6.1f}")
    total = sum(len(result["boxes"]) for result in results)
    print(f"metal_fill_gds: {total} boxes to {arguments.out} in {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"metal_fill_gds: FAIL {error}")
        sys.exit(1)
