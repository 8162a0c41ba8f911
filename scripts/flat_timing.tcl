# ============================================================================
# flat_timing.tcl : slack of bfn_top flattened, or of bfn_pfb alone
# ============================================================================

# sta -no_init -exit -threads 2 scripts/flat_timing.tcl, from the project's
# root. FLAT_CORNER (slow, fast) and FLAT_MODE (func, mbist, shift) select
# the session. FLAT_LEVEL is top (bfn_top with its partitions flattened) or
# partition (bfn_pfb alone under its own SDC). FLAT_REVISION picks the
# standard-cell Liberty by its revision, 0.1.3 from the flow platform or
# 0.1.4 from the kit. FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_PFB_NETLIST,
# FLAT_PFB_SPEF, FLAT_SDC and FLAT_PFB_SDC name the inputs, and FLAT_REPORT
# the full report. FLAT_SDC may list several files, which are read in
# order. FLAT_DEVELOP=1 lets the top run without its SPEF, and such a run
# never passes. FLAT_TOP_SPEF_FILL and FLAT_PFB_SPEF_FILL name extractions
# of the same layouts with their metal fill tied to VSS. With either given,
# late delays read the fill and early delays do not, and a level without a
# fill extraction reads its own SPEF on both sides.

# Run one corner a session. With several corners loaded, the derived clock
# latencies of one corner leak into the port budgets of the other.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_results build/top/results/ihp-sg13g2/bfn_top/base
set pfb_results build/pfb/results/ihp-sg13g2/bfn_pfb/base

set corner      [setting FLAT_CORNER slow]
set mode        [setting FLAT_MODE func]
set level       [setting FLAT_LEVEL top]
set revision    [setting FLAT_REVISION 0.1.3]
set top_netlist [setting FLAT_TOP_NETLIST $top_results/6_final.v]
set top_spef    [setting FLAT_TOP_SPEF    $top_results/6_final.spef]
set pfb_netlist [setting FLAT_PFB_NETLIST $pfb_results/6_final.v]
set pfb_spef    [setting FLAT_PFB_SPEF    $pfb_results/6_final.spef]
set top_fill    [setting FLAT_TOP_SPEF_FILL ""]
set pfb_fill    [setting FLAT_PFB_SPEF_FILL ""]
set report_file [setting FLAT_REPORT      build/flat_timing/${corner}_${mode}.rpt]
set develop     [expr {[setting FLAT_DEVELOP 0] eq "1"}]
set sdc_files   [setting FLAT_SDC flow/top/bfn_top.sdc]
set pfb_sdc     [setting FLAT_PFB_SDC flow/pfb/bfn_pfb.sdc]
set session     "$level $revision $corner $mode"

# A SPEF path may hold CORNER, for sign-off's extraction of each corner
set spef_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set top_spef    [string map [list CORNER $spef_corner] $top_spef]
set pfb_spef    [string map [list CORNER $spef_corner] $pfb_spef]
set top_fill    [string map [list CORNER $spef_corner] $top_fill]
set pfb_fill    [string map [list CORNER $spef_corner] $pfb_fill]
set fill        [expr {$top_fill ne "" || $pfb_fill ne ""}]

set partitions {u_pfb0 u_pfb1 u_pfb2 u_pfb3}
set srams {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# The SRAM views of the fast corner are characterized at -55 C, the
# standard cells at -40 C. Both are the kit's fast corner at 1.32 V.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# ----------------------------------------------------------------------------
# Failure reporting
# ----------------------------------------------------------------------------

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "flat_timing: FAIL $message"
}

proc stop {message} {
  puts "flat_timing: $message"
  puts "FAIL $::session: $message"
  exit 1
}

proc ns {seconds} {
  return [format %.3f [expr {1e9 * $seconds}]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {![dict exists $corner_views $corner]} {
  stop "unknown corner $corner"
}
if {$mode ni {func mbist shift}} {
  stop "unknown mode $mode"
}
if {$level ni {top partition}} {
  stop "unknown level $level"
}
if {![info exists ::env(PDK_ROOT)]} {
  stop "PDK_ROOT is not set"
}

if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set"
}

# Both levels were built and signed off with the flow platform's copy of
# the standard cells (revision 0.1.3). The kit's own copy is revision 0.1.4,
# which gives every input pin a capacitance range, so late paths see larger
# loads and early paths smaller ones. The SRAMs come from the platform where
# it holds them, else from the kit.
lassign [dict get $corner_views $corner] stdcell_view sram_view
set kit_libs  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set stdcell_dirs [dict create 0.1.3 $flow_libs 0.1.4 $kit_libs/sg13g2_stdcell/lib]
if {![dict exists $stdcell_dirs $revision]} {
  stop "unknown standard-cell revision $revision"
}
set stdcell_lib [dict get $stdcell_dirs $revision]/sg13g2_stdcell_$stdcell_view.lib

# The file must carry the revision asked for, so that a kit or platform
# update cannot change the reading unnoticed
set found_revision ""
if {[file readable $stdcell_lib]} {
  set stream [open $stdcell_lib]
  for {set count 0} {$count < 100 && [gets $stream line] >= 0} {incr count} {
    if {[regexp {revision\s*:\s*"\$Revision:\s*(\S+)\s*\$"} $line -> found_revision]} break
  }
  close $stream
}
if {$found_revision ne $revision} {
  stop "$stdcell_lib is revision '$found_revision', not $revision"
}
puts "flat_timing: standard cells revision $revision from $stdcell_lib"

set liberties [list $stdcell_lib]
foreach sram $srams {
  set view ${sram}_$sram_view.lib
  if {[file exists $flow_libs/$view]} {
    lappend liberties $flow_libs/$view
  } else {
    lappend liberties $kit_libs/sg13g2_sram/lib/$view
  }
}

if {$level eq "top"} {
  set inputs [concat $liberties [list $top_netlist $pfb_netlist $pfb_spef] $sdc_files]
  if {!$develop} {
    lappend inputs $top_spef
  }
} else {
  set inputs [concat $liberties [list $pfb_netlist $pfb_spef $pfb_sdc]]
}
if {$pfb_fill ne ""} {
  lappend inputs $pfb_fill
}
if {$top_fill ne "" && $level eq "top"} {
  lappend inputs $top_fill
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach liberty $liberties {
  read_liberty $liberty
}
read_verilog $pfb_netlist
if {$level eq "top"} {
  read_verilog $top_netlist
  set design bfn_top
} else {
  set design bfn_pfb
  set partitions {}
}

# A missing module or cell must stop the run, so nothing is made a black box
if {[catch {link_design -no_black_boxes $design} linked] || !$linked} {
  stop "$design does not link, a module or cell is missing"
}

foreach partition $partitions {
  set instance [sta::find_instance $partition]
  if {$instance eq "NULL"} {
    stop "no instance $partition in bfn_top"
  }
  if {[[$instance cell] name] ne "bfn_pfb" || [$instance is_leaf]} {
    stop "$partition is not the bfn_pfb netlist"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# With fill, every file goes into one of two named sets, which a scene
# then takes for its early and late side. A read_spef -min or -max without
# a name would start that side afresh with each file, so the partitions
# would drop the top's nets.
proc read_parasitics {file fill_file args} {
  if {!$::fill} {
    return [read_spef {*}$args $file]
  }
  if {$fill_file eq ""} {
    set fill_file $file
  }
  return [expr {[read_spef -name nofill {*}$args $file]
                && [read_spef -name fill {*}$args $fill_file]}]
}

if {$level eq "partition"} {
  if {![read_parasitics $pfb_spef $pfb_fill]} {
    stop "cannot read $pfb_spef"
  }
} elseif {$develop && ![file readable $top_spef]} {
  puts "flat_timing: development run, the top's nets have no parasitics"
} elseif {![read_parasitics $top_spef $top_fill]} {
  stop "cannot read $top_spef"
}
foreach partition $partitions {
  if {![read_parasitics $pfb_spef $pfb_fill -path $partition]} {
    stop "cannot read $pfb_spef for $partition"
  }
}
if {$fill} {
  define_scene $corner -mode [sta::cmd_mode_name] -liberty $liberties \
    -spef_min nofill -spef_max fill
  puts "flat_timing: late delays with fill from [join [concat $top_fill $pfb_fill] {, }]"
}

# Drivers without parasitics, by level, in each set that was read. The
# clock tree's dummy loads drive no net and are listed too, so a driver
# counts only with a net.
foreach spef_name [expr {$fill ? {nofill fill} : {{}}}] {
  set label [expr {$spef_name eq "" ? "" : " ($spef_name)"}]
  sta::redirect_string_begin
  report_parasitic_annotation {*}[expr {$spef_name eq "" ? {} : [list -name $spef_name]}] -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated [dict create top 0 partition 0]
  set partial     0
  set section     ""
  set listed      0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
      if {$section eq "partial"} {
        set partial $count
      }
      continue
    }
    if {$section ne "none" || ![regexp {^ (\S.*)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && ![$pin is_top_level_port] && [$pin net] eq "NULL"} continue
    # Unread SRAM outputs (the corner turns' port A data) drive nets with no
    # load, which have no wire to extract
    if {$pin ne "NULL" && ![$pin is_top_level_port]
        && [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==input"]] == 0
        && [llength [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $name]]]] == 0} continue
    dict incr unannotated [expr {$level eq "partition" || [string match u_pfb?/* $name] ? "partition" : "top"}]
    if {[incr listed] <= 10} {
      puts "flat_timing: no parasitics$label at $name"
    }
  }
  puts "flat_timing: drivers without parasitics$label: top [dict get $unannotated top],\
    partitions [dict get $unannotated partition]; partly annotated $partial"
  dict for {side count} $unannotated {
    if {$count && !($develop && $side eq "top")} {
      fail "$count drivers of the $side without parasitics$label"
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets of the SDC refer to the mean clock arrival of the top's
# registers, which is measured on the propagated tree only when
# ::clock_tree_built is set. At the top's sign-off the partitions and SRAMs
# are macros and no part of that mean. Flattened, the 36,000 registers of
# the partitions would move the mean 0.9 ns later at the slow corner and
# tighten every hold budget at the top's ports by as much. Once the SDC has
# sourced sign-off's port-budget helper, its list of register latencies is
# therefore cut to the top's own registers.
proc top_registers_only {command code result operation} {
  if {![string match *sdc.tcl [lindex $command end]]
      || [info commands ::clock_arrival::all_latencies] ne ""} {
    return
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found [::clock_arrival::all_latencies $skip]
    set kept {}
    set dropped 0
    dict for {clock pins} $found {
      dict for {pin corners} $pins {
        set cell [[$pin instance] cell]
        if {[string match u_pfb?/* [sta::get_full_name $pin]]
            || [string match RM_IHPSG13_* [$cell name]]} {
          incr dropped
          continue
        }
        dict set kept $clock $pin $corners
      }
    }
    if {$dropped == 0} {
      stop "the port budgets' register list holds no partition register"
    }
    return $kept
  }
}

set ::clock_tree_built 1
if {$level eq "top"} {
  trace add execution source leave top_registers_only
  set ::SIGNOFF_MODE $mode
  foreach sdc_file $sdc_files {
    source $sdc_file
  }
  trace remove execution source leave top_registers_only
  if {[info commands ::clock_arrival::all_latencies] eq ""} {
    stop "the SDC did not source the port-budget helper"
  }
} else {
  # The partition's SDC takes its mode from the environment only
  set ::env(SIGNOFF_MODE) $mode
  source $pfb_sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Partition ports by kind. The clock, the reset and the static test controls
# are left out.
set boundary_in   {}
set boundary_out  {}
set boundary_scan {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set port [get_full_name $pin]
    if {[regexp {/(clk|rst_n|scan_en|test_mode)$} $port]} continue
    if {[regexp {/scan_(in|out)\[} $port]} {
      lappend boundary_scan $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend boundary_in $pin
    } else {
      lappend boundary_out $pin
    }
  }
}
set crossings {}
if {$level eq "top"} {
  set crossings [list "into a partition" $boundary_in "out of a partition" $boundary_out \
                   "scan ports" $boundary_scan]
}

set figures {}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  dict set figures $check [list $worst $total $count]
  puts [format "flat_timing: %-4s %-5s worst %8s ns  tns %10s ns  failing endpoints %6d" \
          $corner $check [ns $worst] [ns $total] $count]

  foreach {label through} $crossings {
    set paths [find_timing_paths -path_delay $side -through $through \
                 -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
    set crossing 0
    foreach path $paths {
      if {[$path slack] < 0} {
        incr crossing
      }
    }
    set path [lindex [find_timing_paths -path_delay $side -through $through] 0]
    if {$path eq ""} {
      fail "$check: no path $label"
      continue
    }
    puts [format "flat_timing: %-4s %-5s worst %8s ns  failing %5d  %-18s %s -> %s" \
            $corner $check [ns [$path slack]] $crossing $label \
            [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
  }

  if {$worst < 0} {
    fail "$check slack [ns $worst] ns at $count endpoints"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set check_file [file rootname $report_file].unconstrained
file mkdir [file dirname $report_file]
check_setup -verbose -unconstrained_endpoints > $check_file
set listed_count -1
set endpoints {}
set stream [open $check_file]
while {[gets $stream line] >= 0} {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> found]} {
    set listed_count $found
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lappend endpoints $name
  } elseif {[string trim $line] ne ""} {
    stop "unparsed line in $check_file: $line"
  }
}
close $stream
if {$listed_count < 0} {
  set listed_count 0
}
if {$listed_count != [llength $endpoints]} {
  stop "$check_file counts $listed_count unconstrained endpoints and lists [llength $endpoints]"
}

# In shift mode the BIST controllers' reset synchronizers take rst_n past
# the top's synchronizer (the test-mode bypass of the march controller).
# Such a D pin is timed only by the reset ports' max delay, and its hold
# is a false path by the SDC, so the sta lists it as unconstrained. An
# endpoint passes here only if every startpoint of its fan-in is a reset
# port and it meets that max delay; any other is a failure.
set reset_ports {rst_n frst_n trst_n}
set unconstrained 0
set reset_only    0
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    stop "unconstrained endpoint $name not found"
  }
  set starts [lsort -unique [get_full_name [get_fanin -to $pin -startpoints_only -flat]]]
  set other [lmap start $starts {expr {$start in $reset_ports ? [continue] : $start}}]
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {[llength $starts] && ![llength $other] && $path ne "" && [$path slack] >= 0} {
    incr reset_only
    puts "flat_timing: $corner reset port only, max delay slack [ns [$path slack]] ns: $name"
  } else {
    incr unconstrained
    puts "flat_timing: $corner unconstrained: $name (startpoints [join $starts { }])"
  }
}
puts "flat_timing: $corner unconstrained endpoints $unconstrained, reached from reset ports only $reset_only"
if {$unconstrained > 0} {
  fail "$unconstrained unconstrained endpoints (listed in $check_file)"
}

# ----------------------------------------------------------------------------
# Report file
# ----------------------------------------------------------------------------

set figure_line {}
foreach check {setup hold} {
  lassign [dict get $figures $check] worst total count
  lappend figure_line "$check [ns $worst] ns tns [ns $total] ns $count failing"
}

report_checks -path_delay max -group_path_count 10 -format end > $report_file
report_checks -path_delay min -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 >> $report_file
report_checks -path_delay min -fields {slew capacitance fanout} -digits 3 >> $report_file
foreach {label through} $crossings {
  report_checks -path_delay max -through $through -fields {slew capacitance} -digits 3 >> $report_file
  report_checks -path_delay min -through $through -fields {slew capacitance} -digits 3 >> $report_file
}
report_parasitic_annotation >> $report_file
puts "flat_timing: report in $report_file"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$develop} {
  fail "development run without the top's SPEF"
}
if {[llength $failures]} {
  puts "FAIL $session: [join $figure_line {, }]"
  exit 1
}
puts "PASS $session: [join $figure_line {, }]"
exit 0
