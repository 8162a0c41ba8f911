# ============================================================================
# pre_route.tcl : layer adjustments and port diodes of bfn_pfb
# ============================================================================

# ----------------------------------------------------------------------------
# Layer adjustments
# ----------------------------------------------------------------------------

# A crowded Metal2 slows detailed routing down most. These figures replace
# the flat 0.3 of flow/common/fastroute.tcl for routing only, so the
# placement, which reads that file too, is left as it was.
foreach {layer adjustment} {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Port diodes
# ----------------------------------------------------------------------------

# The top's wires to the input pins are outside the partition's antenna
# check, and the abstract carries no antenna area. Each input net gets an
# sg13g2_antennanp under its pin, so the gates behind the pin are protected
# whatever metal the top adds.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set core   [$block getCoreArea]

set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set diode [odb::dbInst_create $block $master "port_diode_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {[$core yMax] - [$master getHeight]}]
  $diode setPlacementStatus PLACED
  incr diodes
}

source [file join [file dirname [info script]] .. common sram_diodes.tcl]

global_connect
detailed_placement
check_placement -verbose
utl::info FLW 961 "Port diodes: $diodes on the input nets."
