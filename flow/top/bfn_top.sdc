# ============================================================================
# bfn_top.sdc : bfn_top constraints for the func, mbist, shift and views modes
# ============================================================================

# Mode
# Sign-off sets SIGNOFF_MODE for each [[mode]]. The flow runs without it and
# leaves test_mode and scan_en free, so that shift paths get hold repair too.
# flow/top/views.tcl sets BFN_MODE to views before it writes the Liberty
# views for chip integration: the func clocks and case analysis, with no
# uncertainty, no derate and undriven clock ports, since the chip's timer
# adds its own to the views' arcs.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(BFN_MODE)]} {
    set mode $::env(BFN_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func mbist shift views}} {
    error "bfn_top.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

set tck_period 100.0
if {$mode eq "shift"} {
    set clk_period  50.0
    set fclk_period 50.0
} else {
    set clk_period  7.233
    set fclk_period 8.138
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name fclk -period $fclk_period [get_ports fclk]
create_clock -name tck  -period $tck_period  [get_ports tck]

if {$mode ne "views"} {
    set_clock_uncertainty -setup 0.22 [all_clocks]
    set_clock_uncertainty -hold  0.05 [all_clocks]
}

# On-chip variation
if {$mode ne "views"} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
}

# ============================================================================
# Test controls
# ============================================================================

# Both pins are static in every mode, so case analysis holds them.
if {$mode in {func mbist views}} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# write_timing_model adds the driver of a clock port to every arc of the
# views, so the clock ports stay undriven there.
if {$mode eq "views"} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# A clock gate enable on the spine had a 1.35 ns slew after the tree, and
# sign-off reads 12 % more capacitance than the flow (run record
# top_cts_7), so the flow repairs every slew above 1 ns, as the partition's.
if {$mode eq "flow"} {
    set_max_transition 1.0 [current_design]
}

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# Column lanes from the DDC
set column_ports [get_ports {col_data[*] col_valid[*] col_ctrl[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 2.9 $column_ports
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $column_ports

# Beam lanes to the framer
set beam_ports [get_ports {beam_data[*] beam_idx[*] beam_valid[*]}]
set_output_delay {*}[at_mean_arrival fclk] -max 4.1 $beam_ports
set_output_delay {*}[at_mean_arrival fclk] -min 0.0 $beam_ports

# TAP
set_input_delay  {*}[at_mean_arrival tck] -max 45.0 [get_ports {tms tdi}]
set_input_delay  {*}[at_mean_arrival tck] -min 0.0  [get_ports {tms tdi}]
set_output_delay {*}[at_mean_arrival tck] -max 45.0 [get_ports tdo]
set_output_delay {*}[at_mean_arrival tck] -min 0.0  [get_ports tdo]

# Scan ports
# Chains 0 to 9 shift on clk and chain 10 on fclk. The tester gets 40% of
# the period on each side.
set scan_clk_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set scan_clk_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set scan_fclk_in  [get_ports {scan_in[10]}]
set scan_fclk_out [get_ports {scan_out[10]}]

set_input_delay  {*}[at_mean_arrival clk]  -max [expr {0.4 * $clk_period}]  $scan_clk_in
set_input_delay  {*}[at_mean_arrival clk]  -min 0.0                         $scan_clk_in
set_output_delay {*}[at_mean_arrival clk]  -max [expr {0.4 * $clk_period}]  $scan_clk_out
set_output_delay {*}[at_mean_arrival clk]  -min 0.0                         $scan_clk_out
set_input_delay  {*}[at_mean_arrival fclk] -max [expr {0.4 * $fclk_period}] $scan_fclk_in
set_input_delay  {*}[at_mean_arrival fclk] -min 0.0                         $scan_fclk_in
set_output_delay {*}[at_mean_arrival fclk] -max [expr {0.4 * $fclk_period}] $scan_fclk_out
set_output_delay {*}[at_mean_arrival fclk] -min 0.0                         $scan_fclk_out

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n, frst_n and trst_n are asserted at any time and released through
# reset synchronizers. Their paths are bounded to 7.0 ns, so a release
# reaches every synchronizer within one clk period, and hold is not checked
# because the pins have no clock.
set reset_ports [get_ports {rst_n frst_n trst_n}]
set_max_delay 7.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# In shift mode the reset synchronizers pass rst_n straight through, and
# inside each partition rst_n then takes up to 2.34 ns from its pin to the
# farthest register's recovery check at the slow corner (flat timing of the
# layout top_mends_2). The partition's view folds that path into a setup
# arc of 0.46 ns against its clock pin, so it leaves out the partition's
# own clock insertion, which the bound above ignores. The flow therefore
# bounds rst_n to the partition pins on its own: 5.1 ns less the view's arc
# brings rst_n to the pins by 4.64 ns, and 4.64 + 2.34 ns is within the
# 7.0 ns bound. Sign-off and flat timing keep the 7.0 ns bound alone.
if {$mode eq "flow"} {
    set_max_delay 5.1 -ignore_clock_latency -from [get_ports rst_n] \
        -to [get_pins {u_pfb0/rst_n u_pfb1/rst_n u_pfb2/rst_n u_pfb3/rst_n}]
}

# ============================================================================
# Clock crossings
# ============================================================================

# clk and fclk are asynchronous. Only the lane FIFO pointers, words, stop
# and ready flags cross, each through a synchronizer or qualified by one.
# The bound keeps the skew between bits of a Gray pointer and the FIFO words
# below one destination period. Hold is meaningless between the two clocks.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks fclk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]

# tck and clk are asynchronous. The TAP request with its kind and inject bit,
# and the core acknowledge with its status holding register, are the only
# signals that cross, each synchronized or qualified by the handshake.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
