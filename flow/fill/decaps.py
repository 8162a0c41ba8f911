# ============================================================================
# decaps.py : decap and filler cells on the free row sites
# ============================================================================

# openroad -python -no_init -exit flow/fill/decaps.py, with FILL_IN_ODB and
# FILL_OUT_ODB, on a routed database without filler cells. A decap's Metal1
# reaches far into the row, so one is placed only where no routed Metal1
# wire or via of a signal net lies within DECAP_CLEARANCE of its shapes.

import bisect
import os
import sys

import odb

DECAPS = ["sg13g2_decap_8", "sg13g2_decap_4"]
FILLS = ["sg13g2_fill_2", "sg13g2_fill_1"]
CLEARANCE_UM = float(os.environ.get("DECAP_CLEARANCE", "0.3"))


def fail(message):
    print(f"decaps: FAIL {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FILL_IN_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
clearance = round(CLEARANCE_UM * dbu)
metal1 = db.getTech().findLayer("Metal1")

# ----------------------------------------------------------------------------
# Rows and occupied sites
# ----------------------------------------------------------------------------

rows = {}
for row in block.getRows():
    origin_x, origin_y = row.getOrigin()
    rows.setdefault(origin_y, []).append(row)
row_ys = sorted(rows)
row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()

occupied = {y: [] for y in rows}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() in DECAPS + FILLS:
        fail(f"{inst.getName()} is a filler already: run on a database without fillers")
    box = inst.getBBox()
    first = bisect.bisect_left(row_ys, box.yMin() - row_height + 1)
    for y in row_ys[first:]:
        if y >= box.yMax():
            break
        occupied[y].append((box.xMin(), box.xMax()))

# ----------------------------------------------------------------------------
# Routed Metal1 of signal nets
# ----------------------------------------------------------------------------

# Wire segments on Metal1 and every via that lands on Metal1, by row
blocked = {y: [] for y in rows}
shapes = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via is None or via.getBottomLayer() != metal1:
                    continue
            elif shape.getTechLayer() != metal1:
                continue
            box = (shape.xMin() - clearance, shape.yMin() - clearance,
                   shape.xMax() + clearance, shape.yMax() + clearance)
            first = bisect.bisect_left(row_ys, box[1] - row_height + 1)
            for y in row_ys[first:]:
                if y >= box[3]:
                    break
                blocked[y].append(box)
            shapes += 1
widest = {}
for y in blocked:
    blocked[y].sort()
    widest[y] = max((box[2] - box[0] for box in blocked[y]), default=0)
print(f"decaps: {shapes} routed Metal1 shapes of signal nets")

# ----------------------------------------------------------------------------
# Decap shapes
# ----------------------------------------------------------------------------

# Metal1 of each decap other than its rails, which lie on the row's own rails
inner_shapes = {}
for name in DECAPS:
    master = db.findMaster(name)
    boxes = []
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                if geometry.getTechLayer() != metal1:
                    continue
                rail = geometry.xMin() <= 0 and geometry.xMax() >= master.getWidth() \
                    and geometry.yMax() - geometry.yMin() <= 0.5 * dbu
                if not rail:
                    boxes.append((geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()))
    inner_shapes[name] = boxes


def placed_shapes(name, x, y, orient):
    height = db.findMaster(name).getHeight()
    for x1, y1, x2, y2 in inner_shapes[name]:
        if orient == "MX":
            y1, y2 = height - y2, height - y1
        yield (x + x1, y + y1, x + x2, y + y2)


def conflicts(name, x, y, orient):
    width = db.findMaster(name).getWidth()
    found = blocked[y]
    begin = bisect.bisect_left(found, (x - widest[y],))
    end = bisect.bisect_right(found, (x + width,))
    for box in found[begin:end]:
        if box[2] <= x or box[0] >= x + width:
            continue
        for shape in placed_shapes(name, x, y, orient):
            if box[0] < shape[2] and box[2] > shape[0] and box[1] < shape[3] and box[3] > shape[1]:
                return True
    return False

# ----------------------------------------------------------------------------
# Tiling
# ----------------------------------------------------------------------------

power = block.findNet("VDD")
ground = block.findNet("VSS")
counts = {name: 0 for name in DECAPS + FILLS}
rejected = 0
for y in row_ys:
    taken = sorted(occupied[y])
    for row in rows[y]:
        start, _ = row.getOrigin()
        end = start + row.getSiteCount() * site_width
        orient = row.getOrient()
        gaps = []
        cursor = start
        for low, high in taken:
            if high <= cursor or low >= end:
                continue
            if low > cursor:
                gaps.append((cursor, low))
            cursor = max(cursor, high)
        if cursor < end:
            gaps.append((cursor, end))

        for low, high in gaps:
            x = low
            while x < high:
                choice = None
                for name in DECAPS + FILLS:
                    width = db.findMaster(name).getWidth()
                    if x + width > high:
                        continue
                    if name in DECAPS and conflicts(name, x, y, orient):
                        rejected += 1
                        continue
                    choice = name
                    break
                if choice is None:
                    fail(f"free site at {x / dbu:.2f} {y / dbu:.2f} um cannot be filled")
                inst = odb.dbInst_create(block, db.findMaster(choice), f"FILLER_{choice[7:]}_{y}_{x}")
                inst.setOrient(orient)
                inst.setLocation(x, y)
                inst.setPlacementStatus("PLACED")
                for iterm in inst.getITerms():
                    signal = iterm.getMTerm().getSigType()
                    if signal == "POWER":
                        iterm.connect(power)
                    elif signal == "GROUND":
                        iterm.connect(ground)
                counts[choice] += 1
                x += db.findMaster(choice).getWidth()

summary = ", ".join(f"{count} {name}" for name, count in counts.items())
print(f"decaps: {summary}; {rejected} decap places next to routed Metal1 refused")
odb.write_db(db, os.environ["FILL_OUT_ODB"])
