# ============================================================================
# post_cts.tcl : port budgets from the built tree, then timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------

# The tree builder left the root buffer of a gated clock of 64 registers
# driving 16 buffers against the Liberty fanout limit of 8, which sign-off's
# electrical check failed (make_signoff_2). A clock buffer over the limit
# gets a twin beside it, on the same input, that takes the half of its
# sinks farther east.
set block  [ord::get_db_block]
set twins  0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x]
    }
  }
  if {$driver eq "" || [llength $sinks] <= $::env(CTS_CLUSTER_SIZE)} {
    continue
  }
  set inst   [$driver getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    utl::warn FLW 986 "Clock net [$net getName] drives [llength $sinks] sinks from [$master getName]."
    continue
  }
  set twin [odb::dbInst_create $block $master "[$inst getName]_twin"]
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  set sinks [lsort -integer -index 1 $sinks]
  foreach entry [lrange $sinks [expr {[llength $sinks] / 2}] end] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  incr twins
}
utl::info FLW 987 "Clock buffers over the fanout limit given a twin: $twins"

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
