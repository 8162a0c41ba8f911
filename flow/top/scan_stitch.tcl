# ============================================================================
# scan_stitch.tcl : bfn_top scan chains by clock and location
# ============================================================================

# Chains 0 to 7 run inside the partitions and need nothing here. The top's
# own chains take the ports named in TOP_SCAN_CLK and TOP_SCAN_FCLK, and a
# chain holds the flops of one clock only, so it needs no lockup latch.
source [file join [file dirname [info script]] clock_domains.tcl]

set block [ord::get_db_block]
set ::strip_width [expr {40.0 * [$block getDbUnitsPerMicron]}]
# Instance names keep the backslashes of escaped brackets (sync_q\[0\])
set ::first_stage {sync_q(\\?\[0\\?\]|_0_|\.0)}

# ============================================================================
# Port nets
# ============================================================================

# The net behind a port's buffer, or the port's own net if it has none
proc inside_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            foreach pin {A X} {
                set other [[$inst findITerm $pin] getNet]
                if {$other ne $net && $other ne "NULL"} {
                    return $other
                }
            }
        }
    }
    return $net
}

# A buffer between two nets, placed at the port
proc port_buffer {port net_in net_out} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set buffer [odb::dbInst_create $block $master "[string map {[ _ ] _} $port]scan_buffer"]
    [$buffer findITerm A] connect $net_in
    [$buffer findITerm X] connect $net_out

    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# ============================================================================
# Chain order
# ============================================================================

# The flops of one clock are split into vertical bands of equal count, one
# chain each, and a band is walked in strips about 40 um wide, down and up.
proc order_chains {flops count} {
    set placed {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set placed    [lsort -integer -index 1 $placed]
    set per_chain [expr {int(ceil([llength $placed] / double($count)))}]

    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set band   [lrange $placed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set left   [lindex $band 0 1]
        set right  [lindex $band end 1]
        set strips [expr {max(2, 2 * round(($right - $left) / $::strip_width / 2.0))}]
        set width  [expr {max(1.0, ($right - $left + 1) / double($strips))}]

        set order {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            set members {}
            foreach flop $band {
                if {min(int(([lindex $flop 1] - $left) / $width), $strips - 1) == $strip} {
                    lappend members $flop
                }
            }
            if {$strip % 2 == 0} {
                lappend order {*}[lsort -integer -decreasing -index 2 $members]
            } else {
                lappend order {*}[lsort -integer -index 2 $members]
            }
        }

        # A chain never ends on a synchronizer's first stage, whose output
        # would then reach a port. The nearest other flop ends it instead.
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {![regexp $::first_stage [[lindex $order $index 0] getName]]} {
                break
            }
        }
        if {$index < 0} {
            utl::error FLW 951 "Scan chain $chain holds only synchronizer first stages."
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        lappend chains [lmap flop $order {lindex $flop 0}]
    }
    return $chains
}

set chains {}
foreach {port ports} [list clk $::env(TOP_SCAN_CLK) fclk $::env(TOP_SCAN_FCLK)] {
    set flops [lmap inst [domain_flops $port] {
        expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}
    }]
    foreach index $ports chain [order_chains $flops [llength $ports]] {
        lappend chains [list $index $port $chain]
    }
}

# ============================================================================
# Scan enable
# ============================================================================

set enable [inside_net scan_en]
foreach entry $chains {
    foreach inst [lindex $entry 2] {
        [$inst findITerm SCE] connect $enable
    }
}

# ============================================================================
# Stitching
# ============================================================================

foreach entry $chains {
    lassign $entry index clock chain
    set scan_in  "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"

    # Chain input, through a new port buffer where the port drives nothing
    set port_net [[$block findBTerm $scan_in] getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block $scan_in]
        [$block findBTerm $scan_in] connect $port_net
    }
    set previous [inside_net $scan_in]
    if {$previous eq $port_net} {
        set previous [odb::dbNet_create $block "${scan_in}_chain"]
        port_buffer $scan_in $port_net $previous
    }

    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$q getNet]
    }

    # The RTL ties the scan output low. The chain takes over the port
    # buffer's input, or gets a buffer of its own, and a tie cell that then
    # drives nothing goes.
    set port_net [[$block findBTerm $scan_out] getNet]
    set tied {}
    foreach iterm [$port_net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] && [[$iterm getMTerm] getName] eq "X"} {
            lappend tied [[$inst findITerm A] getNet]
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect $previous
        } elseif {[string match sg13g2_tie* $master]} {
            odb::dbInst_destroy $inst
        } else {
            utl::error FLW 953 "$scan_out is driven by $master, not by a buffer or a tie cell."
        }
    }
    if {$tied eq ""} {
        port_buffer $scan_out $previous $port_net
    }
    foreach net $tied {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }

    utl::info FLW 952 [format "Scan chain %d on %s: %d flops, %s to %s." $index $clock \
                           [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
