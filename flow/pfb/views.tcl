# ============================================================================
# views.tcl : LEF abstract and one-corner Liberty of bfn_pfb
# ============================================================================

# Run once per corner with CORNERS set to that corner alone. With several
# corners loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output.
set view_corner [lindex $::env(CORNERS) 0]
set source      $::env(PFB_VIEW_SOURCE)
set view_dir    $::env(PFB_VIEW_DIR)
set write_lef   [expr {[info exists ::env(PFB_VIEW_LEF)] && $::env(PFB_VIEW_LEF)}]

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 951 "Views are written one corner a session, not for $::env(CORNERS)."
}
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$source.odb

set ::clock_tree_built 1
set ::pfb_sdc_mode     views
read_sdc $::env(SDC_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The corner's own extraction: capacitance scaled as sign-off reads it at
# this corner (slow 1.12, fast 0.88, typical as extracted)
# VIEW_SPEF names another extraction of the same database, such as one that
# sees the metal fill.
source [file join [file dirname [file normalize [info script]]] .. common scaled_spef.tcl]
set raw_spef $::env(RESULTS_DIR)/$source.spef
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set raw_spef $::env(VIEW_SPEF)
}
if {[file exists $raw_spef]} {
  set rc_scale [rc_scale $view_corner]
  set corner_spef $view_dir/${source}_$view_corner.spef
  write_scaled_spef $raw_spef $corner_spef $rc_scale
  read_spef $corner_spef
  file delete $corner_spef
  utl::info FLW 956 "Parasitics of $source from [file tail $raw_spef] with capacitance x $rc_scale at corner $view_corner."
} else {
  estimate_parasitics -placement
}

# write_timing_model puts the source latency into the arcs
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

set liberty $view_dir/bfn_pfb_$view_corner.lib
write_timing_model -scene $view_corner -library_name bfn_pfb_$view_corner -cell_name bfn_pfb \
  $liberty

# write_timing_model lists the supply ports as plain inputs. They become
# pg_pins, so that the top's tools take them for supplies, not for signals.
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
    utl::error FLW 955 "No plain pin $net in $liberty to turn into a pg_pin."
  }
}

set file [open $liberty w]
puts -nonewline $file $text
close $file
utl::info FLW 952 "Liberty of $source at corner $view_corner: $liberty"

if {!$write_lef} {
  exit
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

[$block findBTerm clk] setSigType CLOCK

set scratch $view_dir/bfn_pfb.lef.tmp
write_abstract_lef -bloat_occupied_layers $scratch

# The whole-layer obstructions of -bloat_occupied_layers cover the pins, and
# the top's router then finds no access point (DRT-0073). Each layer from
# Metal1 to TopMetal1 is obstructed over the die instead, less every pin on
# it widened by one track pitch.
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

set holes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set bloat [[$box getTechLayer] getPitch]
      dict lappend holes $layer [list \
        [expr {max([$box xMin] - $bloat, [$die xMin])}] \
        [expr {max([$box yMin] - $bloat, [$die yMin])}] \
        [expr {min([$box xMax] + $bloat, [$die xMax])}] \
        [expr {min([$box yMax] + $bloat, [$die yMax])}]]
    }
  }
}

set obstructions {}
foreach layer $obstruction_layers {
  set cuts {}
  if {[dict exists $holes $layer]} {
    set cuts [dict get $holes $layer]
  }

  # Bands between the holes' edges in y, each obstructed outside its holes
  set edges [list [$die yMin] [$die yMax]]
  foreach cut $cuts {
    lappend edges [lindex $cut 1] [lindex $cut 3]
  }
  set edges [lsort -integer -unique $edges]

  set rects {}
  foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
    set spans {}
    foreach cut $cuts {
      lassign $cut x1 cy1 x2 cy2
      if {$cy1 <= $y1 && $cy2 >= $y2} {
        lappend spans [list $x1 $x2]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend rects [list $x $y1 $x1 $y2]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$die xMax]} {
      lappend rects [list $x $y1 [$die xMax] $y2]
    }
  }
  dict set obstructions $layer $rects
}

# Pins and header from write_abstract_lef, obstructions of our own
set file [open $scratch r]
set lines [split [read $file] \n]
close $file

set obs_line [lsearch -exact $lines "  OBS"]
set end_line [lsearch -exact $lines "END bfn_pfb"]
if {$obs_line < 0 || $end_line < $obs_line} {
  utl::error FLW 953 "No OBS section in the abstract of write_abstract_lef."
}

set file [open $view_dir/bfn_pfb.lef w]
puts $file [join [lrange $lines 0 [expr {$obs_line - 1}]] \n]
puts $file "  OBS"
dict for {layer rects} $obstructions {
  puts $file "    LAYER $layer ;"
  foreach rect $rects {
    puts $file [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {
      expr {double($value) / $dbu}
    }]]
  }
}
puts $file "  END"
puts $file [join [lrange $lines $end_line end] \n]
close $file
file delete $scratch

set count 0
dict for {layer rects} $obstructions {
  incr count [llength $rects]
}
utl::info FLW 954 [format "LEF of %s: %.2f x %.2f um, %d pins, %d obstruction rectangles." \
  $source [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [llength [$block getBTerms]] $count]
