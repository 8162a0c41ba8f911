# ============================================================================
# bfn_pfb.shared.toml : modes, budgets and design facts of both partition levels
# ============================================================================

# Included by bfn_pfb.toml (release 1.0.1) and bfn_pfb_fill.toml (its
# fill level).

# ============================================================================
# Modes
# ============================================================================

# The SDC takes the clock period and the case analysis from SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["flow/pfb/bfn_pfb.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/pfb/bfn_pfb.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/pfb/bfn_pfb.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Every port is driven and loaded like the ports of the top
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 20

# The top owns 70 % of the period on every registered port
[[timing.port]]
name      = ["col_*", "dn_*", "frame_sync", "mbist_run", "scan_in*"]
input_pct = [0, 70]

[[timing.port]]
name       = ["up_*", "mbist_done", "mbist_fail", "scan_out*"]
output_pct = [0, 70]

# The reset and the test controls reach every register, so the top keeps half
[[timing.port]]
name      = ["rst_n", "test_mode", "scan_en"]
input_pct = [0, 50]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# In the top's RTL, which the bench runs around the partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# ============================================================================
# Power
# ============================================================================

# No power sources: the partition is fed over its TopMetal1 pins, which the
# top joins from TopMetal2.
