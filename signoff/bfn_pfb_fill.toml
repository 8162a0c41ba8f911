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
except = ["spare_*_dfrbpq_*", "place18008", "u_sfft.u_fft._07988_", "u_sfft.u_fft.place18006",
          "u_sfft.u_fft.place18013", "u_syn.u_mac.place18336", "u_syn.u_mac.place19534"]
reason = "the spare flops are new registers whose clock pins are tied low through tie cells, so no clock reaches them and the tree is unchanged; the six other cells were sized up by the timing repair ahead of the fill and grew into a neighbour, so the legalizer moved them by at most 12.5 um (run record pfb_fill_2, section 2)"

# ============================================================================
# Goals of the fill level
# ============================================================================

# 26 groups of 20 spare cells and 5 tie cells each (650), and at most 100
# cells of the timing repair ahead of the fill, 0.2% of the partition's
# 52,538 cells (run record pfb_fill_2, section 2)
[[goal]]
figure = "cells_added"
max    = 750

# Spares, decaps and repair cells take free sites only, and filler cells
# are physical cells, which the frozen check does not count
[[goal]]
figure = "cells_removed"
max    = 0

# The repair sizes up only cells on paths short of its margin
[[goal]]
figure = "cells_resized"
max    = 20

# Only resized cells that grew into a neighbour move: the six named in
# [frozen]
[[goal]]
figure = "cells_moved"
max    = 6

# Each net of the level's own (130 tie nets, and at most 200 nets of the
# repair's cells) and at most two neighbours that the router moves for each
[[goal]]
figure = "nets_rerouted"
max    = 990
