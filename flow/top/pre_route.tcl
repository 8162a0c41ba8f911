# ============================================================================
# pre_route.tcl : layer adjustments and antenna diodes of bfn_top
# ============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set core   [$block getCoreArea]

# ----------------------------------------------------------------------------
# Layer adjustments
# ----------------------------------------------------------------------------

# Same figures as the partition. Placement read the flat 0.3 of
# flow/common/fastroute.tcl and is left as it was.
foreach {layer adjustment} {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------

# A diode is placed at a point, clamped into the core, and legalized later
proc place_diode {block master core net name x y} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# The chip's wires to the top's input pins lie outside this block's antenna
# check, so each input net gets a diode at its pin.
set port_diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  place_diode $block $master $core $net "port_diode_$port_diodes" $x $y
  incr port_diodes
}

# The partition abstract carries no antenna area, and the kit's deck does
# not credit a driver that only a higher metal joins. Every gate that a
# partition drives gets a diode beside it. The partitions' own inputs have
# diodes under their pins inside the partition.
set gate_diodes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driven_by_partition 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "bfn_pfb"} {
      set driven_by_partition 1
    }
  }
  if {!$driven_by_partition} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    place_diode $block $master $core $net "gate_diode_$gate_diodes" $x $y
    incr gate_diodes
  }
}

source [file join [file dirname [info script]] .. common sram_diodes.tcl]

global_connect
detailed_placement
check_placement -verbose
utl::info FLW 962 "Antenna diodes: $port_diodes at input pins, $gate_diodes at gates driven by partitions."

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------

# With the detailed router's pin access loaded, the parasitic update after
# the hold repair of global routing stopped on an inverter that setup
# repair had resized (DRT-9419, run record top_grt_views_1). Global routing
# takes its pin positions from the cells' shapes instead, and detailed
# routing runs its own pin access as before.
rename pin_access ""
proc pin_access {args} {
  utl::info FLW 969 "Pin access of the detailed router left to detailed routing."
}
