# ============================================================================
# check_channels.tcl : plain channels between the top's partitions
# ============================================================================

# openroad -exit scripts/check_channels.tcl, from the project's root, with
# CHANNELS_ODB naming the top's database. Partitions side by side in one row
# leave a plain channel between them, which must be at most 40 um wide.
set channel_max 40.0

if {![info exists ::env(CHANNELS_ODB)] || ![file exists $::env(CHANNELS_ODB)]} {
  puts "FAIL  no database given in CHANNELS_ODB"
  exit 1
}
read_db $::env(CHANNELS_ODB)
set block [ord::get_db_block]

proc um {value} { return [ord::dbu_to_microns $value] }

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bfn_pfb"} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {[llength $partitions] != 4} {
  puts "FAIL  [llength $partitions] bfn_pfb instances, 4 expected"
  exit 1
}

# Each partition's nearest east neighbour in its row
set failures 0
set channels 0
foreach west $partitions {
  lassign $west west_name west_x0 west_y0 west_x1 west_y1
  set nearest ""
  foreach east $partitions {
    lassign $east east_name east_x0 east_y0 east_x1 east_y1
    if {$east_x0 < $west_x1 || $east_y0 >= $west_y1 || $east_y1 <= $west_y0} {
      continue
    }
    if {$nearest eq "" || $east_x0 < [lindex $nearest 1]} {
      set nearest $east
    }
  }
  if {$nearest eq ""} {
    continue
  }
  set width [expr {[lindex $nearest 1] - $west_x1}]
  set status [expr {$width <= $channel_max + 1e-6 ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    incr failures
  }
  incr channels
  puts [format "%-5s channel %s to %s: %.2f um (at most %.0f)" $status $west_name \
    [lindex $nearest 0] $width $channel_max]
}

if {$channels != 2} {
  puts "FAIL  $channels channels between partitions, 2 expected"
  exit 1
}
if {$failures} {
  puts "FAIL  $failures channel(s) wider than $channel_max um"
  exit 1
}
puts "PASS  plain channels at most $channel_max um"
