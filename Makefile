include tools/tools.mk
include flow/base.mk
include flow/stamps.mk
include flow/bsp_beamformer.mk

# the build folder may be a link into a cache that is not there yet
$(shell test -L build && mkdir -p "$$(readlink build)")

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export THREADS

SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P       := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P       := RM_IHPSG13_1P_256x64_c2_bm_bist
STD_SLOW_LIB  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF   := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# the stdcell Liberty first, since it sets the units, and the memory's last
BF_SLOW_LIBS  := $(STD_SLOW_LIB) $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
TOP_SLOW_LIBS := $(STD_SLOW_LIB) $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
BF_LEFS       := $(TECH_LEF) $(SC_LEF) $(SRAM_DIR)/lef/$(SRAM_2P).lef

# scan flops are left to the layout flow, which swaps every flop for its scan twin
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2
SYNTH_USE      := sg13g2_slgcp_1

# clock gating: groups of 6 to 8 registers, above the least group that pays (specification, Least gated group)
CLOCK_GATE_CELL     := sg13g2_slgcp_1
CLOCK_GATE_MIN_BITS := 8
export CLOCK_GATE_CELL

# the widest span of registers behind one gate at placement, half perimeter in um
export CLOCK_GATE_SPAN = 400

# RTL file lists; the package first
BF_RTL ?= rtl/bsp_pkg.sv rtl/bsp_sram_2p_256x32.sv $(sort $(wildcard rtl/bf_*.sv)) rtl/bsp_beamformer.sv
TOP_RTL ?= $(BF_RTL) rtl/bsp_sram_1p_256x64.sv rtl/bsp_clamp.sv rtl/bsp_clock_gate.sv \
	rtl/bsp_sync.sv rtl/bsp_reset_sync.sv $(sort $(wildcard rtl/top_*.sv rtl/acq_*.sv)) rtl/bsp_top.sv

BF_DIR  := build/bsp_beamformer
TOP_DIR := build/bsp_top
BF_SDC  := constraints/bsp_beamformer.sdc
TOP_SDC := constraints/bsp_top.sdc

# router environment
export SDC_FILE    = $(BF_SDC)
export LIB_FILES   = $(BF_SLOW_LIBS)
export LEF_FILES   = $(BF_LEFS)
export RESULTS_DIR = $(BF_DIR)
export REPORTS_DIR = $(BF_DIR)/reports

.PHONY: all ci-flow read-register-stop equivalence equivalence-top bf-synth bf-floorplan bf-pdn bf-place bf-check top-synth clean-bf

all: ci-flow

ci-flow: bf-check equivalence

# synthesis
bf-synth: $(BF_DIR)/synth/bsp_beamformer.v

SYNTH_SETTINGS = SYNTH_DONT_USE=$(SYNTH_DONT_USE) SYNTH_USE=$(SYNTH_USE) RTL=$(BF_RTL) \
	CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS)

$(eval $(call stage,$(BF_DIR)/synth/bsp_beamformer.v,$(BF_RTL) $(BF_SDC) $(BF_SLOW_LIBS) tools/synth.tcl,$(SYNTH_SETTINGS)))
$(BF_DIR)/synth/bsp_beamformer.v:
	@mkdir -p $(@D) $(BF_DIR)/logs
	SYNTH_TOP=bsp_beamformer SYNTH_OUT=$@ SYNTH_STAGES=$(@D)/stages SYNTH_SDC=$(BF_SDC) \
	SYNTH_LIBS="$(BF_SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_USE="$(SYNTH_USE)" SYNTH_RTL="$(BF_RTL)" \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	$(SYNTH_RUN) > $(BF_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(BF_DIR)/logs/1_synth.log; exit 1)
	@tail -5 $(BF_DIR)/logs/1_synth.log

top-synth: $(TOP_DIR)/synth/bsp_top.v

$(eval $(call stage,$(TOP_DIR)/synth/bsp_top.v,$(TOP_RTL) $(TOP_SDC) $(TOP_SLOW_LIBS) $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib tools/synth.tcl,$(SYNTH_SETTINGS) TOP_RTL=$(TOP_RTL)))
$(TOP_DIR)/synth/bsp_top.v:
	@mkdir -p $(@D) $(TOP_DIR)/logs
	SDC_SYNTHESIS=1 SYNTH_TOP=bsp_top SYNTH_OUT=$@ SYNTH_STAGES=$(@D)/stages SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(TOP_SLOW_LIBS) $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_USE="$(SYNTH_USE)" SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOXES=bsp_beamformer \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	$(SYNTH_RUN) > $(TOP_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(TOP_DIR)/logs/1_synth.log; exit 1)

# layout stages of the partition, each from the database of the one before
bf-floorplan: $(BF_DIR)/2_floorplan.odb
bf-pdn: $(BF_DIR)/3_pdn.odb
bf-place: $(BF_DIR)/4_place.odb

FLOW_COMMON := flow/bsp_beamformer.mk flow/load.tcl $(BF_SDC) $(BF_SLOW_LIBS) $(BF_LEFS)

$(eval $(call layout_stage,$(BF_DIR)/2_floorplan.odb,$(BF_DIR)/synth/bsp_beamformer.v flow/floorplan.tcl flow/scan.tcl flow/make_tracks.tcl $(FLOW_COMMON)))
ifeq ($(LAYOUT_BASE),)
$(BF_DIR)/2_floorplan.odb:
	@mkdir -p $(REPORTS_DIR) $(BF_DIR)/logs
	NETLIST=$(BF_DIR)/synth/bsp_beamformer.v $(PNR_RUN) -log $(BF_DIR)/logs/2_floorplan.log flow/floorplan.tcl > /dev/null
endif

$(eval $(call layout_stage,$(BF_DIR)/3_pdn.odb,$(BF_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)))
ifeq ($(LAYOUT_BASE),)
$(BF_DIR)/3_pdn.odb:
	$(PNR_RUN) -log $(BF_DIR)/logs/3_pdn.log flow/pdn.tcl > /dev/null
endif

$(eval $(call layout_stage,$(BF_DIR)/4_place.odb,$(BF_DIR)/3_pdn.odb flow/place.tcl flow/scan.tcl flow/clock_gates.tcl flow/ties.tcl flow/spares.tcl flow/guides.tcl $(FLOW_COMMON),CLOCK_GATE_SPAN=$(CLOCK_GATE_SPAN)))
ifeq ($(LAYOUT_BASE),)
$(BF_DIR)/4_place.odb:
	$(PNR_RUN) -log $(BF_DIR)/logs/4_place.log flow/place.tcl > /dev/null
	@grep -A3 'worst setup' $(BF_DIR)/logs/4_place.log || true
endif

# floorplan and scan checks on the placed DEF
bf-check: $(BF_DIR)/4_place.odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(BF_DIR)/placed.def --settings flow/bsp_beamformer.mk \
	    --lef $(SRAM_DIR)/lef/$(SRAM_2P).lef --lef $(SC_LEF)

# Placement must stop when the query of the memories' output pins finds fewer read registers than the
# level has. The query runs on each level's power grid stage, and again with one register taken out.
read-register-stop: $(BF_DIR)/3_pdn.odb $(TOP_DIR)/3_pdn.odb flow/read_register_stop.tcl flow/guides.tcl
	STOP_DB=$(BF_DIR)/3_pdn.odb STOP_READ_REGISTERS=$(READ_REGISTERS) \
	    $(PNR_RUN) -log $(BF_DIR)/logs/read_register_stop.log flow/read_register_stop.tcl > /dev/null
	STOP_DB=$(TOP_DIR)/3_pdn.odb STOP_READ_REGISTERS=$(TOP_READ_REGISTERS) \
	    $(PNR_RUN) -log $(TOP_DIR)/logs/read_register_stop.log flow/read_register_stop.tcl > /dev/null
	@grep -h '^stop:' $(BF_DIR)/logs/read_register_stop.log $(TOP_DIR)/logs/read_register_stop.log

# equivalence of the placed, scan-stitched netlist with the RTL
# The checker refuses paths through links, so it works in the real build folder.
EQ_DIR = $(realpath $(BF_DIR))/equivalence

equivalence: $(BF_DIR)/4_place.odb
	test -d "$(realpath $(BF_DIR))"
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call EQUIV_REF,bsp_beamformer,$(EQ_DIR)/in/ref.v,scan_out,$(BF_SLOW_LIBS),$(BF_RTL)) \
	    > $(BF_DIR)/logs/5_equivalence_ref.log 2>&1 || (tail -20 $(BF_DIR)/logs/5_equivalence_ref.log; exit 1)
	cp -r $(BF_DIR)/synth/stages $(EQ_DIR)/in/st
	$(EQUIV_JOB) --netlist $(BF_DIR)/4_place.v --out $(EQ_DIR) --top bsp_beamformer \
	    --remove-port scan_out --constant scan_en=0 --clock clk --libs "$(BF_SLOW_LIBS)" --threads $(THREADS)
	cd $(EQ_DIR) && $(EQUIV_RUN) job.yaml > log.txt 2>&1; status=$$?; tail -5 log.txt; exit $$status

# the top's final netlist against its RTL, the partitions compared at their pins; a metal-only change is
# proved so against its new RTL
TOP_EQ_DIR = $(realpath $(TOP_DIR))/equivalence

equivalence-top: $(TOP_DIR)/final/bsp_top.odb
	test -d "$(realpath $(TOP_DIR))"
	rm -rf $(TOP_EQ_DIR) && mkdir -p $(TOP_EQ_DIR)/in
	$(call EQUIV_REF_BOXED,bsp_top,$(TOP_EQ_DIR)/in/ref.v,scan_out,$(TOP_SLOW_LIBS),$(TOP_RTL),bsp_beamformer) \
	    > $(TOP_DIR)/logs/9_equivalence_ref.log 2>&1 || (tail -20 $(TOP_DIR)/logs/9_equivalence_ref.log; exit 1)
	cp -r $(TOP_DIR)/synth/stages $(TOP_EQ_DIR)/in/st
	$(EQUIV_JOB) --netlist $(TOP_DIR)/final/bsp_top.v --out $(TOP_EQ_DIR) --top bsp_top --remove-port scan_out \
	    --constant scan_en=0 --constant test_mode=0 --clock clk --libs "$(TOP_SLOW_LIBS)" --threads $(THREADS)
	cd $(TOP_EQ_DIR) && $(EQUIV_RUN) job.yaml > log.txt 2>&1; status=$$?; tail -5 log.txt; exit $$status

clean-bf:
	rm -rf $(BF_DIR)/synth $(BF_DIR)/*.odb $(BF_DIR)/*.def $(BF_DIR)/*.v $(BF_DIR)/reports $(BF_DIR)/logs $(BF_DIR)/equivalence

# layout stages after placement, and the top
include flow/bsp_beamformer_back.mk
include flow/bsp_top.mk

# continuous integration: function, the partition through placement, and early sign-off of both levels
SIGNOFF ?= signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci model-check function early-bf early-top

# the top's floorplan check needs the partition's views, so CI builds the partition to GDS and views
# (every corner, which the top's early run reads) and the top through placement
ci: model-check function unit-runs-reset ci-flow bf-back top-check early-bf early-top read-register-stop

model-check:
	python3 model/test_model.py

# each in a folder of its own, since a run empties its folder and the whole runs use build/signoff
CI_OUT := build/ci

function:
	$(SIGNOFF) run signoff/bsp_top.toml --only $(CI_CHECKS) --out $(CI_OUT)/function

early-bf: $(BF_DIR)/4_place.odb
	$(SIGNOFF) run signoff/bsp_beamformer.toml --early $(BF_DIR)/placed.def --out $(CI_OUT)/early_bsp_beamformer

early-top: $(TOP_DIR)/synth/bsp_top.v
	$(SIGNOFF) run signoff/bsp_top.toml --early $(TOP_DIR)/synth/bsp_top.v --out $(CI_OUT)/early_bsp_top
include flow/checks.mk
include flow/mutants.mk
include flow/rc_correlation.mk
include flow/census.mk
include flow/unit_runs.mk

include flow/handoff.mk

.PHONY: signoff drc-extra drc-extra-bsp_beamformer drc-extra-bsp_top antenna-bsp_beamformer antenna-bsp_top

# every level to GDS, the sign-off command at each level, then the project's own checks; SIGNOFF_ARGS
# can give --record or --release to both sign-off runs
SIGNOFF_ARGS ?=

signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_CORES=$(THREADS) sh scripts/signoff_all.sh

# the kit's extra design rules and its antenna deck on both released levels, each in a folder of its own (make -j 4
# runs the four side by side); the partition's whole runs hold the extra rules already, and a release run leaves
# them out at both levels
DRC_EXTRA_OUT := build/drc_extra

drc-extra: drc-extra-bsp_beamformer drc-extra-bsp_top antenna-bsp_beamformer antenna-bsp_top

drc-extra-bsp_beamformer:
	$(SIGNOFF) run signoff/bsp_beamformer.toml --only drc -j $(THREADS) --out $(DRC_EXTRA_OUT)/bsp_beamformer

drc-extra-bsp_top:
	$(SIGNOFF) run signoff/bsp_top.toml --only drc -D decks=extra -j $(THREADS) --out $(DRC_EXTRA_OUT)/bsp_top

# the kit's antenna deck through the kit's own runner, on each level's GDS
antenna-bsp_beamformer antenna-bsp_top: antenna-%:
	python3 scripts/antenna_deck.py --gds build/$*/final/$*.gds --top $* --work $(DRC_EXTRA_OUT)/antenna_$* \
	    --parts $(THREADS)

# the stricter copy of the kit's antenna deck (scripts/antenna_deck.py), on each level's GDS; not part of
# drc-extra, since it can take an hour at the top
.PHONY: antenna-strict antenna-strict-bsp_beamformer antenna-strict-bsp_top
antenna-strict: antenna-strict-bsp_beamformer antenna-strict-bsp_top

antenna-strict-bsp_beamformer antenna-strict-bsp_top: antenna-strict-%:
	python3 scripts/antenna_deck.py --strict --gds build/$*/final/$*.gds --top $* \
	    --work $(DRC_EXTRA_OUT)/antenna_strict_$* --parts $(THREADS)

include flow/metal_eco.mk
