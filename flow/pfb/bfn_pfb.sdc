# ============================================================================
# bfn_pfb.sdc : constraints of the partition bfn_pfb by mode
# ============================================================================

# Sign-off sets SIGNOFF_MODE to func, mbist or shift. The flow leaves it
# unset and times the func clock with scan_en and test_mode free, so that
# shift paths get hold repair too. flow/pfb/views.tcl sets ::pfb_sdc_mode
# to views before it writes the Liberty views for the top.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::pfb_sdc_mode]} {
  set sdc_mode $::pfb_sdc_mode
} else {
  set sdc_mode flow
}

if {$sdc_mode ni {flow func mbist shift views}} {
  error "bfn_pfb.sdc: unknown mode $sdc_mode"
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set clk_period 50.0
} else {
  set clk_period 7.233
}

create_clock -name clk -period $clk_period [get_ports clk]

# The top's clock carries the uncertainty of the views' arcs
if {$sdc_mode ne "views"} {
  set_clock_uncertainty -setup 0.22 [get_clocks clk]
  set_clock_uncertainty -hold  0.05 [get_clocks clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# The SRAM inputs need about 1 ns of hold, and the parasitics that the flow
# estimates before routing made their data paths up to 0.36 ns slower than
# extraction did (run record pfb_final_7). The flow therefore repairs them
# against 0.45 ns of hold uncertainty. Sign-off keeps 0.05 ns.
if {$sdc_mode eq "flow"} {
  set_clock_uncertainty -hold 0.45 [get_pins -hierarchical */u_mem/A_CLK]
}

# The BIST address pins kept 0.008 ns of hold at sign-off, and the kit's
# Liberty revision 0.1.4 reads them 0.033 ns faster (liberty_revision), so
# the flow repairs them against 0.15 ns.
if {$sdc_mode eq "flow"} {
  set_clock_uncertainty -hold 0.15 [get_pins -hierarchical */u_mem/A_BIST_CLK]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

# The top derates the partition's timing arcs with its own cells, so the
# views are written without a derate of their own.
if {$sdc_mode ne "views"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
}

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Functional and BIST operation: scan is off and every clock gate follows its
# enable.
if {$sdc_mode in {func mbist}} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Scan shift: every scan flop takes its scan input and every clock gate is
# open.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set column_ports   [get_ports {col_data[*] col_valid[*] col_ctrl[*]}]
set down_ports     [get_ports {dn_valid dn_kind[*] dn_tag[*] dn_data[*]}]
set control_ports  [get_ports {frame_sync mbist_run}]
set up_ports       [get_ports {up_valid up_kind up_tag[*] up_data[*]}]
set status_ports   [get_ports {mbist_done mbist_fail}]
set reset_port     [get_ports rst_n]
set test_ports     [get_ports {test_mode scan_en}]
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]

# write_timing_model adds the driver of clk to every arc of the views, so
# clk stays undriven there.
if {$sdc_mode eq "views"} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Sign-off times the slow corner with 12 % more capacitance than the flow's
# extraction. A nor3_1 driving 0.12 pF with a 2.3 ns slew then missed setup
# at a clock gate by 0.30 ns (run record pfb_signoff_1), so the flow
# repairs every slew above 1 ns.
if {$sdc_mode eq "flow"} {
  set_max_transition 1.0 [current_design]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# 70 % of the period belongs to the top on every registered port. The reset
# and the test controls fan out to every register, so they keep half.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set registered_in  [expr {0.7 * $clk_period}]
set registered_out [expr {0.7 * $clk_period}]
set distributed_in [expr {0.5 * $clk_period}]

# Columns, down bus and frame control
set_input_delay  {*}$outside -max $registered_in  $column_ports
set_input_delay  {*}$outside -min 0.0             $column_ports
set_input_delay  {*}$outside -max $registered_in  $down_ports
set_input_delay  {*}$outside -min 0.0             $down_ports
set_input_delay  {*}$outside -max $registered_in  $control_ports
set_input_delay  {*}$outside -min 0.0             $control_ports

# Up bus and BIST status
set_output_delay {*}$outside -max $registered_out $up_ports
set_output_delay {*}$outside -min 0.0             $up_ports
set_output_delay {*}$outside -max $registered_out $status_ports
set_output_delay {*}$outside -min 0.0             $status_ports

# Reset and test controls
set_input_delay  {*}$outside -max $distributed_in $reset_port
set_input_delay  {*}$outside -min 0.0             $reset_port
set_input_delay  {*}$outside -max $distributed_in $test_ports
set_input_delay  {*}$outside -min 0.0             $test_ports

# Scan chains
set_input_delay  {*}$outside -max $registered_in  $scan_in_ports
set_input_delay  {*}$outside -min 0.0             $scan_in_ports
set_output_delay {*}$outside -max $registered_out $scan_out_ports
set_output_delay {*}$outside -min 0.0             $scan_out_ports

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The flow leaves scan_en and test_mode free. Both change only between shift
# and capture of the 50 ns test clock, which is six periods of clk and more.
# The views carry the single-cycle arcs and leave the exception to the top.
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 6 -from $test_ports
  set_multicycle_path -hold  5 -from $test_ports
}
