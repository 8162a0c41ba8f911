# ============================================================================
# fill_select.py : fill removed beside quiet nets and in keep-outs
# ============================================================================

# openroad -python -no_init -exit flow/fill/fill_select.py, with FILL_IN_ODB,
# FILL_OUT_ODB, FILL_QUIET_NETS (lines of "kind net") and FILL_QUIET_RULES
# ("kind clearance adjacent" by kind, separated by ";": the clearance on the
# net's own layer and the margin on the layers above and below in um, or
# none), and optionally FILL_EXCLUDE (boxes "x1 y1 x2 y2" in um,
# separated by ";", on every layer) and FILL_EXCLUDE_BLOCKS=1 for the
# outlines of hardened blocks on every layer, of SRAMs on the layers that
# their LEF obstructs, and the database's own obstructions on their layers. FILL_OUT_ZONES writes the quiet zones
# instead. A fill shape directly above or below a
# quiet wire within FILL_QUIET_ADJACENT goes as well.

import collections
import os
import sys

import odb

BUCKET_UM = 20


def fail(message):
    print(f"fill_select: FAIL {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FILL_IN_ODB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
bucket = BUCKET_UM * dbu
rules = {}
for text in os.environ["FILL_QUIET_RULES"].split(";"):
    fields = text.split()
    if len(fields) != 3:
        fail(f"unreadable quiet rule: {text.strip()}")
    kind, clearance_text, adjacent_text = fields
    rules[kind] = (round(float(clearance_text) * dbu),
                   None if adjacent_text == "none" else round(float(adjacent_text) * dbu))

routing = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
level = {layer.getName(): index for index, layer in enumerate(routing)}

# ----------------------------------------------------------------------------
# Quiet wires
# ----------------------------------------------------------------------------

# Boxes by layer and bucket: the wire grown by the clearance on its own
# layer, and by the margin on the layers above and below
zones = collections.defaultdict(list)


def add_zone(layer_name, x1, y1, x2, y2):
    for bx in range(x1 // bucket, x2 // bucket + 1):
        for by in range(y1 // bucket, y2 // bucket + 1):
            zones[(layer_name, bx, by)].append((x1, y1, x2, y2))


def add_wire(layer, box, clearance, adjacent):
    name = layer.getName()
    if name not in level:
        return
    x1, y1, x2, y2 = box
    add_zone(name, x1 - clearance, y1 - clearance, x2 + clearance, y2 + clearance)
    if adjacent is None:
        return
    for step in (-1, 1):
        index = level[name] + step
        if 0 <= index < len(routing):
            add_zone(routing[index].getName(), x1 - adjacent, y1 - adjacent, x2 + adjacent, y2 + adjacent)


names = []
with open(os.environ["FILL_QUIET_NETS"]) as quiet_file:
    for line in quiet_file:
        fields = line.split(maxsplit=1)
        if len(fields) != 2 or fields[0] not in rules:
            fail(f"unreadable line or kind without a rule in the quiet net list: {line.strip()}")
        names.append((fields[0], fields[1].strip()))

found = 0
for kind, name in names:
    clearance, adjacent = rules[kind]
    net = block.findNet(name)
    if net is None:
        bterm = block.findBTerm(name)
        net = bterm.getNet() if bterm else None
    if net is None:
        fail(f"quiet net {name} is not in the database")
    wire = net.getWire()
    if wire is None:
        continue
    found += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for layer in (via.getBottomLayer(), via.getTopLayer()):
                    add_wire(layer, box, clearance, adjacent)
            else:
                add_wire(shape.getTechLayer(), box, clearance, adjacent)
print(f"fill_select: {found} of {len(names)} quiet nets have wires")

# With FILL_OUT_ZONES the zones go to a file for the fill generator, which
# then fills up to their edges, and nothing is removed
if "FILL_OUT_ZONES" in os.environ:
    written = 0
    with open(os.environ["FILL_OUT_ZONES"], "w") as zone_file:
        for (name, bx, by), boxes in zones.items():
            for x1, y1, x2, y2 in boxes:
                if x1 // bucket == bx and y1 // bucket == by:
                    zone_file.write(f"{name} {x1 / dbu:.3f} {y1 / dbu:.3f} {x2 / dbu:.3f} {y2 / dbu:.3f}\n")
                    written += 1
    print(f"fill_select: {written} quiet zones written")
    sys.exit(0)

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Boxes with the layer that they hold, or None for every layer
keepouts = []
for text in os.environ.get("FILL_EXCLUDE", "").split(";"):
    if text.strip():
        x1, y1, x2, y2 = (round(float(value) * dbu) for value in text.split())
        keepouts.append((None, (x1, y1, x2, y2)))
if os.environ.get("FILL_EXCLUDE_BLOCKS") == "1":
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        outline = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if master.getName().startswith("RM_IHPSG13"):
            layers = {obstruction.getTechLayer().getName() for obstruction in master.getObstructions()
                      if obstruction.getTechLayer() is not None}
            keepouts.extend((layer, outline) for layer in sorted(layers))
        else:
            keepouts.append((None, outline))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None:
            keepouts.append((layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
print(f"fill_select: {len(keepouts)} keep-out boxes")

# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


kept = collections.Counter()
removed = collections.Counter()
for fill in list(block.getFills()):
    rect = fill.getRect()
    box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
    name = fill.getTechLayer().getName()
    drop = any(overlaps(box, keepout) for layer, keepout in keepouts if layer in (None, name))
    if not drop:
        for bx in range(box[0] // bucket, box[2] // bucket + 1):
            for by in range(box[1] // bucket, box[3] // bucket + 1):
                if any(overlaps(box, zone) for zone in zones.get((name, bx, by), ())):
                    drop = True
                    break
            if drop:
                break
    if drop:
        odb.dbFill_destroy(fill)
        removed[name] += 1
    else:
        kept[name] += 1

for name in sorted(set(kept) | set(removed), key=lambda layer: level.get(layer, 99)):
    print(f"fill_select: {name} {kept[name]} fill shapes kept, {removed[name]} removed")
odb.write_db(db, os.environ["FILL_OUT_ODB"])
