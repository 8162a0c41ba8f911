# ============================================================================
# view_arcs.tcl : port slack of one sign-off mode and corner
# ============================================================================

# check_view_arcs.py runs this once for each sign-off mode and corner.

set out [open $::env(ARCS_OUT) w]

proc emit {args} {
  puts $::out [join $args \t]
}

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

# ----------------------------------------------------------------------------
# Sign-off's inputs
# ----------------------------------------------------------------------------

# The libraries, layout, extraction, SDC files and variables of the sign-off
# session, and the file that defines at_mean_arrival, from the head of its
# script
namespace eval ::run {}
set file [open $::env(ARCS_SESSION) r]
foreach line [split [read $file] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root|helper) } $line]} {
    eval [string map {::so:: ::run::} $line]
  }
}
close $file
foreach name {libs odb spef sdc vars root helper} {
  if {![info exists ::run::$name]} {
    error "no $name in $::env(ARCS_SESSION)"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::run::libs {
  read_liberty $lib
}
read_db $::run::odb

# Sign-off writes a flat layout's SPEF with | as divider, because a slash
# there is part of an instance name
proc read_parasitics {} {
  set file [open $::run::spef r]
  set divider /
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  read_spef $::run::spef
  sta::set_path_divider /
}

# The parasitics go in before the SDC, for the reference pins of the port
# budgets, and again after it, for set_load
proc read_constraints {} {
  read_parasitics
  set here [pwd]
  cd $::run::root
  foreach sdc $::run::sdc {
    uplevel #0 [list source $sdc]
  }
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  read_parasitics
}

# ----------------------------------------------------------------------------
# Sign-off's mode
# ----------------------------------------------------------------------------

source $::run::helper
set ::clock_tree_built 1
dict for {name value} $::run::vars {
  set ::$name $value
  set ::env($name) $value
}
read_constraints
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------

proc clock_name {clock} {
  expr {$clock in {NULL ""} ? "-" : [get_name $clock]}
}

# Arrival at a clock pin of the clock's edge at its source, the midpoint of
# the early and the late one. The pin of a falling-edge register sees that
# edge inverted, so both transitions at the pin are searched.
proc arrival {pin clock edge} {
  if {[llength $pin] != 1} {
    error "no single pin $pin"
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach transition {rise fall} {
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $transition $side] {
        lassign $key name corner source
        if {$name eq $clock && $source eq $edge} {
          lappend times $time
        }
      }
    }
  }
  if {![llength $times]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  ns [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc edge_of {path} {
  if {![regexp {^\S+ \S+ \S+ \S+ ([v^])} [$path tag] -> mark]} {
    error "cannot read the clock edge of [$path tag]"
  }
  expr {$mark eq "^" ? "rise" : "fall"}
}

# The worst path through each port. With registers, the register's clock
# pin is kept: the capture pin of an input, the launch pin of an output.
proc port_paths {kind} {
  foreach port $::env(ARCS_PORTS) {
    set pin [get_ports $port]
    if {[llength $pin] != 1} {
      error "no port $port"
    }
    set input [expr {[get_property $pin direction] eq "input"}]
    foreach side {max min} {
      set worst ""
      foreach end [find_timing_paths [expr {$input ? "-from" : "-to"}] $pin -path_delay $side \
                     -group_path_count 1000 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        emit $kind $port $side none
        continue
      }
      set launch  [clock_name [get_property $worst startpoint_clock]]
      set capture [clock_name [get_property $worst endpoint_clock]]
      emit $kind $port $side [ns [$worst slack]] \
        [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]] $launch $capture

      if {$kind ne "nominal"} {
        continue
      }
      if {$input} {
        set clock_path [$worst target_clk_path]
        set clock $capture
      } else {
        set clock_path [[$worst path] start_path]
        set clock $launch
      }
      if {$clock_path in {NULL ""}} {
        continue
      }
      if {$input} {
        set register [$clock_path pin]
      } else {
        set pins [[$worst path] pins]
        set register [lindex $pins [expr {[lsearch -exact $pins [$clock_path pin]] + 1}]]
      }
      if {$register ne ""} {
        set edge [edge_of $clock_path]
        set name [get_full_name $register]
        lappend ::registers $port $side $name $clock $edge
        emit register $port $side $name $clock $edge func [arrival $register $clock $edge]
      }
    }
  }
}

set registers {}
port_paths signoff

# The views carry no derate, so the same paths are timed again without one
unset_timing_derate
port_paths nominal

set references {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  lappend references $clock $label
  emit reference $clock $label func [arrival [get_pins $label] $clock rise]
}

# ----------------------------------------------------------------------------
# Clock arrivals as the views see them
# ----------------------------------------------------------------------------

# The views count from their clock pins with the clock ports undriven, as
# the SDC has them in its mode views, so the reference and register clock
# pins are read again with the SDC in that mode. clear_sta drops the port
# delays with their reference pins, and the record of them that
# at_mean_arrival keeps goes too.
sta::clear_sta
set ::clock_arrival::referenced {}
unset -nocomplain ::SIGNOFF_MODE ::env(SIGNOFF_MODE)
set ::pfb_sdc_mode  views
set ::env(BFN_MODE) views
read_constraints
sta::worst_slack_cmd max

foreach {clock label} $references {
  emit reference $clock $label views [arrival [get_pins $label] $clock rise]
}
foreach {port side name clock edge} $registers {
  emit register $port $side $name $clock $edge views [arrival [get_pins $name] $clock $edge]
}

emit end
close $out
