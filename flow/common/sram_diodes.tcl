# ============================================================================
# sram_diodes.tcl : antenna diodes on long SRAM input nets
# ============================================================================

# The SRAM abstracts give each input 0.2 um2 of gate area, and the router's
# check and the kit's deck both credit the driver's diffusion. The stricter
# reading of the deck, with no driver credit, found nine long nets into SRAM
# inputs over the ratio of 200 (make antenna-pfb, make antenna-top). Every
# signal net into an SRAM input whose pins span more than SRAM_DIODE_SPAN um
# therefore gets one diode beside the SRAM pin.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set core   [$block getCoreArea]
set span   [ord::microns_to_dbu $::env(SRAM_DIODE_SPAN)]

set protected   [dict create]
set sram_diodes 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[dict exists $protected [$net getName]]} {
      continue
    }

    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend xs $x
      lappend ys $y
    }
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$extent <= $span} {
      continue
    }

    # Outside the macro on the edge nearest the pin, since a turned SRAM
    # has its pins on a side edge, clamped into the core
    lassign [$iterm getAvgXY] found x y
    set edges [list [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north] \
                    [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east]]
    switch [lindex [lsort -integer -index 0 $edges] 0 1] {
      south { set y [expr {[$box yMin] - [$master getHeight]}] }
      north { set y [$box yMax] }
      west  { set x [expr {[$box xMin] - [$master getWidth]}] }
      east  { set x [expr {[$box xMax] + [$master getWidth] / 2}] }
    }
    set x [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    set diode [odb::dbInst_create $block $master "sram_diode_$sram_diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set protected [$net getName] 1
    incr sram_diodes
  }
}
utl::info FLW 963 "Antenna diodes: $sram_diodes on SRAM input nets over $::env(SRAM_DIODE_SPAN) um."
