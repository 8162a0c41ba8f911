# ============================================================================
# outline.tcl : scan swap and die size of bfn_pfb
# ============================================================================

source [file join [file dirname [info script]] .. common scan_replace.tcl]

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------

# Synthesis buffers are removed right after the floorplan is made, so they
# are left out. PFB_GROWTH covers port buffers and repair up to placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set placed_area [expr {$cell_area * (1.0 + $::env(PFB_GROWTH)) + $macro_area}]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The core is inset by whole sites and rows
set site_width 0.48
set row_height 3.78
set margin_x   [expr {10 * $site_width}]
set margin_y   [expr {2 * $row_height}]

set die_width   $::env(PFB_DIE_WIDTH)
set die_height  $::env(PFB_DIE_HEIGHT)
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "outline.tcl: core $core_width x $core_height um is not whole sites and rows"
}
set core_area   [expr {$core_width * $core_height}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

utl::info FLW 902 [format "Outline: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f %%." \
  $cell_area $macro_area $core_area [expr {100.0 * $placed_area / $core_area}]]
utl::info FLW 903 [format "Outline: die %.2f x %.2f um (%.3f), core %s." \
  $die_width $die_height [expr {$die_width / $die_height}] $::env(CORE_AREA)]
