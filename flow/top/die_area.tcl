# ============================================================================
# die_area.tcl : bfn_top scan swap, die and core
# ============================================================================

source [file join [file dirname [info script]] scan_replace.tcl]

# Partition outline from its LEF
set partition [[ord::get_db] findMaster bfn_pfb]
if {$partition eq "NULL"} {
    error "die_area.tcl: no LEF for bfn_pfb"
}
set partition_width  [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]

set margin  $::env(FLOORPLAN_MARGIN)
set channel $::env(FLOORPLAN_CHANNEL)

# ============================================================================
# Width
# ============================================================================

# The east column sits one channel east of the west one, rounded down to
# whole sites so that its Metal4 pins stay on the tracks and the plain
# channel stays within its 40 um limit. The hub and the keep-out start one
# channel east of the partitions, at two thirds of the width.
set column_step     [expr {floor(($partition_width + $channel) / $site_width + 1e-6) * $site_width}]
if {$column_step - $partition_width > 40.0 + 1e-6} {
    error "plain channel of [expr {$column_step - $partition_width}] um is wider than 40 um"
}
set partitions_east [expr {$margin + $column_step + $partition_width}]
set hub_west        [expr {$partitions_east + $channel}]
set die_width       [expr {1.5 * $hub_west}]

# ============================================================================
# Height
# ============================================================================

# The die is 2:1, and the spine takes what the two rows leave.
set die_height   [expr {$die_width / 2.0}]

# The outline is frozen with the RTL, so a partition of another size stops here
if {abs($die_width - $::env(TOP_DIE_WIDTH)) > 0.005 || abs($die_height - $::env(TOP_DIE_HEIGHT)) > 0.005} {
    error [format "die_area.tcl: die %.3f x %.3f um differs from the frozen %s x %s um" \
               $die_width $die_height $::env(TOP_DIE_WIDTH) $::env(TOP_DIE_HEIGHT)]
}
set spine_height [expr {$die_height - 2 * ($margin + $partition_height)}]
if {$spine_height < $::env(FLOORPLAN_SPINE_MIN)} {
    error [format "die_area.tcl: spine of %.2f um is below %s um" \
               $spine_height $::env(FLOORPLAN_SPINE_MIN)]
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "die_area.tcl: partition %.2f x %.2f um, column step %.2f um" \
          $partition_width $partition_height $column_step]
puts [format "die_area.tcl: die %.2f x %.2f um, hub from %.2f um, spine %.2f um" \
          $die_width $die_height $hub_west $spine_height]
