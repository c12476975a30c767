# project checks beside sign-off, on the final netlists of both levels
CHECKS_DIR := build/checks

# the top's final netlist once it is routed, its placed one until then
TOP_CHECK_NETLIST ?= $(firstword $(wildcard $(TOP_DIR)/final/bsp_top.v) $(TOP_DIR)/4_place.v)
TOP_CHECK_DEF     ?= $(firstword $(wildcard $(TOP_DIR)/final/bsp_top.def) $(TOP_DIR)/4_place.def)
BF_CHECK_NETLIST  ?= $(BF_DIR)/final/bsp_beamformer.v

CHECK_ENV = SIM_NETLIST="$(SIM_NETLIST)" PDK_ROOT=$(PDK_ROOT)

.PHONY: checks bf-floorplan-check scan-shift-bf scan-shift-top xcheck-bf xcheck-top power-off-sim flat-timing level-figures spare-check grade-budget \
	spare-check-selftest

checks: scan-shift-bf scan-shift-top xcheck-bf xcheck-top power-off-sim flat-timing level-figures spare-check grade-budget

# spare cells of both levels: ties, open outputs, supplies, fence and reach (specification, Spare cells)
SPARE_LEFS = $(foreach lef,$(TOP_LEFS) $(SRAM_DIR)/lef/$(SRAM_2P).lef,--lef $(lef))
SPARE_SETS_BF = --set spare_g=$(SPARE_REACH):all --set spare_q=$(SPARE_WIDE_REACH):all
SPARE_SETS_TOP = --region $(TOP_REGION) --set spare_b=$(TOP_SPARE_REACH):always-on \
	--set spare_w=$(TOP_SPARE_WIDE_REACH):always-on --set spare_acq_b=$(TOP_SPARE_REGION_REACH):region \
	--set spare_acq_w=$(TOP_SPARE_REGION_WIDE_REACH):region

spare-check:
	status=0; \
	python3 scripts/spare_check.py --def $(BF_DIR)/final/bsp_beamformer.def $(SPARE_LEFS) $(SPARE_SETS_BF) || status=1; \
	python3 scripts/spare_check.py --def $(TOP_CHECK_DEF) $(SPARE_LEFS) $(SPARE_SETS_TOP) \
	    $(if $(LAYOUT_BASE),--used $(TOP_DIR)/reports/eco_spares_used.txt) || status=1; \
	exit $$status

spare-check-selftest:
	python3 scripts/spare_check.py --selftest --def $(TOP_CHECK_DEF) $(SPARE_LEFS) $(SPARE_SETS_TOP)

# scan shift through every chain
scan-shift-bf:
	$(CHECK_ENV) python3 scripts/scan_shift.py --level bf --netlist $(BF_CHECK_NETLIST) --work $(CHECKS_DIR)/scan_bf

scan-shift-top:
	$(CHECK_ENV) python3 scripts/scan_shift.py --level top --netlist $(TOP_CHECK_NETLIST) \
	    --partition $(BF_CHECK_NETLIST) --work $(CHECKS_DIR)/scan_top

# the partition's floorplan and scan checks alone, on the placed DEF as it stands
# The faults call this and not bf-check, because bf-check first remakes every stage whose stamp differs, and
# THREADS is in every stamp, so a run under another thread count would rebuild the DEF that a fault changed.
bf-floorplan-check:
	python3 scripts/check_floorplan.py --def $(BF_DIR)/placed.def --settings flow/bsp_beamformer.mk \
	    --lef $(SRAM_DIR)/lef/$(SRAM_2P).lef --lef $(SC_LEF)

# reset from an unknown start
xcheck-bf:
	$(CHECK_ENV) python3 scripts/xcheck.py --level bf --netlist $(BF_CHECK_NETLIST) --work $(CHECKS_DIR)/xcheck_bf

xcheck-top:
	$(CHECK_ENV) python3 scripts/xcheck.py --level top --netlist $(TOP_CHECK_NETLIST) \
	    --partition $(BF_CHECK_NETLIST) --work $(CHECKS_DIR)/xcheck_top

# the acquisition region powered off and on under traffic
power-off-sim:
	$(CHECK_ENV) python3 scripts/power_off.py --netlist $(TOP_CHECK_NETLIST) --def $(TOP_CHECK_DEF) \
	    --partition $(BF_CHECK_NETLIST) --work $(CHECKS_DIR)/power_off

# flat timing of the top with the partitions' netlists, each corner and mode in a session of its own
FLAT_DIR       := $(CHECKS_DIR)/flat
FLAT_SLOW_LIBS := $(STD_SLOW_LIB) $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
FLAT_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib \
	$(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
FLAT_PARTITION_SPEF ?= $(BF_DIR)/views/bsp_beamformer.spef

# the top's extraction once it is routed, a placement estimate until then, with the top's clock ideal
TOP_CHECK_SPEF  ?= $(firstword $(wildcard $(TOP_DIR)/final/bsp_top.spef) $(FLAT_DIR)/bsp_top_placement.spef)
FLAT_TOP_CLOCK  ?= $(if $(findstring /final/,$(TOP_CHECK_NETLIST)),propagated,ideal)

FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP_NETLIST=$(TOP_CHECK_NETLIST) FLAT_PARTITION_NETLIST=$(BF_CHECK_NETLIST) \
	FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) FLAT_TOP_SPEF=$(TOP_CHECK_SPEF) FLAT_TOP_CLOCK=$(FLAT_TOP_CLOCK)

# Once each level's sign-off run has judged its final layout, a corner is timed on that run's parasitics of
# the corner, and the flow's extraction stands in before. $(1) level, $(2) build folder, $(3) corner
flat_spef = $$(python3 scripts/view_parasitics.py --run build/signoff/$(1)/report.json \
	--spef build/signoff/$(1)/parasitics/$(3).spef $(2)/final/$(1).gds $(2)/final/$(1).def 2>/dev/null)
FLAT_CORNER_slow := slow_1p08V_125C
FLAT_CORNER_fast := fast_1p32V_m40C

$(FLAT_DIR)/bsp_top_placement.spef: $(TOP_CHECK_DEF) flow/flat_timing.tcl
	@mkdir -p $(@D)
	$(FLAT_ENV) FLAT_STEP=parasitics FLAT_LEFS="$(TOP_LEFS)" FLAT_LIBS="$(TOP_LIBS)" FLAT_TOP_DEF=$(TOP_CHECK_DEF) \
	    $(PNR_RUN) -log $(FLAT_DIR)/parasitics.log flow/flat_timing.tcl > /dev/null

# the 150 MHz grade in every mode, then the 135 MHz grade in the functional modes
FLAT_GRADE_135 := 7.407
FLAT_RUNS      := $(TOP_MODES) $(foreach mode,$(filter-out shift,$(TOP_MODES)),$(mode)@$(FLAT_GRADE_135))

flat-timing: $(TOP_CHECK_SPEF)
	@mkdir -p $(FLAT_DIR)
	@status=0; for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(FLAT_SLOW_LIBS)"; name=$(FLAT_CORNER_slow); \
	    else libs="$(FLAT_FAST_LIBS)"; name=$(FLAT_CORNER_fast); fi; \
	    top_spef=$(call flat_spef,bsp_top,$(TOP_DIR),$$name); top_spef=$${top_spef:-$(TOP_CHECK_SPEF)}; \
	    partition_spef=$(call flat_spef,bsp_beamformer,$(BF_DIR),$$name); \
	    partition_spef=$${partition_spef:-$(FLAT_PARTITION_SPEF)}; \
	    echo "flat: $$corner parasitics $$top_spef and $$partition_spef"; \
	    for run in $(FLAT_RUNS); do \
	        mode=$${run%@*}; period=$$(echo $$run | sed -n 's/.*@//p'); \
	        log=$(FLAT_DIR)/$${corner}_$$mode$${period:+_$$period}.log; \
	        $(FLAT_ENV) FLAT_TOP_SPEF=$$top_spef FLAT_PARTITION_SPEF=$$partition_spef \
	        FLAT_STEP=timing FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_PERIOD=$$period FLAT_LIBS="$$libs" \
	            $(PNR_RUN) -log $$log flow/flat_timing.tcl > /dev/null || status=1; \
	        grep -q "^flat: $$corner $$run \(pass\|FAIL\)" $$log || { echo "flat: $$corner $$run did not finish, see $$log"; status=1; }; \
	        grep '^flat: ' $$log | grep -v ' partitions '; \
	    done; \
	done; exit $$status

# starting utilization of both levels, and clock arrival across the levels from flat timing
FIGURES_DIR := $(CHECKS_DIR)/figures

level-figures: $(TOP_CHECK_SPEF)
	@mkdir -p $(FIGURES_DIR)
	$(FLAT_ENV) FLAT_STEP=timing FLAT_CORNER=slow FLAT_MODE=func FLAT_LIBS="$(FLAT_SLOW_LIBS)" FLAT_CLOCK_ARRIVALS=1 \
	    $(PNR_RUN) -log $(FIGURES_DIR)/clock.log flow/flat_timing.tcl > /dev/null || \
	    grep -q '^flat: slow func FAIL' $(FIGURES_DIR)/clock.log
	python3 scripts/level_figures.py --level bsp_beamformer $(BF_DIR)/4_1_scan.def --level bsp_top $(TOP_DIR)/4_1_scan.def \
	    $(foreach lef,$(TOP_LEFS) $(SRAM_DIR)/lef/$(SRAM_2P).lef,--lef $(lef)) --clock-log $(FIGURES_DIR)/clock.log \
	    --final bsp_beamformer $(BF_DIR)/final/bsp_beamformer.def --final bsp_top $(TOP_CHECK_DEF)

# both levels timed at each speed grade on the sign-off runs' parasitics, the failing paths grouped by cause
# (specification, Path budgets of the two grades). acq_off is left to sign-off, since the router's timer took
# another register as the mean clock arrival there (2.94 ns against sign-off's 2.73 on a first 150 MHz layout),
# which moves every port budget.
BUDGET_DIR    := $(CHECKS_DIR)/budget
BUDGET_GRADES := 6.667 7.407
BUDGET_SPEF    = build/signoff/$(1)/parasitics/slow_1p08V_125C.spef

grade-budget:
	@mkdir -p $(BUDGET_DIR)
	@status=0; for period in $(BUDGET_GRADES); do \
	    for mode in func capture; do \
	        BUDGET_LOAD=db BUDGET_ODB=$(BF_DIR)/final/bsp_beamformer.odb BUDGET_SPEF=$(call BUDGET_SPEF,bsp_beamformer) \
	        BUDGET_LIBS="$(FLAT_SLOW_LIBS)" BUDGET_SDC="constraints/bsp_beamformer_$$mode.sdc $(BF_SDC)" \
	        BUDGET_PERIOD=$$period BUDGET_CHECK=max BUDGET_COUNT=3000 BUDGET_OUT=$(BUDGET_DIR)/bf_$${mode}_$$period.rpt \
	            $(PNR_RUN) -log $(BUDGET_DIR)/bf_$${mode}_$$period.log flow/budget.tcl > /dev/null || status=1; \
	    done; \
	    for mode in func capture; do \
	        BUDGET_LOAD=db BUDGET_ODB=$(TOP_DIR)/final/bsp_top.odb BUDGET_SPEF=$(call BUDGET_SPEF,bsp_top) \
	        BUDGET_LIBS="$(FLAT_SLOW_LIBS) $(BF_DIR)/views/bsp_beamformer_slow.lib" \
	        BUDGET_SDC="constraints/bsp_top_$$mode.sdc $(TOP_SDC)" \
	        BUDGET_PERIOD=$$period BUDGET_CHECK=max BUDGET_COUNT=3000 BUDGET_OUT=$(BUDGET_DIR)/top_$${mode}_$$period.rpt \
	            $(PNR_RUN) -log $(BUDGET_DIR)/top_$${mode}_$$period.log flow/budget.tcl > /dev/null || status=1; \
	    done; \
	done; \
	grep -h '^budget:' $(BUDGET_DIR)/*.log; \
	python3 scripts/grade_budget.py --all $(BUDGET_DIR)/*.rpt > $(BUDGET_DIR)/classes.txt || status=1; \
	exit $$status
