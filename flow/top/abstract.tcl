# ============================================================================
# abstract.tcl : LEF abstract of bfn_top for chip integration
# ============================================================================

set source [expr {[info exists ::env(TOP_ABSTRACT_SOURCE)] ? $::env(TOP_ABSTRACT_SOURCE) : "6_final"}]
set lef    [expr {[info exists ::env(TOP_ABSTRACT_LEF)] ? $::env(TOP_ABSTRACT_LEF) \
                                                       : "$::env(RESULTS_DIR)/bfn_top.lef"}]

read_db $::env(RESULTS_DIR)/$source.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

foreach name {clk fclk tck} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1041 "No port $name in $source to mark as a clock."
  }
  $bterm setSigType CLOCK
}

set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
if {[lsort $supplies] ne {VDD VSS}} {
  utl::error FLW 1042 "Supply ports of $source are {$supplies}, not VDD and VSS."
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# floorplan.tcl obstructs the process monitor's corner on every layer with
# one rectangle. The TopMetal2 one is taken, and every other layer must hold
# the same.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal2"} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  utl::error FLW 1043 "No TopMetal2 obstruction for the keep-out in $source."
}
foreach layer $obstruction_layers {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer
        && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 1044 "The keep-out is not obstructed on $layer in $source."
  }
}
utl::info FLW 1045 [format "Keep-out %.3f %.3f to %.3f %.3f um on all layers." \
  {*}[lmap value $keepout {expr {double($value) / $dbu}}]]

# ----------------------------------------------------------------------------
# Supply landings
# ----------------------------------------------------------------------------

# The locked power sources of sign-off, as supply_taps.tcl reads them
set limits_file [file join [file dirname [file normalize [info script]]] .. .. signoff bfn_top.limits.toml]
set handle [open $limits_file]
set limits [read $handle]
close $handle

# Each landing is the square that sign-off feeds, centred on the locked
# point with the side of the wire it lies on (20 um ring, 24 um strap), cut
# back to the wire where the strap ends inside the square.
set landings {}
foreach net {VDD VSS} {
  set start [string first "sources.$net = \[" $limits]
  set end   [string first "\n\]" $limits $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 1046 "No sources.$net in $limits_file."
  }
  set points [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} \
                [string range $limits $start $end]]
  if {[llength $points] == 0} {
    utl::error FLW 1046 "No points in sources.$net of $limits_file."
  }

  set wires {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  foreach {match layer x y} $points {
    if {$layer ne "TopMetal2"} {
      utl::error FLW 1047 "$net source at $x $y um is on $layer, not TopMetal2."
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set landing {}
    foreach wire $wires {
      lassign $wire x1 y1 x2 y2
      if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
      set half [expr {min($x2 - $x1, $y2 - $y1) / 2}]
      set square [list [expr {max($x - $half, $x1)}] [expr {max($y - $half, $y1)}] \
                       [expr {min($x + $half, $x2)}] [expr {min($y + $half, $y2)}]]
      set area [expr {([lindex $square 2] - [lindex $square 0]) * ([lindex $square 3] - [lindex $square 1])}]
      if {$landing eq "" || $area > [lindex $landing 1]} {
        set landing [list $square $area]
      }
    }
    if {$landing eq ""} {
      utl::error FLW 1048 [format "No %s TopMetal2 wire under the source at %.3f %.3f um." \
                             $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    dict lappend landings $net [lindex $landing 0]
  }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Every layer is obstructed over the die, less the keep-out, each signal pin
# widened by one track pitch of its layer, and on TopMetal2 the landings.
set holes {}
foreach layer $obstruction_layers {
  dict set holes $layer [list $keepout]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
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
dict for {net squares} $landings {
  foreach square $squares {
    dict lappend holes TopMetal2 $square
  }
}

set obstructions {}
foreach layer $obstruction_layers {
  set cuts [dict get $holes $layer]

  # Bands between the holes' edges in y, each obstructed outside its holes
  set edges [list [$die yMin] [$die yMax]]
  foreach cut $cuts {
    lappend edges [lindex $cut 1] [lindex $cut 3]
  }
  set edges [lsort -integer -unique $edges]

  set rects {}
  set open {}
  foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
    set spans {}
    foreach cut $cuts {
      lassign $cut x1 cy1 x2 cy2
      if {$cy1 <= $y1 && $cy2 >= $y2} {
        lappend spans [list $x1 $x2]
      }
    }
    set pieces {}
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend pieces [list $x $x1]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$die xMax]} {
      lappend pieces [list $x [$die xMax]]
    }

    # A piece continues the rectangle of the band below when it has the
    # same span, which keeps the count to a few per pin.
    set still_open {}
    foreach piece $pieces {
      if {[dict exists $open $piece]} {
        set index [dict get $open $piece]
        lset rects $index 3 $y2
      } else {
        set index [llength $rects]
        lassign $piece x1 x2
        lappend rects [list $x1 $y1 $x2 $y2]
      }
      dict set still_open $piece $index
    }
    set open $still_open
  }
  dict set obstructions $layer $rects
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# Header and signal pins from write_abstract_lef, supply pins and
# obstructions of our own
set scratch $lef.tmp
write_abstract_lef -bloat_occupied_layers $scratch

set file [open $scratch r]
set lines [split [read $file] \n]
close $file
file delete $scratch

foreach net {VDD VSS} {
  set first [lsearch -exact $lines "  PIN $net"]
  set last  [lsearch -exact $lines "  END $net"]
  if {$first < 0 || $last < $first} {
    utl::error FLW 1049 "No pin $net in the abstract of write_abstract_lef."
  }
  set lines [lreplace $lines $first $last]
}
set obs_line [lsearch -exact $lines "  OBS"]
set end_line [lsearch -exact $lines "END bfn_top"]
if {$obs_line < 0 || $end_line < $obs_line} {
  utl::error FLW 1050 "No OBS section in the abstract of write_abstract_lef."
}

proc lef_rect {rect} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
  }]]
}

set file [open $lef w]
puts $file [join [lrange $lines 0 [expr {$obs_line - 1}]] \n]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  puts $file "  PIN $net"
  puts $file "    DIRECTION [$bterm getIoType] ;"
  puts $file "    USE [$bterm getSigType] ;"
  puts $file "    PORT"
  puts $file "      LAYER TopMetal2 ;"
  foreach square [dict get $landings $net] {
    puts $file "        [lef_rect $square]"
  }
  puts $file "    END"
  puts $file "  END $net"
}
puts $file "  OBS"
foreach layer $obstruction_layers {
  puts $file "    LAYER $layer ;"
  foreach rect [dict get $obstructions $layer] {
    puts $file "      [lef_rect $rect]"
  }
}
puts $file "  END"
puts $file [join [lrange $lines $end_line end] \n]
close $file

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
set count 0
foreach layer $obstruction_layers {
  incr count [llength [dict get $obstructions $layer]]
}
set landing_count [expr {[llength [dict get $landings VDD]] + [llength [dict get $landings VSS]]}]
utl::info FLW 1051 [format "LEF of %s: %.2f x %.2f um, %d signal pins, %d supply landings, %d obstruction rectangles." \
  $source [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $signals $landing_count $count]
foreach net {VDD VSS} {
  foreach square [dict get $landings $net] {
    lassign $square x1 y1 x2 y2
    utl::info FLW 1052 [format "%s landing %.3f %.3f to %.3f %.3f um (%.2f x %.2f um)." $net \
      {*}[lmap value $square {expr {double($value) / $dbu}}] \
      [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
  }
}
utl::info FLW 1053 "Abstract of $source: $lef"
