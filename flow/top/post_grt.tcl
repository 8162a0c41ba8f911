# ============================================================================
# post_grt.tcl : antenna repair on the global routes of bfn_top
# ============================================================================

# Every later round costs another detailed route, so the global routes are
# repaired here with 30 % of margin on the ratio.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
