# ============================================================================
# fill_import.py : fill boxes into the database as dbFill
# ============================================================================

# openroad -python -no_init -exit flow/fill/fill_import.py, with FILL_IN_ODB,
# FILL_BOXES (lines "layer x1 y1 x2 y2" in um, as metal_fill_gds.py writes
# them) and FILL_OUT_ODB. Every fill of the database is replaced. A box must
# lie on the manufacturing grid and inside the die.

import collections
import os
import sys

import odb


def fail(message):
    print(f"fill_import: FAIL {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FILL_IN_ODB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1

# Plain numbers, because a Rect still held at exit makes SWIG print a leak
# warning after the last line of the script
rect = block.getDieArea()
die = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
del rect

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

layers = {}
boxes = []
with open(os.environ["FILL_BOXES"]) as box_file:
    for number, line in enumerate(box_file, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            fail(f"line {number} is not 'layer x1 y1 x2 y2': {line.strip()}")
        name = fields[0]
        if name not in layers:
            layer = tech.findLayer(name)
            if layer is None or layer.getType() != "ROUTING":
                fail(f"line {number}: {name} is not a routing layer of the database")
            layers[name] = layer
        try:
            values = [float(field) * dbu for field in fields[1:]]
        except ValueError:
            fail(f"line {number} has a coordinate that is not a number: {line.strip()}")
        x1, y1, x2, y2 = (round(value) for value in values)
        if any(abs(value - whole) > 1e-6 or whole % grid for value, whole in zip(values, (x1, y1, x2, y2))):
            fail(f"line {number} is off the manufacturing grid: {line.strip()}")
        if x2 <= x1 or y2 <= y1:
            fail(f"line {number} is an empty box: {line.strip()}")
        if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
            fail(f"line {number} lies outside the die: {line.strip()}")
        boxes.append((name, x1, y1, x2, y2))

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

removed = collections.Counter()
for fill in list(block.getFills()):
    removed[fill.getTechLayer().getName()] += 1
    odb.dbFill_destroy(fill)

added = collections.Counter()
area = collections.Counter()
for name, x1, y1, x2, y2 in boxes:
    odb.dbFill_create(block, False, 0, layers[name], x1, y1, x2, y2)
    added[name] += 1
    area[name] += (x2 - x1) * (y2 - y1)

die_area = (die[2] - die[0]) * (die[3] - die[1])
for layer in tech.getLayers():
    name = layer.getName()
    if removed[name] or added[name]:
        print(f"fill_import: {name:<10} {removed[name]:>7} removed {added[name]:>7} added"
              f" {area[name] / dbu / dbu:>10.0f} um2 {100 * area[name] / die_area:>5.1f}% of the die")
print(f"fill_import: {sum(added.values())} fill boxes, {sum(removed.values())} removed")
odb.write_db(db, os.environ["FILL_OUT_ODB"])
