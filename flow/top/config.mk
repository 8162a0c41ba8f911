# ============================================================================
# config.mk : ORFS settings of the bfn_top flow
# ============================================================================

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(TOP_DIR)/../common/settings.mk

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME     = bfn_top
export DESIGN_NICKNAME = bfn_top

# Top logic only: bfn_pfb comes in as a hardened macro through its Liberty.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.v))
export SDC_FILE      = $(TOP_DIR)/bfn_top.sdc

# ============================================================================
# Macros
# ============================================================================

SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
include $(TOP_DIR)/../common/sram.mk

# Partition views from the partition build
PFB_VIEWS ?= $(PROJECT_DIR)/build/pfb/views

export ADDITIONAL_LEFS      += $(PFB_VIEWS)/bfn_pfb.lef
export ADDITIONAL_TYP_LIBS  += $(PFB_VIEWS)/bfn_pfb_typ.lib
export ADDITIONAL_SLOW_LIBS += $(PFB_VIEWS)/bfn_pfb_slow.lib
export ADDITIONAL_FAST_LIBS += $(PFB_VIEWS)/bfn_pfb_fast.lib
export ADDITIONAL_GDS       += $(wildcard $(PFB_VIEWS)/bfn_pfb.gds)

# slang takes every cell of ADDITIONAL_LIBS as a black box
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# The partition's cell has no parameters, because bfn_pfb is hardened at the
# top's TAPS of 8, so the TAPS override on its instances is dropped here
export SYNTH_SLANG_ARGS = -Wno-undefined-param-override

# ============================================================================
# Floorplan
# ============================================================================

# Die margin for the supply ring and plain channel beside a partition. The
# spine may not come out lower than in the first plan.
export FLOORPLAN_MARGIN    = 60
export FLOORPLAN_CHANNEL   = 40
export FLOORPLAN_SPINE_MIN = 185

# Outline frozen with the RTL
export TOP_DIE_WIDTH  = 5470.08
export TOP_DIE_HEIGHT = 2735.04

export PRE_FLOORPLAN_TCL  = $(TOP_DIR)/die_area.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export IO_CONSTRAINTS     = $(TOP_DIR)/io.tcl
export IO_PLACER_H        = Metal3 Metal5
export IO_PLACER_V        = Metal2 Metal4

export PDN_TCL      = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/supply_taps.tcl

# ============================================================================
# Scan
# ============================================================================

# Top chains by scan port: 8 and 9 on clk, 10 on fclk. Ports 0 to 7 belong
# to the partitions' own chains.
export TOP_SCAN_CLK  = 8 9
export TOP_SCAN_FCLK = 10

export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl

# ============================================================================
# Placement
# ============================================================================

# The top's cells are a small share of the spine and hub, so the target is
# the density of a packed cluster, not the average.
export PLACE_DENSITY = 0.55

# Setup repair with ideal clocks, as in the partition
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/post_place.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The partitions' clock pins carry their own tree's insertion delay in the
# views (min and max clock tree path), which the tree builder balances.
export CTS_SETUP_MARGIN = 0.3

# clk reaches a spine tap and a hub tap over a buffered trunk of its own,
# and each tap gets a tree over its region (pre_cts.tcl). Without sink
# clustering, and with buffers every 200 um, the hub's registers came
# within 0.5 ns (run record top_cts_8). pre_cts.tcl adds the tree's nets.
export PRE_CTS_TCL      = $(TOP_DIR)/pre_cts.tcl
export CLOCK_TRUNK_STEP = 250
export CTS_ARGS         = -repair_clock_nets -distance_between_buffers 200 -balance_levels

# pre_cts.tcl clusters each tap's registers by location, at most
# CTS_CLUSTER_SIZE within this span, and a cluster wider than
# CLOCK_CLUSTER_LARGE (half-perimeter) gets a buf_8 in place of a buf_4
export CLOCK_CLUSTER_SPAN  = 100
export CLOCK_CLUSTER_LARGE = 80

# post_cts.tcl balances the taps and hangs the SRAM clock pins on the tree
# this far ahead of its median register
export POST_CTS_TCL     = $(TOP_DIR)/post_cts.tcl
export SRAM_CLOCK_LEAD  = 0.9

# Partition clock pins hang on the tree this far ahead of its median
# register. The stock tree left them 0.6 to 0.9 ns ahead before the
# registers were clustered, and at 0.6 ns the partitions' scan outputs
# missed their port budget by 0.19 ns (run top_cts_14).
export PARTITION_CLOCK_LEAD = 0.85

# A leaf net whose registers spread wider than this is split in post_cts.tcl
export CLOCK_LEAF_SPAN  = 400

# Buffering moves after the tree strung a chain of 16 single-fanout
# rebuffer cells on one scheduler path (top_cts_6)
export CTS_SETUP_MOVES = unbuffer,sizeup,swap,clone,split

# ============================================================================
# Routing
# ============================================================================

# Buffering moves at global routing strung rebuffer chains in the partition
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split
export CAP_MARGIN          = 40
export SLEW_MARGIN         = 20

# Sign-off read setup 0.37 ns and hold 0.15 ns worse than the flow's final
# report on the routed top (run top_signoff_1). Part of that was sign-off's
# capacitance scaling, which the final report now applies too, but the
# repair at global routing still works on estimates and keeps the margin.
export SETUP_SLACK_MARGIN  = 0.35
export HOLD_SLACK_MARGIN   = 0.15

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_DIR)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_grt.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT =
# Two rounds after detailed routing left one scan net over the Metal2 ratio
# (run top_route_10), and each round costs only a minute here
export MAX_REPAIR_ANTENNAS_ITER_DRT = 4

# ============================================================================
# ECO
# ============================================================================

# Repair on the routed database (eco.tcl), on the final report's extraction
# with the capacitance scaled per corner as sign-off reads it. Before that
# scaling, sign-off read paths 0.4 ns worse than the ECO saw and the ECO
# carried 0.5 ns of setup margin (run top_eco_3). The margin below keeps the
# same target on the scaled extraction. Flat timing with fill under the
# kit's Liberty read hold 0.066 ns worse than sign-off of this level on an
# input port path (col_data[178], run top_mends_2), where an ECO margin of
# 0.1 ns had left -0.010 ns, so the hold margin covers that difference.
export ECO_SETUP_MARGIN = 0.35
export ECO_HOLD_MARGIN  = 0.17
export ECO_SLEW_MARGIN  = 35
export ECO_CLOCK_REACH  = 400

# SRAM inputs (Liberty limit 0.595 ns) are checked on the scaled extraction
# after the ECO (eco_slew.tcl). The bar keeps 11 % of the limit for the
# reroute that follows.
export ECO_SRAM_SLEW = 0.53

# Register clock pins on the same extraction at the slow corner. The flow's
# slow corner read 0.233 ns without the scaling where sign-off read 209.9 ps
# at the typical corner (make signoff at deeb34d), so 0.16 ns keeps the
# 150 ps bar at typical with room to spare.
export ECO_CLOCK_SLEW = 0.16
