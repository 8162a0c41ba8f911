# ============================================================================
# supply_taps.tcl : bfn_top supply tap landings and keep-out check
# ============================================================================

set block [ord::get_db_block]

proc um {value} { return [ord::dbu_to_microns $value] }

set die_width  [um [[$block getDieArea] xMax]]
set die_height [um [[$block getDieArea] yMax]]

# ============================================================================
# Keep-out
# ============================================================================

set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    error "supply_taps.tcl: no TopMetal2 obstruction for the keep-out"
}

set intruders 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]
                && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
                incr intruders
            }
        }
    }
}
if {$intruders > 0} {
    error "supply_taps.tcl: $intruders supply shapes enter the keep-out"
}

# ============================================================================
# Ring and straps
# ============================================================================

# Each ring side and strap by net, layer and shape type, in um
proc shapes {net layer type} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne $layer} continue
            if {[$box getWireShapeType] ne $type} continue
            lappend found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return $found
}

proc centre {box axis} {
    lassign $box x0 y0 x1 y1
    return [expr {$axis eq "x" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
}

# ============================================================================
# Taps
# ============================================================================

# Six taps a rail, each a VDD and a VSS landing side by side on TopMetal2:
# south edge at W/4, W/2 and 3W/4 and north edge at W/4 on the ring, west
# edge at H/3 and 2H/3 on the strap ends over the TopMetal1 ring.
set taps {}
foreach net {VDD VSS} {
    set sides [lsort -real -index 1 [shapes $net TopMetal2 RING]]
    set south [lindex $sides 0]
    set north [lindex $sides end]
    set west  [lindex [lsort -real -index 0 [shapes $net TopMetal1 RING]] 0]

    foreach fraction {0.25 0.5 0.75} {
        lappend taps [list $net south [expr {$fraction * $die_width}] [centre $south y] \
                          [expr {[lindex $south 3] - [lindex $south 1]}]]
    }
    lappend taps [list $net north [expr {0.25 * $die_width}] [centre $north y] \
                      [expr {[lindex $north 3] - [lindex $north 1]}]]

    set landing_x [centre $west x]
    foreach fraction [list [expr {1.0 / 3.0}] [expr {2.0 / 3.0}]] {
        set target [expr {$fraction * $die_height}]
        set best {}
        foreach strap [shapes $net TopMetal2 STRIPE] {
            lassign $strap x0 y0 x1 y1
            if {$x0 > $landing_x || $x1 < $landing_x} continue
            if {$best eq "" || abs([centre $strap y] - $target) < abs([centre $best y] - $target)} {
                set best $strap
            }
        }
        if {$best eq ""} {
            error "supply_taps.tcl: no $net TopMetal2 strap reaches the west ring"
        }
        lappend taps [list $net west $landing_x [centre $best y] \
                          [expr {[lindex $best 3] - [lindex $best 1]}]]
    }
}

# ============================================================================
# Files
# ============================================================================

# A plain list of net, edge, x, y and landing width for the grid checks
set listing [open $::env(RESULTS_DIR)/supply_taps.txt w]
foreach tap $taps {
    puts $listing [format "%s %s %.3f %.3f %.3f" {*}$tap]
}
close $listing

foreach tap $taps {
    puts [format "supply_taps.tcl: %-3s %-5s %9.3f %9.3f  TopMetal2 %5.1f um" {*}$tap]
}

# ============================================================================
# Locked taps
# ============================================================================

# Sign-off takes its power sources from the limits, so the landings must be
# exactly those points, in the same order
set limits_file [file join [file dirname [info script]] .. .. signoff bfn_top.limits.toml]
set handle [open $limits_file]
set limits [read $handle]
close $handle

set mismatches 0
foreach net {VDD VSS} {
    set start [string first "sources.$net = \[" $limits]
    set end   [string first "\n\]" $limits $start]
    if {$start < 0 || $end < 0} {
        error "supply_taps.tcl: no sources.$net in $limits_file"
    }
    set body [string range $limits $start $end]
    set locked [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $body]
    set placed {}
    foreach tap $taps {
        lassign $tap tap_net edge x y width
        if {$tap_net eq $net} {
            lappend placed [list $x $y]
        }
    }
    if {[llength $locked] / 4 != [llength $placed]} {
        error "supply_taps.tcl: [expr {[llength $locked] / 4}] locked $net taps, [llength $placed] in the layout"
    }
    foreach {match layer locked_x locked_y} $locked point $placed {
        lassign $point x y
        if {$layer ne "TopMetal2" || abs($x - $locked_x) > 0.001 || abs($y - $locked_y) > 0.001} {
            puts [format "supply_taps.tcl: %s tap at (%.3f, %.3f) in the layout, (%s, %s) on %s in the limits" \
                      $net $x $y $locked_x $locked_y $layer]
            incr mismatches
        }
    }
}
if {$mismatches > 0} {
    error "supply_taps.tcl: $mismatches tap landings differ from the locked power sources"
}
puts "supply_taps.tcl: all [llength $taps] tap landings match the locked power sources"
