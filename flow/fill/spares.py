# ============================================================================
# spares.py : spare cell groups on free row sites
# ============================================================================

# openroad -python -no_init -exit flow/fill/spares.py, with FILL_IN_ODB and
# FILL_OUT_ODB. Every filler cell is removed first, and the free sites that
# the spares leave are filled again by decaps.py after routing.

import bisect
import math
import os
import sys

import odb

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

GROUP = [
    ("dfrbpq", "sg13g2_dfrbpq_1", 2),
    ("nand2",  "sg13g2_nand2_1",  4),
    ("nor2",   "sg13g2_nor2_1",   4),
    ("inv",    "sg13g2_inv_1",    4),
    ("mux2",   "sg13g2_mux2_1",   2),
    ("xor2",   "sg13g2_xor2_1",   2),
    ("buf",    "sg13g2_buf_2",    2),
]
TIE_MASTER = "sg13g2_tielo"
TIE_FANOUT = 8
SPARE_SHARE = 0.01
FILLERS = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_decap_4", "sg13g2_decap_8")


def fail(message):
    print(f"spares: FAIL {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FILL_IN_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# The level's own cells: partitions and SRAMs count once, physical cells not
logic_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() in FILLERS or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
        continue
    logic_cells += 1
group_size = sum(count for _, _, count in GROUP)
groups = max(1, round(SPARE_SHARE * logic_cells / group_size))
print(f"spares: {logic_cells} cells, {groups} groups of {group_size} spare cells")

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

for inst in list(block.getInsts()):
    if inst.getMaster().getName() in FILLERS:
        odb.dbInst_destroy(inst)

rows = {}
for row in block.getRows():
    origin_x, origin_y = row.getOrigin()
    site_width = row.getSite().getWidth()
    rows.setdefault(origin_y, []).append({
        "x": origin_x, "end": origin_x + row.getSiteCount() * site_width,
        "site": site_width, "orient": row.getOrient(),
    })
row_height = block.getRows()[0].getSite().getHeight()

row_ys = sorted(rows)
occupied = {y: [] for y in rows}
for inst in block.getInsts():
    box = inst.getBBox()
    first = bisect.bisect_left(row_ys, box.yMin() - row_height + 1)
    for y in row_ys[first:]:
        if y >= box.yMax():
            break
        occupied[y].append((box.xMin(), box.xMax()))


def free_intervals(y):
    intervals = []
    for segment in rows[y]:
        start = segment["x"]
        for low, high in sorted(occupied[y]):
            if high <= start or low >= segment["end"]:
                continue
            if low > start:
                intervals.append((start, low, segment))
            start = max(start, high)
        if start < segment["end"]:
            intervals.append((start, segment["end"], segment))
    return intervals


def place(inst, target_x, target_y):
    width = inst.getMaster().getWidth()
    best = None
    for y in rows:
        if abs(y - target_y) > 40 * row_height:
            continue
        for low, high, segment in free_intervals(y):
            site = segment["site"]
            x = segment["x"] + math.ceil((low - segment["x"]) / site) * site
            x = max(x, min(target_x - width // 2, high - width))
            x = segment["x"] + math.ceil((x - segment["x"]) / site) * site
            if x < low or x + width > high:
                continue
            distance = abs(x + width // 2 - target_x) + abs(y - target_y)
            if best is None or distance < best[0]:
                best = (distance, x, y, segment["orient"])
    if best is None:
        fail(f"no free sites for {inst.getName()}")
    _, x, y, orient = best
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    spares.append(inst)
    occupied[y].append((x, x + width))

# ----------------------------------------------------------------------------
# Group centres
# ----------------------------------------------------------------------------

# Candidates on a 20 um grid over the rows. Seeds by farthest-point
# sampling, then Lloyd iterations, so that the groups share the row area
# evenly. Each cell then takes the free sites nearest to its group's centre.
step = 20 * dbu
candidates = []
for y in row_ys[::max(1, round(step / row_height))]:
    for segment in rows[y]:
        for x in range(segment["x"] + step // 2, segment["end"] - step // 2, step):
            candidates.append((x, y))
if len(candidates) < groups:
    fail(f"{len(candidates)} candidate places for {groups} groups")

core = block.getCoreArea()
centre = ((core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2)
first = min(candidates, key=lambda point: abs(point[0] - centre[0]) + abs(point[1] - centre[1]))
centres = [first]
nearest = [math.dist(point, first) for point in candidates]
while len(centres) < groups:
    index = max(range(len(candidates)), key=nearest.__getitem__)
    centres.append(candidates[index])
    nearest = [min(distance, math.dist(point, candidates[index]))
               for distance, point in zip(nearest, candidates)]

for _ in range(30):
    members = [[] for _ in centres]
    for point in candidates:
        index = min(range(len(centres)), key=lambda k: math.dist(point, centres[k]))
        members[index].append(point)
    centres = [(sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group))
               if group else centres[k] for k, group in enumerate(members)]
centres = [min(candidates, key=lambda point: math.dist(point, centre)) for centre in centres]
centres.sort(key=lambda point: (point[1], point[0]))

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------

spares = []
power = block.findNet("VDD")
ground = block.findNet("VSS")
tie_master = db.findMaster(TIE_MASTER)
tie_nets = []
added = 0
for number, (x, y) in enumerate(centres):
    prefix = f"spare_{number:02d}"
    inputs = []
    for kind, master_name, count in GROUP:
        master = db.findMaster(master_name)
        if master is None:
            fail(f"no master {master_name}")
        for index in range(count):
            inst = odb.dbInst_create(block, master, f"{prefix}_{kind}_{index}")
            place(inst, x, y)
            added += 1
            for iterm in inst.getITerms():
                signal = iterm.getMTerm().getSigType()
                if signal == "POWER":
                    iterm.connect(power)
                elif signal == "GROUND":
                    iterm.connect(ground)
                elif iterm.isInputSignal():
                    inputs.append(iterm)

    # Inputs, clock and reset pins held low, at most eight to a tie cell
    for tie_index in range(math.ceil(len(inputs) / TIE_FANOUT)):
        tie = odb.dbInst_create(block, tie_master, f"{prefix}_tie_{tie_index}")
        place(tie, x, y)
        added += 1
        net = odb.dbNet_create(block, f"{prefix}_low_{tie_index}")
        tie_nets.append(net)
        for iterm in tie.getITerms():
            signal = iterm.getMTerm().getSigType()
            if signal == "POWER":
                iterm.connect(power)
            elif signal == "GROUND":
                iterm.connect(ground)
            else:
                iterm.connect(net)
        for iterm in inputs[tie_index * TIE_FANOUT:(tie_index + 1) * TIE_FANOUT]:
            iterm.connect(net)
    print(f"spares: group {prefix} at {x / dbu:.2f} {y / dbu:.2f} um, {len(inputs)} tied inputs")

# Kept from later repair and sizing
for inst in spares:
    inst.setDoNotTouch(True)
for net in tie_nets:
    net.setDoNotTouch(True)

print(f"spares: {added} cells added in {len(centres)} groups")
odb.write_db(db, os.environ["FILL_OUT_ODB"])
