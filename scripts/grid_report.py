#!/usr/bin/env python3
# ============================================================================
# grid_report.py : supply drop and grid current at 1.25 times peak
# ============================================================================
"""Static drop and grid current density of both levels at 1.25 times the
peak workload's power, from the IR solutions of the two sign-off runs.

    grid_report.py --out build/checks/grid_report
    grid_report.py --top-run build/signoff/top_signoff_8 --pfb-run build/signoff/bfn_pfb --out DIR

The solver holds every load as a fixed current (power over the supply) in a
linear resistive grid with ideal sources, so every drop and every segment
current of the peak solution is multiplied by the factor. A missing or
unreadable input stops the report with FAIL, and so does a figure over its
bar.
"""

import argparse
import collections
import csv
import json
import os
import pathlib
import re
import sys
import tempfile

import check_grid_em_signoff as grid
from check_grid_em import read_lef_limits

# ============================================================================
# Limits
# ============================================================================

FACTOR = 1.25            # over the peak workload's power
DERATE = 0.70            # bar, as a share of the LEF's DC limit
DROP_BUDGET_PCT = 2.0    # both levels together, at FACTOR times peak
NETS = ("VDD", "VSS")
WORST = 3                # segments listed per layer

RESULTS = {
    "top": "build/top/results/ihp-sg13g2/bfn_top/base/6_final.odb",
    "pfb": "build/pfb/results/ihp-sg13g2/bfn_pfb/base/6_final.odb",
}
CONFIGS = {"top": "signoff/bfn_top.toml", "pfb": "signoff/bfn_pfb.toml"}
RUNS = {"top": "build/signoff/bfn_top", "pfb": "build/signoff/bfn_pfb"}
DESIGNS = {"top": "bfn_top", "pfb": "bfn_pfb"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# ============================================================================
# Static drop
# ============================================================================

ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
LOG_FIELDS = {
    "supply": re.compile(r"^Supply voltage\s*:\s*(\S+) V$"),
    "power": re.compile(r"^Total power\s*:\s*(\S+) W$"),
    "worst": re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V$"),
}


def read_json(path):
    try:
        return json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read ({error})")


def run_figures(report, path):
    try:
        figures = report["figures"]
        return {name: float(figures[name]) for name in ("power_mw", "die_width_um", "die_height_um")}
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{path} lacks the figure {error}")


def drop_item(report, net, path):
    """Sign-off's own worst drop of the net: percent, bar, mV, instance, place."""
    try:
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
        item = items[f"drop/{net}"]
    except (KeyError, TypeError):
        fail(f"{path} has no ir item drop/{net}")
    match = ITEM.match(item.get("text", ""))
    if not match:
        fail(f"{path}: drop/{net} reads '{item.get('text')}', which is not a drop")
    percent, bar, millivolts, where, x, y = match.groups()
    return {"status": item.get("status"), "percent": float(percent), "bar_percent": float(bar),
            "mv": float(millivolts), "instance": where, "x": float(x), "y": float(y)}


def read_solver_log(path):
    values = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read ({error})")
    for line in lines:
        for name, pattern in LOG_FIELDS.items():
            match = pattern.match(line.strip())
            if match:
                values[name] = float(match.group(1))
    missing = sorted(set(LOG_FIELDS) - set(values))
    if missing:
        fail(f"{path} gives no {', '.join(missing)}")
    return values


def worst_voltage(path, net, supply):
    """Largest drop over every pin in the solver's voltage file, in V."""
    expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    worst = (-1.0, "")
    count = 0
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = [name.strip() for name in next(reader, [])]
            if header != expected:
                fail(f"{path} has columns {header}, expected {expected}")
            for number, fields in enumerate(reader, start=2):
                try:
                    volts = float(fields[5])
                except (IndexError, ValueError):
                    fail(f"{path} line {number} is not a pin voltage: {','.join(fields)}")
                drop = supply - volts if net == "VDD" else volts
                if drop > worst[0]:
                    worst = (drop, f"{fields[0]}/{fields[1]} ({float(fields[3]):.2f}, {float(fields[4]):.2f})")
                count += 1
    except OSError as error:
        fail(f"{path} cannot be read ({error})")
    if not count:
        fail(f"{path} holds no pin voltage")
    return worst[0], worst[1], count


def level_drop(run, net, report, report_path):
    """Worst drop of the net, with the ground rail's bounce counted as a drop
    and both taken as a share of the corner's supply."""
    item = drop_item(report, net, report_path)
    log = read_solver_log(run / "ir" / f"{net}.log")
    supply = read_solver_log(run / "ir" / "VDD.log")["supply"]
    if supply <= 0 or log["supply"] != (supply if net == "VDD" else 0.0):
        fail(f"{run}: the solver held {net} at {log['supply']} V with VDD at {supply} V")
    drop, where, pins = worst_voltage(run / "ir" / f"{net}.voltage.csv", net, log["supply"])

    # The three readings of one solution must agree
    millivolts = drop * 1e3
    if abs(millivolts - item["mv"]) > max(0.002, 0.002 * item["mv"]):
        fail(f"{run}: {net} drops {millivolts:.4f} mV in its voltage file and {item['mv']} mV in report.json")
    if abs(drop - log["worst"]) > 0.006 * log["worst"]:
        fail(f"{run}: {net} drops {millivolts:.4f} mV in its voltage file and {log['worst'] * 1e3:.3g} mV in its log")
    percent = 100.0 * drop / supply
    return {"net": net, "supply_v": supply, "solved_power_w": log["power"], "pins": pins,
            "peak_mv": millivolts, "peak_percent": percent,
            "scaled_mv": millivolts * FACTOR, "scaled_percent": percent * FACTOR,
            "bar_percent_at_peak": item["bar_percent"], "signoff_status": item["status"],
            "where": where}


# ============================================================================
# Grid current
# ============================================================================

def tap_name(x, y, width, height):
    """S1 to S3 and N1 by quarters of the width, W1 and W2 by thirds of the height."""
    if x < 0.05 * width:
        return f"W{round(3 * y / height)}"
    edge = "S" if y < height / 2 else "N"
    return f"{edge}{round(4 * x / width)}"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def first_junctions(layout, net, layer, rect):
    """TopVia2 arrays of the net under the landing square, or else the
    nearest one on each side of it along the landing's wire."""
    arrays = [index for index, (via_net, cut_layer, _, _, via_rect) in enumerate(layout.via_list)
              if via_net == net and cut_layer == "TopVia2"]
    under = [index for index in arrays if overlaps(layout.via_list[index][4], rect)]
    if under or layer != "TopMetal2":
        return under
    middle = ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
    wires = [shape for shape, kind in layout.grid.at((net, layer), *middle) if kind != "via pad"]
    if not wires:
        fail(f"the {net} landing at {middle} lies on no {layer} wire")
    wire = wires[0]
    axis = 0 if wire[2] - wire[0] >= wire[3] - wire[1] else 1
    sides = {}
    for index in arrays:
        via_rect = layout.via_list[index][4]
        if not overlaps(via_rect, wire):
            continue
        offset = (via_rect[axis] + via_rect[axis + 2]) / 2 - middle[axis]
        side = offset > 0
        if side not in sides or abs(offset) < sides[side][0]:
            sides[side] = (abs(offset), index)
    return [index for _, index in sides.values()]


def net_currents(layout, net, rows, boxes, limits, metals, cut_between):
    """Worst segments by layer, via arrays, pin segments and source currents
    of one net, mapped onto the layout as the current-density check maps them."""
    wires = collections.defaultdict(dict)
    via_segments, via_currents = [], []
    pins = {}
    unmapped = 0
    tap_current = [0.0] * len(boxes)
    tap_segments = [0] * len(boxes)

    source_shapes = grid.Shapes()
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
            ranked = grid.via_candidates(layout, net, lower, upper, *points) if (lower, upper) in cut_between else []
            if not ranked:
                unmapped += 1
                continue
            via_segments.append(ranked)
            via_currents.append(current)
            continue

        segment = (x0, y0, x1, y1)
        shapes = layout.grid.near((net, layer0), *segment)
        found = grid.cover(shapes, x0, y0, x1, y1)
        if found:
            width, kind, rect = found
            share = current * 1e3 / (limits[layer0] * layout.um(width))
            if share >= wires[layer0].get(rect, (-1.0,))[0]:
                wires[layer0][rect] = (share, current, f"{kind} {layout.um(width):.2f} um", segment)
            continue
        pin_pieces = layout.pins.near((net, layer0), *segment)
        found = grid.cover(shapes + pin_pieces, x0, y0, x1, y1)
        if found:
            kind = "macro pin" if any(kind == "macro pin" and grid.clip(piece, *segment)
                                      for piece, kind in pin_pieces) else "cell pin"
            share = current * 1e3 / (limits[layer0] * layout.um(found[0]))
            if share > pins.get(kind, (-1.0,))[0]:
                pins[kind] = (share, current, f"{layer0} {layout.um(found[0]):.2f} um", segment)
            continue
        unmapped += 1

    if unmapped:
        fail(f"{net}: {unmapped} segments of the solution lie on no shape of the layout")

    layers = collections.defaultdict(list)
    for layer, shapes in wires.items():
        for rect, (share, current, what, segment) in shapes.items():
            layers[layer].append((share, current, what, segment))
    via_current = collections.defaultdict(float)
    for segment, number in grid.assign_vias(via_segments).items():
        via_current[number] += via_currents[segment]
    for number, current in via_current.items():
        _, cut_layer, cuts, name, rect = layout.via_list[number]
        share = current * 1e3 / (limits[cut_layer] * cuts)
        layers[cut_layer].append((share, current, f"{cuts} cuts", rect))

    for number in range(len(boxes)):
        if not tap_segments[number]:
            fail(f"{net}: the source shape {number + 1} meets no segment of the solution")
    return layers, pins, tap_current, via_current


def level_currents(level, run, odb, config, lef, report, scratch):
    layers, limits, kinds = read_lef_limits(lef)
    metals = [layer for layer in layers if kinds[layer] == "ROUTING"]
    cut_between = {}
    for index in range(1, len(layers) - 1):
        below, layer, above = layers[index - 1:index + 2]
        if kinds[layer] == "CUT" and kinds[below] == "ROUTING" == kinds[above]:
            cut_between[(below, above)] = layer
    for layer in metals + list(cut_between.values()):
        if layer not in limits:
            fail(f"{lef} gives {layer} no DCCURRENTDENSITY")

    sources = grid.read_config(config)
    milliwatts, _, _ = grid.read_report(run / "report.json", odb)
    layout = grid.read_layout(odb, scratch)
    if sorted(layout.nets) != sorted(NETS):
        fail(f"{odb} has the supply nets {sorted(layout.nets)}, expected {list(NETS)}")
    figures = run_figures(report, run / "report.json")

    result = {"nets": {}, "limits": {layer: limits[layer] for layer in metals + list(cut_between.values())}}
    order = [layer for layer in layers if layer in result["limits"]]
    for net in NETS:
        rows = grid.read_currents(run / "ir" / f"{net}.current.csv", set(metals), layout.units)
        boxes, how = grid.source_boxes(layout, net, sources.get(net), metals)
        layer_rows, pins, tap_current, via_current = net_currents(
            layout, net, rows, boxes, limits, metals, cut_between)

        def place(rect):
            return (f"({layout.um(rect[0]):.2f}, {layout.um(rect[1]):.2f}) "
                    f"({layout.um(rect[2]):.2f}, {layout.um(rect[3]):.2f})")

        worst = {}
        for layer in order:
            ranked = sorted(layer_rows.get(layer, []), key=lambda item: item[0], reverse=True)
            worst[layer] = {"shapes": len(ranked), "segments": [
                {"peak_ma": current * 1e3, "scaled_ma": current * FACTOR * 1e3,
                 "limit_share": share * FACTOR, "shape": what, "where": place(where)}
                for share, current, what, where in ranked[:WORST]]}
        unjudged = {kind: {"peak_ma": current * 1e3, "limit_share": share * FACTOR, "shape": what}
                    for kind, (share, current, what, _) in pins.items()}

        taps = []
        for number, (layer, rect) in enumerate(boxes):
            middle = (layout.um(rect[0] + rect[2]) / 2, layout.um(rect[1] + rect[3]) / 2)
            width = layout.um(min(rect[2] - rect[0], rect[3] - rect[1]))
            junctions = first_junctions(layout, net, layer, rect)
            cuts = sum(layout.via_list[index][2] for index in junctions)
            cut_current = sum(via_current.get(index, 0.0) for index in junctions)
            current = tap_current[number]
            taps.append({
                "name": tap_name(*middle, figures["die_width_um"], figures["die_height_um"]) if level == "top"
                        else f"pin {number + 1}",
                "x": middle[0], "y": middle[1], "layer": layer, "width_um": width,
                "peak_ma": current * 1e3, "scaled_ma": current * FACTOR * 1e3,
                "width_share": current * FACTOR * 1e3 / (limits[layer] * width),
                "topvia2_cuts": cuts, "topvia2_peak_ma": cut_current * 1e3,
                "topvia2_share": (cut_current * FACTOR * 1e3 / (limits["TopVia2"] * cuts)) if cuts else None})
        total = sum(tap_current)
        expected = milliwatts * 1e-3 / read_solver_log(run / "ir" / "VDD.log")["supply"]
        result["nets"][net] = {"segments": len(rows), "sources": how, "layers": worst, "unjudged": unjudged,
                               "taps": taps, "total_peak_ma": total * 1e3, "expected_ma": expected * 1e3}
    return result


# ============================================================================
# Report
# ============================================================================

def write_text(levels, drops, runs, stream):
    def line(text=""):
        stream.write(text + "\n")

    line(f"grid_report: static drop and grid current at {FACTOR} times the peak workload's power")
    for level in ("top", "pfb"):
        line(f"  {DESIGNS[level]}: sign-off run {runs[level]}")
    line("  scaling: peak solution times the factor (fixed load currents in a linear resistive grid)")
    line()
    line("Static drop, worst pin, % of the supply")
    line(f"  {'rail':5s} {'level':8s} {'peak mV':>8s} {'peak %':>7s} {'x1.25 mV':>9s} {'x1.25 %':>8s} {'bar %':>6s}  where")
    failures = []
    for net in NETS:
        total = 0.0
        for level in ("top", "pfb"):
            drop = drops[level][net]
            bar = drop["bar_percent_at_peak"] * FACTOR
            total += drop["scaled_percent"]
            line(f"  {net:5s} {DESIGNS[level]:8s} {drop['peak_mv']:8.3f} {drop['peak_percent']:7.3f} "
                 f"{drop['scaled_mv']:9.3f} {drop['scaled_percent']:8.3f} {bar:6.2f}  {drop['where']}")
            if drop["scaled_percent"] > bar:
                failures.append(f"{net} drop in {DESIGNS[level]} {drop['scaled_percent']:.3f}% over {bar:.2f}%")
        line(f"  {net:5s} {'sum':8s} {'':8s} {total / FACTOR:7.3f} {'':9s} {total:8.3f} {DROP_BUDGET_PCT:6.2f}")
        if total > DROP_BUDGET_PCT:
            failures.append(f"{net} drop of both levels {total:.3f}% over {DROP_BUDGET_PCT}%")

    for level in ("top", "pfb"):
        result = levels[level]
        for net in NETS:
            data = result["nets"][net]
            line()
            line(f"Grid current, {DESIGNS[level]} {net}: {data['segments']} segments; mA at {FACTOR} times peak, "
                 f"share of the DC limit (bar {DERATE:.0%})")
            line(f"  {'layer':10s} {'shapes':>7s} {'mA':>9s} {'limit':>7s}  shape, place")
            for layer, entry in data["layers"].items():
                if not entry["segments"]:
                    line(f"  {layer:10s} {0:7d}  no grid shape carries current")
                    continue
                for rank, segment in enumerate(entry["segments"]):
                    label = f"{layer:10s} {entry['shapes']:7d}" if rank == 0 else " " * 18
                    line(f"  {label} {segment['scaled_ma']:9.3f} {segment['limit_share']:7.1%}  "
                         f"{segment['shape']}, {segment['where']}")
                top = entry["segments"][0]
                if top["limit_share"] >= DERATE:
                    failures.append(f"{DESIGNS[level]} {net} {layer} at {top['limit_share']:.1%} of the limit")
            for kind, pin in sorted(data["unjudged"].items()):
                line(f"  inside {kind}s, not judged: {pin['peak_ma'] * FACTOR:.3f} mA, "
                     f"{pin['limit_share']:.1%}, {pin['shape']}")
            if level == "pfb":
                pin = max(data["taps"], key=lambda tap: tap["scaled_ma"])
                line(f"  supply pins: worst {pin['scaled_ma']:.3f} mA on the {pin['width_um']:.2f} um {pin['layer']} "
                     f"pin at ({pin['x']:.2f}, {pin['y']:.2f}), {pin['width_share']:.1%} if it crossed the pin's width")
            apart = data["total_peak_ma"] / data["expected_ma"] - 1.0
            line(f"  sources {data['sources']} {data['taps'][0]['layer']}: {data['total_peak_ma']:.2f} mA at peak "
                 f"against {data['expected_ma']:.2f} mA of the run's power over the supply ({apart:+.2%})")
            if abs(apart) > grid.BALANCE:
                failures.append(f"{DESIGNS[level]} {net} sources carry {apart:+.1%} of the run's current")

    line()
    line(f"Tap landings of {DESIGNS['top']}: mA at peak and at {FACTOR} times; share of the DC limit if the whole")
    line("current crossed the landing's width; TopVia2 arrays under the landing, or else the nearest")
    line("on each side along its wire, with their current and share")
    line(f"  {'tap':4s} {'rail':5s} {'x':>9s} {'y':>9s} {'TM2 um':>7s} {'peak mA':>8s} {'x1.25 mA':>9s} "
         f"{'width':>6s} {'TV2 cuts':>8s} {'TV2 mA':>7s} {'TV2':>6s}")
    taps = []
    for net in NETS:
        taps += [(tap["name"], net, tap) for tap in levels["top"]["nets"][net]["taps"]]
    for name, net, tap in sorted(taps, key=lambda item: (item[0][0] != "S", item[0], item[1])):
        via_share = f"{tap['topvia2_share']:6.1%}" if tap["topvia2_share"] is not None else f"{'none':>6s}"
        line(f"  {name:4s} {net:5s} {tap['x']:9.2f} {tap['y']:9.2f} {tap['width_um']:7.1f} {tap['peak_ma']:8.2f} "
             f"{tap['scaled_ma']:9.2f} {tap['width_share']:6.1%} {tap['topvia2_cuts']:8d} "
             f"{tap['topvia2_peak_ma'] * FACTOR:7.2f} {via_share}")
        if tap["width_share"] >= DERATE:
            failures.append(f"tap {name} {net} at {tap['width_share']:.1%} of the TopMetal2 limit")
        if tap["topvia2_share"] is not None and tap["topvia2_share"] >= DERATE:
            failures.append(f"tap {name} {net} TopVia2 at {tap['topvia2_share']:.1%} of the limit")
    line()
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-run", default=RUNS["top"], help="sign-off run of bfn_top")
    parser.add_argument("--pfb-run", default=RUNS["pfb"], help="sign-off run of bfn_pfb")
    parser.add_argument("--top-odb", default=RESULTS["top"])
    parser.add_argument("--pfb-odb", default=RESULTS["pfb"])
    parser.add_argument("--top-config", default=CONFIGS["top"])
    parser.add_argument("--pfb-config", default=CONFIGS["pfb"])
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--out", required=True, help="folder for grid_report.txt and grid_report.json")
    args = parser.parse_args()

    runs = {"top": pathlib.Path(args.top_run), "pfb": pathlib.Path(args.pfb_run)}
    odbs = {"top": args.top_odb, "pfb": args.pfb_odb}
    configs = {"top": args.top_config, "pfb": args.pfb_config}
    out = pathlib.Path(args.out)
    try:
        for level, run in runs.items():
            needed = [run / "report.json", pathlib.Path(odbs[level]), pathlib.Path(args.lef)]
            for net in NETS:
                needed += [run / "ir" / f"{net}.{kind}" for kind in ("log", "voltage.csv", "current.csv")]
            for path in needed:
                if not path.is_file():
                    fail(f"{path} does not exist")

        drops, levels = {}, {}
        for level, run in runs.items():
            report = read_json(run / "report.json")
            if report.get("top") != DESIGNS[level]:
                fail(f"{run}/report.json is the run of {report.get('top')}, not {DESIGNS[level]}")
            drops[level] = {net: level_drop(run, net, report, run / "report.json") for net in NETS}
            with tempfile.TemporaryDirectory() as scratch:
                levels[level] = level_currents(level, run, odbs[level], configs[level], args.lef, report,
                                               pathlib.Path(scratch))
    except Failure as error:
        print(f"grid_report: FAIL, {error}")
        return 1
    except SystemExit as error:
        # The shared readers stop with their own message
        print(f"grid_report: FAIL, {str(error.code).split('FAIL, ', 1)[-1]}")
        return 1

    out.mkdir(parents=True, exist_ok=True)
    with open(out / "grid_report.txt", "w") as stream:
        failures = write_text(levels, drops, runs, stream)
        for failure in failures:
            stream.write(f"  over the bar: {failure}\n")
        verdict = "FAIL" if failures else "PASS"
        stream.write(f"grid_report: {verdict}\n")
    record = {"factor": FACTOR, "derate": DERATE, "drop_budget_percent": DROP_BUDGET_PCT,
              "runs": {level: str(run) for level, run in runs.items()},
              "drops": drops, "currents": levels, "failures": failures, "verdict": verdict}
    (out / "grid_report.json").write_text(json.dumps(record, indent=1) + "\n")
    sys.stdout.write((out / "grid_report.txt").read_text())
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
