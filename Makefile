# ============================================================================
# Makefile : flow targets of jijiga-bfn
# ============================================================================

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: help
help:
	@echo "partition bfn_pfb: synth-pfb floorplan-pfb place-pfb cts-pfb"
	@echo "                   grt-pfb route-pfb final-pfb views-pfb"
	@echo "                   timing-pfb check-floorplan-pfb check-placed-pfb"
	@echo "                   early-pfb clean-pfb clean-route-pfb"
	@echo "top bfn_top:       synth-top floorplan-top place-top cts-top grt-top"
	@echo "                   route-top final-top eco-top views-top timing-top early-top"
	@echo "                   clock-slew-top"
	@echo "patched sources:   eco-src unmended-src"
	@echo "fill levels:       build-pfb-fill (spares-pfb-fill repair-pfb-fill decaps-pfb-fill metal-pfb-fill"
	@echo "                   final-pfb-fill feol-pfb-fill views-pfb-fill), build-top-fill (straps-top-fill"
	@echo "                   spares-top-fill repair-top-fill decaps-top-fill metal-top-fill final-top-fill"
	@echo "                   feol-top-fill views-top-fill clock-slew-top-fill)"
	@echo "own checks:        four-state column-path flat-timing fill-timing density-top scan-sim netlist-sim"
	@echo "                   em-pfb em-top tm2-top channels-top antenna-top antenna-pfb"
	@echo "                   grid-report sram-faults clock-arrival view-arcs"
	@echo "                   taps-sim crossing-sim crossing-sim-unmended"
	@echo "whole design:      signoff (every level to GDS, sign-off, own checks), handoff"
	@echo "own checks and hand-off take TOP_LEVEL=$(TOP_LEVEL)"
	@echo "CI:                ci"
	@echo "threads:           NUM_CORES=$(NUM_CORES)"

# ============================================================================
# Partition bfn_pfb
# ============================================================================

PFB_CONFIG  = $(CURDIR)/flow/pfb/config.mk
PFB_WORK    = $(CURDIR)/build/pfb
PFB_VARIANT = base
PFB_RESULTS = $(PFB_WORK)/results/ihp-sg13g2/bfn_pfb/$(PFB_VARIANT)
PFB_FLOW    = $(ORFS) DESIGN_CONFIG=$(PFB_CONFIG) WORK_HOME=$(PFB_WORK) \
              FLOW_VARIANT=$(PFB_VARIANT)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth-pfb floorplan-pfb place-pfb cts-pfb
synth-pfb:
	$(PFB_FLOW) synth

floorplan-pfb:
	$(PFB_FLOW) floorplan

place-pfb:
	$(PFB_FLOW) place

cts-pfb:
	$(PFB_FLOW) cts

# A hook script is no make prerequisite, so a changed hook needs the stage
# and those after it cleaned.
.PHONY: clean-floorplan-pfb clean-place-pfb clean-pfb
clean-floorplan-pfb:
	$(PFB_FLOW) clean_floorplan clean_place clean_cts

clean-place-pfb:
	$(PFB_FLOW) clean_place clean_cts

clean-pfb:
	$(PFB_FLOW) clean_all

clean-route-pfb:
	$(PFB_FLOW) clean_route clean_finish

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

# These steps take the saved database of the stage before as it is, so an
# edit of the RTL or the SDC does not start the flow over from synthesis.
# Global routing is judged before the detailed route is started.
.PHONY: grt-pfb route-pfb final-pfb
grt-pfb:
	$(PFB_FLOW) do-grt

$(PFB_RESULTS)/5_1_grt.odb: $(PFB_RESULTS)/4_cts.odb
	$(PFB_FLOW) do-grt

route-pfb: $(PFB_RESULTS)/5_1_grt.odb
	$(PFB_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-pfb:
	$(PFB_FLOW) do-finish do-gds

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# Each Liberty view is written in a session with its corner alone. The views
# come from 6_final when it is newer than the clock tree database, else from
# the clock tree database.
PFB_VIEW_DIR    = $(PFB_WORK)/views
PFB_VIEW_SOURCE ?= $(shell test $(PFB_RESULTS)/6_final.odb -nt $(PFB_RESULTS)/4_cts.odb \
                     && echo 6_final || echo 4_cts)
PFB_VIEW_RUN    = PFB_VIEW_SOURCE=$(PFB_VIEW_SOURCE) PFB_VIEW_DIR=$(PFB_VIEW_DIR) \
                  $(PFB_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/pfb/views.tcl

.PHONY: views-pfb
views-pfb:
	rm -f $(PFB_VIEW_DIR)/READY $(PFB_VIEW_DIR)/bfn_pfb.gds
	PFB_VIEW_LEF=1 $(PFB_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(PFB_VIEW_RUN) CORNERS=typ  RUN_LOG_NAME_STEM=views_typ
	$(PFB_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	if [ $(PFB_VIEW_SOURCE) = 6_final ]; then cp $(PFB_RESULTS)/6_final.gds $(PFB_VIEW_DIR)/bfn_pfb.gds; fi
	python3 flow/pfb/check_views.py --rtl rtl/pfb/bfn_pfb.v \
	  --odb $(PFB_RESULTS)/$(PFB_VIEW_SOURCE).odb --views $(PFB_VIEW_DIR)
	echo "$$(date -u '+%Y-%m-%d %H:%M UTC') bfn_pfb views from $(PFB_VIEW_SOURCE)" > $(PFB_VIEW_DIR)/READY

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

PFB_STAGE ?= 3_place

.PHONY: timing-pfb check-floorplan-pfb check-placed-pfb early-pfb
timing-pfb:
	PFB_STAGE=$(PFB_STAGE) $(PFB_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/pfb/report_timing.tcl \
	  RUN_LOG_NAME_STEM=$(PFB_STAGE)_timing

check-floorplan-pfb:
	FLOORPLAN_ODB=$(PFB_RESULTS)/3_place.odb FLOORPLAN_CONFIG=flow/pfb/config.mk \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Constraints, macros and supplies of the placed design. PFB_CHECK_STAGE
# names another saved stage.
PFB_CHECK_STAGE ?= 3_place

check-placed-pfb:
	CHECK_STAGE=$(PFB_CHECK_STAGE) $(PFB_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl \
	  RUN_LOG_NAME_STEM=$(PFB_CHECK_STAGE)_check_placed

early-pfb:
	signoff run signoff/bfn_pfb.toml --early $(PFB_RESULTS)/3_place.odb

# --- top flow ---
# ============================================================================
# Top bfn_top
# ============================================================================

TOP_CONFIG  = $(CURDIR)/flow/top/config.mk
TOP_WORK    = $(CURDIR)/build/top
TOP_VARIANT = base
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/bfn_top/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/bfn_top/$(TOP_VARIANT)
PFB_VIEWS  ?= $(CURDIR)/build/pfb/views
TOP_FLOW    = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
              FLOW_VARIANT=$(TOP_VARIANT) PFB_VIEWS=$(PFB_VIEWS) VERILOG_FILES="$(ECO_VERILOG)" \
              SDC_FILE=$(CURDIR)/$(ECO_SDC)

.PHONY: synth-top floorplan-top place-top clean-floorplan-top clean-top
synth-top: eco-src
	$(TOP_FLOW) synth

floorplan-top:
	$(TOP_FLOW) floorplan

place-top:
	$(TOP_FLOW) place

cts-top:
	$(TOP_FLOW) cts

# As in the partition, routing and finishing take the saved database of the
# stage before as it is.
.PHONY: cts-top grt-top route-top final-top
grt-top:
	$(TOP_FLOW) do-grt

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) do-grt

route-top: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-top:
	$(TOP_FLOW) do-finish do-gds

# Hand-off Liberty of the top, one corner a session (with several loaded,
# the fast view gets the slow corner's delays), the abstract, a pin access
# run on the abstract in a scratch design, and the check of all four
.PHONY: views-top
views-top:
	rm -f $(TOP_RESULTS)/bfn_top.lef $(TOP_RESULTS)/bfn_top_*.lib
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl CORNERS=typ  RUN_LOG_NAME_STEM=views_typ
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/abstract.tcl RUN_LOG_NAME_STEM=abstract
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/pin_access.tcl RUN_LOG_NAME_STEM=pin_access
	python3 flow/top/check_views.py --rtl $(ECO_SRC)/rtl/top/bfn_top.v \
	  --odb $(TOP_RESULTS)/6_final.odb --views $(TOP_RESULTS)

# Worst register clock pin slew after the tree and after routing, one corner
# a session, into $(TOP_REPORTS)/clock_slew.txt
.PHONY: clock-slew-top
clock-slew-top:
	rm -f $(TOP_REPORTS)/clock_slew.txt
	for stage in 4_cts 6_final; do \
	  for corner in slow typ fast; do \
	    BFN_STAGE=$$stage CLOCK_SLEW_BAR=0.150 $(TOP_FLOW) run CORNERS=$$corner \
	      RUN_SCRIPT=$(CURDIR)/flow/top/report_clock_slew.tcl \
	      RUN_LOG_NAME_STEM=$${stage}_clock_slew_$$corner > /dev/null || exit 1; \
	    grep -h 'worst' $(TOP_WORK)/logs/ihp-sg13g2/bfn_top/$(TOP_VARIANT)/$${stage}_clock_slew_$$corner.log \
	      >> $(TOP_REPORTS)/clock_slew.txt || exit 1; \
	  done; \
	done
	cat $(TOP_REPORTS)/clock_slew.txt

# Timing repair on the routed top, then its report and GDS again
.PHONY: eco-top
eco-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_FLOW) do-6_report
	for round in 1 2 3; do \
	  rm -f $(TOP_RESULTS)/eco_slew.txt; \
	  $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_slew.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_slew_$$round || exit 1; \
	  grep -q '^clean' $(TOP_RESULTS)/eco_slew.txt && break; \
	  $(TOP_FLOW) do-6_report || exit 1; \
	done
	$(TOP_FLOW) do-gds

# ============================================================================
# Patched sources: TDO pad enable and the top's mends
# ============================================================================

# rtl/, tb/ and tests/ stay as frozen for 1.0.1. The patches in eco/ apply
# to copies in this order: the TDO pad enable of release 1.1, the mends of
# the top's RTL, then the benches' new tests. The flow takes one
# SDC file and copies it into its results, so the patched top's is the two
# files joined.
ECO_MENDS   = eco/taps_rtl.patch eco/pending_rtl.patch eco/crossing_rtl.patch eco/handshake_rtl.patch
ECO_TESTS   = $(wildcard eco/pending_tb.patch eco/taps_tb.patch eco/crossing_tb.patch)
ECO_PATCHES = eco/tdo_en_rtl.patch eco/tdo_en_tb.patch $(ECO_MENDS) $(ECO_TESTS)
ECO_SRC     = build/eco/src
ECO_APPLIED = $(ECO_SRC)/applied
ECO_SDC     = $(ECO_SRC)/bfn_top_eco.sdc

# The bench's case files are generated again in each copy, whose generator
# the test patches extend. The same copy without the mends is the one on
# which each new test must fail.
UNMENDED_SRC     = build/eco/unmended
UNMENDED_APPLIED = $(UNMENDED_SRC)/applied

.PHONY: eco-src unmended-src
eco-src: $(ECO_APPLIED)
unmended-src: $(UNMENDED_APPLIED)

# The copy is made aside and synced by content, so a file whose content
# stays keeps its date and the top's synthesis does not run again.
$(ECO_APPLIED): Makefile $(ECO_PATCHES) $(shell find rtl tb tests -type f) model/bfn_model.py flow/top/bfn_top.sdc \
                eco/tdo_en.sdc
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	PYTHONPATH=$(CURDIR)/model python3 $(ECO_SRC).new/tests/gen_cases.py --out $(ECO_SRC).new/tests/cases
	cat flow/top/bfn_top.sdc eco/tdo_en.sdc > $(ECO_SRC).new/$(notdir $(ECO_SDC))
	rsync -rc --delete --exclude applied $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new
	touch $@

$(UNMENDED_APPLIED): Makefile $(ECO_PATCHES) $(shell find rtl tb tests -type f) model/bfn_model.py
	rm -rf $(UNMENDED_SRC)
	mkdir -p $(UNMENDED_SRC)
	cp -r rtl tb tests $(UNMENDED_SRC)/
	for patch in $(filter-out $(ECO_MENDS),$(ECO_PATCHES)); do patch -s -p1 -d $(UNMENDED_SRC) < $$patch || exit 1; done
	PYTHONPATH=$(CURDIR)/model python3 $(UNMENDED_SRC)/tests/gen_cases.py --out $(UNMENDED_SRC)/tests/cases
	touch $@

# The top is synthesized from the patched copy
ECO_VERILOG = $(addprefix $(CURDIR)/$(ECO_SRC)/,$(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/lib/*.v)))

# A hook script is no make prerequisite, so a changed hook needs the stage
# and those after it cleaned.
clean-floorplan-top:
	$(TOP_FLOW) clean_floorplan clean_place clean_cts

clean-top:
	$(TOP_FLOW) clean_all

.PHONY: timing-top ir-top check-em-top check-tm2-top early-top
TOP_STAGE ?= 3_place

timing-top:
	BFN_STAGE=$(TOP_STAGE) $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/report_timing.tcl \
	  RUN_LOG_NAME_STEM=$(TOP_STAGE)_timing

ir-top:
	BFN_STAGE=3_place $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/grid_ir.tcl \
	  RUN_LOG_NAME_STEM=3_place_grid_ir

check-em-top:
	python3 scripts/check_grid_em.py --odb $(TOP_RESULTS)/3_place.odb \
	  --taps $(TOP_RESULTS)/supply_taps.txt \
	  $(TOP_REPORTS)/grid_em_VDD.rpt $(TOP_REPORTS)/grid_em_VSS.rpt

check-tm2-top:
	python3 scripts/check_tm2_spacing.py $(TOP_RESULTS)/3_place.odb

early-top:
	signoff run signoff/bfn_top.toml --early $(TOP_RESULTS)/3_place.odb \
	  -D pfb_views=$(PFB_VIEWS)

# ============================================================================
# Fill level of the partition, release 1.2
# ============================================================================

# Each stage reads the database that the stage before saved in the variant
# fill, starting from the 1.0.1 partition's final database, which stays as
# it is. Python stages run in openroad -python.
PFB_FILL_VARIANT = fill
PFB_FILL_RESULTS = $(PFB_WORK)/results/ihp-sg13g2/bfn_pfb/$(PFB_FILL_VARIANT)
PFB_FILL_VIEWS   = $(CURDIR)/build/pfb/views_fill
PFB_FILL_FLOW    = $(ORFS) DESIGN_CONFIG=$(PFB_CONFIG) WORK_HOME=$(PFB_WORK) \
                   FLOW_VARIANT=$(PFB_FILL_VARIANT) FILL_START_SDC=../$(PFB_VARIANT)/6_final.sdc
ODB_PYTHON       = openroad -python -no_init -exit

# The fill generator reads a stream of the database with the decaps, made
# as do-gds makes 6_final.gds. The flow's klayout.lyt finds its LEFs from
# the DEF's folder, so the DEF is written beside 6_final's. The variant's
# klayout.lyt is made first, since a clean build has none yet.
define stream_decaps
	FILL_IN_ODB=$(1)/6_0_decaps.odb FILL_OUT_DEF=$(1)/6_0_decaps.def \
	  openroad -no_init -exit flow/fill/write_def.tcl
	$(2) "$$($(2) print-OBJECTS_DIR | sed -n 's/^OBJECTS_DIR: //p')/klayout.lyt"
	cd $(1) && GDS_ALLOW_EMPTY="$$($(2) print-GDS_ALLOW_EMPTY | sed -n 's/^GDS_ALLOW_EMPTY: //p')" \
	  klayout -zz -rd design_name=$(3) -rd in_def=6_0_decaps.def \
	  -rd in_files="$$($(2) print-GDSOAS_FILES | sed -n 's/^GDSOAS_FILES: //p')" \
	  -rd seal_file="" -rd out_file=6_0_decaps.gds -rd layer_map="" \
	  -rd tech_file=$$($(2) print-OBJECTS_DIR | sed -n 's/^OBJECTS_DIR: //p')/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py
endef

# Timing repair ahead of the fill (flow/fill/repair_fill.tcl): setup at the
# slow corner with the start's extraction times FILL_REPAIR_CAP for the
# fill, hold at the fast corner without fill, both under the kit's Liberty
FILL_REPAIR_CAP          = 1.15
FILL_REPAIR_SETUP_MARGIN = 0.05
FILL_REPAIR_HOLD_MARGIN  = 0.02
FILL_REPAIR_SLEW         = 0.5
FILL_REPAIR_VARS         = FILL_REPAIR_CAP=$(FILL_REPAIR_CAP) FILL_REPAIR_SETUP_MARGIN=$(FILL_REPAIR_SETUP_MARGIN) \
                           FILL_REPAIR_HOLD_MARGIN=$(FILL_REPAIR_HOLD_MARGIN) FILL_REPAIR_SLEW=$(FILL_REPAIR_SLEW)

# Fill clearance and quiet nets (integration notes, section 8)
FILL_CLEARANCE       = 0.42
FILL_TARGETS         = --target Metal2=0.6 --target Metal3=0.6
FILL_QUIET_SLACK     = 0.3
FILL_QUIET_RULES     = clock 1.0 0.5; data 2.0 0.5

.PHONY: spares-pfb-fill repair-pfb-fill decaps-pfb-fill metal-pfb-fill final-pfb-fill feol-pfb-fill build-pfb-fill
spares-pfb-fill:
	mkdir -p $(PFB_FILL_RESULTS)
	FILL_IN_ODB=$(PFB_RESULTS)/6_final.odb FILL_OUT_ODB=$(PFB_FILL_RESULTS)/6_0_spares.odb \
	  $(ODB_PYTHON) flow/fill/spares.py
	$(PFB_FILL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/fill/route_spares.tcl RUN_LOG_NAME_STEM=6_0_route_spares

repair-pfb-fill:
	$(PFB_FILL_FLOW) FILL_REPAIR_SPEF=$(PFB_RESULTS)/6_final.spef $(FILL_REPAIR_VARS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/fill/repair_fill.tcl RUN_LOG_NAME_STEM=6_0_repair

decaps-pfb-fill:
	FILL_IN_ODB=$(PFB_FILL_RESULTS)/6_0_repaired.odb FILL_OUT_ODB=$(PFB_FILL_RESULTS)/6_0_decaps.odb \
	  $(ODB_PYTHON) flow/fill/decaps.py

metal-pfb-fill:
	$(PFB_FILL_FLOW) FILL_QUIET_SLACK=$(FILL_QUIET_SLACK) \
	  run RUN_SCRIPT=$(CURDIR)/flow/fill/quiet_nets.tcl RUN_LOG_NAME_STEM=6_0_quiet_nets
	FILL_IN_ODB=$(PFB_FILL_RESULTS)/6_0_decaps.odb FILL_QUIET_NETS=$(PFB_FILL_RESULTS)/6_0_quiet_nets.txt \
	  FILL_QUIET_RULES="$(FILL_QUIET_RULES)" FILL_OUT_ZONES=$(PFB_FILL_RESULTS)/6_0_quiet_zones.txt \
	  $(ODB_PYTHON) flow/fill/fill_select.py
	$(call stream_decaps,$(PFB_FILL_RESULTS),$(PFB_FILL_FLOW),bfn_pfb)
	FILL_IN_ODB=$(PFB_FILL_RESULTS)/6_0_decaps.odb FILL_OUT_EXCLUDE=$(PFB_FILL_RESULTS)/6_0_exclude.txt \
	  $(ODB_PYTHON) flow/fill/keepout.py
	$(PYTHON_EXE) flow/fill/metal_fill_gds.py --gds $(PFB_FILL_RESULTS)/6_0_decaps.gds --top bfn_pfb \
	  --clearance $(FILL_CLEARANCE) $(FILL_TARGETS) --exclude-file $(PFB_FILL_RESULTS)/6_0_exclude.txt \
	  --exclude-file $(PFB_FILL_RESULTS)/6_0_quiet_zones.txt --out $(PFB_FILL_RESULTS)/6_0_fill_boxes.txt
	FILL_IN_ODB=$(PFB_FILL_RESULTS)/6_0_decaps.odb FILL_BOXES=$(PFB_FILL_RESULTS)/6_0_fill_boxes.txt \
	  FILL_OUT_ODB=$(PFB_FILL_RESULTS)/6_0_metal.odb $(ODB_PYTHON) flow/fill/fill_import.py
	FILL_IN_ODB=$(PFB_FILL_RESULTS)/6_0_metal.odb FILL_OUT_ODB=$(PFB_FILL_RESULTS)/6_1_fill.odb \
	  FILL_QUIET_NETS=$(PFB_FILL_RESULTS)/6_0_quiet_nets.txt FILL_QUIET_RULES="$(FILL_QUIET_RULES)" \
	  FILL_EXCLUDE_BLOCKS=1 $(ODB_PYTHON) flow/fill/fill_select.py
	cp $(PFB_RESULTS)/6_final.sdc $(PFB_FILL_RESULTS)/6_1_fill.sdc

final-pfb-fill:
	cp $(PFB_FILL_RESULTS)/6_1_fill.sdc $(PFB_FILL_RESULTS)/6_final.sdc
	$(PFB_FILL_FLOW) do-6_report do-gds

feol-pfb-fill:
	$(PYTHON_EXE) scripts/feol_fill.py --gds $(PFB_FILL_RESULTS)/6_final.gds --top bfn_pfb \
	  --out $(PFB_FILL_RESULTS)/6_final_feol.gds

# Views for the top: setup corners from the extraction with the fill tied to
# VSS, the fast corner from the one without fill, which is the worse case
# for hold. The LEF and its pins are those of the 1.0.1 partition.
.PHONY: views-pfb-fill views-pfb-fill-corners
views-pfb-fill:
	$(PFB_FILL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/fill/extract_fill.tcl RUN_LOG_NAME_STEM=6_final_extract_fill
	$(MAKE) --no-print-directory PFB_VARIANT=$(PFB_FILL_VARIANT) PFB_VIEW_DIR=$(PFB_FILL_VIEWS) \
	  PFB_VIEW_SOURCE=6_final views-pfb-fill-corners
	cp $(PFB_FILL_RESULTS)/6_final_feol.gds $(PFB_FILL_VIEWS)/bfn_pfb.gds

views-pfb-fill-corners:
	rm -f $(PFB_VIEW_DIR)/READY $(PFB_VIEW_DIR)/bfn_pfb.gds
	PFB_VIEW_LEF=1 VIEW_SPEF=$(PFB_RESULTS)/6_final_fill.spef $(PFB_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	VIEW_SPEF=$(PFB_RESULTS)/6_final_fill.spef $(PFB_VIEW_RUN) CORNERS=typ RUN_LOG_NAME_STEM=views_typ
	$(PFB_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	python3 flow/pfb/check_views.py --rtl rtl/pfb/bfn_pfb.v \
	  --odb $(PFB_RESULTS)/6_final.odb --views $(PFB_VIEW_DIR)
	echo "$$(date -u '+%Y-%m-%d %H:%M UTC') bfn_pfb_fill views from 6_final" > $(PFB_VIEW_DIR)/READY

build-pfb-fill:
	$(MAKE) NUM_CORES=$(SIGNOFF_CORES) spares-pfb-fill repair-pfb-fill decaps-pfb-fill metal-pfb-fill final-pfb-fill feol-pfb-fill \
	  views-pfb-fill

# ============================================================================
# Fill level of the top, release 1.2
# ============================================================================

# Starts from the top's final database and takes the filled partition's
# views. The keep-out of the process monitor and the partitions
# get no fill from the top.
TOP_FILL_VARIANT = fill
TOP_FILL_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/bfn_top/$(TOP_FILL_VARIANT)
TOP_FILL_FLOW    = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
                   FLOW_VARIANT=$(TOP_FILL_VARIANT) PFB_VIEWS=$(PFB_FILL_VIEWS) \
                   VERILOG_FILES="$(ECO_VERILOG)" SDC_FILE=$(CURDIR)/$(ECO_SDC) \
                   FILL_START_SDC=../$(TOP_VARIANT)/6_final.sdc
TOP_STRAP_WIDTH  = 16.0

.PHONY: straps-top-fill spares-top-fill repair-top-fill decaps-top-fill metal-top-fill final-top-fill feol-top-fill build-top-fill
straps-top-fill:
	mkdir -p $(TOP_FILL_RESULTS)
	FILL_IN_ODB=$(TOP_RESULTS)/6_final.odb FILL_OUT_ODB=$(TOP_FILL_RESULTS)/6_0_straps.odb \
	  STRAP_WIDTH=$(TOP_STRAP_WIDTH) $(ODB_PYTHON) flow/fill/narrow_straps.py

spares-top-fill:
	FILL_IN_ODB=$(TOP_FILL_RESULTS)/6_0_straps.odb FILL_OUT_ODB=$(TOP_FILL_RESULTS)/6_0_spares.odb \
	  $(ODB_PYTHON) flow/fill/spares.py
	$(TOP_FILL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/fill/route_spares.tcl RUN_LOG_NAME_STEM=6_0_route_spares

repair-top-fill:
	$(TOP_FILL_FLOW) FILL_REPAIR_SPEF=$(TOP_RESULTS)/6_final.spef $(FILL_REPAIR_VARS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/fill/repair_fill.tcl RUN_LOG_NAME_STEM=6_0_repair

decaps-top-fill:
	FILL_IN_ODB=$(TOP_FILL_RESULTS)/6_0_repaired.odb FILL_OUT_ODB=$(TOP_FILL_RESULTS)/6_0_decaps.odb \
	  $(ODB_PYTHON) flow/fill/decaps.py

metal-top-fill:
	$(TOP_FILL_FLOW) FILL_QUIET_SLACK=$(FILL_QUIET_SLACK) \
	  run RUN_SCRIPT=$(CURDIR)/flow/fill/quiet_nets.tcl RUN_LOG_NAME_STEM=6_0_quiet_nets
	FILL_IN_ODB=$(TOP_FILL_RESULTS)/6_0_decaps.odb FILL_QUIET_NETS=$(TOP_FILL_RESULTS)/6_0_quiet_nets.txt \
	  FILL_QUIET_RULES="$(FILL_QUIET_RULES)" FILL_OUT_ZONES=$(TOP_FILL_RESULTS)/6_0_quiet_zones.txt \
	  $(ODB_PYTHON) flow/fill/fill_select.py
	$(call stream_decaps,$(TOP_FILL_RESULTS),$(TOP_FILL_FLOW),bfn_top)
	FILL_IN_ODB=$(TOP_FILL_RESULTS)/6_0_decaps.odb FILL_OUT_EXCLUDE=$(TOP_FILL_RESULTS)/6_0_exclude.txt \
	  $(ODB_PYTHON) flow/fill/keepout.py
	$(PYTHON_EXE) flow/fill/metal_fill_gds.py --gds $(TOP_FILL_RESULTS)/6_0_decaps.gds --top bfn_top \
	  --clearance $(FILL_CLEARANCE) $(FILL_TARGETS) --exclude-file $(TOP_FILL_RESULTS)/6_0_exclude.txt \
	  --exclude-file $(TOP_FILL_RESULTS)/6_0_quiet_zones.txt --out $(TOP_FILL_RESULTS)/6_0_fill_boxes.txt
	FILL_IN_ODB=$(TOP_FILL_RESULTS)/6_0_decaps.odb FILL_BOXES=$(TOP_FILL_RESULTS)/6_0_fill_boxes.txt \
	  FILL_OUT_ODB=$(TOP_FILL_RESULTS)/6_0_metal.odb $(ODB_PYTHON) flow/fill/fill_import.py
	FILL_IN_ODB=$(TOP_FILL_RESULTS)/6_0_metal.odb FILL_OUT_ODB=$(TOP_FILL_RESULTS)/6_1_fill.odb \
	  FILL_QUIET_NETS=$(TOP_FILL_RESULTS)/6_0_quiet_nets.txt FILL_QUIET_RULES="$(FILL_QUIET_RULES)" \
	  FILL_EXCLUDE_BLOCKS=1 $(ODB_PYTHON) flow/fill/fill_select.py
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FILL_RESULTS)/6_1_fill.sdc

final-top-fill:
	cp $(TOP_FILL_RESULTS)/6_1_fill.sdc $(TOP_FILL_RESULTS)/6_final.sdc
	$(TOP_FILL_FLOW) do-6_report do-gds

feol-top-fill:
	keepout=$$(FILL_IN_ODB=$(TOP_FILL_RESULTS)/6_final.odb $(ODB_PYTHON) flow/fill/keepout.py | sed -n 's/^keepout //p'); \
	test -n "$$keepout" && \
	$(PYTHON_EXE) scripts/feol_fill.py --gds $(TOP_FILL_RESULTS)/6_final.gds --top bfn_top \
	  --keepout $$keepout --out $(TOP_FILL_RESULTS)/6_final_feol.gds

# Views and clock slew as for the top, with the setup corners and the slew
# from the extraction with the fill tied to VSS
TOP_FILL_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/bfn_top/$(TOP_FILL_VARIANT)
TOP_FILL_LOGS    = $(TOP_WORK)/logs/ihp-sg13g2/bfn_top/$(TOP_FILL_VARIANT)
TOP_FILL_SPEF    = $(TOP_FILL_RESULTS)/6_final_fill.spef

.PHONY: views-top-fill clock-slew-top-fill
views-top-fill:
	$(TOP_FILL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/fill/extract_fill.tcl RUN_LOG_NAME_STEM=6_final_extract_fill
	rm -f $(TOP_FILL_RESULTS)/bfn_top.lef $(TOP_FILL_RESULTS)/bfn_top_*.lib
	VIEW_SPEF=$(TOP_FILL_SPEF) $(TOP_FILL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl CORNERS=slow \
	  RUN_LOG_NAME_STEM=views_slow
	VIEW_SPEF=$(TOP_FILL_SPEF) $(TOP_FILL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl CORNERS=typ \
	  RUN_LOG_NAME_STEM=views_typ
	$(TOP_FILL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(TOP_FILL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/abstract.tcl RUN_LOG_NAME_STEM=abstract
	$(TOP_FILL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/pin_access.tcl RUN_LOG_NAME_STEM=pin_access
	python3 flow/top/check_views.py --rtl $(ECO_SRC)/rtl/top/bfn_top.v \
	  --odb $(TOP_FILL_RESULTS)/6_final.odb --views $(TOP_FILL_RESULTS)

clock-slew-top-fill:
	rm -f $(TOP_FILL_REPORTS)/clock_slew.txt
	mkdir -p $(TOP_FILL_REPORTS)
	for corner in slow typ fast; do \
	  BFN_STAGE=6_final CLOCK_SLEW_BAR=0.150 VIEW_SPEF=$(TOP_FILL_SPEF) $(TOP_FILL_FLOW) run CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/top/report_clock_slew.tcl \
	    RUN_LOG_NAME_STEM=6_final_clock_slew_$$corner > /dev/null || exit 1; \
	  grep -h 'worst' $(TOP_FILL_LOGS)/6_final_clock_slew_$$corner.log >> $(TOP_FILL_REPORTS)/clock_slew.txt || exit 1; \
	done
	cat $(TOP_FILL_REPORTS)/clock_slew.txt

# build-top-fill-layout stops at the GDS, which is all that the level's
# sign-off reads, so that make signoff can write the views beside it
.PHONY: build-top-fill-layout
build-top-fill-layout:
	$(MAKE) NUM_CORES=$(SIGNOFF_CORES) straps-top-fill spares-top-fill repair-top-fill decaps-top-fill metal-top-fill \
	  final-top-fill feol-top-fill

build-top-fill: build-top-fill-layout
	$(MAKE) NUM_CORES=$(SIGNOFF_CORES) views-top-fill clock-slew-top-fill

# ============================================================================
# Own checks of the final layouts
# ============================================================================

CHECKS = build/checks

# The own checks and the hand-off take the levels that TOP_LEVEL names:
# bfn_top_fill, the filled top that ships, with the filled partition
# bfn_pfb_fill, or bfn_top, its start, with bfn_pfb. Both tops have the
# patched sources (make eco-src) and SDC.
TOP_LEVEL ?= bfn_top_fill
TOP_CHECK_SRC     = $(ECO_SRC)
TOP_CHECK_SDC     = flow/top/bfn_top.sdc eco/tdo_en.sdc
TOP_TAP_PORTS     = tms tdi tdo tdo_en
ifeq ($(TOP_LEVEL),bfn_top_fill)
TOP_CHECK_RESULTS = $(TOP_FILL_RESULTS)
TOP_CHECK_VARIANT = $(TOP_FILL_VARIANT)
TOP_CHECK_FLOW    = $(TOP_FILL_FLOW)
TOP_CHECK_GDS     = $(TOP_FILL_RESULTS)/6_final_feol.gds
TOP_RELEASE       = 1.2.1
PFB_LEVEL         = bfn_pfb_fill
PFB_CHECK_RESULTS = $(PFB_FILL_RESULTS)
PFB_CHECK_VIEWS   = $(PFB_FILL_VIEWS)
PFB_CHECK_FLOW    = $(PFB_FILL_FLOW)
else
TOP_CHECK_RESULTS = $(TOP_RESULTS)
TOP_CHECK_VARIANT = $(TOP_VARIANT)
TOP_CHECK_FLOW    = $(TOP_FLOW)
TOP_CHECK_GDS     = $(TOP_RESULTS)/6_final.gds
TOP_RELEASE       =
endif
PFB_LEVEL         ?= bfn_pfb
PFB_CHECK_RESULTS ?= $(PFB_RESULTS)
PFB_CHECK_VIEWS   ?= $(PFB_VIEW_DIR)
PFB_CHECK_FLOW    ?= $(PFB_FLOW)

# Sign-off runs of each level, whose IR solutions the current-density
# checks read
TOP_SIGNOFF = build/signoff/$(TOP_LEVEL)
PFB_SIGNOFF = build/signoff/$(PFB_LEVEL)

# RTL and bench files that the patches change
ECO_PATCHED = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES))

.PHONY: sram-faults four-state em-pfb em-top tm2-top channels-top antenna-top antenna-pfb flat-timing fill-timing \
        fill-timing-pfb fill-timing-top \
        density-top clock-arrival view-arcs column-path scan-sim netlist-sim taps-sim crossing-sim crossing-sim-unmended

# Bench's bist and handshake runs on the patched RTL, which the design
# lists, with the SRAM probes bound into the kit models
sram-faults:
	python3 scripts/sram_fault_sim.py --work $(CHECKS)/sram_faults --threads 2 \
	  $(foreach file,$(filter tb/bfn_tb.sv tb/sram_probes.sv,$(sort $(ECO_PATCHED))),--swap $(file)=$(TOP_CHECK_SRC)/$(file))

# Flat timing reads each level's netlist from its sign-off run. At the fill
# levels it takes both extractions of fill-timing, so run that first.
ifeq ($(TOP_LEVEL),bfn_top_fill)
FLAT_SPEFS = FLAT_TOP_SPEF=$(FILL_TIMING)/$(TOP_LEVEL)/extraction/nofill_CORNER.spef \
             FLAT_TOP_SPEF_FILL=$(FILL_TIMING)/$(TOP_LEVEL)/extraction/fill_CORNER.spef \
             FLAT_PFB_SPEF=$(FILL_TIMING)/$(PFB_LEVEL)/extraction/nofill_CORNER.spef \
             FLAT_PFB_SPEF_FILL=$(FILL_TIMING)/$(PFB_LEVEL)/extraction/fill_CORNER.spef
else
FLAT_SPEFS = FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/CORNER.spef \
             FLAT_PFB_SPEF=$(PFB_SIGNOFF)/parasitics/CORNER.spef
endif

flat-timing:
	FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v FLAT_PFB_NETLIST=$(PFB_SIGNOFF)/layout/final.v \
	$(FLAT_SPEFS) FLAT_SDC="$(TOP_CHECK_SDC)" FLAT_OUT=$(CHECKS)/flat_timing scripts/flat_timing.sh

# Clock arrival at the registers of both levels and at the partitions'
# clock pins, one session a level and corner, for chip integration
CLOCK_ARRIVAL = $(CHECKS)/clock_arrival

clock-arrival:
	python3 scripts/clock_arrival.py --top-results $(TOP_CHECK_RESULTS) --pfb-results $(PFB_CHECK_RESULTS) \
	  --pfb-views $(PFB_CHECK_VIEWS) --top-signoff $(TOP_SIGNOFF) --pfb-signoff $(PFB_SIGNOFF) \
	  --out $(CLOCK_ARRIVAL) --jobs 2 --threads 2

# Each level's Liberty views against its own sign-off port slack
VIEW_ARCS = $(CHECKS)/view_arcs

view-arcs:
	status=0; \
	python3 scripts/check_view_arcs.py --run $(PFB_SIGNOFF) --views $(PFB_CHECK_VIEWS) --cell bfn_pfb \
	  --ports 'col_data[0]' 'up_data[0]' --work $(VIEW_ARCS)/bfn_pfb || status=1; \
	python3 scripts/check_view_arcs.py --run $(TOP_SIGNOFF) --views $(TOP_CHECK_RESULTS) --cell bfn_top \
	  --ports 'col_data[0]' 'beam_data[0]' $(TOP_TAP_PORTS) --work $(VIEW_ARCS)/bfn_top || status=1; \
	exit $$status

# Setup and hold with the metal fill tied to VSS on the late side of each
# check and left out on the early side, in every mode at both corners of
# both levels, and the uniform margin left on top of the fill
FILL_TIMING = $(CHECKS)/fill_timing

# fill-timing runs both levels, each also on its own as soon as its sign-off
# run has finished
fill-timing:
	status=0; \
	$(MAKE) --no-print-directory fill-timing-pfb || status=1; \
	$(MAKE) --no-print-directory fill-timing-top || status=1; \
	exit $$status

fill-timing-pfb:
	python3 scripts/fill_timing.py --config signoff/$(PFB_LEVEL).toml --run $(PFB_SIGNOFF) \
	  --database $(PFB_CHECK_RESULTS)/6_final.odb --out $(FILL_TIMING)/$(PFB_LEVEL)

fill-timing-top:
	python3 scripts/fill_timing.py --config signoff/$(TOP_LEVEL).toml --run $(TOP_SIGNOFF) \
	  --database $(TOP_CHECK_RESULTS)/6_final.odb --out $(FILL_TIMING)/$(TOP_LEVEL)

# The kit's density deck on the top's GDS. Windows over the process
# monitor's keep-out are reported and not judged, and the global figures
# leave the keep-out out.
density-top:
	keepout=$$(FILL_IN_ODB=$(TOP_CHECK_RESULTS)/6_final.odb $(ODB_PYTHON) flow/fill/keepout.py | sed -n 's/^keepout //p'); \
	test -n "$$keepout" && \
	$(PYTHON_EXE) scripts/check_density.py --gds $(TOP_CHECK_GDS) --top bfn_top --keepout $$keepout \
	  --out $(CHECKS)/density_top --threads 4 --timeout 10800

column-path:
	python3 scripts/column_path.py --top $(TOP_CHECK_RESULTS)/6_final.v --pfb $(PFB_CHECK_RESULTS)/6_final.v

# Gate-level runs of the full hierarchy: every scan chain, and the bench's
# BIST and TAP runs
scan-sim:
	python3 scripts/scan_shift_sim.py --top $(TOP_CHECK_RESULTS)/6_final.v \
	  --partition $(PFB_CHECK_RESULTS)/6_final.v --work $(CHECKS)/scan_sim

netlist-sim:
	python3 scripts/netlist_sim.py --top $(TOP_CHECK_RESULTS)/6_final.v \
	  --partition $(PFB_CHECK_RESULTS)/6_final.v --work $(CHECKS)/netlist_sim --threads 2 \
	  --bench $(TOP_CHECK_SRC)/tb/bfn_tb.sv --probes $(TOP_CHECK_SRC)/tb/sram_probes.sv

# Beam words of the patched top built at TAPS 6, 7 and 8, against the model
taps-sim: eco-src
	scripts/taps_sim.sh --src $(ECO_SRC) --out $(CHECKS)/taps

# The qualified TAP crossings swept against trst_n and rst_n, on the
# patched copy and on the copy without the mends, where it must fail
crossing-sim: eco-src
	scripts/crossing_sim.sh --src $(ECO_SRC) --out $(CHECKS)/crossing

crossing-sim-unmended: unmended-src
	scripts/crossing_sim.sh --src $(UNMENDED_SRC) --out $(CHECKS)/crossing_unmended

four-state:
	scripts/four_state_sim.sh --out $(CHECKS)/four_state --src $(TOP_CHECK_SRC)

em-pfb:
	python3 scripts/check_grid_em_signoff.py --config signoff/$(PFB_LEVEL).toml \
	  --run $(PFB_SIGNOFF) --odb $(PFB_CHECK_RESULTS)/6_final.odb

em-top:
	python3 scripts/check_grid_em_signoff.py --config signoff/$(TOP_LEVEL).toml \
	  --run $(TOP_SIGNOFF) --odb $(TOP_CHECK_RESULTS)/6_final.odb

tm2-top:
	python3 scripts/check_tm2_spacing.py $(TOP_CHECK_RESULTS)/6_final.odb

channels-top:
	CHANNELS_ODB=$(TOP_CHECK_RESULTS)/6_final.odb openroad -no_init -exit scripts/check_channels.tcl

# Antenna ratios with no credit for a driver that only a higher metal
# joins. The top's GDS holds the partitions, so antenna-top covers both
# levels. Each run takes about 35 minutes.
antenna-top:
	python3 scripts/check_antenna_strict.py --gds $(TOP_CHECK_GDS) --top bfn_top \
	  --out $(CHECKS)/antenna_top

antenna-pfb:
	python3 scripts/check_antenna_strict.py --gds $(PFB_CHECK_VIEWS)/bfn_pfb.gds --top bfn_pfb \
	  --out $(CHECKS)/antenna_pfb

# ============================================================================
# Sign-off of every level
# ============================================================================

# Both levels from their RTL to GDS, their fill levels, the views, the
# sign-off command on each of the four levels and the own checks
# (scripts/make_signoff.sh). Every step runs, and the target fails at the
# end if one failed. The steps' exit status is kept in
# $(CHECKS)/signoff.status. SIGNOFF_RECORD names the levels whose sign-off
# writes runs/signoff.csv (bfn_pfb, bfn_top, bfn_pfb_fill, bfn_top_fill, or
# 1 for all); the others are checked against it.
SIGNOFF_CORES ?= 8

.PHONY: signoff build-pfb build-top
build-pfb:
	$(MAKE) NUM_CORES=$(SIGNOFF_CORES) synth-pfb floorplan-pfb place-pfb cts-pfb
	$(MAKE) NUM_CORES=$(SIGNOFF_CORES) route-pfb final-pfb views-pfb

build-top:
	$(MAKE) NUM_CORES=$(SIGNOFF_CORES) synth-top floorplan-top place-top cts-top
	$(MAKE) NUM_CORES=$(SIGNOFF_CORES) route-top final-top eco-top views-top clock-slew-top

signoff:
	scripts/make_signoff.sh

# ============================================================================
# Hand-off views
# ============================================================================

# Drop and grid current of both levels at 1.25 times peak, from the
# sign-off runs' IR solutions
GRID_REPORT = $(CHECKS)/grid_report

.PHONY: grid-report
grid-report:
	python3 scripts/grid_report.py --top-run $(TOP_SIGNOFF) --pfb-run $(PFB_SIGNOFF) \
	  --top-odb $(TOP_CHECK_RESULTS)/6_final.odb --pfb-odb $(PFB_CHECK_RESULTS)/6_final.odb \
	  --top-config signoff/$(TOP_LEVEL).toml --out $(GRID_REPORT)

# Views of both levels from the databases that make signoff built, with a
# manifest. At the fill levels the SPEF files are fill-timing's extraction
# with the fill tied to VSS. Nothing here is committed.
HANDOFF = build/handoff

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	python3 scripts/handoff.py --pfb-results $(PFB_CHECK_RESULTS) --top-results $(TOP_CHECK_RESULTS) \
	  --pfb-views $(PFB_CHECK_VIEWS) --pfb-signoff $(PFB_SIGNOFF) --top-signoff $(TOP_SIGNOFF) \
	  --top-level $(TOP_LEVEL) --pfb-level $(PFB_LEVEL) --gds-name $(notdir $(TOP_CHECK_GDS)) \
	  $(if $(filter bfn_top_fill,$(TOP_LEVEL)),--pfb-spef $(FILL_TIMING)/$(PFB_LEVEL)/extraction/fill_CORNER.spef \
	  --top-spef $(FILL_TIMING)/$(TOP_LEVEL)/extraction/fill_CORNER.spef) \
	  $(if $(TOP_RELEASE),--release $(TOP_RELEASE)) --top-sdc $(TOP_CHECK_SDC) \
	  --commit-file $(CHECKS)/signoff.commit \
	  --netlist-sim $(CHECKS)/netlist_sim --grid-report $(GRID_REPORT) --out $(HANDOFF) --threads 2

# ============================================================================
# Continuous integration
# ============================================================================

CI_CORES ?= 8
CI_DIR    = build/ci

.PHONY: ci ci-model ci-cases ci-function ci-function-top ci-function-pfb ci-flow cases
ci: ci-model ci-cases eco-src
	mkdir -p $(CI_DIR)
	$(MAKE) ci-function-top > $(CI_DIR)/function_top.log 2>&1 & top=$$!; \
	$(MAKE) ci-function-pfb > $(CI_DIR)/function_pfb.log 2>&1 & pfb=$$!; \
	$(MAKE) ci-flow > $(CI_DIR)/flow.log 2>&1 & flow=$$!; \
	wait $$top; top_status=$$?; wait $$pfb; pfb_status=$$?; wait $$flow; flow_status=$$?; \
	cat $(CI_DIR)/function_top.log $(CI_DIR)/function_pfb.log $(CI_DIR)/flow.log; \
	echo "CI function checks: top exit $$top_status, partition exit $$pfb_status; flow checks: exit $$flow_status"; \
	test $$top_status -eq 0 && test $$pfb_status -eq 0 && test $$flow_status -eq 0

ci-model:
	python3 model/test_model.py

# The committed vectors must be exactly what the generator writes
cases:
	python3 tests/gen_cases.py

ci-cases:
	rm -rf $(CI_DIR)/cases
	python3 tests/gen_cases.py --out $(CI_DIR)/cases
	diff -r -q -x README.rst tests/cases $(CI_DIR)/cases

# Two chains of about equal length, each at 4 threads beside the flow's 8.
# The fill levels list the same design files as bfn_pfb and bfn_top, so
# their bench and mutants are those runs.
ci-function: ci-function-top ci-function-pfb

ci-function-top:
	signoff run signoff/bfn_top.toml --only lock,design,bench,mutants,coverage -j 4 \
	  --out build/signoff/ci_top_function
	$(MAKE) sram-faults CHECKS=$(CI_DIR)

ci-function-pfb:
	signoff run signoff/bfn_pfb.toml --only lock,design,bench,mutants,coverage -j 4 \
	  --out build/signoff/ci_pfb_function
	signoff run signoff/bfn_pfb_fill.toml --only lock,design --out build/signoff/ci_pfb_fill_function
	signoff run signoff/bfn_top_fill.toml --only lock,design --out build/signoff/ci_top_fill_function
	scripts/four_state_sim.sh --out $(CI_DIR)/four_state --src $(ECO_SRC)
	$(MAKE) taps-sim CHECKS=$(CI_DIR)
	$(MAKE) crossing-sim CHECKS=$(CI_DIR)

# Partition through global and detailed placement, its checks, views of the
# placed partition for the top's synthesis, and both levels' early runs
ci-flow:
	$(MAKE) NUM_CORES=$(CI_CORES) synth-pfb floorplan-pfb place-pfb
	$(MAKE) NUM_CORES=$(CI_CORES) check-placed-pfb check-floorplan-pfb
	signoff run signoff/bfn_pfb.toml --early $(PFB_RESULTS)/3_place.odb \
	  --out build/signoff/ci_pfb_early
	signoff run signoff/bfn_pfb_fill.toml --early $(PFB_RESULTS)/3_place.odb \
	  --out build/signoff/ci_pfb_fill_early
	$(MAKE) NUM_CORES=$(CI_CORES) PFB_VIEW_SOURCE=3_place views-pfb
	$(MAKE) NUM_CORES=$(CI_CORES) synth-top
	signoff run signoff/bfn_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  -D pfb_views=$(PFB_VIEWS) --out build/signoff/ci_top_early
	signoff run signoff/bfn_top_fill.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  -D pfb_views=$(PFB_VIEWS) --out build/signoff/ci_top_fill_early
