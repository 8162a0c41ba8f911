# ============================================================================
# final_rc.tcl : corner-scaled parasitics for the final report
# ============================================================================

# The final report extracts once with the platform's rules and reads that
# one SPEF into every corner. Sign-off extracts with the same rules and
# reads the capacitance scaled per corner (FINAL_RC_SCALE, resistance as
# extracted). read_spef is replaced for the rest of this session, so each
# corner gets its own copy of the SPEF with the C_UNIT scaled.

foreach variable {CORNERS FINAL_RC_SCALE} {
  if {![env_var_exists_and_non_empty $variable]} {
    utl::error FLW 990 "final_rc.tcl needs $variable."
  }
}
foreach corner $::env(CORNERS) {
  if {![dict exists $::env(FINAL_RC_SCALE) $corner]} {
    utl::error FLW 991 "FINAL_RC_SCALE gives no scale for corner $corner."
  }
}

# ----------------------------------------------------------------------------
# Scaled copy of a SPEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scaled_spef.tcl]

# ----------------------------------------------------------------------------
# One SPEF a corner
# ----------------------------------------------------------------------------

proc ::read_corner_spefs {nominal options} {
  foreach corner $::env(CORNERS) {
    set path [file rootname $nominal]_$corner.spef
    puts "read_spef -corner $corner $path"
    ::sta::read_spef {*}$options -corner $corner $path
  }
}

# A call that names its corner is passed on unchanged
proc ::read_spef {args} {
  if {"-corner" in $args} {
    return [::sta::read_spef {*}$args]
  }
  set nominal [lindex $args end]
  set options [lrange $args 0 end-1]
  foreach corner $::env(CORNERS) {
    set scale [dict get $::env(FINAL_RC_SCALE) $corner]
    write_scaled_spef $nominal [file rootname $nominal]_$corner.spef $scale
    puts "Capacitance x $scale at corner $corner"
  }
  read_corner_spefs $nominal $options
  if {[env_var_exists_and_non_empty FINAL_REPORT_MODE]} {
    report_in_mode $::env(FINAL_REPORT_MODE) $nominal $options
  }
}

# ----------------------------------------------------------------------------
# Sign-off mode
# ----------------------------------------------------------------------------

# The flow's own SDC mode keeps repair margins (hold uncertainty at the
# SRAM clocks, free scan controls), so the report reads the committed SDC in
# one of sign-off's modes instead. The constraints are cleared and read
# again, with the parasitics loaded before and after them, because the port
# budgets take their reference pin from the clock arrivals.
proc ::report_in_mode {mode nominal options} {
  if {![env_var_exists_and_non_empty SDC_SOURCE]} {
    utl::error FLW 993 "FINAL_REPORT_MODE needs SDC_SOURCE."
  }
  puts "Final report in SDC mode $mode from $::env(SDC_SOURCE)"
  sta::clear_sta
  read_corner_spefs $nominal $options
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_SOURCE)
  set_propagated_clock [all_clocks]
  read_corner_spefs $nominal $options
}
