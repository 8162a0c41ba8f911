# ============================================================================
# post_cts.tcl : bfn_top SRAM clocks on the register tree, then repair
# ============================================================================

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
estimate_parasitics -placement

proc um {value} { return [ord::dbu_to_microns $value] }

# Clock arrival at the registers of clk, slow corner
proc register_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals [list [get_full_name $pin] $arrival]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

# Registers below each tap, from the tree that pre_cts.tcl set apart
proc region_arrivals {block} {
  set by_region [dict create spine {} hub {}]
  set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  foreach entry [register_arrivals] {
    lassign $entry pin_name arrival
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
    lassign [$inst getLocation] x y
    set region [expr {[ord::dbu_to_microns $x] < 2.0 * $die_width / 3.0 ? "spine" : "hub"}]
    dict lappend by_region $region $arrival
  }
  return [list [mean [dict get $by_region spine]] [mean [dict get $by_region hub]]]
}

# The earlier tap gets buf_16 stages in front of it, beside it, one at a
# time until the two means are within half a stage.
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set stages 0
while {1} {
  lassign [region_arrivals $block] spine_mean hub_mean
  set difference [expr {$hub_mean - $spine_mean}]
  set early [expr {$difference > 0 ? "spine" : "hub"}]
  set tap [dict get $::clock_taps $early]
  if {$stages > 0} {
    set stage_delay [expr {abs($last_difference - $difference)}]
    if {abs($difference) < $stage_delay / 2.0 || $stages >= 40} {
      break
    }
  }
  set feed [[$tap findITerm A] getNet]
  set stage [odb::dbInst_create $block $buffer "clock_balance_$stages"]
  lassign [$tap getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clk_balance_$stages"]
  $net setSigType CLOCK
  [$stage findITerm A] connect $feed
  [$stage findITerm X] connect $net
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $net
  set last_difference $difference
  incr stages
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 978 [format "Taps balanced with %d stages: spine %.2f ns, hub %.2f ns" \
  $stages $spine_mean $hub_mean]

# ----------------------------------------------------------------------------
# Long leaf nets
# ----------------------------------------------------------------------------

# The spine's registers lie up to a millimetre apart on one leaf net, and
# their clock pins saw 179 ps of slew at the typical corner against 150 ps
# (run top_signoff_2). The half of such a net's registers farthest from its
# driver gets a buffer of its own at their middle.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks  {}
  set leaf   1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
  }
  if {$driver eq "" || !$leaf || [llength $sinks] < 4} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set placed {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  set xs [lsort -integer [lmap entry $placed {lindex $entry 1}]]
  if {[um [expr {[lindex $xs end] - [lindex $xs 0]}]] < $::env(CLOCK_LEAF_SPAN)} {
    continue
  }
  set far [lrange [lsort -integer -index 3 $placed] [expr {[llength $placed] / 2}] end]
  set far_x [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / [llength $far]}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far]}]
  set stage [odb::dbInst_create $block $buffer "clock_leaf_split_$split"]
  $stage setLocation [expr {$far_x - [$buffer getWidth] / 2}] $far_y
  $stage setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block "clk_leaf_split_$split"]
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
estimate_parasitics -placement
utl::info FLW 979 "Leaf nets over $::env(CLOCK_LEAF_SPAN) um split: $split"

set arrivals {}
foreach entry [register_arrivals] {
  lappend arrivals [lindex $entry 1]
}
set arrivals [lsort -real $arrivals]
set leaf_median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
utl::info FLW 974 [format "Clock arrival at %d registers of clk: %.2f to %.2f ns, median %.2f ns" \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $leaf_median]

# ----------------------------------------------------------------------------
# SRAM and partition clocks
# ----------------------------------------------------------------------------

# Each pin goes to the nearest tree buffer whose output is the given lead
# ahead of the median leaf, through a buffer of its own beside the pin that
# keeps the long wire off the pin's slew. An SRAM's read data needs the time,
# and its address and write data have ns to spare. A partition's own tree
# takes about 2 ns at the slow corner, and its clock pin comes less than
# half of that early, so the partitions' registers lag the top's.
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
proc hang_clock_pins {block buffer pins lead leaf_median prefix} {
  set local_nets [dict create]
  foreach entry $pins {
    lassign $entry inst_name pin_name net_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y

    set best ""
    set best_distance 1e12
    foreach candidate [$block getInsts] {
      if {![string match clkbuf_* [$candidate getName]]} {
        continue
      }
      set arrival [get_property [get_pins [$candidate getName]/X] arrival_max_rise]
      if {$arrival eq "" || [get_full_name [lindex [get_property [get_pins [$candidate getName]/X] clocks] 0]] ne "clk"} {
        continue
      }
      if {$arrival < $leaf_median - $lead - 0.15 || $arrival > $leaf_median - $lead + 0.15} {
        continue
      }
      lassign [$candidate getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 972 "No register tree buffer $lead ns ahead of the leaves for $inst_name/$pin_name."
    }

    if {![dict exists $local_nets $inst_name]} {
      set index [dict size $local_nets]
      set net [[$best findITerm X] getNet]
      set local [odb::dbInst_create $block $buffer "${prefix}_clock_buffer_$index"]
      $local setLocation [expr {$pin_x - [$buffer getWidth] / 2}] $pin_y
      $local setPlacementStatus PLACED
      set local_net [odb::dbNet_create $block "${prefix}_clock_$index"]
      $local_net setSigType CLOCK
      [$local findITerm A] connect $net
      [$local findITerm X] connect $local_net
      dict set local_nets $inst_name $local_net
    }
    $iterm connect [dict get $local_nets $inst_name]
    set net [[$best findITerm X] getNet]
    utl::info FLW 973 [format "%s/%s on %s, %.0f um away, %.2f ns ahead of the median leaf" \
      $inst_name $pin_name [$net getName] [ord::dbu_to_microns $best_distance] \
      [expr {$leaf_median - [get_property [get_pins [$best getName]/X] arrival_max_rise]}]]
  }
}

hang_clock_pins $block $buffer $::sram_clock_pins $::env(SRAM_CLOCK_LEAD) $leaf_median sram
hang_clock_pins $block $buffer $::partition_clock_pins $::env(PARTITION_CLOCK_LEAD) $leaf_median partition
detailed_placement

estimate_parasitics -placement
source [file join [file dirname [info script]] .. common post_cts.tcl]
