# ============================================================================
# eco_slew.tcl : SRAM input slew of the routed bfn_top, on its extraction
# ============================================================================

# Sourced by eco.tcl after it has routed the top again, with the global
# routing of that session. The caller sets route_args, the detailed_route
# arguments.


# The repairs above judge slew on the placement estimate. A BIST address net
# whose driver stood on the far side of its SRAM was routed round the macro
# to 243 fF and gave 0.700 ns at the SRAM pins against their 0.595 ns limit
# at sign-off (run top_signoff_6 on top_eco_7). The routed database is
# therefore extracted here, and the SRAM inputs whose slow-corner slew
# exceeds ECO_SRAM_SLEW (sign-off adds capacitance at the slow corner) get
# a buffer beside the pins and a stronger driver, are routed again, and are
# checked once more, up to ECO_ROUTED_ROUNDS times.
proc eco_extract {file} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $file
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

proc eco_sram_slew_violators {} {
  set violators {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $::env(ECO_SRAM_SLEW)} {
        lappend violators [list $iterm $slew]
      }
    }
  }
  return $violators
}

define_process_corner -ext_model_index 0 X
set ::eco_buffers 0
set spef_file $::env(RESULTS_DIR)/6_0_eco.spef
set block       [ord::get_db_block]
set strong      [[ord::get_db] findMaster sg13g2_buf_16]
set sink_buffer sg13g2_buf_8
for {set round 1} {1} {incr round} {
  eco_extract $spef_file
  set violators [eco_sram_slew_violators]
  foreach entry $violators {
    lassign $entry iterm slew
    utl::info FLW 978 [format "Routed slew %.3f ns at %s/%s (round %d)" $slew \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $round]
  }
  if {[llength $violators] == 0} {
    utl::info FLW 977 "No SRAM input over $::env(ECO_SRAM_SLEW) ns of slew on the routed extraction."
    break
  }
  if {$round > $::env(ECO_ROUTED_ROUNDS)} {
    utl::warn FLW 976 "[llength $violators] SRAM inputs over $::env(ECO_SRAM_SLEW) ns of slew after $::env(ECO_ROUTED_ROUNDS) rounds."
    break
  }

  # Nets, each with its SRAM loads
  set loads [dict create]
  foreach entry $violators {
    set iterm [lindex $entry 0]
    dict lappend loads [[$iterm getNet] getName] $iterm
  }

  # The resizer edits on estimated parasitics; the SPEF only measured
  estimate_parasitics -placement

  # Only the new and resized cells move in legalizing
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  set touched {}
  dict for {net_name sram_iterms} $loads {
    set net [$block findNet $net_name]
    # The SRAM pins of the net share one buffer at their middle, just
    # outside the macro's edge, which the legalizer then settles on a row.
    set xs {}
    set ys {}
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # Pins lie on the SRAM's lower or upper edge; the buffer goes 5 um out
    set sram_box [[[lindex [$net getITerms] 0] getInst] getBBox]
    foreach iterm [$net getITerms] {
      if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
        set sram_box [[$iterm getInst] getBBox]
      }
    }
    set out [ord::microns_to_dbu 5]
    if {abs($y - [$sram_box yMin]) <= abs($y - [$sram_box yMax])} {
      set y [expr {[$sram_box yMin] - $out}]
    } else {
      set y [expr {[$sram_box yMax] + $out}]
    }
    set name eco_sram_slew_${round}_[incr ::eco_buffers]_
    insert_buffer -net $net_name -load_pins $pins -buffer_cell $sink_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}net
    foreach inst [$block getInsts] {
      if {[string match eco_sram_slew_* [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"
          && $inst ni $touched} {
        lappend touched $inst
      }
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_([1248])$} [[$driver getMaster] getName]]} {
        $driver swapMaster $strong
        $driver setPlacementStatus PLACED
        lappend touched $driver
      }
    }
  }
  foreach inst $touched {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # The touched cells' nets are routed again
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {net_name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 975 "Round $round: [llength $touched] cells placed or sized, [dict size $nets] nets routed again."
  global_route -end_incremental
  detailed_route {*}$route_args
  for {set antenna_round 0} {$antenna_round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr antenna_round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {[check_antennas]} {
    utl::error FLW 974 "Antenna violations remain after the routed slew round $round."
  }
}
file delete $spef_file
