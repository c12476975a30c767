# hand-off views of both levels, from the databases that the sign-off runs judged, with the sign-off
# runs' parasitics and drop maps
HANDOFF    := build/handoff
SIGNOFF_DIR = build/signoff

BF_IR     := --nets VDD VSS --limit 0.5
TOP_IR    := --nets VDD VSS VDD_ACQ --limit 1.1

.PHONY: handoff handoff-bsp_beamformer handoff-bsp_top

handoff: handoff-bsp_beamformer handoff-bsp_top
	@find $(HANDOFF) -type f | sort
	@status=0; \
	$(call handoff_sdc,bsp_beamformer) || status=1; \
	$(call handoff_sdc,bsp_top,$(HANDOFF_PARTITION_VIEW)) || status=1; \
	$(call handoff_lef,bsp_beamformer,$(BF_DIR)) || status=1; \
	$(call handoff_lef,bsp_top,$(TOP_DIR)) || status=1; \
	$(call handoff_lib,bsp_top,$(HANDOFF_TOP_MODES),$(HANDOFF_PARTITION_VIEW)) || status=1; \
	exit $$status

# $(1) level, $(2) its build folder, $(3) drop map settings; the SDC's modes and corners are those that
# the level's sign-off run timed, at 150 MHz in sdc and at the 135 MHz grade in sdc_135mhz
define handoff_level
handoff-$(1): $(2)/final/$(1).gds $(2)/views/$(1).lef $(foreach corner,slow typ fast,$(2)/views/$(1)_$(corner).lib)
	test -f $(SIGNOFF_DIR)/$(1)/report.json || { echo "no sign-off run of $(1) in $(SIGNOFF_DIR)/$(1)"; exit 1; }
	python3 scripts/handoff_check.py --run $(SIGNOFF_DIR)/$(1)/report.json $(2)/final/$(1).gds $(2)/final/$(1).def
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)/sdc $(HANDOFF)/$(1)/sdc_135mhz $(HANDOFF)/$(1)/spef $(HANDOFF)/$(1)/ir
	cp $(2)/final/$(1).gds $(2)/final/$(1).v $(2)/views/$(1).lef $(2)/views/$(1)_*.lib upf/$(1).upf $(HANDOFF)/$(1)/
	cp $(SIGNOFF_DIR)/$(1)/parasitics/*.spef $(HANDOFF)/$(1)/spef/
	python3 scripts/handoff_sdc.py --level $(1) --config signoff/$(1).toml --timing $(SIGNOFF_DIR)/$(1)/timing \
	    --out $(HANDOFF)/$(1)/sdc --grade $(HANDOFF)/$(1)/sdc_135mhz=7.407
	python3 scripts/drop_map.py --ir $(SIGNOFF_DIR)/$(1)/ir --def $(2)/final/$(1).def $(3) --run $(SIGNOFF_DIR)/$(1)/report.json \
	    --report $(HANDOFF)/$(1)/ir/$(1)_ir.txt --picture $(HANDOFF)/$(1)/ir/$(1)_drop.png
endef

$(eval $(call handoff_level,bsp_beamformer,$(BF_DIR),$(BF_IR)))
$(eval $(call handoff_level,bsp_top,$(TOP_DIR),$(TOP_IR)))

# checks of the hand-off folder, which read it as an integrator's tools would
HANDOFF_CHECKS := $(CHECKS_DIR)/handoff
HANDOFF_JOBS   ?= 4

# each sign-off corner with the suffix of the views' Liberty there and the kit's Liberty, the cells' first
HANDOFF_CORNERS := slow_1p08V_125C:slow typ_1p20V_25C:typ fast_1p32V_m40C:fast
KIT_LIBS.slow_1p08V_125C := $(STD_SLOW_LIB) $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
KIT_LIBS.typ_1p20V_25C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib
KIT_LIBS.fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
HANDOFF_CORNER_ARGS = $(foreach pair,$(HANDOFF_CORNERS),--corner $(subst :, ,$(pair)) \
	"$(KIT_LIBS.$(firstword $(subst :, ,$(pair))))")

# the top reads the partition's hand-off Liberty, and only its functional modes hold its Liberty views
HANDOFF_PARTITION_VIEW := --macro-view $(HANDOFF)/bsp_beamformer/bsp_beamformer
HANDOFF_TOP_MODES      := func acq_off
HANDOFF_BF_MODES       := func

# $(1) level, $(2) further options
handoff_sdc = python3 scripts/check_handoff_sdc.py --level $(1) --handoff $(HANDOFF)/$(1) --signoff $(SIGNOFF_DIR)/$(1) \
	--config signoff/$(1).toml $(HANDOFF_CORNER_ARGS) $(2) --work $(HANDOFF_CHECKS)/$(1)/sdc --jobs $(HANDOFF_JOBS)

# $(1) level, $(2) its build folder, $(3) further options
handoff_lef = python3 scripts/check_handoff_lef.py --macro $(1) --lef $(HANDOFF)/$(1)/$(1).lef \
	--def $(2)/final/$(1).def --gds $(2)/final/$(1).gds --map $(PLATFORM_DIR)/sg13g2.map --tech-lef $(TECH_LEF) $(3)

# $(1) level, $(2) functional modes, $(3) further options
handoff_lib = python3 scripts/check_handoff_lib.py --level $(1) --view $(HANDOFF)/$(1)/$(1) --netlist $(HANDOFF)/$(1)/$(1).v \
	--sdc-dir $(HANDOFF)/$(1)/sdc --spef-dir $(SIGNOFF_DIR)/$(1)/parasitics --modes $(2) $(HANDOFF_CORNER_ARGS) $(3) \
	--work $(HANDOFF_CHECKS)/$(1)/lib --jobs $(HANDOFF_JOBS)

.PHONY: handoff-sdc handoff-lef handoff-lib handoff-lib-partition handoff-sdc-selftest handoff-views-selftest

handoff-sdc:
	@status=0; \
	$(call handoff_sdc,bsp_beamformer) || status=1; \
	$(call handoff_sdc,bsp_top,$(HANDOFF_PARTITION_VIEW)) || status=1; \
	exit $$status

handoff-lef:
	@status=0; \
	$(call handoff_lef,bsp_beamformer,$(BF_DIR)) || status=1; \
	$(call handoff_lef,bsp_top,$(TOP_DIR)) || status=1; \
	exit $$status

handoff-lib:
	@$(call handoff_lib,bsp_top,$(HANDOFF_TOP_MODES),$(HANDOFF_PARTITION_VIEW))

# The partition's views are timed with its common constraints alone, without a mode's case analysis, so
# their arcs of the scan ports have no path in func. Such arcs are passed here.
handoff-lib-partition:
	@$(call handoff_lib,bsp_beamformer,$(HANDOFF_BF_MODES),--allow-untimed)

# each check on one wrong input, which it must fail: the SDC with its reference pin dropped and with an
# output budget raised, the top's LEF with a pin moved, the top's Liberty with a clock-to-output arc lengthened
handoff-sdc-selftest:
	@$(call handoff_sdc,bsp_top,$(HANDOFF_PARTITION_VIEW) --selftest)

handoff-views-selftest:
	@status=0; \
	$(call handoff_lef,bsp_top,$(TOP_DIR),--selftest) || status=1; \
	$(call handoff_lib,bsp_top,$(HANDOFF_TOP_MODES),$(HANDOFF_PARTITION_VIEW) --selftest) || status=1; \
	exit $$status
