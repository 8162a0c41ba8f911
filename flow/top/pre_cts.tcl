# ============================================================================
# pre_cts.tcl : bfn_top clock trunk to the spine and hub taps
# ============================================================================

# The stock H-tree over the spine and hub put most of its branch points over
# the partitions, and the sinks in the 280 um spine ended on long detours:
# registers of clk spread over 1.9 ns (run records top_cts_6 to top_cts_8).
# Here clk is split into a spine tap and a hub tap, each given its own tree
# over its own region, and fed from the pin by a buffered trunk. The
# post_cts.tcl hook balances the two taps.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set core   [$block getCoreArea]

proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on one macro tree with the partitions,
# whose clock pins carry 1.3 to 1.6 ns of their own tree, and the corner-turn
# read data then reached its registers 0.8 ns late (top_cts_7). The SRAM
# clock pins are taken off here and hung on the tree after it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match *_CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 971 "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# The partitions' clock pins go the same way. Built together with the
# register clusters, the tree put them level with the clusters, so their
# own 1.3 to 1.6 ns of tree came on top of the registers' arrival.
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bfn_pfb"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend ::partition_clock_pins [list [$inst getName] clk [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 981 "Partition clock pins taken off the tree: [llength $::partition_clock_pins]"

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The hub takes the east third of the die, as in floorplan.tcl
set die      [$block getDieArea]
set hub_west [expr {2.0 * [um [$die xMax]] / 3.0}]

set root_net [$block findNet clk]
set spine_sinks {}
set hub_sinks   {}
foreach iterm [$root_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {[um $x] < $hub_west} {
    lappend spine_sinks $iterm
  } else {
    lappend hub_sinks $iterm
  }
}

# Tap of a region at the middle of its sinks' span
proc region_center {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] \
               [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

proc place_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set ::clock_taps {}
foreach region {spine hub} sinks [list $spine_sinks $hub_sinks] {
  lassign [region_center $sinks] x y
  set tap [place_buffer $block $buffer "clock_tap_$region" $x $y]
  set net [odb::dbNet_create $block "clk_$region"]
  $net setSigType CLOCK
  [$tap findITerm X] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::clock_taps $region $tap
  utl::info FLW 975 [format "Clock tap %s at (%.0f, %.0f) um with %d sinks" \
    $region [um $x] [um $y] [llength $sinks]]
}

# ----------------------------------------------------------------------------
# Register clusters
# ----------------------------------------------------------------------------

# The tree builder hung dense groups of spine registers on leaf buffers 700 to
# 940 um away once the leaves near them were full, and their clock pins saw
# 210 ps of slew at the typical corner (make_signoff_1). Each region's
# registers, and those of fclk and tck, are therefore split by location into
# clusters of at most CTS_CLUSTER_SIZE within CLOCK_CLUSTER_SPAN, each driven
# by a buffer at its middle, and the tree is built over the cluster buffers.
proc split_cluster {items size span} {
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && max($width, $height) <= $span)} {
    return [list $items]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [split_cluster [lrange $sorted $half end] $size $span]]
}

set cluster_size $::env(CTS_CLUSTER_SIZE)
set cluster_span $::env(CLOCK_CLUSTER_SPAN)
set clusters 0
foreach region {spine hub fclk tck} {
  if {$region in {spine hub}} {
    set tap_net [[[dict get $::clock_taps $region] findITerm X] getNet]
  } else {
    set tap_net [$block findNet $region]
  }
  set registers {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend registers [list $iterm [um $x] [um $y]]
  }
  set sizes {}
  foreach cluster [split_cluster $registers $cluster_size $cluster_span] {
    set xs [lmap item $cluster {lindex $item 1}]
    set ys [lmap item $cluster {lindex $item 2}]
    set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set master [[ord::get_db] findMaster [expr {$extent > $::env(CLOCK_CLUSTER_LARGE) ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
    set leaf [place_buffer $block $master "clock_cluster_$clusters" [dbu $x] [dbu $y]]
    set net [odb::dbNet_create $block "clk_cluster_$clusters"]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $tap_net
    [$leaf findITerm X] connect $net
    foreach item $cluster {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    lappend sizes [llength $cluster]
    incr clusters
  }
  utl::info FLW 980 [format "Clock clusters of %s: %d registers in %d clusters" \
    $region [llength $registers] [llength $sizes]]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Buffers every CLOCK_TRUNK_STEP um along the spine's centre line from the
# pin to the spine tap, then on to the hub tap. The spine tap hangs off the
# trunk where it passes.
set step [dbu $::env(CLOCK_TRUNK_STEP)]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set spine_tap [dict get $::clock_taps spine]
set hub_tap   [dict get $::clock_taps hub]
lassign [$spine_tap getLocation] spine_x spine_y
lassign [$hub_tap getLocation] hub_x hub_y

# Points of the trunk: east along the pin's row, then north or south
set points {}
for {set x [expr {$pin_x + $step}]} {$x < $hub_x} {incr x $step} {
  lappend points [list $x $pin_y]
}
set direction [expr {$hub_y > $pin_y ? 1 : -1}]
for {set y [expr {$pin_y + $direction * $step}]} {$direction * ($hub_y - $y) > 0} {incr y [expr {$direction * $step}]} {
  lappend points [list $hub_x $y]
}

set driver_net $root_net
set index 0
set spine_fed 0
foreach point $points {
  lassign $point x y
  set inst [place_buffer $block $buffer "clock_trunk_$index" $x $y]
  [$inst findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block "clk_trunk_$index"]
  $driver_net setSigType CLOCK
  [$inst findITerm X] connect $driver_net
  if {!$spine_fed && $x >= $spine_x} {
    [$spine_tap findITerm A] connect $driver_net
    set spine_fed 1
  }
  incr index
}
if {!$spine_fed} {
  [$spine_tap findITerm A] connect $driver_net
}
[$hub_tap findITerm A] connect $driver_net
utl::info FLW 976 "Clock trunk: $index buffers, every $::env(CLOCK_TRUNK_STEP) um"

# ----------------------------------------------------------------------------
# Tree builder nets
# ----------------------------------------------------------------------------

# The taps, every gated clock and the other two clocks get their own tree.
# Nets not listed, the trunk among them, are left as built here.
set clock_nets [list clk_spine clk_hub fclk tck]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets { }]}"
utl::info FLW 977 "Trees for [llength $clock_nets] clock nets"

detailed_placement
