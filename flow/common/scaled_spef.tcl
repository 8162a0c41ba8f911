# ============================================================================
# scaled_spef.tcl : copy of a SPEF with its capacitance scaled
# ============================================================================

# Sign-off reads the capacitance of one extraction scaled per corner
# (FINAL_RC_SCALE: slow 1.12, fast 0.88, typical as extracted) and the
# resistance as extracted. The final report and the views of both levels
# read the same scaled copies. Only the C_UNIT line changes.

proc ::rc_scale {corner} {
  if {[dict exists $::env(FINAL_RC_SCALE) $corner]} {
    return [dict get $::env(FINAL_RC_SCALE) $corner]
  }
  if {$corner eq "typ"} {
    return 1.0
  }
  utl::error FLW 994 "FINAL_RC_SCALE gives no scale for corner $corner."
}

proc ::write_scaled_spef {source target scale} {
  set input [open $source r]
  set output [open $target w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [format %.6g [expr {$value * $scale}]] $unit"
      set scaled 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$scaled} {
    utl::error FLW 992 "No C_UNIT line in $source."
  }
}

