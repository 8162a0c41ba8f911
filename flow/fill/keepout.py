# ============================================================================
# keepout.py : keep-out and obstructed areas of a database, in um
# ============================================================================

# openroad -python -no_init -exit flow/fill/keepout.py, with FILL_IN_ODB.
# Prints "keepout x1,y1,x2,y2" for each box that the database obstructs on
# every routing layer, as the top does for the process monitor. With
# FILL_OUT_EXCLUDE, also writes every obstruction on its layer, the
# outlines of the hardened blocks on every layer ("all"), and each SRAM's
# outline on the layers that its LEF obstructs, for the fill generator.

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FILL_IN_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
routing = {layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}

# ----------------------------------------------------------------------------
# Database obstructions
# ----------------------------------------------------------------------------

boxes = []
layers_of = {}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    layer = box.getTechLayer()
    if layer is None or layer.getName() not in routing:
        continue
    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    boxes.append((layer.getName(), corners))
    layers_of.setdefault(corners, set()).add(layer.getName())

for corners, layers in layers_of.items():
    if layers == routing:
        print("keepout " + ",".join(f"{value / dbu:.3f}" for value in corners))

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    box = inst.getBBox()
    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master.getName().startswith("RM_IHPSG13"):
        layers = {obstruction.getTechLayer().getName() for obstruction in master.getObstructions()
                  if obstruction.getTechLayer() is not None}
        boxes.extend((layer, corners) for layer in sorted(layers & routing))
    else:
        boxes.append(("all", corners))

if "FILL_OUT_EXCLUDE" in os.environ:
    with open(os.environ["FILL_OUT_EXCLUDE"], "w") as exclude:
        for layer, corners in boxes:
            exclude.write(f"{layer} " + " ".join(f"{value / dbu:.3f}" for value in corners) + "\n")
