# ============================================================================
# narrow_straps.py : TopMetal2 straps narrowed, with their TopVia2 arrays
# ============================================================================

# openroad -python -no_init -exit flow/fill/narrow_straps.py, with
# FILL_IN_ODB, FILL_OUT_ODB and STRAP_WIDTH (um). Every TopMetal2 stripe of
# VDD and VSS keeps its centre line and gets the new width. Each via array
# from TopMetal1 under a stripe is rebuilt with the cut rows that fit in the
# narrowed stripe, so the gap between the two nets only widens.

import os
import sys

import odb


def fail(message):
    print(f"narrow_straps: FAIL {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FILL_IN_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
width = round(float(os.environ["STRAP_WIDTH"]) * dbu)
topmetal2 = db.getTech().findLayer("TopMetal2")

# ----------------------------------------------------------------------------
# Stripes
# ----------------------------------------------------------------------------

# Horizontal stripes only: the new extent of each, by net
stripes = {}
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    stripes[name] = []
    for swire in net.getSWires():
        for sbox in list(swire.getWires()):
            if sbox.isVia() or sbox.getTechLayer() != topmetal2 or sbox.getWireShapeType() != "STRIPE":
                continue
            if sbox.getDX() <= sbox.getDY():
                fail(f"{name} TopMetal2 stripe at {sbox.yMin() / dbu:.2f} um is not horizontal")
            if sbox.getDY() < width:
                fail(f"{name} stripe of {sbox.getDY() / dbu:.2f} um is narrower than {width / dbu:.2f} um")
            centre = (sbox.yMin() + sbox.yMax()) // 2
            low, high = centre - width // 2, centre - width // 2 + width
            odb.dbSBox_create(swire, topmetal2, sbox.xMin(), low, sbox.xMax(), high, "STRIPE")
            stripes[name].append((sbox.xMin(), sbox.xMax(), sbox.yMin(), sbox.yMax(), low, high))
            odb.dbSBox_destroy(sbox)
    print(f"narrow_straps: {name} {len(stripes[name])} stripes to {width / dbu:.2f} um")

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# pdngen made each stripe a pin shape of its net as well, and a pin shape
# streams as drawn metal, so the pins are narrowed with their stripes
pins = 0
for name in ("VDD", "VSS"):
    bterm = block.findBTerm(name)
    if bterm is None:
        continue
    for bpin in list(bterm.getBPins()):
        boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
        narrowed = []
        changed = False
        for layer, x1, y1, x2, y2 in boxes:
            stripe = next((s for s in stripes[name] if layer == topmetal2
                           and (x1, x2, y1, y2) == s[:4]), None)
            if stripe is None:
                narrowed.append((layer, x1, y1, x2, y2))
            else:
                narrowed.append((layer, x1, stripe[4], x2, stripe[5]))
                changed = True
        if not changed:
            continue
        status = bpin.getPlacementStatus()
        odb.dbBPin_destroy(bpin)
        new_pin = odb.dbBPin_create(bterm)
        for layer, x1, y1, x2, y2 in narrowed:
            odb.dbBox_create(new_pin, layer, x1, y1, x2, y2)
        new_pin.setPlacementStatus(status)
        pins += 1
print(f"narrow_straps: {pins} supply pin shapes narrowed with their stripes")

# ----------------------------------------------------------------------------
# Via arrays
# ----------------------------------------------------------------------------

made = {}


def array_via(old, rows):
    params = old.getViaParams()
    params.setNumCutRows(rows)
    name = f"{old.getName()}_r{rows}"
    if name not in made:
        via = block.findVia(name)
        if via is None:
            via = odb.dbVia_create(block, name)
            via.setViaGenerateRule(old.getViaGenerateRule())
            via.setViaParams(params)
        made[name] = via
    return made[name]


rebuilt = 0
cuts_before = 0
cuts_after = 0
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    for swire in net.getSWires():
        for sbox in list(swire.getWires()):
            if not sbox.isVia():
                continue
            via = sbox.getBlockVia()
            if via is None or via.getTopLayer() != topmetal2:
                continue
            box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
            stripe = next((s for s in stripes[name]
                           if s[0] <= box[0] and box[2] <= s[1] and s[2] <= box[1] and box[3] <= s[3]), None)
            if stripe is None:
                continue
            params = via.getViaParams()
            rows = params.getNumCutRows()
            pitch = params.getYCutSize() + params.getYCutSpacing()
            enclosure = max(params.getYTopEnclosure(), params.getYBottomEnclosure())
            low = max(box[1], stripe[4])
            high = min(box[3], stripe[5])
            fit = (high - low - 2 * enclosure + params.getYCutSpacing()) // pitch
            if fit < 1:
                fail(f"no TopVia2 cut fits at {box[0] / dbu:.2f} {box[1] / dbu:.2f} um")
            fit = min(fit, rows)
            cuts_before += rows * params.getNumCutCols()
            cuts_after += fit * params.getNumCutCols()
            if fit == rows and low == box[1] and high == box[3]:
                continue
            new_via = array_via(via, fit)
            x = (box[0] + box[2]) // 2
            y = (low + high) // 2
            odb.dbSBox_create(swire, new_via, x, y, sbox.getWireShapeType())
            odb.dbSBox_destroy(sbox)
            rebuilt += 1

print(f"narrow_straps: {rebuilt} TopVia2 arrays rebuilt, cuts {cuts_before} to {cuts_after}")
odb.write_db(db, os.environ["FILL_OUT_ODB"])
