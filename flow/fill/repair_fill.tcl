# ============================================================================
# repair_fill.tcl : timing repair ahead of the fill, on the routed level
# ============================================================================

# Metal fill adds capacitance to every net that it does not keep clear of,
# and the flat timing check judges the standard cells' revisions 0.1.3 and
# 0.1.4. In run top_fill_1 the fill took a twiddle path of the top from
# +0.05 to -0.120 ns under 0.1.4 at the slow corner, where a nand2_2 drove
# 150 fF with 0.73 ns of slew; in run pfb_fill_1 the partition missed setup
# by 0.031 ns at a clock gate and hold by 0.006 ns on input ports under
# 0.1.4. This stage sizes and buffers at such causes before the decaps and
# the fill, on the database with the spares routed, and routes only the
# nets that it touched. The fill is drawn afterwards, and the fill timing
# and flat timing checks judge the result.
#
# Timing here reads the start database's own extraction (FILL_REPAIR_SPEF)
# under the kit's Liberty (revision 0.1.4) at both corners:
# - slow: capacitance times the sign-off scale (1.12) and FILL_REPAIR_CAP,
#   the fill's share, for setup;
# - fast: capacitance times the sign-off scale (0.88) and no fill, the early
#   case, for hold.
# The extraction is never made in this session, since extract_parasitics
# drops the router's patch wires.
#
# Cells are only sized or added: buffer removal, pin swapping and gate
# cloning are off, and only new and resized cells may move. The stage
# writes 6_0_repaired.odb and the list of the cells it changed.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] .. common scaled_spef.tcl]

# ----------------------------------------------------------------------------
# The kit's standard-cell Liberty at both corners
# ----------------------------------------------------------------------------

set kit_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
foreach {key view} {SLOW_LIB_FILES slow_1p08V_125C FAST_LIB_FILES fast_1p32V_m40C} {
  set kit_lib $kit_lib_dir/sg13g2_stdcell_$view.lib
  set files {}
  foreach file $::env($key) {
    if {[file tail $file] eq [file tail $kit_lib]} {
      set file $kit_lib
    }
    lappend files $file
  }
  if {$kit_lib ni $files} {
    utl::error FLW 1130 "$key holds no standard-cell view [file tail $kit_lib]."
  }
  set stream [open $kit_lib r]
  set header [read $stream 4000]
  close $stream
  if {![regexp {\$Revision:\s*0\.1\.4\s*\$} $header]} {
    utl::error FLW 1131 "$kit_lib is not revision 0.1.4."
  }
  set ::env($key) $files
}
set ::env(CORNERS) {slow fast}

load_design 6_0_routed.odb $::env(FILL_START_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report $::env(RESULTS_DIR)/6_0_repair.txt

# ----------------------------------------------------------------------------
# Repair with only the new and resized cells free to move
# ----------------------------------------------------------------------------

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Global routes of every net first, for the detailed router's guides; the
# wires of untouched nets stay
source $::env(FASTROUTE_TCL)
foreach {layer adjustment} {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30
global_route -start_incremental

# ----------------------------------------------------------------------------
# Parasitics of the start, scaled
# ----------------------------------------------------------------------------

# The placement estimate after the global routes, so that the resizer
# estimates the nets that it changes from their placement: with the global
# routes as its source, it stopped on a net whose routes did not reach both
# pins (RSZ-0074). The extraction then replaces the estimate on every net
# that it holds.
estimate_parasitics -placement

set spef   $::env(FILL_REPAIR_SPEF)
set cap    $::env(FILL_REPAIR_CAP)
foreach {corner scale} [list slow [expr {[rc_scale slow] * $cap}] fast [rc_scale fast]] {
  set copy $::env(RESULTS_DIR)/6_0_repair_$corner.spef
  write_scaled_spef $spef $copy $scale
  read_spef -corner $corner $copy
  file delete $copy
  utl::info FLW 1132 [format "Corner %s reads %s with capacitance x %.4f." $corner [file tail $spef] $scale]
}

# Worst slack in ns; OpenSTA returns seconds
proc worst {kind corner} {
  return [format %.4f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]]
}

set before [list [worst max slow] [worst min fast]]
utl::info FLW 1133 "Before repair: setup [lindex $before 0] ns (slow), hold [lindex $before 1] ns (fast)."


set repair_args [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap \
  -skip_crit_vt_swap -verbose]
# Sizing only: the resizer's buffer moves build their trees from the global
# routes and stopped on a net whose routes did not reach both pins
# (RSZ-0074)
repair_timing -setup -setup_margin $::env(FILL_REPAIR_SETUP_MARGIN) -sequence sizeup {*}$repair_args

# A driver that sizing could not make strong enough, on a path still short
# of the margin, gets a sg13g2_buf_8 beside it for all its loads when its
# output slew exceeds FILL_REPAIR_SLEW: long wires behind a small gate are
# what the fill slows most (run top_fill_1).
set buffered 0
set paths [find_timing_paths -path_delay max -corner slow -slack_max $::env(FILL_REPAIR_SETUP_MARGIN) \
  -group_path_count 1000 -endpoint_path_count 1]
set done {}
foreach path_end $paths {
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [get_full_name $net] in $done} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(FILL_REPAIR_SLEW)} {
      continue
    }
    set net_name [get_full_name $net]
    lappend done $net_name
    set driver [sta::sta_to_db_inst [$pin instance]]
    lassign [[$driver getBBox] xMin] x
    set y [[$driver getBBox] yMin]
    set name fill_repair_[incr buffered]_
    insert_buffer -net $net_name -buffer_cell sg13g2_buf_8 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}net
    utl::info FLW 1138 [format "Buffer %s after %s (slew %.3f ns)" $name [get_full_name $pin] $slew]
  }
}
utl::info FLW 1139 "$buffered buffers on [llength $paths] paths within $::env(FILL_REPAIR_SETUP_MARGIN) ns of failing setup."

# Hold repair may not break setup: with -allow_setup_violations, a 0.61 ns
# delay cell on the input port col_valid[1] took its path to -0.26 ns
repair_timing -hold -hold_margin $::env(FILL_REPAIR_HOLD_MARGIN) \
  {*}$repair_args

# Resized cells kept the lock, and must move if they grew into a neighbour
foreach inst $locked {
  if {[lindex [dict get $cells [$inst getName]] 0] ne [[$inst getMaster] getName]} {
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

# ----------------------------------------------------------------------------
# Changed cells and their nets
# ----------------------------------------------------------------------------

set added   {}
set sized   {}
set moved   {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  if {![dict exists $cells $name]} {
    lappend added "$name $master"
    lappend touched $inst
    continue
  }
  lassign [dict get $cells $name] old_master old_location
  if {$old_master ne $master} {
    if {$old_location ne [$inst getLocation]} {
      lappend sized "$name $old_master $master moved"
    } else {
      lappend sized "$name $old_master $master"
    }
    lappend touched $inst
  } elseif {$old_location ne [$inst getLocation]} {
    lappend moved "$name $master"
    lappend touched $inst
  }
}
set removed {}
dict for {name value} $cells {
  if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill_* [lindex $value 0]]} {
    lappend removed $name
  }
}
if {[llength $removed]} {
  utl::error FLW 1134 "Repair removed [llength $removed] cells: [lrange $removed 0 9]"
}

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
utl::info FLW 1135 "Repair: [llength $added] cells added, [llength $sized] resized,\
  [llength $moved] moved, [dict size $nets] nets routed again."

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_repair_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]
if {[dict size $nets]} {
  detailed_route {*}$route_args
  for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {[check_antennas -verbose -report_file $::env(REPORTS_DIR)/6_0_repair_antennas.log]} {
    utl::error FLW 1136 "Antenna violations remain after the repair's routing."
  }
}

# No fillers: the decap stage fills the free sites
global_connect
check_placement -verbose

# Slack after repair, on the placement estimate of the touched nets
set after [list [worst max slow] [worst min fast]]
utl::info FLW 1137 "After repair: setup [lindex $after 0] ns (slow), hold [lindex $after 1] ns (fast)."

set file [open $report w]
puts $file "# repair_fill.tcl: cells that the timing repair ahead of the fill changed"
puts $file "# cap $cap setup_margin $::env(FILL_REPAIR_SETUP_MARGIN) hold_margin $::env(FILL_REPAIR_HOLD_MARGIN)"
puts $file "# before setup [lindex $before 0] hold [lindex $before 1]"
puts $file "# after setup [lindex $after 0] hold [lindex $after 1]"
foreach line $added {
  puts $file "added $line"
}
foreach line $sized {
  puts $file "sized $line"
}
foreach line $moved {
  puts $file "moved $line"
}
puts $file "nets [dict size $nets]"
close $file

orfs_write_db $::env(RESULTS_DIR)/6_0_repaired.odb
