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

# long paths at the top, the acquisition region's feed and the reset trees of both levels, one corner a
# session, on the sign-off runs' parasitics of that corner
PATHS_SIGNOFF  ?= build/signoff
PATHS_DISTANCE := 1500
PATHS_MODES    := func acq_off
PATHS_LEVELS   := bsp_top bsp_beamformer
PATHS_SDC_bsp_top        = $(TOP_SDC)
PATHS_SDC_bsp_beamformer = $(BF_SDC)
PATHS_ODB_bsp_top        = $(TOP_DIR)/final/bsp_top.odb
PATHS_ODB_bsp_beamformer = $(BF_DIR)/final/bsp_beamformer.odb

# $(1) level, $(2) corner, $(3) Liberty files, $(4) sections, $(5) modes, $(6) periods
path_census = PATHS_LEVEL=$(1) PATHS_CORNER=$(2) PATHS_LIBS="$(3)" PATHS_SECTIONS="$(4)" PATHS_MODES="$(5)" \
	PATHS_PERIODS="$(6)" PATHS_DISTANCE=$(PATHS_DISTANCE) PATHS_ODB=$(PATHS_ODB_$(1)) \
	PATHS_SPEF=$(PATHS_SIGNOFF)/$(1)/parasitics/$(FLAT_CORNER_$(2)).spef \
	$(foreach mode,$(5),PATHS_SDC_$(mode)="constraints/$(1)_$(mode).sdc $(PATHS_SDC_$(1))") \
	    $(PNR_RUN) -log $(CENSUS_DIR)/paths_$(1)_$(2).log flow/path_census.tcl > /dev/null || status=1

# every line that the census prints, by prefix
PATHS_N      := [0-9]+
PATHS_NAME   := [^ ]+
PATHS_AT     := at [0-9.]+ ns
PATHS_SLACK  := -?[0-9]+\.[0-9]{3} ns
PATHS_TIMED  := $(PATHS_SLACK) $(PATHS_AT) \($(PATHS_NAME)\)
PATHS_CHECK  := (recovery|removal|setup|hold) $(PATHS_SLACK) $(PATHS_AT) into $(PATHS_NAME)
PATHS_LONG   := ^long: [a-z_]+ [0-9.]+ ns: $(PATHS_N) endpoints in [0-9.]+ s, $(PATHS_N) between registers, \
	$(PATHS_N) of them over $(PATHS_N) um in $(PATHS_N) groups, \
	left out: ports $(PATHS_N), held $(PATHS_N), scan data $(PATHS_N) \($(PATHS_N) over $(PATHS_N) um\)$$
PATHS_GROUP  := ^long: [a-z_]+ [0-9.]+ ns $(PATHS_NAME) -> $(PATHS_NAME): paths $(PATHS_N), \
	worst $(PATHS_SLACK) $(PATHS_NAME) -> $(PATHS_NAME), $(PATHS_N) um$$
PATHS_LANE   := ^feed: u_beamformer_[0-3] pwr_[a-z]+ leg [1-3], [a-z ]+: bits $(PATHS_N), \
	longest $(PATHS_N) um \($(PATHS_NAME)\), $(PATHS_N) to $(PATHS_N) buffers and inverters, \
	at most $(PATHS_N) delay cells, worst slack $(PATHS_TIMED)(, $(PATHS_TIMED))*$$
PATHS_BIT    := ^feed: worst bit $(PATHS_NAME) leg [1-3]: $(PATHS_NAME) -> $(PATHS_NAME), $(PATHS_N) um, \
	$(PATHS_N) buffers and inverters, $(PATHS_N) delay cells, slack $(PATHS_SLACK) $(PATHS_AT)(, $(PATHS_SLACK) $(PATHS_AT))*$$
PATHS_RESET  := ^reset: [a-z_]+ (slow|fast) [a-z]+ $(PATHS_NAME): $(PATHS_N) buffers, inverters and delay cells, \
	depth $(PATHS_N), $(PATHS_N) loads, worst transition [0-9]+\.[0-9]{3} ns, $(PATHS_CHECK)(, $(PATHS_CHECK))*, \
	by type: (no cells|$(PATHS_NAME) $(PATHS_N)(, $(PATHS_NAME) $(PATHS_N))*)$$
PATHS_LOGS   = $(foreach level,$(PATHS_LEVELS),$(CENSUS_DIR)/paths_$(level)_slow.log $(CENSUS_DIR)/paths_$(level)_fast.log)

.PHONY: path-census

path-census:
	@mkdir -p $(CENSUS_DIR)
	@rm -f $(PATHS_LOGS)
	@status=0; start=$$(date +%s); \
	$(call path_census,bsp_top,slow,$(FLAT_SLOW_LIBS) $(BF_DIR)/views/bsp_beamformer_slow.lib,long feed reset,$(PATHS_MODES),$(CENSUS_PERIODS)); \
	$(call path_census,bsp_top,fast,$(FLAT_FAST_LIBS) $(BF_DIR)/views/bsp_beamformer_fast.lib,reset,func,$(firstword $(CENSUS_PERIODS))); \
	$(call path_census,bsp_beamformer,slow,$(FLAT_SLOW_LIBS),reset,func,$(CENSUS_PERIODS)); \
	$(call path_census,bsp_beamformer,fast,$(FLAT_FAST_LIBS),reset,func,$(firstword $(CENSUS_PERIODS))); \
	grep -h -E '^(long|feed|reset): ' $(PATHS_LOGS) 2> /dev/null; \
	for log in $(PATHS_LOGS); do \
	    [ -f $$log ] || { echo "path-census: $$log was not written"; status=1; continue; }; \
	    ! grep -h '^paths: error' $$log || status=1; \
	    ! grep -q 'STA-165[0-9]' $$log || { echo "path-census: $$log: the parasitics are not of the netlist"; status=1; }; \
	    [ $$(grep -c '^reset: ' $$log) = 2 ] || { echo "path-census: $$log: no reset trees"; status=1; }; \
	    ! grep -E '^(long|feed|reset): ' $$log \
	        | grep -v -E -e '$(PATHS_LONG)' -e '$(PATHS_GROUP)' -e '$(PATHS_LANE)' -e '$(PATHS_BIT)' -e '$(PATHS_RESET)' \
	        | sed 's/^/path-census: unreadable: /' | grep . || status=1; \
	done; \
	top=$(CENSUS_DIR)/paths_bsp_top_slow.log; \
	[ $$(grep -c -E '^long: [a-z_]+ [0-9.]+ ns: ' $$top 2> /dev/null) = $$(( $(words $(PATHS_MODES)) * $(words $(CENSUS_PERIODS)) )) ] \
	    || { echo "path-census: $$top: long paths missing"; status=1; }; \
	[ $$(grep -c '^feed: u_beamformer_' $$top 2> /dev/null) = 18 ] && grep -q '^feed: worst bit ' $$top \
	    || { echo "path-census: $$top: feed missing"; status=1; }; \
	echo "path-census: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# worst setup, hold, recovery and removal of the top's saved stages at both corners, each in a session of
# its own on the stage's own wires (flow/stage_slack.tcl); global routes are not saved, so that stage's
# figures stand in its log
STAGE_SLACK := 4_place:placement:$(TOP_PLACE_PNR_HOOK) 5_cts:placement:$(TOP_PNR_HOOK) \
	6_route:extracted:$(TOP_PNR_HOOK) 6_eco:extracted:$(TOP_PNR_HOOK)

.PHONY: stage-slack

stage-slack:
	@mkdir -p $(CENSUS_DIR)
	@status=0; \
	for entry in $(STAGE_SLACK); do \
	    stage=$${entry%%:*}; rest=$${entry#*:}; wires=$${rest%%:*}; hook=$${rest#*:}; \
	    $(TOP_BACK_ENV) STAGE_DB=$(TOP_DIR)/$$stage.odb STAGE_LABEL=$$stage STAGE_WIRES=$$wires STAGE_HOOK=$$hook \
	        $(PNR_RUN) -log $(CENSUS_DIR)/stage_$$stage.log flow/stage_slack.tcl > /dev/null || status=1; \
	    grep '^stage: ' $(CENSUS_DIR)/stage_$$stage.log || status=1; \
	    [ $$(grep -c "^stage: $$stage \(slow\|fast\) setup" $(CENSUS_DIR)/stage_$$stage.log) = 2 ] \
	        || { echo "stage-slack: $$stage gave no figures"; status=1; }; \
	done; \
	exit $$status
