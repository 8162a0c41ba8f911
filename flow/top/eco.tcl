# ============================================================================
# eco.tcl : timing repair on the routed bfn_top
# ============================================================================

# Timing repair after detailed routing, on the final report's extraction
# with the capacitance scaled per corner as sign-off reads it, then routing
# again. It reads 6_final and writes 6_1_fill, from which the stock steps
# write the final report and the GDS again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
puts "eco.tcl: before the repair"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Far leaf sinks
# ----------------------------------------------------------------------------

# A leaf buffer of the spine stood 700 to 940 um from its six registers,
# whose clock pins then saw 156 ps of slew at the typical corner against
# 150 ps (run top_signoff_5). The registers of a leaf net farther than
# ECO_CLOCK_REACH from its driver get a buffer of their own at their middle.
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set far    {}
  set leaf   1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
    lassign [$iterm getAvgXY] found x y
    if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $::env(ECO_CLOCK_REACH)} {
      lappend far [list $iterm $x $y]
    }
  }
  if {!$leaf || [llength $far] == 0} {
    continue
  }
  set far_x [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / [llength $far]}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far]}]
  set stage [odb::dbInst_create $block $buffer "clock_leaf_reach_$split"]
  $stage setLocation [expr {$far_x - [$buffer getWidth] / 2}] $far_y
  $stage setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block "clk_leaf_reach_$split"]
  $far_net setSigType CLOCK
  [$stage findITerm A] connect $net
  [$stage findITerm X] connect $far_net
  foreach entry $far {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $far_net
  }
  incr split
}
detailed_placement
utl::info FLW 983 "Leaf nets with registers over $::env(ECO_CLOCK_REACH) um from their driver: $split"

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -sequence $::env(SETUP_MOVE_SEQUENCE) -repair_tns 100 -verbose

# Setup repair removes buffers too, and left an SRAM BIST address at 2.2 ns
# of slew (run top_signoff_3), so slew is repaired again after it.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

detailed_placement

# Legalizing moved a wire buffer 250 um from the two SRAM BIST address pins
# that it drives, which then saw 1.9 ns of slew (run top_eco_5). Slew is
# repaired once more on the placement's own estimate, and the drivers of
# pins still over their limit are sized up to sg13g2_buf_8.
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set sized 0
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_[124]$} [[$driver getMaster] getName]]} {
      $driver swapMaster $strong
      incr sized
    }
  }
}
utl::info FLW 982 "Drivers sized up for slew: $sized"

detailed_placement
check_placement -verbose
global_connect

puts "eco.tcl: after the repair, placement estimate"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

# Every signal wire is routed again, since a resized cell moves its
# neighbours' pins too. The supply grid is kept.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

source $::env(FASTROUTE_TCL)
foreach {layer adjustment} {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -verbose
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
# A diode beside the gate did not cure a long Metal2 run into a scan input
# after three rounds (run top_eco_10), nor did a jumper round a 204.9 ratio
# into a buf_2 (make_signoff_2), because the router joined the diode above
# Metal2. The last rounds therefore size the violating gate's cell up one
# drive, which raises its gate area, and route its nets again.
proc antenna_gates {report} {
  set gates {}
  set pin ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/[^/\s]+\s+\(} $line -> inst_name]} {
      set pin $inst_name
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $gates} {
      lappend gates $pin
    }
  }
  close $handle
  return $gates
}

proc size_up_gates {block gates} {
  set sized {}
  foreach name $gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL" || ![regexp {^(sg13g2_\w+)_([0-9]+)$} [[$inst getMaster] getName] -> base drive]} {
      utl::warn FLW 984 "No larger drive for antenna gate $name."
      continue
    }
    foreach larger {2 4 8 16} {
      set master [[ord::get_db] findMaster ${base}_$larger]
      if {$larger > $drive && $master ne "NULL"} {
        $inst swapMaster $master
        lappend sized $inst
        break
      }
    }
  }
  return $sized
}

set antenna_report $::env(REPORTS_DIR)/6_0_eco_antennas.log
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  if {$round < 2} {
    repair_antennas
  } else {
    check_antennas -verbose -report_file $antenna_report
    global_route -start_incremental
    set sized [size_up_gates $block [antenna_gates $antenna_report]]
    detailed_placement
    foreach inst $sized {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    utl::info FLW 985 "Antenna gates sized up: [llength $sized]"
  }
  detailed_route {*}$route_args
}
if {[check_antennas -verbose -report_file $antenna_report]} {
  utl::error FLW 981 "Antenna violations remain after the ECO's routing (6_0_eco_antennas.log)."
}

# Gates close to the antenna limit get a diode, then the next drive
source [file join [file dirname [info script]] .. common antenna_margin.tcl]
antenna_margin_repair $route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
