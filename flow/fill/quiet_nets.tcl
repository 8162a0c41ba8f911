# ============================================================================
# quiet_nets.tcl : nets that keep their distance from fill
# ============================================================================

# The extraction drops the router's patches, so this session writes no
# database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_decaps.odb $::env(FILL_START_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extraction without fill
# ----------------------------------------------------------------------------

# The kit's rules and cut resistances, as sign-off extracts
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $::env(RESULTS_DIR)/6_0_decaps.spef
write_spef $spef
source $::env(PRE_FINAL_REPORT_TCL)
read_spef $spef

# ----------------------------------------------------------------------------
# Quiet nets
# ----------------------------------------------------------------------------

# Clock nets, and every net on a path within FILL_QUIET_SLACK of failing
# setup at the slow corner. Fill keeps FILL_QUIET_CLEARANCE from these.
set quiet [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set quiet [$net getName] clock
  }
}
set clock_nets [dict size $quiet]
foreach pin [get_pins -hierarchical */CLK] {
  set net [get_nets -of_objects $pin]
  if {$net ne ""} {
    dict set quiet [[sta::sta_to_db_net $net] getName] clock
  }
}
utl::info FLW 1110 "Clock nets: [dict size $quiet] ($clock_nets by signal type)"

set paths [find_timing_paths -path_delay max -corner slow -slack_max $::env(FILL_QUIET_SLACK) \
  -group_path_count 1000000 -endpoint_path_count 4]
foreach path_end $paths {
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      set name [[[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet] getName]
    } else {
      set name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    }
    if {![dict exists $quiet $name]} {
      dict set quiet $name data
    }
  }
}
utl::info FLW 1111 "Quiet nets: [dict size $quiet] on [llength $paths] paths within\
  $::env(FILL_QUIET_SLACK) ns of failing setup, clock nets included"

set quiet_file [open $::env(RESULTS_DIR)/6_0_quiet_nets.txt w]
dict for {name kind} $quiet {
  puts $quiet_file "$kind $name"
}
close $quiet_file
