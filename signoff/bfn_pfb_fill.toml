# ============================================================================
# bfn_pfb_fill.toml : sign-off configuration of the filled partition
# ============================================================================

include = ["signoff/bfn_pfb.limits.toml", "signoff/bfn_pfb.shared.toml"]
name    = "bfn_pfb_fill"
design  = "designs/bfn_pfb.json"

[vars]
start = "build/pfb/results/ihp-sg13g2/bfn_pfb/base"
run   = "build/pfb/results/ihp-sg13g2/bfn_pfb/fill"

# ============================================================================
# Files
# ============================================================================

# The layout is the 1.0.1 partition with spares, decaps and fill added, so
# its netlist is compared with the 1.0.1 synthesis
[files]
synth = "$start/1_2_yosys.v"
odb   = "$run/6_final.odb"
gds   = "$run/6_final_feol.gds"

[decks]
density = true

# ============================================================================
# Frozen start
# ============================================================================

[frozen]
start  = "$start/6_final.odb"
keep   = ["outline", "placement", "pins", "pin_order", "ports", "clock_tree"]
except = ["spare_*_dfrbpq_*"]
reason = "the spare flops are new registers whose clock pins are tied low through tie cells, so no clock reaches them and the tree is unchanged"

# ============================================================================
# Goals of the fill level
# ============================================================================

# 26 groups of 20 spare cells and 5 tie cells each
[[goal]]
figure = "cells_added"
max    = 650

# Spares and decaps take free sites only, and filler cells are physical
# cells, which the frozen check does not count
[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The 130 new tie nets, and at most two neighbours that the router moves
# for each of them
[[goal]]
figure = "nets_rerouted"
max    = 390
