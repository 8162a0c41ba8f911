# ============================================================================
# post_grt.tcl : repairs after global routing of bfn_top
# ============================================================================

# An SRAM output net came out at 104 fF against its 64 fF pin limit after
# the repairs of global routing (run top_signoff_1), so slew and
# capacitance are repaired once more after the hold buffers.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
global_route -end_incremental
global_connect

# Every later round costs another detailed route, so the global routes are
# repaired here with 30 % of margin on the ratio.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
