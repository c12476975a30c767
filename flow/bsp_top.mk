# partition views, from the partition's view target; a stand-in folder can be given on the command line
TOP_PARTITION_VIEWS ?= $(BF_DIR)/views

TOP_LEFS := $(TECH_LEF) $(SC_LEF) $(SRAM_DIR)/lef/$(SRAM_1P).lef $(TOP_PARTITION_VIEWS)/bsp_beamformer.lef
TOP_LIBS := $(TOP_SLOW_LIBS) $(TOP_PARTITION_VIEWS)/bsp_beamformer_slow.lib

# floorplan: the frozen outline, and the utilization that the netlist must come within a point of
TOP_CORE_WIDTH        = 4007.04
TOP_CORE_HEIGHT       = 2003.40
TOP_CORE_UTILIZATION  = 53
TOP_CORE_MARGIN_X     = 30.24
TOP_CORE_MARGIN_Y     = 30.24
TOP_CHANNEL_X         = 24.96
TOP_CHANNEL_Y         = 22.68
TOP_WEST_COLUMN       = 80.64
TOP_MACRO_HALO        = 10.08 7.56
TOP_REGION            = u_acq
TOP_REGION_UTILIZATION = 50
TOP_REGION_MARGIN     = 10.08
TOP_BOUNDARY_CELLS    = bsp_clamp bsp_clock_gate
TOP_MIN_ROUTING_LAYER = Metal1
TOP_MAX_ROUTING_LAYER = TopMetal1
TOP_PIN_LAYER         = Metal3
TOP_PIN_PITCH         = 2.52

# west pins from south to north, east pins from south to north
TOP_WEST_PINS = clk rst_n smp_valid smp_cfg smp_first smp_last smp_data* acq_pwr_on acq_clamp scan_en test_mode scan_in* scan_out*
TOP_EAST_PINS = trk_valid trk_data* rpt_ready rpt_valid rpt_last rpt_data*

# power grid
TOP_STRAP_WIDTH    = 2.2
TOP_WEST_STRAPS    = VDD VSS
TOP_TM2_WIDTH      = 6.0
TOP_FEEDER_WIDTH   = 30.0
TOP_FEEDER_DEPTH   = 300.0
TOP_BUS_WIDTH      = 10.0
TOP_BUS_PITCH      = 60.48
TOP_TAPS           = VDD:3 VSS:3 VDD_ACQ:4
TOP_TAP_LENGTH     = 10.0
TOP_VIA_PITCH      = 4.8

# scan: chains 0 to 3 pass the partitions, 6 and 7 lie in the region
TOP_SCAN_CHAINS        = 8
TOP_ALWAYS_ON_CHAINS   = 0 1 2 3 4 5
TOP_REGION_CHAINS      = 6 7
TOP_SYNCHRONIZERS      = bsp_sync:meta:q bsp_reset_sync:stage[0]:stage[1]

# tied pins within this many um share a tie cell, up to the fanout limit
TOP_TIE_SHARE_RADIUS       = 100
TOP_TIE_SHARE_LOADS        = 8

# spare cells (specification, Spare cells): basic gates within the reach of every logic cell in x and in y,
# the rest of the set within the wide reach, on each side of the region's fence
TOP_SPARE_REACH             = 150
TOP_SPARE_REGION_REACH      = 100
TOP_SPARE_CELLS             = sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand3_1
TOP_SPARE_WIDE_REACH        = 600
TOP_SPARE_REGION_WIDE_REACH = 200
TOP_SPARE_WIDE_CELLS        = sg13g2_inv_1 sg13g2_nand4_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_mux2_1 \
	sg13g2_buf_4 sg13g2_sdfrbpq_1 sg13g2_slgcp_1
TOP_SPARE_TIE_LOADS         = 8
# After the tree and on global routes a logic cell within this many um of the reach gets a cluster,
# since the legalization after it moved cells at the fence by up to 10 um.
TOP_SPARE_TOP_UP_MARGIN     = 20
TOP_SPARE_ROW_SEARCH        = 30

# Timing ECO after routing. With the cut resistance and corner scaling of flow/extract.tcl the flow reads
# at most 7 ps above sign-off over the 500 worst endpoints (record r022), so the top keeps the
# partition's margin.
TOP_ECO_SETUP_MARGIN        = 0.05

# The ECO keeps the hold margin of the earlier repairs, which the bank memories' data inputs need: with
# 0.03 ns the flow read +0.057 ns into a bank's A_DIN where flat timing across the partitions read -0.023.
TOP_ECO_HOLD_MARGIN         = 0.1

# The repairs after the tree and on global routes aim 0.05 ns above zero, as the flow reads sign-off's
# slack or less. Area is given back on the paths with more than 0.15 ns to spare after the tree and on
# global routes, never on the designed trees and repeaters, and the transition repair after each
# recovery and in the timing ECO keeps a tenth of the 1.0 ns bar in hand, so that no data net ends over
# 0.9 ns (specification, Area recovery). Placement holds the bar itself.
TOP_SETUP_SLACK_MARGIN      = 0.05
TOP_RECOVER_MARGIN          = 0.15
TOP_ROUTE_RECOVER_MARGIN    = 0.15
TOP_RECOVER_SLEW_MARGIN     = 10
TOP_ECO_SLEW_MARGIN         = 10

# global placement, timed in one mode; guides are filled to this share
TOP_PLACE_MODE             = func
TOP_GUIDE_UTILIZATION      = 40
TOP_PLACE_DENSITY          = 0.62
TOP_GPL_TIMING_DRIVEN      = 1
# The timed placement keeps none of its own buffers and sizes, as in the partition, and the long nets
# are buffered by the transition repair after it (specification, Floorplan). A clamp that drives a port
# gets a buffer beside it, and setup repair and timed placement give slack beyond the target for area
# (a file of the layout tool's own settings in tools/hooks/). From the tree on, the estimates are made
# from the kit's extraction rules as well (record r029). The longest wire of the placement's transition
# repair and setup repair at placement (1) or not are trial settings of record r027.
TOP_GPL_KEEP_RESIZE        = 0
TOP_CLAMP_PORT_BUFFERS     = 1
TOP_PLACE_MAX_WIRE         =
TOP_PLACE_SETUP_REPAIR     = 1
TOP_PNR_HOOK               = tools/hooks/top_closure.tcl
TOP_PLACE_PNR_HOOK         = tools/hooks/top_spend_slack.tcl

# scan_en's tree from its loads up, a level each as cell:loads:span in um (specification, Scan enable)
TOP_SCAN_ENABLE_TREE       = sg13g2_buf_1:8:300 sg13g2_buf_2:8:1000 sg13g2_buf_4:8:8000 sg13g2_buf_8:8:8000 \
	sg13g2_buf_8:8:8000

# reset tree from its loads up, as for scan_en (specification, Resets)
TOP_RESET_TREE             = sg13g2_buf_2:8:250 sg13g2_buf_4:8:800 sg13g2_buf_8:8:8000 sg13g2_buf_16:8:8000

# the feed's repeater registers halfway along the way from the partitions' power pins to the region input
# registers at the fence, and one repeater size along both legs (specification, Region feed)
TOP_FEED_COLUMN_OFFSET     = 20
TOP_FEED_REPEATER          = sg13g2_buf_2
TOP_FEED_REPEATER_SPACING  = 800

# read registers at the memories' output pins, two banks of 64 bits
TOP_READ_REGISTERS         = 128
TOP_GPL_ROUTABILITY_DRIVEN = 1

# the settings above, and never a variable that a calling make or the environment passes down
TOP_SETTINGS := $(filter-out TOP_PARTITION_VIEWS TOP_DIR TOP_EQ_DIR TOP_SDC TOP_RTL TOP_SLOW_LIBS TOP_LEFS TOP_LIBS, \
	$(foreach setting,$(filter TOP_%,$(.VARIABLES)),$(if $(filter file,$(origin $(setting))),$(setting))))
TOP_ENV = DESIGN_NAME=bsp_top RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports SDC_FILE=$(TOP_SDC) \
	LIB_FILES="$(TOP_LIBS)" LEF_FILES="$(TOP_LEFS)" MAKE_TRACKS=flow/make_tracks.tcl \
	$(foreach setting,$(sort $(TOP_SETTINGS)),$(setting)="$($(setting))")

TOP_FLOW_COMMON := flow/bsp_top.mk flow/load.tcl flow/scan.tcl flow/top_scan.tcl $(TOP_SDC) $(TOP_LEFS) $(TOP_LIBS)

.PHONY: top-floorplan top-pdn top-place top-check top-floorplan-check top-sources top-timing clean-top

top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb

$(eval $(call layout_stage,$(TOP_DIR)/2_floorplan.odb,$(TOP_DIR)/synth/bsp_top.v flow/top_floorplan.tcl flow/make_tracks.tcl $(TOP_FLOW_COMMON),$(TOP_ENV)))
ifeq ($(LAYOUT_BASE),)
$(TOP_DIR)/2_floorplan.odb:
	@mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	$(TOP_ENV) NETLIST=$(TOP_DIR)/synth/bsp_top.v $(PNR_RUN) -log $(TOP_DIR)/logs/2_floorplan.log flow/top_floorplan.tcl > /dev/null
	@grep '^floorplan:' $(TOP_DIR)/logs/2_floorplan.log
endif

$(eval $(call layout_stage,$(TOP_DIR)/3_pdn.odb,$(TOP_DIR)/2_floorplan.odb flow/top_pdn.tcl $(TOP_FLOW_COMMON),$(TOP_ENV)))
ifeq ($(LAYOUT_BASE),)
$(TOP_DIR)/3_pdn.odb:
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_DIR)/logs/3_pdn.log flow/top_pdn.tcl > /dev/null
	@grep '^pdn:' $(TOP_DIR)/logs/3_pdn.log
endif

$(eval $(call layout_stage,$(TOP_DIR)/4_place.odb,$(TOP_DIR)/3_pdn.odb flow/top_place.tcl flow/clock_gates.tcl flow/ties.tcl flow/spares.tcl flow/guides.tcl flow/fanout_tree.tcl flow/feed.tcl constraints/bsp_top_$(TOP_PLACE_MODE).sdc $(TOP_PLACE_PNR_HOOK) $(TOP_FLOW_COMMON),$(TOP_ENV) CLOCK_GATE_SPAN=$(CLOCK_GATE_SPAN)))
ifeq ($(LAYOUT_BASE),)
$(TOP_DIR)/4_place.odb:
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_DIR)/logs/4_place.log flow/top_place.tcl > /dev/null
	@grep -E '^(scan|place):' $(TOP_DIR)/logs/4_place.log
endif

# setup at placement in each sign-off mode; the flow itself reads the common file alone, with scan_en free
TOP_MODES := func acq_off capture shift

top-timing: $(foreach mode,$(TOP_MODES),$(TOP_DIR)/logs/4_place_$(mode).log)
	@grep -h 'worst setup' $^

# one thread a mode, so that make -j4 runs all four on four threads
$(TOP_DIR)/logs/4_place_%.log: private THREADS = 1
$(TOP_DIR)/logs/4_place_%.log: $(TOP_DIR)/4_place.odb flow/top_timing.tcl constraints/bsp_top_%.sdc $(TOP_SDC)
	$(TOP_ENV) TOP_MODE=$* TOP_TIMING_STAGE=4_place $(PNR_RUN) -log $@ flow/top_timing.tcl > /dev/null

# floorplan, grid and scan checks on the placed DEF
top-check: $(TOP_DIR)/4_place.odb top-sources
	$(MAKE) --no-print-directory top-floorplan-check

# the check alone, on the placed DEF as it stands
top-floorplan-check:
	python3 scripts/check_top_floorplan.py --def $(TOP_DIR)/placed.def --settings flow/bsp_top.mk \
	    --lef $(SRAM_DIR)/lef/$(SRAM_1P).lef --lef $(SC_LEF) --lef $(TOP_PARTITION_VIEWS)/bsp_beamformer.lef \
	    --rtl rtl/bsp_top.sv

# sign-off's power sources must be the taps that the grid drew
top-sources: $(TOP_DIR)/3_pdn.odb scripts/power_sources.py
	python3 scripts/power_sources.py --check --pdn-log $(TOP_DIR)/logs/3_pdn.log \
	    --floorplan-log $(TOP_DIR)/logs/2_floorplan.log --tap-length $(TOP_TAP_LENGTH)

clean-top:
	rm -rf $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.v $(TOP_DIR)/reports $(TOP_DIR)/logs/[2-9]_* $(TOP_DIR)/final $(TOP_DIR)/views

# clock tree, routing, finish and hand-off views
include flow/bsp_top_back.mk
