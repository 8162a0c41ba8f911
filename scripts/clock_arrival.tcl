# ============================================================================
# clock_arrival.tcl : register clock arrival of one level at one corner
# ============================================================================

# openroad -no_init -exit -threads 2 scripts/clock_arrival.tcl, from the
# project's root, as scripts/clock_arrival.py starts it. The inputs come
# through the environment (ARRIVAL_*), and the figures go to
# ARRIVAL_FIGURES, one line each, in ns.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc stop {message} {
  puts "clock_arrival: FAIL $message"
  exit 1
}

proc ns {seconds} {
  return [format %.4f [expr {1e9 * $seconds}]]
}

set level       [setting ARRIVAL_LEVEL]
set corner      [setting ARRIVAL_CORNER]
set odb         [setting ARRIVAL_ODB]
set sdc         [setting ARRIVAL_SDC]
set parasitics  [setting ARRIVAL_PARASITICS]
set figure_file [setting ARRIVAL_FIGURES]
set libraries   [setting ARRIVAL_LIBS]

if {$level ni {top partition}} {
  stop "unknown level $level"
}
if {$parasitics ni {final signoff estimated}} {
  stop "unknown parasitics $parasitics"
}
set inputs [concat $libraries [list $odb $sdc]]
if {$parasitics ne "estimated"} {
  lappend inputs [setting ARRIVAL_SPEF]
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
file delete $figure_file

# ============================================================================
# Design
# ============================================================================

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $odb

# ============================================================================
# Parasitics
# ============================================================================

# The 6_final extraction is read with its capacitance scaled for the corner
# (FINAL_RC_SCALE), as sign-off reads its own. Sign-off's extraction is
# scaled already and may use another path divider.
source flow/common/scaled_spef.tcl

set spef ""
set rc_scale 1.0
if {$parasitics eq "final"} {
  set spef [setting ARRIVAL_SPEF]
  set rc_scale [rc_scale $corner]
  if {$rc_scale != 1.0} {
    set scaled [file rootname $figure_file].spef
    write_scaled_spef $spef $scaled $rc_scale
    set spef $scaled
  }
} elseif {$parasitics eq "signoff"} {
  set spef [setting ARRIVAL_SPEF]
}

proc spef_divider {path} {
  set stream [open $path]
  set divider /
  for {set count 0} {$count < 100 && [gets $stream line] >= 0} {incr count} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $stream
  return $divider
}

proc load_parasitics {} {
  if {$::spef eq ""} {
    source [setting ARRIVAL_SET_RC]
    estimate_parasitics -placement
    return
  }
  sta::set_path_divider [spef_divider $::spef]
  if {![read_spef $::spef]} {
    stop "cannot read $::spef"
  }
  sta::set_path_divider /
}

load_parasitics

# ============================================================================
# Constraints
# ============================================================================

# Sign-off's order: helper, tree flag, SDC in its mode, every real clock
# propagated, then the parasitics again, because an SDC that has asked for
# an arrival leaves the timer with each net's reduced model.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
if {[catch {source $sdc} message]} {
  stop "$sdc: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
load_parasitics

# Clock drivers without extracted parasitics
set unannotated 0
if {$parasitics ne "estimated"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
      continue
    }
    if {$section ne "none" || ![regexp {^ (\S.*)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin net] ne "NULL" && [sta::is_clock $pin]} {
      incr unannotated
      if {$unannotated <= 10} {
        puts "clock_arrival: clock driver without parasitics: $name"
      }
    }
  }
}

# ============================================================================
# Arrivals
# ============================================================================

set figures [open $figure_file w]
puts $figures "session $level $corner"
puts $figures "parasitics $parasitics $rc_scale [expr {$spef eq "" ? "-" : [file normalize [setting ARRIVAL_SPEF]]}]"
puts $figures "unannotated_clock_drivers $unannotated"

proc statistics {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    set median [lindex $values $middle]
  } else {
    set median [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count [ns [lindex $values 0]] [ns $mean] [ns $median] [ns [lindex $values end]]]
}

# Register clock pins by clock and kind, each at its active edge midway
# between early and late (sign-off's latencies). Flops are every clock pin
# outside a block macro, which is the set of sign-off's mean arrival.
set blocks [::clock_arrival::macros]
set groups {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set cell [[[$pin instance] cell] name]
    if {$cell eq "bfn_pfb"} continue
    set kind [expr {$cell in $blocks ? "sram" : "flop"}]
    if {[dict size $corners] != 1} {
      stop "[sta::get_full_name $pin] has [dict size $corners] corners"
    }
    dict lappend groups "$kind $clock" [lindex [dict values $corners] 0]
  }
}
dict for {key values} $groups {
  puts $figures "group $key [statistics $values]"
}

# Partition clock pins at the top, by the same definition
if {$level eq "top"} {
  set named [setting ARRIVAL_PARTITIONS]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bfn_pfb"} {
      lappend found [$inst getName]
    }
  }
  puts $figures "partitions [lsort $found]"
  foreach name $named {
    if {$name ni $found} {
      puts "clock_arrival: no bfn_pfb instance $name (found [lsort $found])"
      continue
    }
    set pin [sta::find_pin $name/clk]
    if {$pin eq "NULL"} {
      puts "clock_arrival: $name has no pin clk"
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      puts "clock_arrival: $name/clk has no active edge"
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
      puts $figures "pin $name $clock $edge [ns [lindex [dict values $corners] 0]]"
    }
  }
}
puts $figures "end"
close $figures

if {$spef ne "" && $rc_scale != 1.0} {
  file delete $spef
}
puts "clock_arrival: figures in $figure_file"
