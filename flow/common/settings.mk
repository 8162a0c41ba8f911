# ============================================================================
# settings.mk : ORFS settings common to the partition and top flows
# ============================================================================

COMMON_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(COMMON_DIR)/../..)

export PLATFORM = ihp-sg13g2

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# Four threads, unless the caller passes NUM_CORES on the command line
# (other runs use the same machine)
export NUM_CORES = 4
export OR_SEED   = 7

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The stock flow repairs one corner only, so both are loaded.
export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# slang reads the immediate assertions in the SRAM wrappers
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7233

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS        = $(COMMON_DIR)/make_tracks.tcl
export FASTROUTE_TCL      = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds the clock tree too
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 100
export HOLD_SLACK_MARGIN = 0.05

# Port budgets follow the built tree, so timing repair after the tree runs in
# POST_CTS_TCL once the SDC has been read again. SDC_FILE is gone by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export SDC_SOURCE             = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# After the last detailed route of each level, gates whose cumulative
# antenna ratio lies within this many percent of the limit get a diode, then
# the next drive (antenna_margin.tcl)
export ANTENNA_RATIO_MARGIN = 10

# Plain fillers only, because IHP decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Sign-off reads the one extraction with the capacitance scaled per corner,
# in one of its SDC modes. The final report does the same (final_rc.tcl),
# so its slack reads as sign-off's (runs/top_correlation.rst).
export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/final_rc.tcl
export FINAL_RC_SCALE       = slow 1.12 fast 0.88
export FINAL_REPORT_MODE    = func

# ----------------------------------------------------------------------------
# Repair Liberty
# ----------------------------------------------------------------------------

# The kit's standard-cell Liberty (revision 0.1.4) gives every input pin a
# capacitance range around the value of the platform's copy (0.1.3), and
# deep arithmetic paths read up to 0.33 ns slower with it at the slow
# corner (runs/liberty_revision.rst). Setup repair therefore reads the
# kit's slow view. Hold repair keeps the platform's fast view: with the
# kit's, the partition's clock tree stage added 763 hold buffers instead of
# 542, and a 0.91 ns delay cell on an input port path left it 0.058 ns
# short of setup (make_signoff_2). The SRAM BIST pins, the only hold
# endpoints that the kit's fast view moved below zero, get their own hold
# margin in the partition's SDC. Synthesis keeps the platform's views.
STDCELL_KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(STDCELL_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(ADDITIONAL_SLOW_LIBS)
