#!/usr/bin/env python3
# ============================================================================
# draw_reset_path.py : picture of the shift-mode rst_n path of the top
# ============================================================================

# Run in openroad -python. For each database given, the path is traced from
# the port rst_n through buffers to the reset bypass gate (the first cell
# that is no buffer), and from that gate's output through buffers to the
# rst_n pin of the partition named by --partition. The cells of each path
# are drawn in order over the die, the partitions and the hub, one colour a
# database, with the number of cells in the legend.
#
#   openroad -python -no_init -exit scripts/draw_reset_path.py -- \
#     --odb LABEL=FILE [--odb LABEL=FILE] --partition u_pfb2 --out PNG

import argparse
import sys

import odb
import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf_")


def is_gate(inst):
    """A logic cell with an output: no flop, diode, tie or block."""
    name = inst.getMaster().getName()
    if inst.getMaster().isBlock() or name.startswith(("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_antenna")):
        return False
    return output_net(inst) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0)


def trace(block, partition):
    """Cells from rst_n to the partition pin: [(name, master, x, y)]."""
    port = block.findBTerm("rst_n")
    if port is None:
        raise SystemExit("draw_reset_path: no port rst_n")
    box = port.getBBox()
    path = [("rst_n", "port", box.xMin() / 1000.0, box.yMin() / 1000.0)]
    net = port.getNet()
    # Port to the bypass gate: follow single buffers
    gate = None
    for _ in range(100):
        loads = [it.getInst() for it in net.getITerms() if it.isInputSignal()]
        buffers = [inst for inst in loads if is_buffer(inst)]
        others = [inst for inst in loads if not is_buffer(inst)]
        bypass = [inst for inst in others if is_gate(inst)]
        if bypass:
            gate = bypass[0]
            break
        if len(buffers) != 1:
            raise SystemExit(f"draw_reset_path: net {net.getName()} has {len(buffers)} buffer loads and no gate")
        inst = buffers[0]
        path.append((inst.getName(), inst.getMaster().getName(), *centre(inst)))
        net = output_net(inst)
    if gate is None:
        raise SystemExit("draw_reset_path: no bypass gate within 100 buffers of rst_n")
    # Through the gates of the bypass (cells that are not buffers) to the
    # net that the partitions' rst_n pins hang on, searched breadth first
    # over buffers and at most two gates
    target = block.findInst(partition)
    if target is None:
        raise SystemExit(f"draw_reset_path: no instance {partition}")
    start = [(gate, [gate])]
    seen = set()
    while start:
        inst, cells = start.pop(0)
        if inst.getName() in seen:
            continue
        seen.add(inst.getName())
        out = output_net(inst)
        if out is None:
            continue
        for iterm in out.getITerms():
            load = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if load.getName() == partition and iterm.getMTerm().getName() == "rst_n":
                for cell in cells:
                    path.append((cell.getName(), cell.getMaster().getName(), *centre(cell)))
                box = iterm.getBBox()
                path.append((f"{partition}/rst_n", "pin", box.xMin() / 1000.0, box.yMin() / 1000.0))
                return path
            gates = sum(1 for cell in cells if not is_buffer(cell))
            if is_buffer(load) or (gates < 2 and is_gate(load)):
                start.append((load, cells + [load]))
    raise SystemExit(f"draw_reset_path: no path from {gate.getName()} to {partition}/rst_n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", action="append", required=True, help="LABEL=FILE")
    parser.add_argument("--partition", default="u_pfb2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    figure, axes = plt.subplots(figsize=(11, 5.8))
    colours = ["tab:red", "tab:blue", "tab:green"]
    drawn_outline = False
    for index, entry in enumerate(args.odb):
        label, path_name = entry.split("=", 1)
        db = odb.dbDatabase.create()
        odb.read_db(db, path_name)
        block = db.getChip().getBlock()
        if not drawn_outline:
            die = block.getDieArea()
            axes.add_patch(Rectangle((die.xMin() / 1000.0, die.yMin() / 1000.0), die.dx() / 1000.0,
                                     die.dy() / 1000.0, fill=False, color="black"))
            for inst in block.getInsts():
                if inst.getMaster().isBlock():
                    box = inst.getBBox()
                    partition = inst.getMaster().getName() == "bfn_pfb"
                    axes.add_patch(Rectangle((box.xMin() / 1000.0, box.yMin() / 1000.0), (box.xMax() - box.xMin()) / 1000.0,
                                             (box.yMax() - box.yMin()) / 1000.0, color="0.85" if partition else "0.65"))
                    if partition:
                        axes.text((box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0,
                                  inst.getName(), ha="center", va="center", color="0.4")
            drawn_outline = True
        path = trace(block, args.partition)
        xs = [cell[2] for cell in path]
        ys = [cell[3] for cell in path]
        colour = colours[index % len(colours)]
        masters = {}
        for cell in path[1:-1]:
            kind = cell[1].replace("sg13g2_", "")
            masters[kind] = masters.get(kind, 0) + 1
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(masters.items()))
        axes.plot(xs, ys, "-o", color=colour, markersize=4, linewidth=1.2,
                  label=f"{label}: {len(path) - 2} cells to {args.partition}/rst_n ({kinds})")
        for cell in path:
            print(f"{label} {cell[0]} {cell[1]} {cell[2]:.2f} {cell[3]:.2f}")
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title("rst_n through the reset bypass to the partition's pin (cell centres in path order)")
    axes.legend(loc="upper right", fontsize=8)
    figure.tight_layout()
    figure.savefig(args.out, dpi=90)


main()
