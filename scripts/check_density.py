#!/usr/bin/env python3
# ============================================================================
# check_density.py : density of a GDS by the kit's deck
# ============================================================================
"""Runs the kit's density deck on a GDS, reads its markers and measures every
layer's global and window density again, so that the worst windows of every
layer are known even where the deck writes no marker.

    check_density.py --gds build/pfb/.../6_final.gds --top bfn_pfb --out DIR
    check_density.py --gds build/top/.../6_final.gds --top bfn_top --out DIR \\
        --keepout 3646.72,1823.36,5470.08,2735.04

Without a keep-out every marker of the deck fails. A keep-out (um, any number)
is an area the fill cannot reach. A window marker that overlaps it is listed
and not judged, and the global rules are judged again on the chip less the
keep-out, because the deck's own global figures count it as empty chip.
"""

import argparse
import json
import os
import pathlib
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# ============================================================================
# Kit
# ============================================================================

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
DECK = "density.drc"
RULES_DEFAULT = "sg13g2_tech_default.json"
# The deck lets this file override its defaults, so the check reads it too
RULES_TECH = "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"

PR_BOUNDARY = (189, 0)
EDGE_SEAL = (39, 4)

# Layers as the deck derives them, drawing and filler less the slits
LAYERS = {
    "Activ":     ([(1, 0), (1, 22), (1, 20)], []),
    "GatPoly":   ([(5, 0), (5, 22)], []),
    "Metal1":    ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2":    ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3":    ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4":    ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5":    ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
    "LBE":       ([(157, 0)], []),
}

# Rule name and value key per layer: global min, global max, window min, window max
RULES = {
    "Activ":     (("AFil.g", "AFil_g"), ("AFil.g1", "AFil_g1"), ("AFil.g2", "AFil_g2"), ("AFil.g3", "AFil_g3")),
    "GatPoly":   (("GFil.g", "GFil_g"), None, None, None),
    "Metal1":    (("M1.j", "M1_j"), ("M1.k", "M1_k"), ("M1Fil.h", "MFil_h"), ("M1Fil.k", "MFil_k")),
    **{f"Metal{number}": ((f"M{number}.j", "Mn_j"), (f"M{number}.k", "Mn_k"),
                          (f"M{number}Fil.h", "MFil_h"), (f"M{number}Fil.k", "MFil_k")) for number in range(2, 6)},
    "TopMetal1": (("TM1.c", "TM1_c"), ("TM1.d", "TM1_d"), None, None),
    "TopMetal2": (("TM2.c", "TM2_c"), ("TM2.d", "TM2_d"), None, None),
    "LBE":       (None, ("LBE.i", "LBE_i"), None, None),
}
WINDOW_KEYS = ("AFil_g_w", "MFil_h_w")
SLIT_RULE = re.compile(r"^Slt\.i_(M[1-5]|TM[12])$")

TOLERANCE_PCT = 0.01     # own figure against the deck's


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_rules(kit):
    """The deck's limits in percent and its window size in um."""
    values = {}
    for path in (kit / DECK_DIR / RULES_DEFAULT, kit / RULES_TECH):
        if not path.is_file():
            if path.name == RULES_DEFAULT:
                fail(f"no rule values at {path}")
            continue
        try:
            values.update(json.loads(path.read_text())["drc_rules"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{path} cannot be read ({error})")
    limits = {}
    for layer, rules in RULES.items():
        for rule in rules:
            if rule is None:
                continue
            name, key = rule
            try:
                limits[name] = 100.0 * float(values[key])
            except (KeyError, TypeError, ValueError):
                fail(f"the kit's rule values give no number for {key}")
    try:
        sizes = {float(values[key]) for key in WINDOW_KEYS}
    except (KeyError, TypeError, ValueError):
        fail(f"the kit's rule values lack a window size ({', '.join(WINDOW_KEYS)})")
    if len(sizes) != 1:
        fail(f"the deck's window sizes differ ({sorted(sizes)} um)")
    return limits, sizes.pop()


# ============================================================================
# Deck run
# ============================================================================

def run_deck(kit, gds, top, out_dir, threads, timeout):
    deck = kit / DECK_DIR / DECK
    if not deck.is_file():
        fail(f"no density deck at {deck}")
    report = out_dir / "density.lyrdb"
    log = out_dir / "density.log"
    for path in (report, log):
        path.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
    start = time.monotonic()
    # klayout is a wrapper around klayout.bin, so a timeout ends the whole group
    with open(out_dir / "klayout.log", "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            fail(f"cannot run klayout: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"klayout did not finish the deck in {timeout} s")
    seconds = time.monotonic() - start
    if status != 0:
        fail(f"klayout stopped with status {status}, see {out_dir / 'klayout.log'}")
    if not report.is_file():
        fail(f"klayout wrote no report {report}")
    return report, log, seconds


# ============================================================================
# Deck report
# ============================================================================

POLYGON = re.compile(r"^(?:polygon|box): \((.*)\)$")
TEXT = re.compile(r"^text: '(.*)'$", re.S)
GLOBAL_HEAD = "Global Density Violation"
WINDOW_HEAD = "Local Density Window Violation"
FIGURES = {
    "bbox": re.compile(r"^(?:window|chip)_bbox_um\s*: \(([-\d.]+),([-\d.]+)\) - \(([-\d.]+),([-\d.]+)\)$"),
    "area": re.compile(r"^(?:window|chip)_area_um2\s*: ([-\d.]+)$"),
    "layer_area": re.compile(r"^layer_area_um2\s*: ([-\d.]+)$"),
    "ratio": re.compile(r"^ratio_percent\s*: ([-\d.]+)$"),
    "limit": re.compile(r"^limit_percent\s*: ([-\d.]+) \((min|max)\)$"),
    "gap": re.compile(r"^gap_percent\s*: ([-\d.]+) \((?:below|above) limit\)$"),
    "area_gap": re.compile(r"^area_gap_um2\s*: ([-\d.]+)$"),
}


def rule_kinds():
    kinds = {}
    for layer, rules in RULES.items():
        for place, rule in enumerate(rules):
            if rule is not None:
                kinds[rule[0]] = ("global" if place < 2 else "window", layer)
    return kinds


def polygon_box(text):
    points = []
    for pair in text.split(";"):
        try:
            x, y = (float(value) for value in pair.split(","))
        except ValueError:
            return None
        points.append((x, y))
    if not points:
        return None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_report(report):
    """Every marker of the deck: rule, kind, layer, box (um) and figures."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{report} cannot be parsed ({error})")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        fail(f"{report} is not a marker database")
    kinds = rule_kinds()
    categories = [category.findtext("name", "") for category in root.find("categories").findall("category")]
    for name in categories:
        if name not in kinds and not SLIT_RULE.match(name):
            fail(f"{report} holds the rule '{name}', which this check does not know")

    markers = []
    for item in root.find("items").findall("item"):
        rule = item.findtext("category", "").strip("'")
        if rule in kinds:
            kind, layer = kinds[rule]
        elif SLIT_RULE.match(rule):
            kind, layer = "slit", rule.split("_")[1]
        else:
            fail(f"{report} has a marker of the unknown rule '{rule}'")
        values = item.find("values")
        texts, box = [], None
        for value in (values.findall("value") if values is not None else []):
            text = (value.text or "").strip()
            shape = POLYGON.match(text)
            if shape:
                box = polygon_box(shape.group(1))
                if box is None:
                    fail(f"unparsed shape of a {rule} marker in {report}: {text}")
                continue
            line = TEXT.match(text)
            if not line:
                fail(f"unparsed value of a {rule} marker in {report}: {text}")
            texts.append(line.group(1).replace("\\'", "'"))
        if box is None:
            fail(f"a {rule} marker in {report} has no shape")

        marker = {"rule": rule, "kind": kind, "layer": layer, "box": box}
        if kind != "slit":
            head = GLOBAL_HEAD if kind == "global" else WINDOW_HEAD
            if not texts or texts[0] != head:
                fail(f"a {rule} marker in {report} does not begin with '{head}'")
            for text in texts[1:]:
                for name, pattern in FIGURES.items():
                    match = pattern.match(text)
                    if match:
                        marker[name] = tuple(float(group) for group in match.groups() if group not in ("min", "max"))
                        if name == "limit":
                            marker["mode"] = match.group(2)
                        break
                else:
                    fail(f"unparsed line of a {rule} marker in {report}: '{text}'")
            missing = sorted(set(FIGURES) - set(marker))
            if missing:
                fail(f"a {rule} marker in {report} lacks {', '.join(missing)}")
            marker["ratio"] = marker["ratio"][0]
            marker["limit"] = marker["limit"][0]
            marker["box"] = marker["bbox"]
        markers.append(marker)
    return markers


LOG_AREA = re.compile(r"Total Area\s*=\s*([-\d.]+) um\^2")
LOG_DENSITY = re.compile(r": (\w+)\s+Density % =\s*([-\d.]+)%")
LOG_CHIP = re.compile(r"Using (prBoundary|EdgeSeal\.boundary|layout extent)\b")


def read_log(log):
    """The deck's own density table at the end of its log."""
    try:
        text = log.read_text(errors="replace")
    except OSError as error:
        fail(f"the deck's log cannot be read ({error})")
    densities = {name: float(value) for name, value in LOG_DENSITY.findall(text)}
    missing = [layer for layer in LAYERS if layer not in densities]
    if missing:
        fail(f"the deck's log {log} gives no density for {', '.join(missing)}")
    area = LOG_AREA.search(text)
    chip = LOG_CHIP.search(text)
    if not area or not chip:
        fail(f"the deck's log {log} gives no chip area")
    return densities, float(area.group(1)), chip.group(1).split(".")[0].replace("layout ", "")


# ============================================================================
# Own figures
# ============================================================================

def layer_region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


def chip_outline(layout, top):
    """Chip area as the deck selects it: prBoundary, EdgeSeal, else extent."""
    for name, layer in (("prBoundary", PR_BOUNDARY), ("EdgeSeal", EDGE_SEAL)):
        region = layer_region(layout, top, layer)
        if not region.is_empty():
            region.merge()
            return name, region
    return "extent", kdb.Region(top.bbox())


def deck_windows(chip, size, step):
    """Window boxes (dbu) of the deck's with_density_backup.

    This follows the deck: a grid of size x size windows stepped by step from
    the chip's lower-left corner, then backup rows that end exactly on the
    top and right edges where the grid falls short of them (at least two
    windows each), and a 1 x 2 corner pair. Windows that leave the chip's box
    are dropped, as the deck drops their markers.
    """
    left, bottom = chip.left, chip.bottom
    width, height = chip.width(), chip.height()
    border = (size - step) // 2
    origin_x = left + (border if width >= size else 0)
    origin_y = bottom + (border if height >= size else 0)
    count_x = max(1 + (width - size) // step, 1)
    count_y = max(1 + (height - size) // step, 1)
    calls = [(origin_x, origin_y, count_x, count_y)]

    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    top_y = origin_y + max(height - size, 0)
    right_x = origin_x + max(width - size, 0)
    if need_top:
        calls.append((origin_x, top_y, max(2, count_x), 1))
    if need_right:
        calls.append((right_x, origin_y, 1, max(2, count_y)))
    if (need_top and width > size) or (need_right and height > size):
        calls.append((right_x, top_y, 1, 2))

    windows = []
    for x, y, columns, rows in calls:
        for column in range(columns):
            for row in range(rows):
                x0 = x + column * step - border
                y0 = y + row * step - border
                window = kdb.Box(x0, y0, x0 + size, y0 + size)
                if window.inside(chip) and window not in windows:
                    windows.append(window)
    return windows


class Cells(kdb.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[(tile.left, tile.bottom)] = value


def cell_areas(layout, top, field, step, threads, keepout):
    """Merged area of every layer in step x step cells over the field, and
    its share inside the keep-out."""
    processor = kdb.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(step * layout.dbu, step * layout.dbu)
    processor.tile_origin(field.left * layout.dbu, field.bottom * layout.dbu)
    processor.tiles(field.width() // step, field.height() // step)

    inputs = set()
    for adds, cuts in LAYERS.values():
        inputs.update(adds + cuts)
    for layer in sorted(inputs):
        index = layout.find_layer(*layer)
        name = f"layer_{layer[0]}_{layer[1]}"
        if index is None:
            processor.input(name, kdb.Region())
        else:
            processor.input(name, layout, top.cell_index(), index)
    if keepout is not None:
        processor.input("keepout", keepout)

    totals, inside = {}, {}
    for number, (layer, (adds, cuts)) in enumerate(LAYERS.items()):
        shapes = " + ".join(f"layer_{a}_{b}" for a, b in adds)
        if cuts:
            shapes = f"({shapes}) - " + " - ".join(f"layer_{a}_{b}" for a, b in cuts)
        totals[layer] = Cells()
        processor.output(f"total_{number}", totals[layer])
        script = f"var shapes = ({shapes}) & _tile; _output(total_{number}, shapes.area)"
        if keepout is not None:
            inside[layer] = Cells()
            processor.output(f"inside_{number}", inside[layer])
            script += f"; _output(inside_{number}, (shapes & keepout).area)"
        processor.queue(script)
    processor.execute("density cells")
    return totals, inside


def own_figures(gds, top_name, size_um, keepouts_um, threads):
    start = time.monotonic()
    layout = kdb.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        fail(f"{gds} cannot be read ({error})")
    if not layout.has_cell(top_name):
        fail(f"{gds} has no cell {top_name}")
    top = layout.cell(top_name)
    dbu = layout.dbu
    size = round(size_um / dbu)
    step = size // 2

    source, chip = chip_outline(layout, top)
    chip_box = chip.bbox()
    if chip.count() != 1 or chip.area() != chip_box.area():
        fail(f"the chip area from {source} is not one rectangle, which the window figures assume")
    windows = deck_windows(chip_box, size, step)

    keepout = None
    if keepouts_um:
        keepout = kdb.Region()
        for box in keepouts_um:
            keepout.insert(kdb.DBox(*box).to_itype(dbu))
        keepout.merge()

    # Every window is a 2 x 2 block of cells on one of up to four grids, the
    # deck's base grid and the grids of its top, right and corner backups.
    # The base grid is stretched over the whole layout for the global figures.
    extent = top.bbox() + chip_box
    grids = {}
    for window in windows:
        phase = ((window.left - chip_box.left) % step, (window.bottom - chip_box.bottom) % step)
        grids.setdefault(phase, kdb.Box())
        grids[phase] += window
    base = (0, 0)
    field = grids.get(base, kdb.Box(chip_box.left, chip_box.bottom, chip_box.left + step, chip_box.bottom + step))
    below = max(0, -(-(field.left - extent.left) // step)), max(0, -(-(field.bottom - extent.bottom) // step))
    above = max(0, -(-(extent.right - field.right) // step)), max(0, -(-(extent.top - field.top) // step))
    grids[base] = kdb.Box(field.left - below[0] * step, field.bottom - below[1] * step,
                          field.right + above[0] * step, field.top + above[1] * step)

    cells = {layer: {} for layer in LAYERS}
    inside_area = {layer: 0 for layer in LAYERS}
    total_area = {}
    for phase, grid in grids.items():
        totals, inside = cell_areas(layout, top, grid, step, threads, keepout if phase == base else None)
        for layer in LAYERS:
            cells[layer].update({key: (phase, value) for key, value in totals[layer].areas.items()})
            if phase == base:
                expected = (grid.width() // step) * (grid.height() // step)
                if len(totals[layer].areas) != expected:
                    fail(f"the tiling gave {len(totals[layer].areas)} cells of {layer}, not {expected}")
                total_area[layer] = sum(totals[layer].areas.values())
                if keepout is not None:
                    inside_area[layer] = sum(inside[layer].areas.values())

    chip_area = chip.area()
    clear_area = (chip - keepout).area() if keepout is not None else chip_area
    if clear_area <= 0:
        fail("the keep-out covers the whole chip")
    window_area = size * size

    def um(box):
        return [round(value * dbu, 3) for value in (box.left, box.bottom, box.right, box.top)]

    figures = {"layers": {}, "windows": [], "chip": {"source": source, "box_um": um(chip_box),
               "area_um2": chip_area * dbu * dbu, "clear_area_um2": clear_area * dbu * dbu}}
    for layer in LAYERS:
        figures["layers"][layer] = {
            "area_um2": total_area[layer] * dbu * dbu,
            "global_pct": 100.0 * total_area[layer] / chip_area,
            "clear_pct": 100.0 * (total_area[layer] - inside_area[layer]) / clear_area,
        }
    for window in windows:
        phase = ((window.left - chip_box.left) % step, (window.bottom - chip_box.bottom) % step)
        entry = {"box_um": um(window), "keepout": keepout is not None and not (keepout & kdb.Region(window)).is_empty()}
        for layer in LAYERS:
            area = 0
            for x in (window.left, window.left + step):
                for y in (window.bottom, window.bottom + step):
                    cell = cells[layer].get((x, y))
                    if cell is None or cell[0] != phase:
                        fail(f"no cell of {layer} at ({x * dbu:.3f}, {y * dbu:.3f}) for a window")
                    area += cell[1]
            entry[layer] = 100.0 * area / window_area
        figures["windows"].append(entry)
    figures["seconds"] = time.monotonic() - start
    figures["window_um"] = size * dbu
    figures["step_um"] = step * dbu
    return figures


# ============================================================================
# Judgement
# ============================================================================

def overlaps(box, keepouts):
    return any(min(box[2], area[2]) > max(box[0], area[0]) and min(box[3], area[3]) > max(box[1], area[1])
               for area in keepouts)


def layer_limits(layer, limits):
    """Global and window limits of a layer in percent, None where no rule."""
    return [(rule[0], limits[rule[0]]) if rule else None for rule in RULES[layer]]


def judge(markers, log_densities, log_area, log_source, figures, limits, keepouts):
    """Failing markers, failing global rules over the chip less the
    keep-out, and disagreements between the deck and the own figures."""
    failing, failures, problems = [], [], []

    # Own figures against the deck's
    chip_area = figures["chip"]["area_um2"]
    if log_source != figures["chip"]["source"]:
        problems.append(f"the chip area is taken from {figures['chip']['source']}, the deck's from {log_source}")
    if abs(log_area - chip_area) > 1e-6 * chip_area + 0.01:
        problems.append(f"own chip area {chip_area:.3f} um2 differs from the deck's {log_area:.3f} um2")
    for layer, entry in figures["layers"].items():
        if abs(entry["global_pct"] - log_densities[layer]) > TOLERANCE_PCT:
            problems.append(f"own global {layer} of {entry['global_pct']:.3f}% differs from the deck's "
                            f"{log_densities[layer]:.2f}%")
    windows = {tuple(window["box_um"]): window for window in figures["windows"]}
    for marker in markers:
        if marker["kind"] == "global":
            own = figures["layers"][marker["layer"]]["global_pct"]
        elif marker["kind"] == "window":
            window = next((window for box, window in windows.items()
                           if all(abs(a - b) < 0.002 for a, b in zip(box, marker["box"]))), None)
            if window is None:
                problems.append(f"{marker['rule']} marker at {box_text(marker['box'])} is no window of the "
                                f"deck's grid as this check builds it")
                continue
            own = window[marker["layer"]]
            marker["keepout"] = window["keepout"]
        else:
            continue
        if abs(limits[marker["rule"]] - marker["limit"]) > 1e-3:
            problems.append(f"{marker['rule']} marker has the limit {marker['limit']:.3f}%, the rule values "
                            f"{limits[marker['rule']]:.3f}%")
        if abs(own - marker["ratio"]) > TOLERANCE_PCT:
            problems.append(f"{marker['rule']} marker at {box_text(marker['box'])} gives {marker['ratio']:.3f}%, "
                            f"own figure {own:.3f}%")

    # Markers
    for marker in markers:
        text = f"{marker['rule']:9s} {box_text(marker['box'])}"
        if "ratio" in marker:
            text += f" {marker['ratio']:.3f}% against {marker['mode']} {marker['limit']:.2f}%"
        if keepouts and marker["kind"] == "global":
            marker["verdict"] = "not used, judged on the chip less the keep-out"
        elif keepouts and overlaps(marker["box"], keepouts):
            marker["verdict"] = "not judged, overlaps the keep-out"
        else:
            marker["verdict"] = "FAIL"
            failing.append(text)

    # Global rules on the chip less the keep-out
    if keepouts:
        for layer, entry in figures["layers"].items():
            low, high = layer_limits(layer, limits)[:2]
            if low and entry["clear_pct"] < low[1]:
                failures.append(f"{low[0]:9s} {layer} {entry['clear_pct']:.3f}% of the chip less the keep-out, "
                                f"under {low[1]:.2f}%")
            if high and entry["clear_pct"] > high[1]:
                failures.append(f"{high[0]:9s} {layer} {entry['clear_pct']:.3f}% of the chip less the keep-out, "
                                f"over {high[1]:.2f}%")

    # Own windows beyond a limit where the deck wrote nothing
    flagged = {(marker["rule"], tuple(round(value, 3) for value in marker["box"]))
               for marker in markers if marker["kind"] == "window"}
    for window in figures["windows"]:
        box = tuple(window["box_um"])
        for layer in LAYERS:
            low, high = layer_limits(layer, limits)[2:]
            missed = [rule for rule, beyond in ((low, low and window[layer] < low[1] - TOLERANCE_PCT),
                                                (high, high and window[layer] > high[1] + TOLERANCE_PCT))
                      if beyond and (rule[0], box) not in flagged]
            for rule in missed:
                problems.append(f"own {layer} of {window[layer]:.3f}% in {box_text(box)} is beyond {rule[0]} "
                                f"but the deck wrote no marker")
    return failing, failures, problems


# ============================================================================
# Report
# ============================================================================

def box_text(box):
    return f"({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f})"


def limit_text(low, high):
    if low and high:
        return f"{low[1]:.2f} - {high[1]:.2f}"
    if low:
        return f"min {low[1]:.2f}"
    if high:
        return f"max {high[1]:.2f}"
    return "none"


def extremes(figures):
    """Lowest and highest window of every layer, clear of any keep-out."""
    clear = [window for window in figures["windows"] if not window["keepout"]]
    found = {}
    for layer in LAYERS:
        if clear:
            lowest = min(clear, key=lambda window: window[layer])
            highest = max(clear, key=lambda window: window[layer])
            found[layer] = {"lowest_pct": lowest[layer], "lowest_box_um": lowest["box_um"],
                            "highest_pct": highest[layer], "highest_box_um": highest["box_um"]}
        else:
            found[layer] = None
    return found


def write_text(result, path):
    figures = result["figures"]
    keepouts = result["keepouts_um"]
    chip = figures["chip"]
    lines = [
        f"Density of {result['top']} in {result['gds']}",
        "",
        f"  deck        {result['deck']}, {result['deck_seconds']:.0f} s on {result['threads']} threads",
        f"  chip        {chip['source']}, {box_text(chip['box_um'])} um, {chip['area_um2']:.3f} um2",
        f"  windows     {len(figures['windows'])} of {figures['window_um']:.0f} x {figures['window_um']:.0f} um, "
        f"step {figures['step_um']:.0f} um, own figures in {figures['seconds']:.0f} s",
    ]
    for box in keepouts:
        lines.append(f"  keep-out    {box_text(box)} um")
    if keepouts:
        lines.append(f"  clear chip  {chip['clear_area_um2']:.3f} um2 outside the keep-out")
    lines.append("")

    clear = " clear %" if keepouts else ""
    lines.append("Layers, density in percent" + (" (windows clear of the keep-out)" if keepouts else ""))
    lines.append(f"  {'layer':10s} {'chip %':>7s}{clear} {'global rule':>13s} {'window rule':>13s}"
                 f" {'lowest':>7s}  {'window (um)':42s} {'highest':>7s}  window (um)")
    for layer, entry in figures["layers"].items():
        low, high, window_low, window_high = layer_limits(layer, result["limits"])
        worst = result["extremes"][layer]
        text = f"  {layer:10s} {entry['global_pct']:7.3f}"
        if keepouts:
            text += f" {entry['clear_pct']:7.3f}"
        text += f" {limit_text(low, high):>13s} {limit_text(window_low, window_high):>13s}"
        if worst:
            text += (f" {worst['lowest_pct']:7.3f}  {box_text(worst['lowest_box_um']):42s}"
                     f" {worst['highest_pct']:7.3f}  {box_text(worst['highest_box_um'])}")
        else:
            text += "  no window"
        lines.append(text)
    lines.append("")

    lines.append("Deck markers")
    if not result["markers"]:
        lines.append("  none")
    for marker in result["markers"]:
        figure = f"{marker['ratio']:7.3f}% ({marker['mode']} {marker['limit']:.2f}%)" if "ratio" in marker else ""
        lines.append(f"  {marker['rule']:9s} {box_text(marker['box']):44s} {figure:24s} {marker['verdict']}")
    lines.append("")

    if keepouts:
        inside = [window for window in figures["windows"] if window["keepout"]]
        lines.append("Windows overlapping the keep-out, density in percent")
        lines.append(f"  {'window (um)':44s}" + "".join(f" {layer:>9s}" for layer in LAYERS))
        for window in inside:
            lines.append(f"  {box_text(window['box_um']):44s}" + "".join(f" {window[layer]:9.3f}" for layer in LAYERS))
        if not inside:
            lines.append("  none")
        lines.append("")

    lines.append("Result")
    failing = sum(marker["verdict"] == "FAIL" for marker in result["markers"])
    lines.append(f"  {len(result['markers'])} markers, {failing} failing")
    for text in result["failures"]:
        lines.append(f"  FAIL {text}")
    for text in result["problems"]:
        lines.append(f"  disagreement: {text}")
    lines.append(f"  {result['verdict']}")
    path.write_text("\n".join(lines) + "\n")


def parse_keepout(text):
    try:
        values = [float(value) for value in text.split(",")]
    except ValueError:
        values = []
    if len(values) != 4 or values[0] == values[2] or values[1] == values[3]:
        raise argparse.ArgumentTypeError(f"'{text}' is not x1,y1,x2,y2 in um")
    return [min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--keepout", type=parse_keepout, action="append", default=[])
    args = parser.parse_args()

    # klayout takes relative report paths from the layout's folder
    out_dir = pathlib.Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in ("density.txt", "density.json"):
        (out_dir / name).unlink(missing_ok=True)
    gds = pathlib.Path(args.gds).resolve()

    try:
        kit = os.environ.get("PDK_ROOT")
        if not kit:
            fail("PDK_ROOT is not set")
        kit = pathlib.Path(kit)
        if not gds.is_file():
            fail(f"no GDS at {gds}")
        limits, size_um = read_rules(kit)

        report, log, deck_seconds = run_deck(kit, gds, args.top, out_dir, args.threads, args.timeout)
        markers = read_report(report)
        order = list(rule_kinds())
        markers.sort(key=lambda marker: (order.index(marker["rule"]) if marker["rule"] in order else len(order),
                                         marker["rule"], marker["box"][1], marker["box"][0]))
        log_densities, log_area, log_source = read_log(log)
        figures = own_figures(gds, args.top, size_um, args.keepout, args.threads)
        failing, failures, problems = judge(markers, log_densities, log_area, log_source, figures,
                                            limits, args.keepout)
    except Failure as error:
        (out_dir / "density.json").write_text(json.dumps(
            {"gds": args.gds, "top": args.top, "verdict": "FAIL", "reason": str(error)}, indent=1) + "\n")
        print(f"FAIL density of {args.top}: {error}")
        sys.exit(1)

    count = len(failing) + len(failures) + len(problems)
    if count:
        parts = [f"{len(failing)} failing markers"]
        if args.keepout:
            parts.append(f"{len(failures)} global rules failing outside the keep-out")
        if problems:
            parts.append(f"{len(problems)} disagreements with the deck")
        verdict = f"FAIL density of {args.top}: " + ", ".join(parts)
    else:
        verdict = (f"PASS density of {args.top}: {len(markers)} markers, none judged failing"
                   if markers else f"PASS density of {args.top}: the deck wrote no marker")
    result = {
        "gds": args.gds, "top": args.top, "deck": str(kit / DECK_DIR / DECK), "threads": args.threads,
        "deck_seconds": deck_seconds, "keepouts_um": args.keepout,
        "limits": limits,
        "figures": figures, "extremes": extremes(figures), "markers": markers,
        "failing_markers": failing, "failures": failures, "problems": problems, "verdict": verdict,
    }
    write_text(result, out_dir / "density.txt")
    (out_dir / "density.json").write_text(json.dumps(result, indent=1) + "\n")

    rules = {}
    for marker in markers:
        rules[marker["rule"]] = rules.get(marker["rule"], 0) + 1
    print(f"check_density: {args.top}, deck {deck_seconds:.0f} s, own figures {figures['seconds']:.0f} s, "
          f"{len(figures['windows'])} windows")
    print("  markers: " + (", ".join(f"{rule} {number}" for rule, number in rules.items()) or "none"))
    for layer, entry in figures["layers"].items():
        worst = result["extremes"][layer]
        text = f"  {layer:10s} chip {entry['global_pct']:7.3f}%"
        if args.keepout:
            text += f", clear {entry['clear_pct']:7.3f}%"
        if worst:
            text += f", windows {worst['lowest_pct']:7.3f}% to {worst['highest_pct']:7.3f}%"
        print(text)
    for text in failing + failures:
        print(f"  FAIL {text}")
    for text in problems:
        print(f"  disagreement: {text}")
    print(f"  table: {out_dir / 'density.txt'}")
    print(verdict)
    sys.exit(1 if count else 0)


if __name__ == "__main__":
    main()
