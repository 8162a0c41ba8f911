# ============================================================================
# post_cts.tcl : port budgets from the built tree, then timing repair
# ============================================================================

# The SDC places port delays at the mean clock arrival of the registers once
# the tree exists, so it is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
estimate_parasitics -placement

# CTS_SETUP_MARGIN, where a flow sets it, leaves this repair more setup
# margin than the later steps, so that the repair at global routing has
# little left to do.
set setup_margin $::env(SETUP_SLACK_MARGIN)
if {[info exists ::env(CTS_SETUP_MARGIN)]} {
  set setup_margin $::env(CTS_SETUP_MARGIN)
}
# CTS_SETUP_MOVES, where a flow sets it, leaves out buffering moves, which
# strung single-fanout rebuffer chains on the top's spine paths.
set moves {}
if {[info exists ::env(CTS_SETUP_MOVES)]} {
  set moves [list -sequence $::env(CTS_SETUP_MOVES)]
}
repair_timing -setup_margin $setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint -verbose {*}$moves

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
