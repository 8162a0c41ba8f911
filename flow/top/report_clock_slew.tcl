# ============================================================================
# report_clock_slew.tcl : worst register clock pin slew of a stage
# ============================================================================

# ORFS environment of the stage with one corner in CORNERS, and BFN_STAGE
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BFN_STAGE).odb $::env(BFN_STAGE).sdc

# VIEW_SPEF names another extraction of the stage, such as one that sees
# the metal fill
set spef $::env(RESULTS_DIR)/$::env(BFN_STAGE).spef
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    set spef $::env(VIEW_SPEF)
}
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global routing"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}

# Register clock pins only: SRAM, partition and clock gate pins have
# Liberty limits of their own
set slews {}
foreach inst [get_cells -hierarchical *] {
    if {![string match sg13g2_*df* [get_property [get_lib_cells -of_objects $inst] name]]} {
        continue
    }
    set pin [get_pins -of_objects $inst -filter "name == CLK"]
    if {$pin eq ""} {
        continue
    }
    lappend slews [list [get_full_name $pin] [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
}
if {[llength $slews] == 0} {
    error "report_clock_slew.tcl: no register clock pins"
}
set slews [lsort -real -decreasing -index 1 $slews]
set bar $::env(CLOCK_SLEW_BAR)
set over 0
foreach entry $slews {
    if {[lindex $entry 1] > $bar} {
        incr over
    }
}
foreach entry [lrange $slews 0 4] {
    puts [format "report_clock_slew.tcl: %-60s %6.3f ns" {*}$entry]
}
puts [format "report_clock_slew.tcl: %s %s (%s parasitics) worst %.3f ns over %d register clock pins, %d over %.3f ns" \
          $::env(BFN_STAGE) $::env(CORNERS) $parasitics [lindex $slews 0 1] [llength $slews] $over $bar]
