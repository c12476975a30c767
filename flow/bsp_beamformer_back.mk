BF_TYP_LIBS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib
BF_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
BF_FINAL     := $(BF_DIR)/final

export FAST_LIB_FILES = $(BF_FAST_LIBS)

# clock tree
export CTS_CLUSTER_SIZE   = 8
export CTS_MAX_SKEW       = 0.15
export CTS_DELAY_BUFFER   = sg13g2_buf_2
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN  = 0.1
# The partition keeps over 0.4 ns of setup after the tree under the transition bar, and its area ceiling
# is within 1%, so area goes back on the paths with more than this to spare.
export RECOVER_MARGIN     = 0.25

# timing ECO after routing: repair only below these margins
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN  = 0.03
export ECO_SLEW_MARGIN  = 3

# routing
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export DIODE_CELL            = sg13g2_antennanp
# sign-off counts a memory pin's own metal into the ratio, which the router's check leaves out (58 of a
# ratio of 239 on one address net at 150 MHz), so the repair keeps 40% in hand
export ANTENNA_RATIO_MARGIN  = 40

# finish
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
GDS_LIBS          := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_2P).gds
# the memory's library holds empty cells of its bit kit
GDS_ALLOW_EMPTY   := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
PYTHON_EXE        ?= python3

.PHONY: bf-cts bf-route bf-eco bf-finish bf-views bf-back

bf-back: bf-finish bf-views

bf-cts: $(BF_DIR)/5_cts.odb

$(eval $(call layout_stage,$(BF_DIR)/5_cts.odb,$(BF_DIR)/4_place.odb flow/cts.tcl flow/ties.tcl flow/spares.tcl flow/bsp_beamformer_back.mk $(FLOW_COMMON) $(BF_FAST_LIBS)))
ifeq ($(LAYOUT_BASE),)
$(BF_DIR)/5_cts.odb:
	$(PNR_RUN) -log $(BF_DIR)/logs/5_cts.log flow/cts.tcl > /dev/null
	@grep '^cts: ' $(BF_DIR)/logs/5_cts.log
endif

bf-route: $(BF_DIR)/6_route.odb

$(eval $(call layout_stage,$(BF_DIR)/6_route.odb,$(BF_DIR)/5_cts.odb flow/route.tcl flow/extract.tcl flow/ties.tcl flow/bsp_beamformer_back.mk $(FLOW_COMMON) $(BF_FAST_LIBS)))
ifeq ($(LAYOUT_BASE),)
$(BF_DIR)/6_route.odb:
	$(PNR_RUN) -log $(BF_DIR)/logs/6_route.log flow/route.tcl > /dev/null
	@grep '^\(grt\|grt_repaired\|route\): ' $(BF_DIR)/logs/6_route.log
endif

# timing ECO on the routed database
bf-eco: $(BF_DIR)/6_eco.odb

$(eval $(call layout_stage,$(BF_DIR)/6_eco.odb,$(BF_DIR)/6_route.odb flow/timing_eco.tcl flow/extract.tcl flow/eco.tcl flow/bsp_beamformer_back.mk $(FLOW_COMMON) $(BF_FAST_LIBS)))
ifeq ($(LAYOUT_BASE),)
$(BF_DIR)/6_eco.odb:
	$(PNR_RUN) -log $(BF_DIR)/logs/6_eco.log flow/timing_eco.tcl > /dev/null
	@grep '^eco' $(BF_DIR)/logs/6_eco.log
endif

bf-finish: $(BF_FINAL)/bsp_beamformer.gds

$(eval $(call layout_stage,$(BF_FINAL)/bsp_beamformer.odb,$(BF_DIR)/6_eco.odb flow/finish.tcl flow/extract.tcl flow/bsp_beamformer_back.mk $(FLOW_COMMON) $(BF_FAST_LIBS)))
ifeq ($(LAYOUT_BASE),)
$(BF_FINAL)/bsp_beamformer.odb:
	$(PNR_RUN) -log $(BF_DIR)/logs/7_finish.log flow/finish.tcl > /dev/null
	@grep '^finish: ' $(BF_DIR)/logs/7_finish.log
	@if test -s $(BF_DIR)/reports/7_finish_drc.rpt; then echo "router violations in $(BF_DIR)/reports/7_finish_drc.rpt"; rm -f $@; exit 1; fi
endif

# the finish stage writes the DEF and netlist beside the database
$(eval $(call layout_stage,$(BF_FINAL)/bsp_beamformer.gds,$(BF_FINAL)/bsp_beamformer.odb scripts/stream_gds.py $(GDS_LIBS) $(BF_LEFS),GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)))
ifeq ($(LAYOUT_BASE),)
$(BF_FINAL)/bsp_beamformer.gds:
	$(PYTHON_EXE) scripts/stream_gds.py --def $(BF_FINAL)/bsp_beamformer.def --lyt $(PLATFORM_DIR)/sg13g2.lyt \
	    $(foreach lef,$(BF_LEFS),--lef $(lef)) $(foreach gds,$(GDS_LIBS),--gds $(gds)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@
endif

# hand-off views, from placement until the layout is finished
# A corner's view takes the sign-off run's parasitics of that corner once that run has judged the final
# layout, and the flow's own extraction before it. $(1) level, $(2) corner, $(3) the level's final folder
VIEW_RUNS        := build/signoff
VIEW_CORNER_slow := slow_1p08V_125C
VIEW_CORNER_typ  := typ_1p20V_25C
VIEW_CORNER_fast := fast_1p32V_m40C
view_run = $(wildcard $(VIEW_RUNS)/$(1)/report.json $(VIEW_RUNS)/$(1)/parasitics/$(VIEW_CORNER_$(2)).spef)
view_spef = python3 scripts/view_parasitics.py --run $(VIEW_RUNS)/$(1)/report.json \
	--spef $(VIEW_RUNS)/$(1)/parasitics/$(VIEW_CORNER_$(2)).spef $(3)/$(1).gds $(3)/$(1).def
BF_VIEW_SOURCE ?= $(BF_FINAL)/bsp_beamformer.odb
BF_VIEWS       := $(BF_DIR)/views
VIEW_COMMON    := $(BF_VIEW_SOURCE) flow/views.tcl flow/load.tcl flow/bsp_beamformer.mk $(BF_SDC)

bf-views: $(BF_VIEWS)/bsp_beamformer.lef $(foreach corner,slow typ fast,$(BF_VIEWS)/bsp_beamformer_$(corner).lib)

$(eval $(call stage,$(BF_VIEWS)/bsp_beamformer.lef,$(VIEW_COMMON)))
$(BF_VIEWS)/bsp_beamformer.lef:
	@mkdir -p $(@D) $(BF_DIR)/logs
	VIEW=abstract VIEW_SOURCE=$(BF_VIEW_SOURCE) VIEWS_DIR=$(@D) \
	$(PNR_RUN) -log $(BF_DIR)/logs/8_views_abstract.log flow/views.tcl > /dev/null

$(BF_VIEWS)/bsp_beamformer_slow.lib: VIEW_LIBS = $(BF_SLOW_LIBS)
$(BF_VIEWS)/bsp_beamformer_typ.lib: VIEW_LIBS = $(BF_TYP_LIBS)
$(BF_VIEWS)/bsp_beamformer_fast.lib: VIEW_LIBS = $(BF_FAST_LIBS)
$(eval $(call stage,$(BF_VIEWS)/bsp_beamformer_slow.lib,$(VIEW_COMMON) $(BF_SLOW_LIBS) $(call view_run,bsp_beamformer,slow)))
$(eval $(call stage,$(BF_VIEWS)/bsp_beamformer_typ.lib,$(VIEW_COMMON) $(BF_TYP_LIBS) $(call view_run,bsp_beamformer,typ)))
$(eval $(call stage,$(BF_VIEWS)/bsp_beamformer_fast.lib,$(VIEW_COMMON) $(BF_FAST_LIBS) $(call view_run,bsp_beamformer,fast)))

$(BF_VIEWS)/bsp_beamformer_%.lib:
	@mkdir -p $(@D) $(BF_DIR)/logs
	VIEW_SPEF=$$($(call view_spef,bsp_beamformer,$*,$(BF_FINAL))) VIEW=$* VIEW_LIBS="$(VIEW_LIBS)" \
	VIEW_SOURCE=$(BF_VIEW_SOURCE) VIEWS_DIR=$(@D) \
	$(PNR_RUN) -log $(BF_DIR)/logs/8_views_$*.log flow/views.tcl > /dev/null
	@grep '^views:' $(BF_DIR)/logs/8_views_$*.log
