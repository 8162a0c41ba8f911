#!/usr/bin/env python3
# ============================================================================
# draw_floorplan.py : floorplan picture of the routed bfn_top
# ============================================================================
"""Draw the top's floorplan from its routed database: partitions, SRAMs,
top cell density, signal pins, keep-out, supply rings and tap landings.
Runs inside OpenROAD's Python, which needs matplotlib (Debian's
python3-matplotlib).

    openroad -python -exit scripts/draw_floorplan.py \\
        --odb build/top/results/ihp-sg13g2/bfn_top/base/6_final.odb \\
        --limits signoff/bfn_top.limits.toml --out runs/top_floorplan.png
"""

import argparse
import sys
import tomllib

import numpy
import odb

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.colors import LinearSegmentedColormap
from matplotlib.lines import Line2D
from matplotlib.patches import Patch, Rectangle

# ============================================================================
# Style
# ============================================================================

WIDTH_PX     = 1000
DPI          = 100
FONT_PT      = 9
BIN_UM       = 20.0       # density grid
PIN_TICK_UM  = 55.0       # drawn length of a pin, outward from the edge
WEST_UM      = 560.0      # room outside the die for pin and tap labels
EAST_UM      = 620.0
SOUTH_UM     = 230.0
NORTH_UM     = 110.0
TITLE_PX     = 30
LEGEND_PX    = 105

PARTITION_COLOUR = "#c9d7ea"
SRAM_COLOUR      = "#f2c46d"
KEEPOUT_COLOUR   = "#b0b0b0"
GRID_COLOUR      = "#9a9a9a"
VDD_COLOUR       = "#d62728"
VSS_COLOUR       = "#1f4fbf"
PIN_COLOURS = {
    "column": "#2ca02c",
    "clock":  "#000000",
    "beam":   "#9467bd",
    "test":   "#ff7f0e",
}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ============================================================================
# Database
# ============================================================================

def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def pin_group(name):
    if name.startswith("col_"):
        return "column"
    if name in ("clk", "rst_n", "fclk", "frst_n"):
        return "clock"
    if name.startswith("beam_"):
        return "beam"
    return "test"


def read_layout(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    layout = {
        "name": block.getName(),
        "die": box_um(block.getDieArea(), dbu),
        "partitions": [],
        "srams": [],
        "cells": [],
        "pins": [],
        "keepout": None,
        "grid": [],
    }

    for inst in block.getInsts():
        master = inst.getMaster()
        box = box_um(inst.getBBox(), dbu)
        if master.getType() == "BLOCK":
            entry = (inst.getName(), master.getName(), inst.getOrient(), box)
            if master.getName().startswith("RM_IHPSG13_"):
                layout["srams"].append(entry)
            else:
                layout["partitions"].append(entry)
        elif not master.isFiller() and "decap" not in master.getName():
            layout["cells"].append(box)

    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                layout["pins"].append((term.getName(), box_um(shape, dbu)))

    for blockage in block.getBlockages():
        layout["keepout"] = box_um(blockage.getBBox(), dbu)

    # Rings and TopMetal2 straps only, the lower grid would hide the cells
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                kind = shape.getWireShapeType()
                if layer == "TopMetal2" or (layer == "TopMetal1" and kind == "RING"):
                    layout["grid"].append((net_name, layer, kind, box_um(shape, dbu)))
    return layout


def read_taps(path, die):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    width, height = die[2], die[3]
    taps = []
    for net in ("VDD", "VSS"):
        for layer, x, y in sources[net]:
            if y < 0.1 * height:
                edge = "S"
            elif y > 0.9 * height:
                edge = "N"
            elif x < 0.1 * width:
                edge = "W"
            else:
                edge = "E"
            taps.append({"net": net, "layer": layer, "x": x, "y": y, "edge": edge})

    # Number the landings along each edge, VDD and VSS of one tap together
    for edge in "SNWE":
        for net in ("VDD", "VSS"):
            along = [tap for tap in taps if tap["edge"] == edge and tap["net"] == net]
            along.sort(key=lambda tap: tap["x"] if edge in "SN" else tap["y"])
            for index, tap in enumerate(along, start=1):
                tap["name"] = f"{edge}{index}"
    return taps


# ============================================================================
# Drawing
# ============================================================================

def rectangle(axes, box, **style):
    x0, y0, x1, y1 = box
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, **style))


def draw_grid(axes, grid, ring_alpha=0.35):
    for net, layer, kind, box in grid:
        alpha = ring_alpha if kind == "RING" else 0.10
        rectangle(axes, box, facecolor=GRID_COLOUR, edgecolor="none", alpha=alpha, zorder=2)


def draw_taps(axes, taps, size):
    for tap in taps:
        colour = VDD_COLOUR if tap["net"] == "VDD" else VSS_COLOUR
        marker = "o" if tap["net"] == "VDD" else "s"
        axes.plot(tap["x"], tap["y"], marker=marker, markersize=size, markerfacecolor=colour,
                  markeredgecolor="white", markeredgewidth=0.6, linestyle="none", zorder=9)


def density_map(cells, die):
    columns = int(numpy.ceil(die[2] / BIN_UM))
    rows = int(numpy.ceil(die[3] / BIN_UM))
    area = numpy.zeros((rows, columns))
    for x0, y0, x1, y1 in cells:
        column = min(int((x0 + x1) / 2 / BIN_UM), columns - 1)
        row = min(int((y0 + y1) / 2 / BIN_UM), rows - 1)
        area[row, column] += (x1 - x0) * (y1 - y0)
    density = area / (BIN_UM * BIN_UM)
    return numpy.ma.masked_where(density <= 0.0, numpy.minimum(density, 1.0))


def draw(layout, taps, out):
    plt.rcParams.update({"font.size": FONT_PT, "font.family": "DejaVu Sans"})
    die = layout["die"]
    width, height = die[2], die[3]

    # Figure height follows the die at the width of the picture
    scale = WIDTH_PX / (width + WEST_UM + EAST_UM)
    plan_px = scale * (height + SOUTH_UM + NORTH_UM)
    height_px = TITLE_PX + plan_px + LEGEND_PX
    figure = plt.figure(figsize=(WIDTH_PX / DPI, height_px / DPI), dpi=DPI)
    axes = figure.add_axes([0.0, LEGEND_PX / height_px, 1.0, plan_px / height_px])
    axes.set_aspect("equal")
    axes.set_xlim(-WEST_UM, width + EAST_UM)
    axes.set_ylim(-SOUTH_UM, height + NORTH_UM)
    axes.axis("off")

    # Die and keep-out
    rectangle(axes, die, facecolor="white", edgecolor="black", linewidth=1.0, zorder=0)
    if layout["keepout"]:
        rectangle(axes, layout["keepout"], facecolor=KEEPOUT_COLOUR, edgecolor="#555555",
                  hatch="//", linewidth=0.8, zorder=1)
        x0, y0, x1, y1 = layout["keepout"]
        axes.text((x0 + x1) / 2, (y0 + y1) / 2,
                  "keep-out\nprocess monitor\nno cell, wire or strap\nthrough TopMetal2",
                  ha="center", va="center", fontsize=FONT_PT + 1, zorder=6,
                  bbox=dict(facecolor="white", edgecolor="none", alpha=0.85, pad=2))

    # Supply rings and TopMetal2 straps, faint
    draw_grid(axes, layout["grid"])

    # Top cells
    shading = LinearSegmentedColormap.from_list("cells", ["#d8f0d0", "#1b6e20"])
    density = density_map(layout["cells"], die)
    axes.imshow(density, origin="lower", extent=(0, width, 0, height), cmap=shading,
                vmin=0.0, vmax=0.8, interpolation="nearest", zorder=3)

    # Partitions
    for name, master, orient, box in layout["partitions"]:
        rectangle(axes, box, facecolor=PARTITION_COLOUR, edgecolor="#2b4a7a",
                  linewidth=1.2, zorder=4)
        x0, y0, x1, y1 = box
        axes.text((x0 + x1) / 2, (y0 + y1) / 2, f"{name}\n{master} ({orient})",
                  ha="center", va="center", fontsize=FONT_PT + 2, color="#1c3357", zorder=6)

    # SRAMs, named by their wrapper
    for name, master, orient, box in layout["srams"]:
        rectangle(axes, box, facecolor=SRAM_COLOUR, edgecolor="#8a5a00", linewidth=1.0, zorder=5)
        x0, y0, x1, y1 = box
        wrapper = name.split(".")[-2] if "." in name else name
        axes.text((x0 + x1) / 2, (y0 + y1) / 2, wrapper, ha="center", va="center",
                  fontsize=FONT_PT, zorder=6)

    # Spine and hub names over their cells
    partitions = [entry[3] for entry in layout["partitions"]]
    if partitions and layout["keepout"]:
        south_row_top = min(box[3] for box in partitions if box[1] < height / 2)
        north_row_bottom = max(box[1] for box in partitions if box[1] > height / 2)
        partitions_east = max(box[2] for box in partitions)
        axes.text(partitions_east / 2, (south_row_top + north_row_bottom) / 2,
                  "spine: column pipeline and bus registers",
                  ha="center", va="center", fontsize=FONT_PT + 1, zorder=6,
                  bbox=dict(facecolor="white", edgecolor="none", alpha=0.8, pad=1.5))
        hub_x = (layout["keepout"][0] + width) / 2
        axes.text(hub_x, layout["keepout"][1] - 330.0, "hub",
                  ha="center", va="center", fontsize=FONT_PT + 3, zorder=6,
                  bbox=dict(facecolor="white", edgecolor="none", alpha=0.8, pad=1.5))

    # Signal pins as ticks out of their edge
    spans = {}
    for name, (x0, y0, x1, y1) in layout["pins"]:
        group = pin_group(name)
        centre_y = (y0 + y1) / 2
        if x0 < width / 2:
            edge, start, end = "west", 0.0, -PIN_TICK_UM
        else:
            edge, start, end = "east", width, width + PIN_TICK_UM
        axes.plot([start, end], [centre_y, centre_y], color=PIN_COLOURS[group],
                  linewidth=0.6, solid_capstyle="butt", zorder=7)
        low, high, count = spans.get((edge, group), (centre_y, centre_y, 0))
        spans[(edge, group)] = (min(low, centre_y), max(high, centre_y), count + 1)

    pin_labels = {
        "column": "col_*\n{count} pins",
        "clock":  "{names}",
        "beam":   "beam_*\n{count} pins",
        "test":   "scan, TAP,\ntest_mode\n{count} pins",
    }
    for (edge, group), (low, high, count) in spans.items():
        if group == "clock":
            continue
        x = -PIN_TICK_UM - 25.0 if edge == "west" else width + PIN_TICK_UM + 25.0
        axes.text(x, (low + high) / 2, pin_labels[group].format(count=count),
                  ha="right" if edge == "west" else "left", va="center",
                  color=PIN_COLOURS[group], fontsize=FONT_PT, zorder=7)

    # Tap landings at their true positions
    draw_taps(axes, taps, 5.0)
    for tap in taps:
        if tap["net"] != "VDD":
            continue
        if tap["edge"] == "S":
            position, align = (tap["x"], -95.0), ("center", "top")
        elif tap["edge"] == "N":
            position, align = (tap["x"], height + 35.0), ("center", "bottom")
        elif tap["edge"] == "W":
            position, align = (-PIN_TICK_UM - 25.0, tap["y"]), ("right", "center")
        else:
            position, align = (width + PIN_TICK_UM + 25.0, tap["y"]), ("left", "center")
        axes.text(*position, tap["name"], ha=align[0], va=align[1], fontsize=FONT_PT + 1,
                  fontweight="bold", color="#7a1010", zorder=9)

    figure.text(0.5, 1.0 - 6.0 / height_px,
                f"{layout['name']} floorplan, {width:,.2f} x {height:,.2f} um, routed database",
                ha="center", va="top", fontsize=FONT_PT + 3)

    # Legend
    handles = [
        Patch(facecolor=PARTITION_COLOUR, edgecolor="#2b4a7a", label="partition bfn_pfb"),
        Patch(facecolor=SRAM_COLOUR, edgecolor="#8a5a00", label="top SRAM"),
        Patch(facecolor="#6fb86a", label=f"top cells, darker is denser ({BIN_UM:.0f} um bins)"),
        Patch(facecolor=KEEPOUT_COLOUR, edgecolor="#555555", hatch="//", label="keep-out"),
        Patch(facecolor=GRID_COLOUR, alpha=0.5, label="supply ring, TopMetal2 straps"),
        Line2D([], [], marker="o", linestyle="none", markerfacecolor=VDD_COLOUR,
               markeredgecolor="white", markersize=7, label="VDD tap landing (TopMetal2)"),
        Line2D([], [], marker="s", linestyle="none", markerfacecolor=VSS_COLOUR,
               markeredgecolor="white", markersize=7, label="VSS tap landing (TopMetal2)"),
        Line2D([], [], color=PIN_COLOURS["column"], label="column pins"),
        Line2D([], [], color=PIN_COLOURS["clock"], label="clk, rst_n, fclk, frst_n"),
        Line2D([], [], color=PIN_COLOURS["beam"], label="beam pins"),
        Line2D([], [], color=PIN_COLOURS["test"], label="scan, TAP and test pins"),
    ]
    figure.legend(handles=handles, loc="lower center", ncol=3, frameon=False,
                  bbox_to_anchor=(0.58, 0.0), fontsize=FONT_PT, handlelength=1.6,
                  columnspacing=1.4)

    # One tap enlarged, as the two landings are 25 um apart
    south = sorted((tap for tap in taps if tap["edge"] == "S"), key=lambda tap: tap["x"])
    if south:
        centre = south[len(south) // 2]
        inset = figure.add_axes([0.015, 0.01, 0.17, (LEGEND_PX - 22) / height_px])
        inset.set_xlim(centre["x"] - 120.0, centre["x"] + 120.0)
        inset.set_ylim(-5.0, 75.0)
        inset.set_aspect("equal")
        inset.set_xticks([])
        inset.set_yticks([])
        inset.add_patch(Rectangle((centre["x"] - 200.0, 0.0), 400.0, 200.0,
                                  facecolor="white", edgecolor="none", zorder=0))
        draw_grid(inset, layout["grid"], ring_alpha=0.45)
        pair = [tap for tap in taps if tap["name"] == centre["name"]]
        draw_taps(inset, pair, 7.0)
        for tap in pair:
            inset.text(centre["x"] - 112.0, tap["y"], f"{tap['net']} ring", ha="left",
                       va="center", fontsize=FONT_PT - 2, zorder=9)
        inset.axhline(0.0, color="black", linewidth=1.0)
        inset.set_title(f"tap {centre['name']} enlarged, die edge below", fontsize=FONT_PT - 1,
                        pad=3)
    figure.text(0.995, 0.004, "drawn by scripts/draw_floorplan.py", ha="right", va="bottom",
                fontsize=FONT_PT - 2, color="#666666")

    figure.savefig(out, dpi=DPI)
    plt.close(figure)


def main():
    args = parse_args()
    layout = read_layout(args.odb)
    if len(layout["partitions"]) != 4 or not layout["srams"] or layout["keepout"] is None:
        sys.exit(f"draw_floorplan.py: {args.odb} lacks the partitions, SRAMs or keep-out")
    taps = read_taps(args.limits, layout["die"])
    draw(layout, taps, args.out)
    print(f"draw_floorplan.py: {len(layout['partitions'])} partitions, "
          f"{len(layout['srams'])} SRAMs, {len(layout['cells'])} top cells, "
          f"{len(layout['pins'])} pins, {len(taps)} tap landings -> {args.out}")


if __name__ == "__main__":
    main()
