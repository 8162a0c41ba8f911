# ============================================================================
# io.tcl : bfn_top pin sides
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

proc um {value} { return [ord::dbu_to_microns $value] }

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Spine between the placed rows
set south_rows {}
set north_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bfn_pfb"} continue
    if {[$inst getOrient] eq "R0"} {
        lappend south_rows [um [[$inst getBBox] yMax]]
    } else {
        lappend north_rows [um [[$inst getBBox] yMin]]
    }
}
set spine_south [tcl::mathfunc::max {*}$south_rows]
set spine_north [tcl::mathfunc::min {*}$north_rows]

# ============================================================================
# West edge at the spine
# ============================================================================

# The column pins go in pairs, one on Metal3 and one on Metal5 at the same
# height, lane by lane from south to north with the clock and reset in the
# middle. The pin placer leaves placed pins where they are.
set lane_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
    if {$lane == 4} {
        lappend lane_pins clk rst_n
    }
    for {set bit [expr {24 * $lane}]} {$bit < 24 * ($lane + 1)} {incr bit} {
        lappend lane_pins "col_data\[$bit\]"
    }
    lappend lane_pins "col_valid\[$lane\]" "col_ctrl\[$lane\]"
}

# Pairs on whole tracks, centred in the spine
set track_pitch  0.42
set pin_depth    0.72
set pin_width    0.20
set pairs        [expr {([llength $lane_pins] + 1) / 2}]
set spine_tracks [expr {int(floor(($spine_north - $spine_south) / $track_pitch))}]
set step         [expr {$spine_tracks / $pairs}]
if {$step < 1} {
    error "io.tcl: $pairs pin pairs do not fit a spine of $spine_tracks tracks"
}
set first_track [expr {int(ceil($spine_south / $track_pitch)) + ($spine_tracks - $step * ($pairs - 1)) / 2}]

set index 0
foreach pin $lane_pins {
    set y     [expr {($first_track + ($index / 2) * $step) * $track_pitch}]
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    place_pin -pin_name $pin -layer $layer -location [list [expr {$pin_depth / 2}] $y] \
        -pin_size [list $pin_depth $pin_width]
    incr index
}

# ============================================================================
# East edge below the keep-out
# ============================================================================

set margin        $::env(FLOORPLAN_MARGIN)
set keepout_south [expr {2.0 * [um [$die yMax]] / 3.0}]
set_io_pin_constraint \
    -pin_names [ports_matching {beam_* fclk frst_n tck trst_n tms tdi tdo tdo_en test_mode scan_*}] \
    -region right:${margin}-[expr {$keepout_south - $margin}]
