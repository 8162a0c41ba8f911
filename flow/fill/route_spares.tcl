# ============================================================================
# route_spares.tcl : routing of the spare cells' tie nets
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_spares.odb $::env(FILL_START_SDC)

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Guides of every net, since the detailed router needs them. Only the tie
# nets have no wires, and the start's wires stay.
source $::env(FASTROUTE_TCL)
foreach {layer adjustment} {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_spares_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas -verbose -report_file $::env(REPORTS_DIR)/6_0_spares_antennas.log]} {
  utl::error FLW 1101 "Antenna violations remain after routing the spares (6_0_spares_antennas.log)."
}

check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb
