# ============================================================================
# post_drt.tcl : antenna margin after the detailed route of bfn_pfb
# ============================================================================

# Sourced inside the stock detailed route step, after its antenna rounds.
# The step's detailed_route arguments are its global all_args.
source [file join [file dirname [info script]] .. common antenna_margin.tcl]
antenna_margin_repair $::all_args
