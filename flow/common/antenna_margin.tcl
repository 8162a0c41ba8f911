# ============================================================================
# antenna_margin.tcl : margin on the antenna ratio after detailed routing
# ============================================================================

# The router's antenna check passes a gate up to the limit itself, and its
# repair after detailed routing has no margin. The kit's deck reads a little
# more metal than the router does: the partition's net19267 of make_signoff_3
# read a cumulative ratio of 199.71 at Metal4 in check_antennas and 200.4 in
# the strict reading of the deck (make antenna-pfb), with no diffusion below
# Metal5. After the last detailed route of a level, every gate whose
# cumulative ratio lies within ANTENNA_RATIO_MARGIN percent of the limit is
# therefore protected (repair_antennas -ratio_margin finds nothing on a
# detailed route, so this is done here):
#   1. an sg13g2_antennanp is placed beside it on its net, and the changed
#      nets are routed again;
#   2. a gate still within the margin (the router may join the diode above
#      the metal that needs it) gets the next drive of its cell, which has a
#      larger gate area, and its nets are routed again;
#   3. a gate still over the limit itself gets a buffer in front of it.
# Gates still within the margin afterwards are listed in the log; the
# strict antenna check of make signoff judges the layout.
#
# Sourced by a stage script, which then calls antenna_margin_repair with its
# detailed_route arguments.

# ----------------------------------------------------------------------------
# Gates within the margin, from check_antennas -verbose
# ----------------------------------------------------------------------------

# Returns a dict of {instance pin} to {ratio required layer} for every pin
# whose cumulative area ratio is at least fraction times its required ratio.
# Fragments that reach a diffusion carry a required ratio of thousands and
# drop out by themselves.
proc antenna_near_gates {report fraction} {
  set near [dict create]
  set pin ""
  set layer ""
  set ratio ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Net:\s+(\S+)} $line]} {
      set pin ""
    } elseif {[regexp {^Pin:\s+(\S+)/([^/\s]+)\s+\(} $line -> inst_name pin_name]} {
      set pin [list $inst_name $pin_name]
    } elseif {[regexp {^Layer:\s+(\S+)} $line -> layer]} {
      set ratio ""
    } elseif {[regexp {^Cumulative area ratio:\s+([0-9.eE+-]+)} $line -> ratio]} {
      continue
    } elseif {$ratio ne "" && $pin ne ""
              && [regexp {^Required ratio:\s+([0-9.eE+-]+)\s+\(Cumulative area\)} $line -> required]} {
      if {$required > 0 && $ratio >= $fraction * $required} {
        if {![dict exists $near $pin]
            || $ratio / $required > [lindex [dict get $near $pin] 0] / [lindex [dict get $near $pin] 1]} {
          dict set near $pin [list $ratio $required $layer]
        }
      }
      set ratio ""
    }
  }
  close $handle
  return $near
}

# ----------------------------------------------------------------------------
# Next drive of a cell
# ----------------------------------------------------------------------------

proc antenna_larger_master {master} {
  if {![regexp {^(sg13g2_\w+)_([0-9]+)$} [$master getName] -> base drive]} {
    return NULL
  }
  foreach larger {2 4 8 16} {
    set candidate [[ord::get_db] findMaster ${base}_$larger]
    if {$larger > $drive && $candidate ne "NULL"} {
      return $candidate
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Routes again every net of the given instances, the rest held in place.
# A caller that creates nets starts the incremental global route itself
# first, since the router takes up only nets created after its start.
proc antenna_reroute {insts route_args {started 0}} {
  set block [ord::get_db_block]
  if {!$started} {
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}

proc antenna_margin_repair {route_args} {
  set margin   $::env(ANTENNA_RATIO_MARGIN)
  set fraction [expr {1.0 - $margin / 100.0}]
  set report   $::env(REPORTS_DIR)/antenna_margin.log
  set block    [ord::get_db_block]
  set diode    [[ord::get_db] findMaster sg13g2_antennanp]

  check_antennas -verbose -report_file $report
  set near [antenna_near_gates $report $fraction]
  utl::info FLW 991 "Antenna margin $margin %: [dict size $near] gates within it after routing."

  # Round 1: a diode beside each gate, on the gate's net
  if {[dict size $near] > 0} {
    set added {}
    set index 0
    dict for {gate figures} $near {
      lassign $gate name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        utl::error FLW 993 "Antenna gate $name/$pin not found."
      }
      lassign [$inst getLocation] x y
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        while {[$block findInst antenna_margin_diode_[incr index]] ne "NULL"} {}
        set cell [odb::dbInst_create $block $diode antenna_margin_diode_$index]
        [$cell findITerm A] connect $net
        $cell setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $cell setOrient [$inst getOrient]
        $cell setPlacementStatus PLACED
        lappend added $cell
      }
    }
    global_connect
    antenna_reroute $added $route_args
    utl::info FLW 992 "Antenna margin $margin %: [llength $added] diodes beside [dict size $near] gates."
    check_antennas -verbose -report_file $report
    set near [antenna_near_gates $report $fraction]
    utl::info FLW 994 "Antenna margin $margin %: [dict size $near] gates within it after the diodes."
  }

  # Round 2: the next drive for the gates left
  if {[dict size $near] > 0} {
    set sized {}
    dict for {gate figures} $near {
      lassign $gate name pin
      set inst   [$block findInst $name]
      if {$inst in $sized} {
        continue
      }
      set larger [antenna_larger_master [$inst getMaster]]
      if {$larger eq "NULL"} {
        utl::warn FLW 995 "No larger drive for antenna gate $name ([[$inst getMaster] getName])."
        continue
      }
      $inst swapMaster $larger
      lappend sized $inst
    }
    if {[llength $sized] > 0} {
      antenna_reroute $sized $route_args
      check_antennas -verbose -report_file $report
      set near [antenna_near_gates $report $fraction]
    }
    utl::info FLW 996 "Antenna margin $margin %: [llength $sized] gates sized up one drive."
  }

  # Round 3: a gate still over the limit itself, at its largest drive, is
  # moved behind an sg13g2_buf_8 beside it. The long wire then ends at the
  # buffer's input, whose gate area is about three times a flop's.
  set over [antenna_near_gates $report 1.0]
  if {[dict size $over] > 0} {
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    set buffer  [[ord::get_db] findMaster sg13g2_buf_8]
    set changed {}
    set index   0
    dict for {gate figures} $over {
      lassign $gate name pin
      set inst  [$block findInst $name]
      set iterm [$inst findITerm $pin]
      set net   [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      while {[$block findInst antenna_buffer_[incr index]] ne "NULL"} {}
      set cell [odb::dbInst_create $block $buffer antenna_buffer_$index]
      set local [odb::dbNet_create $block antenna_buffer_net_$index]
      $iterm disconnect
      $iterm connect $local
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $local
      lassign [$inst getLocation] x y
      $cell setLocation [expr {$x - [$buffer getWidth]}] $y
      $cell setOrient [$inst getOrient]
      $cell setPlacementStatus PLACED
      lappend changed $cell $inst
      utl::info FLW 999 "Antenna gate $name/$pin moved behind [$cell getName]."
    }
    global_connect
    antenna_reroute $changed $route_args 1
    check_antennas -verbose -report_file $report
    set near [antenna_near_gates $report $fraction]
  }

  dict for {gate figures} $near {
    lassign $figures ratio required layer
    utl::info FLW 998 [format "Antenna gate %s left at %.2f of %.0f on %s." [join $gate /] $ratio $required $layer]
  }
  utl::info FLW 997 "Antenna margin $margin %: [dict size $near] gates within it at the end."
}
