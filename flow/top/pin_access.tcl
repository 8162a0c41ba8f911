# ============================================================================
# pin_access.tcl : router access to every signal pin of bfn_top.lef
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set abstract   [expr {[info exists ::env(PIN_ACCESS_LEF)] ? $::env(PIN_ACCESS_LEF) \
                                                         : "$::env(RESULTS_DIR)/bfn_top.lef"}]
set tech_lef   [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) \
                        : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"}]
set tracks     [expr {[info exists ::env(MAKE_TRACKS)] ? $::env(MAKE_TRACKS) \
                                                      : "$script_dir/../common/make_tracks.tcl"}]
set bottom     [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "Metal2"}]
set top        [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "Metal5"}]

# ----------------------------------------------------------------------------
# Scratch design
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $abstract

set db     [ord::get_db]
set master [$db findMaster bfn_top]
if {$master eq "NULL"} {
  utl::error FLW 1061 "No macro bfn_top in $abstract."
}

# One instance with 100.8 um of free die around it. The margin is a whole
# number of the Metal1 to Metal5 track steps (0.48 and 0.42 um), so the
# block's pins stay on the tracks they were placed on.
set chip   [odb::dbChip_create $db [$db getTech]]
set block  [odb::dbBlock_create $chip scratch]
set margin [expr {round(100.8 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::Rect x 0 0 \
  [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]]
source $tracks

set inst [odb::dbInst_create $block $master u_top]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM

# The router looks only at pins on a net
set signals {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  $iterm connect [odb::dbNet_create $block [$mterm getName]]
  lappend signals [$mterm getName]
}
utl::info FLW 1062 "[llength $signals] signal pins of bfn_top in $abstract."

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------

# The router stops at the first pin without an access point (DRT-0073).
# That pin is taken off its net and the analysis run again, until it passes,
# so that every such pin is counted.
set_routing_layers -signal $bottom-$top

set blocked {}
while {1} {
  utl::teeStringBegin
  set failed [catch {pin_access} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {![regexp {No access point for u_top/(\S+)} $log -> pin]
      || [lsearch -exact $blocked $pin] >= 0} {
    utl::error FLW 1063 "pin_access failed: $message"
  }
  lappend blocked $pin
  [$inst findITerm $pin] disconnect
}

# Access points the router kept, by pin
set reached {}
foreach point [$block getAccessPoints] {
  set mpin [$point getMPin]
  if {$mpin ne "NULL"} {
    dict set reached [[$mpin getMTerm] getName] 1
  }
}
set unreached {}
foreach name $signals {
  if {![dict exists $reached $name] && [lsearch -exact $blocked $name] < 0} {
    lappend unreached $name
  }
}

set count [expr {[llength $blocked] + [llength $unreached]}]
utl::info FLW 1064 [format "Pins without access: %d of %d (%d DRT-0073, %d without an access point)." \
  $count [llength $signals] [llength $blocked] [llength $unreached]]
if {$count > 0} {
  utl::error FLW 1065 "$count pins of bfn_top have no access point, first [lrange [concat $blocked $unreached] 0 4]."
}
