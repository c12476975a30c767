# hand-off views of both levels, from the databases that the sign-off runs judged, with the sign-off
# runs' parasitics and drop maps
HANDOFF    := build/handoff
SIGNOFF_DIR = build/signoff

BF_IR     := --nets VDD VSS --limit 0.5
TOP_IR    := --nets VDD VSS VDD_ACQ --limit 1.1

.PHONY: handoff handoff-bsp_beamformer handoff-bsp_top

handoff: handoff-bsp_beamformer handoff-bsp_top
	@find $(HANDOFF) -type f | sort

# $(1) level, $(2) its build folder, $(3) drop map settings; the SDC's modes and corners are those that
# the level's sign-off run timed
define handoff_level
handoff-$(1): $(2)/final/$(1).gds $(2)/views/$(1).lef $(foreach corner,slow typ fast,$(2)/views/$(1)_$(corner).lib)
	test -f $(SIGNOFF_DIR)/$(1)/report.json || { echo "no sign-off run of $(1) in $(SIGNOFF_DIR)/$(1)"; exit 1; }
	python3 scripts/handoff_check.py --run $(SIGNOFF_DIR)/$(1)/report.json $(2)/final/$(1).gds $(2)/final/$(1).def
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)/sdc $(HANDOFF)/$(1)/spef $(HANDOFF)/$(1)/ir
	cp $(2)/final/$(1).gds $(2)/final/$(1).v $(2)/views/$(1).lef $(2)/views/$(1)_*.lib upf/$(1).upf $(HANDOFF)/$(1)/
	cp $(SIGNOFF_DIR)/$(1)/parasitics/*.spef $(HANDOFF)/$(1)/spef/
	python3 scripts/handoff_sdc.py --level $(1) --config signoff/$(1).toml --timing $(SIGNOFF_DIR)/$(1)/timing \
	    --out $(HANDOFF)/$(1)/sdc
	python3 scripts/drop_map.py --ir $(SIGNOFF_DIR)/$(1)/ir --def $(2)/final/$(1).def $(3) --run $(SIGNOFF_DIR)/$(1)/report.json \
	    --report $(HANDOFF)/$(1)/ir/$(1)_ir.txt --picture $(HANDOFF)/$(1)/ir/$(1)_drop.png
endef

$(eval $(call handoff_level,bsp_beamformer,$(BF_DIR),$(BF_IR)))
$(eval $(call handoff_level,bsp_top,$(TOP_DIR),$(TOP_IR)))
