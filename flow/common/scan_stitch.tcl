# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# execute_dft_plan may end a chain on the first stage of a synchronizer and
# cannot reuse the scan ports that the RTL already has, so the chains are
# stitched here. Every scan flop is taken to be on one clock, which holds in
# bfn_pfb but not in a block with several scanned domains.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  $::env(SCAN_CHAINS)
set strip_target [expr {40.0 * $dbu}]
# Instance names keep the backslashes of escaped brackets (sync_q\[0\])
set first_stage  {sync_q(\\?\[0\\?\]|_0_|\.0)}

# The net that a port drives or is driven by inside its port buffer
proc inside_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] && [llength [$net getITerms]] == 1} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$iterm isInputSignal]} {
          return [$other getNet]
        }
        if {[$other isInputSignal] && [$iterm isOutputSignal]} {
          return [$other getNet]
        }
      }
    }
  }
  return $net
}

# A port buffer placed under the pin, between net_in and net_out. Its name
# leaves out the brackets of the port, because the SPEF reader of OpenSTA
# finds no instance by a name such as scan_in\[0\]_buffer.
proc port_buffer {port_name net_in net_out} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set stem [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block $master "${stem}_buffer"]
  [$buffer findITerm A] connect $net_in
  [$buffer findITerm X] connect $net_out
  lassign [[$block findBTerm $port_name] getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set y [expr {min($y, [$core yMax] - [$master getHeight])}]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
}

# The output net of a flop, made if the flop has none
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# ----------------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The flops are split into vertical bands of equal count, one chain each.
# A band is walked in an even number of strips, down and up, so its chain
# starts and ends at the top of the band.

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set left  [lindex $band 0 1]
  set right [lindex $band end 1]
  set strips [expr {max(2, 2 * round(($right - $left) / $strip_target / 2.0))}]
  set width  [expr {max(1.0, ($right - $left + 1) / double($strips))}]

  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lmap flop $band {
      expr {min(int(([lindex $flop 1] - $left) / $width), $strips - 1) == $strip ? $flop : [continue]}
    }]
    if {$strip % 2 == 0} {
      lappend order {*}[lsort -integer -decreasing -index 2 $members]
    } else {
      lappend order {*}[lsort -integer -index 2 $members]
    }
  }

  # A chain never ends on a synchronizer's first stage: its output would
  # then reach a port. The nearest other flop takes the last place instead.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp $first_stage [[lindex $order $index 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 941 "Scan chain $chain holds only synchronizer first stages."
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  lappend chains [lmap flop $order {lindex $flop 0}]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set enable [inside_net scan_en]
foreach chain $chains {
  foreach inst $chain {
    [$inst findITerm SCE] connect $enable
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set index 0
foreach chain $chains {
  set scan_in  "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"

  set previous [inside_net $scan_in]
  if {$previous eq "NULL" || $previous eq [[$block findBTerm $scan_in] getNet]} {
    set port_net [[$block findBTerm $scan_in] getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block $scan_in]
      [$block findBTerm $scan_in] connect $port_net
    }
    set previous [odb::dbNet_create $block "scan_in_${index}_chain"]
    port_buffer $scan_in $port_net $previous
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan output low. The tie cell gives way to the chain,
  # through the port buffer if there is one, else through a new one.
  set port_net [[$block findBTerm $scan_out] getNet]
  set tied $port_net
  foreach iterm [$port_net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
      set tied [$sink getNet]
      $sink disconnect
      $sink connect $previous
    }
  }
  set loads [lmap iterm [$tied getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} {
    utl::error FLW 943 "The tie cell of $scan_out drives other loads too."
  }
  foreach iterm [$tied getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {$tied eq $port_net} {
    port_buffer $scan_out $previous $port_net
  } elseif {[llength [$tied getITerms]] == 0} {
    odb::dbNet_destroy $tied
  }

  utl::info FLW 942 [format "Scan chain %d: %d flops, %s to %s." $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
