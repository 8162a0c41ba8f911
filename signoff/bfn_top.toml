# ============================================================================
# bfn_top.toml : sign-off configuration of bfn_top
# ============================================================================

include = ["signoff/bfn_top.limits.toml", "signoff/bfn_top.shared.toml"]
design  = "$design"

# Four partitions flat on a 5.5 x 2.7 mm die: the tools get four times
# their usual time
patience = 4

[vars]
design    = "designs/bfn_top.json"
top_run   = "build/top/results/ihp-sg13g2/bfn_top/base"
pfb_views = "build/pfb/views"

# ============================================================================
# Files
# ============================================================================

[files]
synth = "$top_run/1_2_yosys.v"
odb   = "$top_run/6_final.odb"
gds   = "$top_run/6_final.gds"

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
