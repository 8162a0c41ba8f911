# ============================================================================
# eco_slew.tcl : SRAM input slew repair on the routed bfn_top
# ============================================================================

# The ECO's repairs judge slew on the placement estimate. A BIST address net
# whose driver stood on the far side of its SRAM was routed round the macro
# to 243 fF and gave 0.700 ns at the SRAM pins against their 0.595 ns limit
# at sign-off (run top_signoff_6 on top_eco_7). This stage reads the final
# database with the final report's extraction. Every SRAM input whose
# slow-corner slew exceeds ECO_SRAM_SLEW gets a buffer beside the pins and a
# stronger driver, and only those nets are routed again. The stage writes
# 6_1_fill for the final report to extract again, and its verdict to
# eco_slew.txt.
#
# The extraction is never made in this session: extract_parasitics drops
# the router's patch wires, and a database written after it broke the
# minimum area rules at 9,840 places (run top_signoff_7).
#
# Register clock pins are checked the same way against ECO_CLOCK_SLEW. A
# clean rebuild left 11 register clock pins of the top at up to 209.9 ps
# of slew at the typical corner against 150 ps (make signoff at deeb34d),
# where the flow's extraction read 0.233 ns at the slow corner. The
# registers of a leaf net over the bar get a clock buffer of their own at
# their middle.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

set block   [ord::get_db_block]
set verdict $::env(RESULTS_DIR)/eco_slew.txt

# ----------------------------------------------------------------------------
# SRAM inputs over the bar
# ----------------------------------------------------------------------------

set loads [dict create]
set count 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set slew [get_property [sta::find_pin $pin_name] slew_max]
    if {$slew > $::env(ECO_SRAM_SLEW)} {
      utl::info FLW 978 [format "Routed slew %.3f ns at %s" $slew $pin_name]
      dict lappend loads [[$iterm getNet] getName] $iterm
      incr count
    }
  }
}

# Register clock pins over the bar, by leaf net
set clock_loads [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?dfrbpq_} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin_name [$inst getName]/CLK
  set slew [get_property [sta::find_pin $pin_name] slew_max]
  if {$slew > $::env(ECO_CLOCK_SLEW)} {
    utl::info FLW 972 [format "Routed clock slew %.3f ns at %s" $slew $pin_name]
    dict lappend clock_loads [[$iterm getNet] getName] $iterm
    incr count
  }
}

if {$count == 0} {
  utl::info FLW 977 "No SRAM input over $::env(ECO_SRAM_SLEW) ns and no register clock pin over $::env(ECO_CLOCK_SLEW) ns of slew on the routed extraction."
  set file [open $verdict w]
  puts $file "clean"
  close $file
  exit
}

# ----------------------------------------------------------------------------
# Buffers beside the pins
# ----------------------------------------------------------------------------

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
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

set strong  [[ord::get_db] findMaster sg13g2_buf_16]
set touched {}
set index   0
dict for {net_name sram_iterms} $loads {
  set net  [$block findNet $net_name]
  set xs   {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sram_box [[$iterm getInst] getBBox]
    }
  }

  # The pins lie on the SRAM's lower or upper edge; the buffer goes 5 um
  # outside it, and the legalizer settles it on a row.
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set out [ord::microns_to_dbu 5]
  if {abs($y - [$sram_box yMin]) <= abs($y - [$sram_box yMax])} {
    set y [expr {[$sram_box yMin] - $out}]
  } else {
    set y [expr {[$sram_box yMax] + $out}]
  }

  set name eco_sram_slew_[incr index]_
  insert_buffer -net $net_name -load_pins $pins -buffer_cell sg13g2_buf_8 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}net
  foreach inst [$block getInsts] {
    if {[string match eco_sram_slew_* [$inst getName]] && $inst ni $touched} {
      lappend touched $inst
    }
  }

  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_[1248]$} [[$driver getMaster] getName]]} {
      $driver swapMaster $strong
      $driver setPlacementStatus PLACED
      lappend touched $driver
    }
  }
}

# A clock buffer at the middle of each net's slow registers
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
dict for {net_name sinks} $clock_loads {
  set net [$block findNet $net_name]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set stage [odb::dbInst_create $block $clock_buffer eco_clock_slew_[incr index]]
  $stage setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$clock_buffer getWidth] / 2}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $stage setPlacementStatus PLACED
  set stage_net [odb::dbNet_create $block eco_clock_slew_net_$index]
  $stage_net setSigType CLOCK
  [$stage findITerm A] connect $net
  [$stage findITerm X] connect $stage_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $stage_net
  }
  lappend touched $stage
}
global_connect

detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set nets [dict create]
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
utl::info FLW 975 "[llength $touched] cells placed or sized, [dict size $nets] nets routed again."

global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_slew_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas]} {
  utl::error FLW 974 "Antenna violations remain after the slew repair's routing."
}

# Gates close to the antenna limit get a diode, then the next drive
source [file join [file dirname [info script]] .. common antenna_margin.tcl]
antenna_margin_repair $route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

set file [open $verdict w]
puts $file "repaired $count"
close $file
