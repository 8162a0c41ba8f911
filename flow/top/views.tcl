# ============================================================================
# views.tcl : one-corner Liberty view of bfn_top
# ============================================================================

# Run once per corner with CORNERS set to that corner alone. With several
# corners loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output.
set view_corner [lindex $::env(CORNERS) 0]
set view_dir    [expr {[info exists ::env(TOP_VIEW_DIR)] ? $::env(TOP_VIEW_DIR) : $::env(RESULTS_DIR)}]

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 964 "Views are written one corner a session, not for $::env(CORNERS)."
}
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The corner's libraries hold the partition views and the SRAMs
# (ADDITIONAL_*_LIBS of config.mk)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Capacitance scaled as sign-off reads it at this corner. VIEW_SPEF names
# another extraction of 6_final, such as one that sees the metal fill.
source [file join [file dirname [file normalize [info script]]] .. common scaled_spef.tcl]
set raw_spef $::env(RESULTS_DIR)/6_final.spef
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set raw_spef $::env(VIEW_SPEF)
}
set rc_scale    [rc_scale $view_corner]
set corner_spef $view_dir/bfn_top_view_$view_corner.spef
write_scaled_spef $raw_spef $corner_spef $rc_scale
read_spef $corner_spef
utl::info FLW 965 "Parasitics of 6_final from [file tail $raw_spef] with capacitance x $rc_scale at corner $view_corner."

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets take their reference pins from the clock arrivals, so the
# parasitics are read before the SDC. They are read again after it, because
# the timer keeps the reduced nets of the first arrivals and a later
# set_load would not reach them. A SIGNOFF_MODE in the environment would
# win over BFN_MODE in the SDC, so it is dropped.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(BFN_MODE)     views
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
read_spef $corner_spef
file delete $corner_spef

# write_timing_model puts the source latency into the arcs
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

set liberty $view_dir/bfn_top_$view_corner.lib
write_timing_model -scene $view_corner -library_name bfn_top_$view_corner -cell_name bfn_top \
  $liberty

# write_timing_model lists the supply ports as plain inputs. They become
# pg_pins, so that the chip's tools take them for supplies, not for signals.
set file [open $liberty r]
set text [read $file]
close $file

regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply_volts
set text [regsub {(\n\s*nom_voltage\s*:[^\n]*)} $text \
  "\\1\n  voltage_map (VDD, $supply_volts);\n  voltage_map (VSS, 0.0);"]

foreach {net pg_type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $pg_type;\n    }"
  if {![regsub $pattern $text $replacement text]} {
    utl::error FLW 966 "No plain pin $net in $liberty to turn into a pg_pin."
  }
}

set file [open $liberty w]
puts -nonewline $file $text
close $file
utl::info FLW 967 "Liberty of 6_final at corner $view_corner: $liberty"
