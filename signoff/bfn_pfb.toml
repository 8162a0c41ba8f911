# ============================================================================
# bfn_pfb.toml : sign-off configuration of the partition bfn_pfb
# ============================================================================

include = ["signoff/bfn_pfb.limits.toml", "signoff/bfn_pfb.shared.toml"]
design  = "designs/bfn_pfb.json"

[vars]
run = "build/pfb/results/ihp-sg13g2/bfn_pfb/base"

# ============================================================================
# Files
# ============================================================================

[files]
synth = "$run/1_2_yosys.v"
odb   = "$run/6_final.odb"
gds   = "$run/6_final.gds"
