TOP_TYP_LIBS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib \
	$(TOP_PARTITION_VIEWS)/bsp_beamformer_typ.lib
TOP_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib \
	$(TOP_PARTITION_VIEWS)/bsp_beamformer_fast.lib
TOP_FINAL     := $(TOP_DIR)/final

# Clock tree, routing and fill take the partition's settings (flow/bsp_beamformer_back.mk), which the
# environment carries. Only the libraries differ.
TOP_BACK_ENV = $(TOP_ENV) FAST_LIB_FILES="$(TOP_FAST_LIBS)"
TOP_BACK_COMMON := flow/bsp_top.mk flow/bsp_top_back.mk flow/bsp_beamformer_back.mk flow/load.tcl flow/scan.tcl \
	flow/top_scan.tcl flow/top_back.tcl flow/fanout_tree.tcl $(TOP_SDC) constraints/bsp_top_$(TOP_PLACE_MODE).sdc $(TOP_LEFS) $(TOP_LIBS) $(TOP_FAST_LIBS) \
	$(TOP_PNR_HOOK)

.PHONY: top-cts top-route top-eco top-finish top-views top-back

top-back: top-finish top-views

top-cts: $(TOP_DIR)/5_cts.odb

$(eval $(call layout_stage,$(TOP_DIR)/5_cts.odb,$(TOP_DIR)/4_place.odb flow/top_cts.tcl flow/ties.tcl flow/spares.tcl $(TOP_BACK_COMMON),$(TOP_BACK_ENV)))
ifeq ($(LAYOUT_BASE),)
$(TOP_DIR)/5_cts.odb:
	$(TOP_BACK_ENV) $(PNR_RUN) -log $(TOP_DIR)/logs/5_cts.log flow/top_cts.tcl > /dev/null
	@grep '^cts: ' $(TOP_DIR)/logs/5_cts.log
endif

top-route: $(TOP_DIR)/6_route.odb

$(eval $(call layout_stage,$(TOP_DIR)/6_route.odb,$(TOP_DIR)/5_cts.odb flow/top_route.tcl flow/extract.tcl flow/ties.tcl flow/spares.tcl $(TOP_BACK_COMMON),$(TOP_BACK_ENV)))
ifeq ($(LAYOUT_BASE),)
$(TOP_DIR)/6_route.odb:
	$(TOP_BACK_ENV) $(PNR_RUN) -log $(TOP_DIR)/logs/6_route.log flow/top_route.tcl > /dev/null
	@grep '^\(grt\|grt_repaired\|route\): ' $(TOP_DIR)/logs/6_route.log
endif

# timing ECO on the routed database
top-eco: $(TOP_DIR)/6_eco.odb

$(eval $(call layout_stage,$(TOP_DIR)/6_eco.odb,$(TOP_DIR)/6_route.odb flow/timing_eco.tcl flow/extract.tcl flow/eco.tcl $(TOP_BACK_COMMON),$(TOP_BACK_ENV) ECO_HOLD_ARGS=$(PNR_ECO_HOLD_ARGS)))
ifeq ($(LAYOUT_BASE),)
$(TOP_DIR)/6_eco.odb:
	$(TOP_BACK_ENV) ECO_HOLD_ARGS="$(PNR_ECO_HOLD_ARGS)" $(PNR_RUN) -log $(TOP_DIR)/logs/6_eco.log flow/timing_eco.tcl > /dev/null
	@grep '^eco' $(TOP_DIR)/logs/6_eco.log
endif

top-finish: $(TOP_FINAL)/bsp_top.gds

# a metal-only change writes the final layout from its base's instead (flow/metal_eco.mk)
ifeq ($(LAYOUT_BASE),)
$(eval $(call stage,$(TOP_FINAL)/bsp_top.odb,$(TOP_DIR)/6_eco.odb flow/top_finish.tcl flow/extract.tcl $(TOP_BACK_COMMON),$(TOP_BACK_ENV)))
$(TOP_FINAL)/bsp_top.odb:
	$(TOP_BACK_ENV) $(PNR_RUN) -log $(TOP_DIR)/logs/7_finish.log flow/top_finish.tcl > /dev/null
	@grep '^finish: ' $(TOP_DIR)/logs/7_finish.log
	@if test -s $(TOP_DIR)/reports/7_finish_drc.rpt; then echo "router violations in $(TOP_DIR)/reports/7_finish_drc.rpt"; rm -f $@; exit 1; fi
endif

# The partition's GDS holds the cells and memories that it uses, and the merge adds a cell's shapes to
# those that it already has. A copy of it is merged instead, in which every cell that a library also
# holds is emptied, so that it comes from its library once, and the partition's own cells (its vias)
# are renamed apart from the top's.
TOP_GDS_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(SRAM_DIR)/gds/$(SRAM_1P).gds $(SRAM_DIR)/gds/$(SRAM_2P).gds
TOP_PARTITION_GDS := $(TOP_FINAL)/bsp_beamformer_shell.gds

define PARTITION_SHELL_SCRIPT
import sys
import klayout.db as db

source, target, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
names = set()
for path in libraries:
    library = db.Layout()
    library.read(path)
    names.update(cell.name for cell in library.each_cell())
layout = db.Layout()
layout.read(source)
for index in layout.cell("bsp_beamformer").called_cells():
    cell = layout.cell(index)
    if cell.name in names:
        cell.clear()
    else:
        layout.rename_cell(index, "bsp_beamformer_" + cell.name)
layout.write(target)
endef
export PARTITION_SHELL_SCRIPT

$(eval $(call stage,$(TOP_PARTITION_GDS),$(BF_FINAL)/bsp_beamformer.gds $(TOP_GDS_LIBS) flow/bsp_top_back.mk))
$(TOP_PARTITION_GDS):
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c "$$PARTITION_SHELL_SCRIPT" $(BF_FINAL)/bsp_beamformer.gds $@ $(TOP_GDS_LIBS)

$(eval $(call stage,$(TOP_FINAL)/bsp_top.gds,$(TOP_FINAL)/bsp_top.odb $(TOP_PARTITION_GDS) scripts/stream_gds.py $(TOP_GDS_LIBS) $(TOP_LEFS),GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)))
$(TOP_FINAL)/bsp_top.gds:
	$(PYTHON_EXE) scripts/stream_gds.py --def $(TOP_FINAL)/bsp_top.def --lyt $(PLATFORM_DIR)/sg13g2.lyt \
	    $(foreach lef,$(TOP_LEFS) $(SRAM_DIR)/lef/$(SRAM_2P).lef,--lef $(lef)) \
	    $(foreach gds,$(TOP_GDS_LIBS) $(TOP_PARTITION_GDS),--gds $(gds)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@

# hand-off views of the finished top, each corner in a session of its own
TOP_VIEWS       := $(TOP_DIR)/views
TOP_VIEW_COMMON := $(TOP_FINAL)/bsp_top.odb flow/top_views.tcl flow/load.tcl flow/bsp_top.mk flow/bsp_top_back.mk $(TOP_SDC) \
	constraints/bsp_top_$(TOP_PLACE_MODE).sdc

top-views: $(TOP_VIEWS)/bsp_top.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/bsp_top_$(corner).lib)

$(eval $(call stage,$(TOP_VIEWS)/bsp_top.lef,$(TOP_VIEW_COMMON),$(TOP_BACK_ENV)))
$(TOP_VIEWS)/bsp_top.lef:
	@mkdir -p $(@D)
	$(TOP_BACK_ENV) VIEW=abstract VIEWS_DIR=$(@D) $(PNR_RUN) -log $(TOP_DIR)/logs/8_views_abstract.log flow/top_views.tcl > /dev/null

$(TOP_VIEWS)/bsp_top_slow.lib: TOP_VIEW_LIBS = $(TOP_LIBS)
$(TOP_VIEWS)/bsp_top_typ.lib: TOP_VIEW_LIBS = $(TOP_TYP_LIBS)
$(TOP_VIEWS)/bsp_top_fast.lib: TOP_VIEW_LIBS = $(TOP_FAST_LIBS)

$(eval $(call stage,$(TOP_VIEWS)/bsp_top_slow.lib,$(TOP_VIEW_COMMON) $(TOP_LIBS) $(call view_run,bsp_top,slow),$(TOP_BACK_ENV)))
$(eval $(call stage,$(TOP_VIEWS)/bsp_top_typ.lib,$(TOP_VIEW_COMMON) $(TOP_TYP_LIBS) $(call view_run,bsp_top,typ),$(TOP_BACK_ENV)))
$(eval $(call stage,$(TOP_VIEWS)/bsp_top_fast.lib,$(TOP_VIEW_COMMON) $(TOP_FAST_LIBS) $(call view_run,bsp_top,fast),$(TOP_BACK_ENV)))

$(TOP_VIEWS)/bsp_top_%.lib:
	@mkdir -p $(@D)
	$(TOP_BACK_ENV) VIEW_SPEF=$$($(call view_spef,bsp_top,$*,$(TOP_FINAL))) VIEW=$* VIEW_LIBS="$(TOP_VIEW_LIBS)" VIEWS_DIR=$(@D) \
	$(PNR_RUN) -log $(TOP_DIR)/logs/8_views_$*.log flow/top_views.tcl > /dev/null
	@grep '^views:' $(TOP_DIR)/logs/8_views_$*.log
