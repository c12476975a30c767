# Metal-only change (specification, Changes after routing). The base release's commit is unpacked and
# built by its own flow in a folder of its own. The partition is its base unchanged, and the top is its
# base with the change script applied: every layout stage before the final one is copied from the base,
# and synthesis of the changed RTL gives the netlist that equivalence compares with.
ifneq ($(LAYOUT_BASE),)

BASE_DIR   := build/base
BASE_BUILD := $(BASE_DIR)/src/build
BASE_DONE  := $(BASE_DIR)/built
ECO_SCRIPT ?= flow/eco_saturate.tcl
# the base is built at the thread count of its release run, since the layout follows it
BASE_THREADS := 8
ECO_COUNT  ?= u_acq.u_report.st_peak_drops

# The base is built as its release run built it: the partition, its parasitics from the sign-off
# command (a run of the checks that read its DEF and GDS), its timing views from those, then the top
# on those views. The base's own make must not see this one's command line or settings.
BASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) -C $(BASE_DIR)/src THREADS=$(BASE_THREADS)

$(BASE_DONE): flow/base.mk
	rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR)/src
	git archive $(LAYOUT_BASE) | tar -x -C $(BASE_DIR)/src
	$(BASE_MAKE) bf-back > $(BASE_DIR)/build.log 2>&1 || (tail -20 $(BASE_DIR)/build.log; exit 1)
	cd $(BASE_DIR)/src && $(SIGNOFF) run signoff/bsp_beamformer.toml --only parasitics,lvs -j $(BASE_THREADS) \
	    --out build/signoff/bsp_beamformer >> ../build.log 2>&1 || (tail -20 ../build.log; exit 1)
	$(BASE_MAKE) bf-views top-back >> $(BASE_DIR)/build.log 2>&1 || (tail -20 $(BASE_DIR)/build.log; exit 1)
	@for corner in slow typ fast; do \
	    grep -q "wires from build/signoff" $(BASE_BUILD)/bsp_beamformer/logs/8_views_$$corner.log || \
	        { echo "the base's $$corner view did not take the sign-off parasitics"; exit 1; }; \
	done
	echo $(LAYOUT_BASE) > $@

$(BASE_BUILD)/bsp_top/final/bsp_top.odb $(BASE_BUILD)/bsp_beamformer/final/bsp_beamformer.odb: $(BASE_DONE)

# the partition as its base built it
$(BF_DIR)/base-copied: $(BASE_DONE)
	rm -rf $(BF_DIR) && cp -a $(BASE_BUILD)/bsp_beamformer $(BF_DIR)
	echo $(LAYOUT_BASE) > $@

$(BF_FINAL)/base-copied: $(BF_DIR)/base-copied
	touch $@

# the top's stages up to routing as its base built them
$(TOP_DIR)/base-copied: $(BASE_DONE)
	mkdir -p $(TOP_DIR)
	cd $(BASE_BUILD)/bsp_top && find . -path ./synth -prune -o -path ./final -prune -o -path ./views -prune -o -type f -print | \
	    while read -r file; do mkdir -p "$(CURDIR)/$(TOP_DIR)/$$(dirname $$file)" && cp -p "$$file" "$(CURDIR)/$(TOP_DIR)/$$file"; done
	echo $(LAYOUT_BASE) > $@

# the change on the base's final layout, fill included
ECO_ENV = $(TOP_BACK_ENV) ECO_BASE_DB=$(BASE_BUILD)/bsp_top/final/bsp_top.odb ECO_COUNT=$(ECO_COUNT)

$(eval $(call stage,$(TOP_FINAL)/bsp_top.odb,$(BASE_BUILD)/bsp_top/final/bsp_top.odb $(ECO_SCRIPT) flow/extract.tcl flow/eco.tcl $(TOP_BACK_COMMON),$(ECO_ENV)))
$(TOP_FINAL)/bsp_top.odb: | $(TOP_DIR)/base-copied
	@mkdir -p $(TOP_FINAL) $(TOP_DIR)/reports $(TOP_DIR)/logs
	$(ECO_ENV) $(PNR_RUN) -log $(TOP_DIR)/logs/7_metal_eco.log $(ECO_SCRIPT) > /dev/null
	@grep '^eco' $(TOP_DIR)/logs/7_metal_eco.log

# the changed RTL's netlist, which the sign-off runs compare with
top-back: top-synth

# The partition's layout is its base's byte for byte; the sign-off command judges its netlist, since it
# refuses a start layout equal to the final one.
.PHONY: frozen-partition
checks: frozen-partition
frozen-partition: $(BASE_DONE)
	status=0; \
	for file in final/bsp_beamformer.def final/bsp_beamformer.gds final/bsp_beamformer.v; do \
	    if cmp -s $(BF_DIR)/$$file $(BASE_BUILD)/bsp_beamformer/$$file; then echo "frozen: $$file is the base's"; \
	    else echo "FAIL: $(BF_DIR)/$$file differs from the base's"; status=1; fi; \
	done; exit $$status

endif
