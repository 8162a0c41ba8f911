# ============================================================================
# bfn_top_fill.toml : sign-off configuration of the filled top
# ============================================================================

include = ["signoff/bfn_top.limits.toml", "signoff/bfn_top.shared.toml"]
name    = "bfn_top_fill"
design  = "$design"

# As bfn_top: four partitions flat on a 5.5 x 2.7 mm die
patience = 4

[vars]
design    = "designs/bfn_top.json"
start_run = "build/top/results/ihp-sg13g2/bfn_top/base"
top_run   = "build/top/results/ihp-sg13g2/bfn_top/fill"
pfb_views = "build/pfb/views_fill"

# ============================================================================
# Files
# ============================================================================

# The layout is the top with narrowed straps, spares, decaps and fill, so
# its netlist is compared with the top's synthesis. The kit's
# density deck stays out of drc, because three of its windows lie wholly in
# the empty keep-out; the project's density check runs it instead.
[files]
synth = "$start_run/1_2_yosys.v"
odb   = "$top_run/6_final.odb"
gds   = "$top_run/6_final_feol.gds"

# ============================================================================
# Modes
# ============================================================================

# The SDC picks clocks and case analysis from SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["flow/top/bfn_top.sdc", "eco/tdo_en.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/top/bfn_top.sdc", "eco/tdo_en.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/top/bfn_top.sdc", "eco/tdo_en.sdc"]

# ============================================================================
# Frozen start
# ============================================================================

[frozen]
start  = "$start_run/6_final.odb"
keep   = ["outline", "placement", "pins", "pin_order", "ports", "clock_tree"]
except = ["spare_*_dfrbpq_*", "_16341_", "_20830_", "place14768", "wire17407", "wire17408"]
reason = "the spare flops are new registers whose clock pins are tied low through tie cells, so no clock reaches them and the tree is unchanged; the five named cells were sized up by the timing repair ahead of the fill and grew into a neighbour, so the legalizer moved them by 0.48 to 7.56 um, as the repair's own list of changed cells records (run record top_mends_4, section 4)"

# ============================================================================
# Goals of the fill level
# ============================================================================

# 14 groups of 20 spare cells and 5 tie cells each (350), and at most 50
# cells of the timing repair ahead of the fill, 0.2% of the top's 28,515
# cells (run record top_fill_2, section 2)
[[goal]]
figure = "cells_added"
max    = 400

# Spares, decaps and repair cells take free sites only, and filler cells
# are physical cells, which the frozen check does not count
[[goal]]
figure = "cells_removed"
max    = 0

# The repair sizes up only cells on paths short of its margin
[[goal]]
figure = "cells_resized"
max    = 20

# Only resized cells that grew into a neighbour move: the five named in
# [frozen]
[[goal]]
figure = "cells_moved"
max    = 5

# Each net of the level's own (70 tie nets, and at most 50 nets of the
# repair's cells) and at most two neighbours that the router moves for each
[[goal]]
figure = "nets_rerouted"
max    = 360
