# ============================================================================
# config.mk : ORFS settings of the partition bfn_pfb
# ============================================================================

PFB_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = bfn_pfb
export DESIGN_NICKNAME = bfn_pfb

include $(PFB_DIR)/../common/settings.mk

# ----------------------------------------------------------------------------
# Sources and macros
# ----------------------------------------------------------------------------

PFB_VERILOG ?= $(wildcard $(PROJECT_DIR)/rtl/pfb/*.v) $(wildcard $(PROJECT_DIR)/rtl/lib/*.v)

export VERILOG_FILES = $(PFB_VERILOG)
export SDC_FILE      = $(PFB_DIR)/bfn_pfb.sdc

SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
include $(COMMON_DIR)/sram.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Modules above 2,000 NAND2 equivalents (FFTs, MACs, SRAM wrappers) keep
# their boundaries, so no register is merged across them and paths report by
# module. Smaller units are flattened into the top.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen with the RTL: 3:2 at 53 % utilization of the synthesized
# area plus 15 % growth up to detailed placement. The die is fixed here so
# that a later netlist cannot move it, and outline.tcl reports the
# utilization that the netlist gives in it.
export PFB_DIE_WIDTH     = 1753.44
export PFB_DIE_HEIGHT    = 1168.02
export PFB_GROWTH        = 0.15
export PRE_FLOORPLAN_TCL = $(PFB_DIR)/outline.tcl

# Pins are placed with the floorplan. The platform would load the pad views
# with a footprint script, which a partition does not need.
export FOOTPRINT_TCL         = $(PFB_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0

export MACRO_PLACE_HALO    = 10 10
export MACRO_PLACEMENT_TCL = $(PFB_DIR)/macros.tcl

export PDN_TCL      = $(PFB_DIR)/pdn.tcl
export POST_PDN_TCL = $(PFB_DIR)/pdn_check.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.65

# With 20 % of margin an SRAM output net still came out of sign-off's
# extraction 12 % over the 0.064 pF limit of its pin (pfb_signoff_2), so
# repair_design keeps 40 %.
export CAP_MARGIN            = 40

# repair_design met the 0.595 ns slew limit of an SRAM address pin on the
# flow's extraction with nothing to spare, and sign-off read 0.652 ns there
# (run record pfb_signoff_2), so slew is repaired with 20 % margin too.
export SLEW_MARGIN           = 20

export SCAN_CHAINS           = 2
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/post_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Setup reads about 0.5 ns worse at global routing than after the tree, so
# the repair after the tree keeps 0.3 ns of setup margin.
export CTS_SETUP_MARGIN = 0.3

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The repair at global routing strung 25 single-fanout rebuffer cells along
# one FFT path (pfb_grt_10, -0.47 ns), with or without margin from the
# tree, so it runs without buffering moves.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split

export PRE_GLOBAL_ROUTE_TCL  = $(PFB_DIR)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PFB_DIR)/post_grt.tcl

# The stock antenna repair at global route has no ratio margin, so
# post_grt.tcl takes its place. Each round after detailed routing costs
# another detailed route.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export POST_DETAIL_ROUTE_TCL        = $(PFB_DIR)/post_drt.tcl

# Fillers are placed after detailed routing by the stock step. Placed
# before it, they left no room for the diodes of the antenna repair that
# follows the route (DPL-0036, run record pfb_route_7).
