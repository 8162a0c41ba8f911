# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed bfn_pfb
# ============================================================================

# openroad -exit scripts/check_floorplan.tcl, from the project's root.
# FLOORPLAN_ODB and FLOORPLAN_CONFIG name the database and the flow settings.
# Every failed target is printed, and the exit status is 1 if there is one.

set odb_file    [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) :
  "build/pfb/results/ihp-sg13g2/bfn_pfb/base/3_place.odb"}]
set config_file [expr {[info exists ::env(FLOORPLAN_CONFIG)] ? $::env(FLOORPLAN_CONFIG) :
  "flow/pfb/config.mk"}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_ratio       1.5
set ratio_tolerance    0.02
set target_utilization 53.0
set utilization_points 3.0
set halo_min           5.0
set pin_edge           north
set scan_chains        2
set top_signal_layer   Metal5
# Instance names keep the backslashes of escaped brackets (sync_q\[0\])
set first_stage        {sync_q(\\?\[0\\?\]|_0_|\.0)}

# instance pattern, allowed orientations, side of the pins
set macro_targets {
  {*u_adl*  {MX}         north}
  {*u_coef* {MX}         north}
  {*u_sdl*  {R90 MXR90}  east}
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set failures 0

proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio / $target_ratio - 1.0) <= $ratio_tolerance}] \
  [format "outline %.2f x %.2f um, ratio %.3f (target %.3f within %.0f %%)" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $ratio \
    $target_ratio [expr {100 * $ratio_tolerance}]]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *fill* [$master getName]] ||
      [string match *decap* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_points}] \
  [format "utilization %.1f %% (target %.0f within %.0f points)" $utilization \
    $target_utilization $utilization_points]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The pin side is where the macro's signal pins lie in its placed outline
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums {north 0 south 0 east 0 west 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [dict create north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}] \
      east [expr {[$box xMax] - $x}] west [expr {$x - [$box xMin]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    dict incr sums $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0]
}

set boxes {}
foreach target $macro_targets {
  lassign $target pattern orients side
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  verdict [expr {[llength $found] == 1}] "macro $pattern found once ([llength $found])"
  if {[llength $found] != 1} {
    continue
  }
  set inst [lindex $found 0]
  set box  [$inst getBBox]
  set name [$inst getName]

  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                 [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    [format "macro %s inside the core at %.2f %.2f" $name \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    verdict 0 "macro $name has a halo"
  } else {
    set smallest [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) / double($dbu)}]
    verdict [expr {$smallest >= $halo_min}] \
      [format "macro %s halo %.1f um (at least %.1f)" $name $smallest $halo_min]
  }

  verdict [expr {[$inst getOrient] in $orients}] \
    "macro $name orientation [$inst getOrient] (expected one of $orients)"
  set actual [pin_side $inst]
  verdict [expr {$actual eq $side}] "macro $name pins face $actual (expected $side)"

  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    set apart [expr {[$box xMin] >= $x2 || [$box xMax] <= $x1 || [$box yMin] >= $y2 || [$box yMax] <= $y1}]
    verdict $apart "macros $name and $other_name do not overlap"
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set layer_order {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
set top_index [lsearch -exact $layer_order $top_signal_layer]

set off_edge {}
set too_high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set on_edge [dict get [dict create \
        north [expr {[$shape yMax] == [$die yMax]}] south [expr {[$shape yMin] == [$die yMin]}] \
        east  [expr {[$shape xMax] == [$die xMax]}] west  [expr {[$shape xMin] == [$die xMin]}]] \
        $pin_edge]
      if {!$on_edge} {
        lappend off_edge [$bterm getName]
      }
      if {[lsearch -exact $layer_order [[$shape getTechLayer] getName]] > $top_index} {
        lappend too_high [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $off_edge] == 0}] \
  "signal pins on the $pin_edge edge ([llength $off_edge] elsewhere: [lrange $off_edge 0 4])"
verdict [expr {[llength $too_high] == 0}] \
  "signal pins on $top_signal_layer or below ([llength $too_high] above)"

# The last assignment in the flow settings wins, as in make
set max_layer ""
set settings [list [file join [file dirname $config_file] .. common settings.mk] $config_file]
foreach file $settings {
  if {![file exists $file]} {
    continue
  }
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> value]} {
      set max_layer $value
    }
  }
  close $handle
}
verdict [expr {$max_layer eq $top_signal_layer}] \
  "MAX_ROUTING_LAYER in the flow settings is '$max_layer' (expected $top_signal_layer)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan inputs and outputs reached from a net through buffers alone
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[lsearch -exact $seen $current] >= 0} {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set scan_flops  0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {[llength $plain_flops] == 0}] \
  "flops without scan: [llength $plain_flops] [lrange $plain_flops 0 2]"

set chained 0
set complete 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net   [$bterm getNet]
  set flops 0
  set last  ""
  set end   ""
  while {1} {
    set loads [scan_loads $net]
    set next  [lmap load $loads {expr {[lindex $load 0] eq "flop" ? $load : [continue]}}]
    set ports [lmap load $loads {expr {[lindex $load 0] eq "port" && [string match scan_out* [lindex $load 1]] ? $load : [continue]}}]
    if {[llength $ports] == 1 && [llength $next] == 0} {
      set end [lindex $ports 0 1]
      break
    }
    if {[llength $next] != 1 || $flops > $scan_flops} {
      break
    }
    set last [lindex $next 0 1]
    set net  [[$last findITerm Q] getNet]
    incr flops
    if {$net eq "NULL"} {
      break
    }
  }
  set ok [expr {$end ne "" && $flops > 0}]
  verdict $ok "chain from [$bterm getName]: $flops flops to [expr {$end eq "" ? "no scan output" : $end}]"
  if {$ok} {
    incr complete
    incr chained $flops
    verdict [expr {![regexp $first_stage [$last getName]]}] \
      "chain from [$bterm getName] ends on [$last getName], not a synchronizer's first stage"
  }
}
verdict [expr {$complete == $scan_chains}] "scan chains: $complete (expected $scan_chains)"
verdict [expr {$chained == $scan_flops && $scan_flops > 0}] \
  "scan flops on a chain: $chained of $scan_flops"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures target(s) missed in $odb_file"
  exit 1
}
puts "FLOORPLAN CHECK PASSED: $odb_file"
exit 0
