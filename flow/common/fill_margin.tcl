# ============================================================================
# fill_margin.tcl : final slack with extra capacitance for metal fill
# ============================================================================

# The block is delivered without metal fill. Each of FILL_CAP_SCALES
# multiplies every net's extracted capacitance on top of the corner's own
# scale, as a stand-in for the coupling of the fill that the chip adds.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] scaled_spef.tcl]
load_design 6_final.odb 6_final.sdc

# Scaled extraction
proc read_fill_spefs {fill_scale} {
  foreach corner $::env(CORNERS) {
    set scale [expr {[rc_scale $corner] * $fill_scale}]
    set path $::env(RESULTS_DIR)/6_final_fill_$corner.spef
    write_scaled_spef $::env(RESULTS_DIR)/6_final.spef $path $scale
    ::sta::read_spef -corner $corner $path
    file delete $path
  }
}

# Sign-off's func mode, on the extraction as sign-off scales it
sta::clear_sta
read_fill_spefs 1.0
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

# Worst slack by fill scale
foreach fill_scale $::env(FILL_CAP_SCALES) {
  read_fill_spefs $fill_scale
  foreach {scene side} {slow max fast min} {
    puts [format "fill_margin: %s capacitance x %.2f %s %s worst slack %.3f ns" \
      $::env(DESIGN_NAME) $fill_scale $scene [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]]
  }
  report_checks -path_delay max -scenes slow -format end -group_path_count 3
}
