BF_TYP_LIBS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib
BF_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
BF_FINAL     := $(BF_DIR)/final

.PHONY: bf-cts bf-route bf-finish bf-gds bf-views bf-back

bf-back: bf-finish bf-views

# hand-off views, from placement until the layout is finished
BF_VIEW_SOURCE ?= $(BF_FINAL)/bsp_beamformer.odb
BF_VIEWS       := $(BF_DIR)/views
VIEW_COMMON    := $(BF_VIEW_SOURCE) flow/views.tcl flow/load.tcl flow/bsp_beamformer.mk $(BF_SDC)

bf-views: $(BF_VIEWS)/bsp_beamformer.lef $(foreach corner,slow typ fast,$(BF_VIEWS)/bsp_beamformer_$(corner).lib)

$(BF_VIEWS)/bsp_beamformer.lef: $(VIEW_COMMON)
	@mkdir -p $(@D) $(BF_DIR)/logs
	VIEW=abstract VIEW_SOURCE=$(BF_VIEW_SOURCE) VIEWS_DIR=$(@D) \
	$(PNR_RUN) -log $(BF_DIR)/logs/8_views_abstract.log flow/views.tcl > /dev/null

$(BF_VIEWS)/bsp_beamformer_slow.lib: VIEW_LIBS = $(BF_SLOW_LIBS)
$(BF_VIEWS)/bsp_beamformer_typ.lib: VIEW_LIBS = $(BF_TYP_LIBS)
$(BF_VIEWS)/bsp_beamformer_fast.lib: VIEW_LIBS = $(BF_FAST_LIBS)

$(BF_VIEWS)/bsp_beamformer_%.lib: $(VIEW_COMMON)
	@mkdir -p $(@D) $(BF_DIR)/logs
	VIEW=$* VIEW_LIBS="$(VIEW_LIBS)" VIEW_SOURCE=$(BF_VIEW_SOURCE) VIEWS_DIR=$(@D) \
	$(PNR_RUN) -log $(BF_DIR)/logs/8_views_$*.log flow/views.tcl > /dev/null
