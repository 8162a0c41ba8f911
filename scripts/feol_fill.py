#!/usr/bin/env python3
# ============================================================================
# feol_fill.py : Activ and GatPoly fill of a GDS top cell
# ============================================================================
"""Draws Activ:filler (1/22) and GatPoly:filler (5/22) into the top cell of a
streamed GDS, on the die area that no device instance, keep-out box or
front-end shape of the top cell claims, and prints the Activ and GatPoly
densities before and after.

    feol_fill.py --gds build/pfb/.../6_final.gds --top bfn_pfb --out bfn_pfb_feol.gds
    feol_fill.py --gds build/top/.../6_final.gds --top bfn_top --out bfn_top_feol.gds \\
        --keepout 3646.72,1823.36,5470.08,2735.04

The free area is cut into rectangles, and each rectangle is divided evenly
into Activ pieces of at most AFil.a, AFil.b apart. A GatPoly stripe of the
kit's fill cell crosses every piece where it fits, low and high in turn from
column to column. The rule values are read from the kit's JSON.

Instances of cells without any front-end layer, such as the router's vias,
do not stop the fill unless --all-instances is given.
"""

import argparse
import json
import os
import pathlib
import sys
import time
import traceback

import klayout.db as kdb

# ============================================================================
# Rules
# ============================================================================

KIT_JSON = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"

ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)

# Clearance of the fill from shapes of the top cell itself, by rule. NWell,
# nBuLay and PWell:block are kept clear as a whole, although the kit allows
# fill well inside them.
ACTIV_CLEARANCE = [
    ("AFil_c1", [(1, 0)]),                                  # Activ
    ("AFil_c",  [(5, 0), (6, 0)]),                          # GatPoly, Cont
    ("AFil_d",  [(31, 0), (32, 0)]),                        # NWell, nBuLay
    ("AFil_e",  [(26, 0)]),                                 # TRANS
    ("AFil_i",  [(46, 21)]),                                # PWell:block
    ("AFil_b",  [(1, 22)]),                                 # Activ:filler
    (None,      [(1, 23)]),                                 # Activ:nofill
]
# GFil.d covers Activ, GatPoly, Cont, pSD, nSD:block and SalBlock
GATPOLY_CLEARANCE = [
    ("GFil_d",  [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0)]),
    ("GFil_e",  [(31, 0), (32, 0)]),                        # NWell, nBuLay
    ("GFil_f",  [(26, 0)]),                                 # TRANS
    ("GFil_c",  [(5, 22)]),                                 # GatPoly:filler
    (None,      [(5, 23)]),                                 # GatPoly:nofill
]

# Front-end layers: a cell holding any of them is a device cell, and any
# other of them in the top cell keeps the instance clearance
FRONT_END = {1, 3, 5, 6, 7, 13, 14, 24, 26, 28, 31, 32, 33, 35, 44, 46, 55, 60, 111, 128}

# Layers of the kit's density deck
DENSITY_LAYERS = {
    "Activ":   [(1, 0), (1, 20), (1, 22)],
    "GatPoly": [(5, 0), (5, 22)],
}

RULE_KEYS = [
    "grid", "AFil_a", "AFil_a1", "AFil_b", "AFil_size_x", "AFil_g", "AFil_g1",
    "AFil_g2", "AFil_g3", "AFil_g_w", "GFil_a", "GFil_b", "GFil_c", "GFil_g",
    "GFil_size_x", "GFil_size_y", "Gat_c",
] + [key for key, _ in ACTIV_CLEARANCE + GATPOLY_CLEARANCE if key]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        fail(message)


def read_rules(path):
    try:
        values = json.loads(pathlib.Path(path).read_text())["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no rule values in {path} ({error})")
    missing = [key for key in RULE_KEYS if key not in values]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return {key: float(values[key]) for key in RULE_KEYS}


def parse_keepout(text, dbu):
    try:
        x1, y1, x2, y2 = (float(value) for value in text.split(","))
    except ValueError:
        fail(f"keep-out {text} is not x1,y1,x2,y2 in um")
    if x2 <= x1 or y2 <= y1:
        fail(f"keep-out {text} is empty")
    return kdb.Box(*(round(value / dbu) for value in (x1, y1, x2, y2)))


# ============================================================================
# Free area
# ============================================================================

def top_cell_blockage(layout, top, table, rules, clearance, dbu):
    blockage = kdb.Region()
    listed = set()
    for key, specs in table:
        distance = round(rules[key] / dbu) if key else 0
        for spec in specs:
            listed.add(spec)
            index = layout.find_layer(*spec)
            if index is not None:
                blockage += kdb.Region(top.shapes(index)).sized(distance)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in FRONT_END and (info.layer, info.datatype) not in listed:
            blockage += kdb.Region(top.shapes(index)).sized(clearance)
    return blockage.merged()


def free_area(top, fill_area, kept_clear, clearance, tile):
    # Instances are fetched tile by tile through the cell's box tree, so a
    # die of a million instances needs no flat region of all their boxes
    free = kdb.Region()
    frame = fill_area.bbox()
    count = 0
    for x in range(frame.left, frame.right, tile):
        for y in range(frame.bottom, frame.top, tile):
            box = kdb.Box(x, y, min(x + tile, frame.right), min(y + tile, frame.top))
            part = fill_area & kdb.Region(box)
            if part.is_empty():
                continue
            obstacles = kdb.Region()
            for inst in top.each_overlapping_inst(box.enlarged(clearance, clearance)):
                if kept_clear(inst.cell_index):
                    bbox = inst.bbox()
                    obstacles.insert(bbox.enlarged(clearance, clearance))
                    count += box.contains(bbox.center())
            free += part - obstacles
    return free.merged(), count


# ============================================================================
# Fill pattern
# ============================================================================

def floor_to(value, grid):
    return value // grid * grid


def ceil_to(value, grid):
    return -(-value // grid) * grid


def divide(length, largest, space, grid):
    count = -(-(length + space) // (largest + space))
    return count, floor_to((length - (count - 1) * space) // count, grid)


def rectangle_pieces(rect, size):
    left, bottom = ceil_to(rect.left, size["grid"]), ceil_to(rect.bottom, size["grid"])
    right, top = floor_to(rect.right, size["grid"]), floor_to(rect.top, size["grid"])
    if min(right - left, top - bottom) < size["piece_min"]:
        return []
    space = size["piece_space"]
    columns, width = divide(right - left, size["piece_max"], space, size["grid"])
    rows, height = divide(top - bottom, size["piece_max"], space, size["grid"])
    if min(width, height) < size["piece_min"]:
        return []
    return [(column, kdb.Box(left + column * (width + space), bottom + row * (height + space),
                             left + column * (width + space) + width,
                             bottom + row * (height + space) + height))
            for column in range(columns) for row in range(rows)]


def stripe(piece, column, size):
    height, inset, grid = size["stripe_height"], size["stripe_inset"], size["grid"]
    span = piece.height()
    if span >= 2 * height + size["stripe_space"] + 2 * inset:
        # Two heights, so that the overhangs of neighbouring columns pass
        # each other in the AFil.b gap
        inset = max(inset, floor_to((span - 2 * height - size["piece_space"]) // 4, grid))
        inset = min(inset, floor_to((span - 2 * height - size["stripe_space"]) // 2, grid))
        bottom = piece.bottom + inset if column % 2 == 0 else piece.top - inset - height
    elif span >= height + 2 * inset and column % 2 == 0:
        bottom = piece.bottom + floor_to((span - height) // 2, grid)
    else:
        return None
    overhang = size["stripe_overhang"]
    return kdb.Box(piece.left - overhang, bottom, piece.right + overhang, bottom + height)


def lay_pieces(free, mode, size):
    # Larger rectangles first. Where a later one meets earlier pieces it
    # gives way by AFil.b and is opened again to AFil.a1.
    rectangles = sorted((polygon.bbox() for polygon in free.decompose_convex_to_region(mode).each()),
                        key=lambda box: box.area(), reverse=True)
    space, half = size["piece_space"], size["piece_min"] // 2
    pieces = kdb.Region()
    halo = kdb.Region()
    striped = []
    for rect in rectangles:
        laid = rectangle_pieces(rect, size)
        if not laid:
            continue
        guard = halo & kdb.Region(rect.enlarged(space, space))
        new = kdb.Region()
        for column, box in laid:
            if not guard.is_empty():
                part = kdb.Region(box) - guard
                if part.area() != box.area():
                    for polygon in part.sized(-half).sized(half).each():
                        new.insert(polygon)
                        if polygon.is_box():
                            striped.append((column, polygon.bbox()))
                    continue
            new.insert(box)
            striped.append((column, box))
        pieces += new
        halo += new.sized(space)
    return pieces, striped


def raw(region):
    region.merged_semantics = False
    return region


def lay_stripes(striped, free_gatpoly, size):
    # Kept raw, so that overlapping stripes stay apart
    stripes = {0: raw(kdb.Region()), 1: raw(kdb.Region())}
    for column, piece in striped:
        box = stripe(piece, column, size)
        if box is not None:
            stripes[column % 2].insert(box)

    # Stripes of touching rectangles can overlap or come closer than GFil.c,
    # which a space check on merged stripes would not see. A group of
    # stripes whose halos of just under half GFil.c meet is crowded: its odd
    # columns give way first, then its even ones.
    for parity in (0, 1):
        stripes[parity] = raw(stripes[parity].inside(free_gatpoly))
    reach = size["stripe_space"] // 2 - 1
    for parity in (1, 0):
        every = raw(stripes[0] + stripes[1])
        crowded = every.sized(reach).merged().interacting(every, 2)
        stripes[parity] = raw(stripes[parity].not_interacting(crowded))
    return (stripes[0] + stripes[1]).merged()


def violations(shapes, free, narrowest, space, widest):
    markers = shapes.width_check(narrowest).polygons(1)
    markers += shapes.space_check(space).polygons(1)
    markers += shapes.sized(-(widest // 2)).sized(widest // 2)
    return shapes.interacting(markers) + shapes.not_inside(free)


# ============================================================================
# Density
# ============================================================================

def density_windows(chip_box, size):
    # The kit's deck steps windows by half their size from the lower left,
    # and adds a row and a column flush with the top and right edges
    step = size // 2

    def starts(low, span):
        count = max(1 + (span - size) // step, 1)
        first = [low + index * step for index in range(count)]
        if span > size + (count - 1) * step:
            first.append(low + span - size)
        return first

    windows = [kdb.Box(x, y, x + size, y + size)
               for x in starts(chip_box.left, chip_box.width())
               for y in starts(chip_box.bottom, chip_box.height())]
    return [window for window in windows if window.inside(chip_box)]


class TileAreas(kdb.TileOutputReceiver):
    def __init__(self, windows):
        self.windows = windows
        self.total = 0
        self.inside = [0] * len(windows)

    def put(self, ix, iy, tile, region, dbu, clip):
        self.total += region.area()
        for index, (window, chip_part) in enumerate(self.windows):
            if not window.overlaps(tile):
                continue
            if chip_part is None and window.contains(tile.p1) and window.contains(tile.p2):
                self.inside[index] += region.area()
            else:
                part = chip_part if chip_part is not None else kdb.Region(window)
                self.inside[index] += (region & (part & kdb.Region(tile))).area()


def measure(layout, top, windows, chip, tile, threads):
    processor = kdb.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(tile * layout.dbu, tile * layout.dbu)
    processor.tile_origin(top.bbox().left * layout.dbu, top.bbox().bottom * layout.dbu)
    chip_is_box = chip.is_box()
    window_parts = [(window, None if chip_is_box else chip & kdb.Region(window)) for window in windows]
    receivers = {}
    for name, specs in DENSITY_LAYERS.items():
        inputs = []
        for spec in specs:
            if layout.find_layer(*spec) is not None:
                inputs.append(f"{name}_{spec[0]}_{spec[1]}")
                processor.input(inputs[-1], layout, top.cell_index(), kdb.LayerInfo(*spec))
        receivers[name] = TileAreas(window_parts)
        processor.output(name, receivers[name])
        if inputs:
            processor.queue(f"_output({name}, ({' + '.join(inputs)}).merged() & _tile, false)")
    processor.execute("density")
    return receivers


def window_areas(windows, chip):
    if chip.is_box():
        return [window.area() for window in windows]
    return [(chip & kdb.Region(window)).area() for window in windows]


# ============================================================================
# Main
# ============================================================================

def run(args):
    start = time.time()
    pdk = os.environ.get("PDK_ROOT")
    rules_path = args.rules or (pathlib.Path(pdk) / KIT_JSON if pdk else None)
    if rules_path is None:
        fail("neither --rules nor PDK_ROOT is set")
    rules = read_rules(rules_path)

    source = pathlib.Path(args.gds)
    target = pathlib.Path(args.out)
    if not source.is_file():
        fail(f"{source} does not exist")
    if target.resolve() == source.resolve():
        fail("--out must not overwrite --gds")
    if args.threads < 1 or args.tile <= 0:
        fail("--threads and --tile must be positive")

    layout = kdb.Layout()
    layout.read(str(source))
    times = {"read": time.time() - start}
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {source}")
    if not top.is_top():
        fail(f"{args.top} is placed inside another cell of {source}")
    dbu = layout.dbu

    def um(value):
        return round(value / dbu)

    size = {
        "grid":            um(rules["grid"]),
        "piece_max":       um(rules["AFil_a"]),
        "piece_min":       um(rules["AFil_a1"]),
        "piece_space":     um(rules["AFil_b"]),
        "stripe_height":   um(rules["GFil_size_y"]),
        "stripe_overhang": um((rules["GFil_size_x"] - rules["AFil_size_x"]) / 2),
        "stripe_space":    um(rules["GFil_c"]),
        "stripe_min":      um(rules["GFil_b"]),
        "stripe_max":      um(rules["GFil_a"]),
        # The kit's GatPoly:filler end cap over Activ:filler (GFil.j, 0.18 um)
        # has no entry of its own in the JSON, so the drawn end cap Gat.c is used
        "stripe_inset":    um(rules["Gat_c"]),
    }
    # Instances keep the largest spacing to a front-end layer
    clearance = um(max(rules[key] for key, _ in ACTIV_CLEARANCE + GATPOLY_CLEARANCE
                       if key and key not in ("AFil_b", "GFil_c")))
    tile = um(args.tile)
    keepouts = [parse_keepout(text, dbu) for text in args.keepout or []]

    # Die, chip area and keep-outs
    die, die_source = None, "extent"
    for spec in ((189, 0), (189, 4)):
        index = layout.find_layer(*spec)
        if index is not None and not top.shapes(index).is_empty():
            die, die_source = kdb.Region(top.shapes(index)).merged(), f"{spec[0]}/{spec[1]}"
            break
    if die is None:
        die = kdb.Region(top.bbox())
    index = layout.find_layer(189, 0)
    chip = kdb.Region(top.begin_shapes_rec(index)).merged() if index is not None else kdb.Region()
    chip_source = "prBoundary 189/0"
    if chip.is_empty():
        chip, chip_source = kdb.Region(top.bbox()), "extent"
    chip_area = chip.area()
    # Half the clearance at the die edge: a neighbour, or the level above,
    # keeps at least the other half
    fill_area = die.sized(-ceil_to(clearance // 2, size["grid"]))
    for box in keepouts:
        fill_area -= kdb.Region(box.enlarged(clearance, clearance))

    # Device cells
    front_end = [index for index in layout.layer_indexes() if layout.get_info(index).layer in FRONT_END]
    device = {cell.cell_index() for cell in layout.each_cell()
              if any(not cell.bbox(index).empty() for index in front_end)}

    def kept_clear(cell_index):
        return args.all_instances or cell_index in device

    free, instances = free_area(top, fill_area, kept_clear, clearance, tile)
    free_activ = (free - top_cell_blockage(layout, top, ACTIV_CLEARANCE, rules, clearance, dbu))
    free_gatpoly = (free - top_cell_blockage(layout, top, GATPOLY_CLEARANCE, rules, clearance, dbu))
    free_activ = free_activ.sized(-size["grid"]).snapped(size["grid"], size["grid"]).merged()
    free_gatpoly = free_gatpoly.sized(-size["grid"]).snapped(size["grid"], size["grid"]).merged()
    times["free area"] = time.time() - start - sum(times.values())

    # Activ pieces in slabs of either direction, whichever holds more
    best = None
    for mode in (kdb.Polygon.PO_horizontal, kdb.Polygon.PO_vertical):
        pieces, striped = lay_pieces(free_activ, mode, size)
        if best is None or pieces.area() > best[0].area():
            best = (pieces, striped)
    pieces, striped = best
    stripes = lay_stripes(striped, free_gatpoly, size)

    # Own check of widths, spaces and containment: a failing piece goes,
    # with any stripe over it
    bad_pieces = violations(pieces, free_activ, size["piece_min"], size["piece_space"], size["piece_max"])
    pieces -= bad_pieces
    bad_stripes = violations(stripes, free_gatpoly, size["stripe_min"], size["stripe_space"],
                             size["stripe_max"]) + stripes.interacting(bad_pieces)
    stripes -= bad_stripes
    for name, shapes in (("Activ", pieces), ("GatPoly", stripes)):
        if not shapes.grid_check(size["grid"], size["grid"]).is_empty():
            fail(f"{name} fill is off the {rules['grid']} um grid")
    times["fill"] = time.time() - start - sum(times.values())

    # Density before, from the layout as read
    windows = density_windows(chip.bbox(), um(rules["AFil_g_w"]))
    areas = window_areas(windows, chip)
    measured = measure(layout, top, windows, chip, tile, args.threads)
    added = {"Activ": pieces, "GatPoly": stripes}
    figures = {}
    for name in DENSITY_LAYERS:
        before = measured[name]
        extra = [(added[name] & (chip & kdb.Region(window))).area() for window in windows]
        figures[name] = {
            "before": before.total / chip_area,
            "after": (before.total + added[name].area()) / chip_area,
            "windows_before": [area / total for area, total in zip(before.inside, areas)],
            "windows_after": [(area + more) / total
                              for area, more, total in zip(before.inside, extra, areas)],
        }
    times["density"] = time.time() - start - sum(times.values())

    # Report
    width, height = top.bbox().width() * dbu, top.bbox().height() * dbu
    print(f"feol_fill: {args.top} in {source.name}, {width:.3f} x {height:.3f} um, "
          f"die from {die_source}, chip area from {chip_source}")
    print(f"feol_fill: {instances} instances and {len(keepouts)} keep-out boxes "
          f"kept {clearance * dbu:.3f} um clear")
    print(f"feol_fill: free area {free_activ.area() * dbu * dbu:.1f} um2 "
          f"({100.0 * free_activ.area() / chip_area:.2f} % of the chip)")
    print(f"feol_fill: added {pieces.count()} Activ:filler shapes, {pieces.area() * dbu * dbu:.1f} um2, "
          f"and {stripes.count()} GatPoly:filler shapes, {stripes.area() * dbu * dbu:.1f} um2")
    dropped = bad_pieces.count() + bad_stripes.count()
    if dropped:
        print(f"feol_fill: {dropped} shapes failed the own check and were left out")
    print()
    print(f"  {'density':28s} {'before':>8s} {'after':>8s}   rule")
    limits = {"Activ": f"{100 * rules['AFil_g']:.2f} to {100 * rules['AFil_g1']:.2f} %",
              "GatPoly": f"at least {100 * rules['GFil_g']:.2f} %"}
    window_limits = {"Activ": f"{100 * rules['AFil_g2']:.2f} to {100 * rules['AFil_g3']:.2f} %",
                     "GatPoly": "none"}
    everywhere = list(range(len(windows)))
    clear = [index for index in everywhere if not any(window.overlaps(windows[index]) for window in keepouts)]
    picks = [("lowest window", min, everywhere), ("highest window", max, everywhere)]
    if keepouts:
        picks.insert(1, ("lowest off keep-out", min, clear))
    for name, figure in figures.items():
        print(f"  {name + ' global':28s} {100 * figure['before']:7.2f}% {100 * figure['after']:7.2f}%   "
              f"{limits[name]}")
        for label, pick, indexes in picks:
            if not indexes:
                continue
            found = [pick(indexes, key=lambda index: figure[key][index])
                     for key in ("windows_before", "windows_after")]
            print(f"  {name + ' ' + label:28s} {100 * figure['windows_before'][found[0]]:7.2f}% "
                  f"{100 * figure['windows_after'][found[1]]:7.2f}%   {window_limits[name]:17s} at "
                  + " and ".join(f"({windows[index].left * dbu:.2f}, {windows[index].bottom * dbu:.2f})"
                                 for index in found))
    print()

    activ = figures["Activ"]
    if activ["after"] > rules["AFil_g1"] >= activ["before"]:
        fail(f"the fill takes Activ to {100 * activ['after']:.2f} %, over AFil.g1")
    over = [index for index, (before, after)
            in enumerate(zip(activ["windows_before"], activ["windows_after"]))
            if after > rules["AFil_g3"] >= before]
    if over:
        window = windows[over[0]]
        fail(f"the fill takes {len(over)} windows over AFil.g3, first at "
             f"({window.left * dbu:.2f}, {window.bottom * dbu:.2f})")
    short = rules["AFil_g"] - activ["after"]
    if short > 0:
        print(f"feol_fill: Activ stays {100 * short:.2f} % under AFil.g, "
              f"{short * chip_area * dbu * dbu:.0f} um2 of Activ short")

    top.shapes(layout.layer(*ACTIV_FILLER)).insert(pieces)
    top.shapes(layout.layer(*GATPOLY_FILLER)).insert(stripes)
    target.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(target))
    times["write"] = time.time() - start - sum(times.values())
    print(f"feol_fill: wrote {target} in {time.time() - start:.0f} s ("
          + ", ".join(f"{step} {seconds:.0f} s" for step, seconds in times.items()) + ")")


def main():
    parser = Parser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True, help="streamed GDS")
    parser.add_argument("--top", required=True, help="its top cell, which gets the fill")
    parser.add_argument("--out", required=True, help="filled GDS")
    parser.add_argument("--keepout", action="append", metavar="X1,Y1,X2,Y2",
                        help="box in um to keep the fill out of (repeatable)")
    parser.add_argument("--all-instances", action="store_true",
                        help="keep clear of every instance, vias included")
    parser.add_argument("--rules", help="rule JSON (default: the kit's sg13g2_tech_default.json)")
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4, help="threads of the density pass")
    try:
        run(parser.parse_args())
    except Failure as error:
        print(f"feol_fill: FAIL {error}")
        return 1
    except Exception as error:
        traceback.print_exc()
        print(f"feol_fill: FAIL {type(error).__name__}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
