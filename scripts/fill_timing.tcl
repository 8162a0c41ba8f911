# ============================================================================
# fill_timing.tcl : extraction and timing sessions of the fill check
# ============================================================================

# openroad -no_splash -no_init -exit scripts/fill_timing.tcl, as
# scripts/fill_timing.py starts it. FILL_STEP is extract or timing, and the
# other inputs come through the environment (FILL_*). Every line of
# output that the check reads starts with "fill_timing: ".

proc setting {name} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc stop {message} {
  puts "fill_timing: stop $message"
  exit 1
}

proc ns {seconds} {
  return [format %.4f [expr {1e9 * $seconds}]]
}

set step [setting FILL_STEP]
if {$step ni {extract timing}} {
  stop "unknown step $step"
}

# ============================================================================
# Extraction
# ============================================================================

# Sign-off's extraction: the kit's rule file, a resistance per cut layer,
# one process corner, and the capacitance scaled per corner afterwards
proc extract {rules cuts spef} {
  dict for {layer ohms} $cuts {
    set found [[ord::get_db_tech] findLayer $layer]
    if {$found eq "NULL"} {
      stop "no cut layer $layer"
    }
    $found setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}

if {$step eq "extract"} {
  set side     [setting FILL_SIDE]
  set database [setting FILL_DATABASE]
  set rules    [setting FILL_RULES]
  set cuts     [setting FILL_CUTS]
  set spef     [setting FILL_SPEF]
  if {$side ni {fill nofill}} {
    stop "unknown side $side"
  }
  foreach file [list $database $rules] {
    if {![file readable $file]} {
      stop "missing $file"
    }
  }

  read_db $database
  set block [ord::get_db_block]
  if {[[ord::get_db] hasHierarchy]} {
    stop "$database holds a hierarchy, which sign-off flattens first"
  }
  set fills [$block getFills]
  puts "fill_timing: fill shapes [llength $fills]"
  if {![llength $fills]} {
    stop "$database holds no fill"
  }

  # Sign-off's copy of the layout has the tree's escaped slashes made plain
  # wherever other names hold a plain slash. The same names are made here,
  # so that the SPEF and the timing database match sign-off's.
  set named [concat [$block getInsts] [$block getNets]]
  set renamed 0
  if {[lsearch -regexp [lmap item $named { $item getName }] {[^\\]/}] >= 0} {
    foreach item $named {
      if {[regsub -all {\\/} [$item getName] / plain]} {
        $item rename $plain
        incr renamed
      }
    }
  }
  puts "fill_timing: names with escaped slashes made plain $renamed"

  # Fill to ground, or no fill. The nofill side also writes the database
  # that every timing session reads.
  if {$side eq "fill"} {
    set ground [$block findNet VSS]
    if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
      stop "no ground net VSS"
    }
    set wire [odb::dbSWire_create $ground ROUTED]
    foreach fill $fills {
      set box [$fill getRect]
      odb::dbSBox_create $wire [$fill getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
      odb::dbFill_destroy $fill
    }
    puts "fill_timing: fill shapes tied to VSS [llength [$wire getWires]]"
  } else {
    foreach fill $fills {
      odb::dbFill_destroy $fill
    }
    write_db [setting FILL_DESIGN]
  }

  extract $rules $cuts $spef
  puts "fill_timing: extracted $side"
  exit 0
}

# ============================================================================
# Timing inputs
# ============================================================================

set design     [setting FILL_DESIGN]
set libraries  [setting FILL_LIBERTY]
set sdc_files  [setting FILL_SDC]
set variables  [setting FILL_VARIABLES]
set root       [setting FILL_ROOT]
set spef_min   [setting FILL_SPEF_MIN]
set spef_max   [setting FILL_SPEF_MAX]
set scaled     [setting FILL_SCALED]
set report     [setting FILL_REPORT]
set constraint [setting FILL_CONSTRAINTS]

foreach file [concat $libraries [list $design $spef_min $spef_max] [dict values $scaled]] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
foreach file $sdc_files {
  if {![file readable [file join $root $file]]} {
    stop "missing $file"
  }
}
file delete $report $constraint

# ============================================================================
# Design and parasitics
# ============================================================================

# The SPEF names the divider in its header, and names of the flat
# partition hold plain slashes, so the divider is set for each read
proc read_parasitics {file args} {
  set stream [open $file]
  set divider /
  for {set count 0} {$count < 40 && [gets $stream line] >= 0} {incr count} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $stream
  sta::set_path_divider $divider
  set read [read_spef {*}$args $file]
  sta::set_path_divider /
  if {!$read} {
    stop "cannot read $file"
  }
}

# Without fill on both sides, or without fill on the early side and with
# fill on the late side. Each -min or -max read replaces that side whole.
proc read_sides {} {
  if {$::spef_min eq $::spef_max} {
    read_parasitics $::spef_min
  } else {
    read_parasitics $::spef_min -min
    read_parasitics $::spef_max -max
  }
}

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $design
read_sides

# ============================================================================
# Constraints
# ============================================================================

# The SDC measures its port budgets on the propagated tree, and sign-off
# sets its mode and corner both as globals and in the environment
set ::clock_tree_built 1
dict for {name value} $variables {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $root
foreach file $sdc_files {
  source $file
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The budgets asked for clock arrivals, after which the timer keeps each
# net's reduced model. Reading the parasitics again drops those.
read_sides
write_sdc -no_timestamp -digits 6 $constraint

# ============================================================================
# Slack
# ============================================================================

proc figures {side} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  return "worst [ns $worst] tns [ns $total] failing $count"
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially} $annotation -> partial]} {
  stop "cannot read the parasitic annotation"
}
puts "fill_timing: unannotated drivers $unannotated partially $partial"

puts "fill_timing: setup [figures max]"
puts "fill_timing: hold [figures min]"

report_checks -path_delay max -group_path_count 5 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report

# ============================================================================
# Margin on top of the fill
# ============================================================================

# Each scaled copy of the fill extraction replaces the late side in turn,
# up to the first scale at which setup fails
dict for {scale file} $scaled {
  read_parasitics $file -max
  set worst [sta::worst_slack_cmd max]
  puts "fill_timing: scale $scale setup [figures max]"
  if {$worst < 0} break
}

puts "fill_timing: done"
exit 0
