# transition counts, the widest nets and memory read slack of both levels on the sign-off runs' slow
# parasitics, for the run records (specification, Transition bar)
CENSUS_DIR     := build/census
CENSUS_PERIODS := 6.667 7.407
CENSUS_SPEF     = build/signoff/$(1)/parasitics/slow_1p08V_125C.spef

.PHONY: layout-census

layout-census:
	@mkdir -p $(CENSUS_DIR)
	@status=0; \
	SLEW_PERIODS="$(CENSUS_PERIODS)" SLEW_LIBS="$(FLAT_SLOW_LIBS)" SLEW_NETLIST=$(BF_DIR)/final/bsp_beamformer.v \
	SLEW_TOP=bsp_beamformer SLEW_SPEF=$(call CENSUS_SPEF,bsp_beamformer) \
	SLEW_SDC="constraints/bsp_beamformer_func.sdc $(BF_SDC)" SLEW_OUT=$(CENSUS_DIR)/bsp_beamformer_nets.txt \
	    $(PNR_RUN) -log $(CENSUS_DIR)/bsp_beamformer.log flow/layout_census.tcl > /dev/null || status=1; \
	SLEW_PERIODS="$(CENSUS_PERIODS)" SLEW_LIBS="$(FLAT_SLOW_LIBS) $(BF_DIR)/views/bsp_beamformer_slow.lib" \
	SLEW_NETLIST=$(TOP_DIR)/final/bsp_top.v SLEW_TOP=bsp_top SLEW_SPEF=$(call CENSUS_SPEF,bsp_top) \
	SLEW_SDC="constraints/bsp_top_func.sdc $(TOP_SDC)" SLEW_OUT=$(CENSUS_DIR)/bsp_top_nets.txt \
	    $(PNR_RUN) -log $(CENSUS_DIR)/bsp_top.log flow/layout_census.tcl > /dev/null || status=1; \
	for level in bsp_beamformer bsp_top; do \
	    grep -q '^slew: [0-9]' $(CENSUS_DIR)/$$level.log && [ $$(grep -c '^read: ' $(CENSUS_DIR)/$$level.log) = 2 ] \
	        && [ $$(grep -c '^fanout: ' $(CENSUS_DIR)/$$level.log) = 10 ] \
	        || { echo "layout-census: $$level gave no census"; status=1; }; \
	    ! grep -q 'STA-165[0-9]' $(CENSUS_DIR)/$$level.log \
	        || { echo "layout-census: $$level's parasitics are not of its netlist"; status=1; }; \
	    sed -n "s/^\(slew\|fanout\|read\): /$$level: /p" $(CENSUS_DIR)/$$level.log; \
	done; \
	exit $$status
