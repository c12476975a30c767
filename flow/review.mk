# run from the project's root as make -f flow/review.mk
include Makefile
.DEFAULT_GOAL := review

REVIEW_DIR := build/review

# the partition's netlists and the top's final layout, where the flow leaves them
REVIEW_BF_SYNTH ?= $(BF_DIR)/synth/bsp_beamformer.v
REVIEW_BF_FINAL ?= $(BF_DIR)/final/bsp_beamformer.v
REVIEW_TOP_FINAL ?= $(TOP_DIR)/final/bsp_top.v
REVIEW_TOP_DEF ?= $(TOP_DIR)/final/bsp_top.def

REVIEW_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
REVIEW_ENV = SIM_NETLIST="$(SIM_NETLIST)" PDK_ROOT=$(PDK_ROOT) PYTHONPATH=scripts
SLOTS = $(REVIEW_ENV) python3 tests/review/run_slots.py --package $(firstword $(BF_RTL))
WRONG_RTL := beam_from_written_slot beam_slot_early no_first_clear every_slot_written
COUNTS = $(REVIEW_ENV) python3 tests/review/count_edges.py --design $(TOP_RTL)
WRONG_COUNTS := early_wraps malformed_wraps read_drops_wrap status_drops_wrap peak_drops_wrap frame_at_request

.PHONY: review review-slots review-slots-netlist review-gates review-counts review-eco-base review-eco-run \
	review-eco review-eco-spares review-eco-frozen review-counts-starved review-swaps review-swaps-taken review-pairs

review: review-slots review-slots-netlist review-gates review-counts

# RTL at both legal MAC_UNITS, and every altered copy caught
review-slots:
	rm -rf $(REVIEW_DIR)/copies
	$(REVIEW_ENV) python3 tests/review/copies.py --out $(REVIEW_DIR)/copies
	$(SLOTS) --work $(REVIEW_DIR)/slots_rtl --design $(wordlist 2,100,$(BF_RTL))
	$(SLOTS) --work $(REVIEW_DIR)/slots_four_units --design $(wordlist 2,100,$(BF_RTL)) --copy $(REVIEW_DIR)/copies/four_units
	@for copy in $(WRONG_RTL); do \
	    $(SLOTS) --work $(REVIEW_DIR)/slots_$$copy --design $(wordlist 2,100,$(BF_RTL)) \
	        --copy $(REVIEW_DIR)/copies/$$copy --must-fail || exit 1; \
	done

# both netlists from an unknown start, with the clock gates in place, and a netlist with two slots' enables swapped
review-slots-netlist:
	$(SLOTS) --work $(REVIEW_DIR)/slots_synth --design $(REVIEW_BF_SYNTH) --models $(REVIEW_MODELS)
	$(SLOTS) --work $(REVIEW_DIR)/slots_final --design $(REVIEW_BF_FINAL) --models $(REVIEW_MODELS)
	rm -rf $(REVIEW_DIR)/netlist_copies
	$(REVIEW_ENV) python3 tests/review/copies.py --out $(REVIEW_DIR)/netlist_copies --netlist $(REVIEW_BF_FINAL)
	$(SLOTS) --work $(REVIEW_DIR)/slots_swapped_enables --design $(REVIEW_BF_FINAL) --models $(REVIEW_MODELS) \
	    --copy $(REVIEW_DIR)/netlist_copies/swapped_enables --must-fail

# test pins, registers and supply of every clock gate, and nothing on VDD reading the region but its clamps
review-gates:
	$(REVIEW_ENV) python3 tests/review/gate_domains.py --module bsp_beamformer --netlist $(REVIEW_BF_FINAL) --wrong
	$(REVIEW_ENV) python3 tests/review/gate_domains.py --module bsp_top --netlist $(REVIEW_TOP_FINAL) \
	    --partition $(REVIEW_BF_FINAL) --def $(REVIEW_TOP_DEF) --wrong

# the five error and drop counts and the frames searched count at and past 255, every read answered as
# the model answers it, and a copy without each count's guard, or with the frame counted at its report's
# request, caught
review-counts:
	rm -rf $(REVIEW_DIR)/count_copies
	$(REVIEW_ENV) python3 tests/review/copies.py --counts --out $(REVIEW_DIR)/count_copies
	$(COUNTS) --model-agrees --work $(REVIEW_DIR)/counts_rtl
	@for copy in $(WRONG_COUNTS); do \
	    $(COUNTS) --work $(REVIEW_DIR)/counts_$$copy --copy $(REVIEW_DIR)/count_copies/$$copy --must-fail || exit 1; \
	done

# A search that ends while the previous report still waits for its grant: the RTL counts the replaced
# report as dropped and passes, and release 1.3's count, which loses it uncounted, must fail.
review-counts-starved:
	rm -rf $(REVIEW_DIR)/count_copies
	$(REVIEW_ENV) python3 tests/review/copies.py --counts --out $(REVIEW_DIR)/count_copies
	$(COUNTS) --starved --model-agrees --work $(REVIEW_DIR)/counts_starved
	$(COUNTS) --starved --work $(REVIEW_DIR)/counts_starved_uncounted \
	    --copy $(REVIEW_DIR)/count_copies/replaced_uncounted --must-fail

# The metal-only change of the dropped-peak count needs a base layout of the count before the change:
# the top built again from its RTL with release 1.2's peak report (commit 157b881), which has neither the
# count's guard nor the replaced report's term of release 1.4.
REVIEW_BASE_TOP ?= $(REVIEW_DIR)/base_top
REVIEW_BASE_RTL := $(REVIEW_DIR)/base_rtl/acq_peak_report.sv
REVIEW_BASE_COMMIT := 157b881

$(REVIEW_BASE_RTL):
	mkdir -p $(dir $@) && git show $(REVIEW_BASE_COMMIT):rtl/acq_peak_report.sv > $@

review-eco-base: $(REVIEW_BASE_RTL)
	$(MAKE) top-back TOP_DIR=$(REVIEW_BASE_TOP) THREADS=$(THREADS) \
	    TOP_RTL="$(patsubst rtl/acq_peak_report.sv,$(REVIEW_BASE_RTL),$(TOP_RTL))"

# the change script on the base's final layout, into a scratch folder
REVIEW_ECO_DIR ?= $(REVIEW_DIR)/eco
REVIEW_ECO_ENV = $(TOP_BACK_ENV) RESULTS_DIR=$(REVIEW_ECO_DIR) REPORTS_DIR=$(REVIEW_ECO_DIR)/reports \
	ECO_BASE_DB=$(REVIEW_BASE_TOP)/final/bsp_top.odb ECO_COUNT=u_acq.u_report.st_peak_drops
ECO_COUNT_CHECK = python3 tests/review/eco_count.py --partition $(BF_DIR)/final/bsp_beamformer.v \
	--liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

review-eco-run:
	rm -rf $(REVIEW_ECO_DIR) && mkdir -p $(REVIEW_ECO_DIR)/reports
	$(REVIEW_ECO_ENV) $(PNR_RUN) -log $(REVIEW_ECO_DIR)/eco.log flow/eco_saturate.tcl > /dev/null
	@grep '^eco' $(REVIEW_ECO_DIR)/eco.log

# the changed count gate by gate, and the base's, which must not saturate; the new enable's timing
review-eco: review-eco-run
	$(ECO_COUNT_CHECK) --netlist $(REVIEW_ECO_DIR)/final/bsp_top.v --report $(REVIEW_ECO_DIR)/reports/eco_saturate_enable.rpt
	$(ECO_COUNT_CHECK) --netlist $(REVIEW_BASE_TOP)/final/bsp_top.v --must-fail

# the spare check on the base, then on the changed layout with the spares that the change took, and
# the changed layout without that list, which must fail
review-eco-spares:
	python3 scripts/spare_check.py --def $(REVIEW_BASE_TOP)/final/bsp_top.def $(SPARE_LEFS) $(SPARE_SETS_TOP)
	python3 scripts/spare_check.py --def $(REVIEW_ECO_DIR)/final/bsp_top.def $(SPARE_LEFS) $(SPARE_SETS_TOP) \
	    --used $(REVIEW_ECO_DIR)/reports/eco_spares_used.txt
	! python3 scripts/spare_check.py --def $(REVIEW_ECO_DIR)/final/bsp_top.def $(SPARE_LEFS) $(SPARE_SETS_TOP) > /dev/null

# what the top's sign-off freezes, against the base, and a copy with one spare moved by a site
review-eco-frozen:
	python3 tests/review/eco_frozen.py --work $(REVIEW_ECO_DIR)/frozen --final $(REVIEW_ECO_DIR)/final/bsp_top.def \
	    --base $(REVIEW_BASE_TOP)/final/bsp_top.def

# Track pages: channel 0 of the vector after a loop update sent at the last edge at which the reference
# model misses the waiting page and one and two edges before it. Copies that raise wgt_ready one or two
# edges early must be caught at or before the last missing edge. A command cancels every update that could
# wait behind its page, so the case held_update finds no edge to plan at and runs only on the RTL up to
# release 1.4.2 (commit ba3b3f7), as SWAPS_MISSED="... held_update".
SWAPS = $(REVIEW_ENV) python3 tests/review/swap_edges.py
SWAPS_MISSED := swap_edge_0 swap_edge_1 swap_edge_2
SWAPS_TAKEN := swap_edge_3 swap_edge_4 swap_edge_5
WRONG_MISSED := ready_at_129 ready_at_130

review-swaps:
	rm -rf $(REVIEW_DIR)/grade_copies
	$(REVIEW_ENV) python3 tests/review/copies.py --grade --out $(REVIEW_DIR)/grade_copies
	$(SWAPS) --work $(REVIEW_DIR)/swaps_rtl --cases $(SWAPS_MISSED)
	@for copy in $(WRONG_MISSED); do \
	    $(SWAPS) --work $(REVIEW_DIR)/swaps_$$copy --cases $(SWAPS_MISSED) \
	        --copy $(REVIEW_DIR)/grade_copies/$$copy --must-fail || exit 1; \
	done

# The same vector sent one to three edges after that edge, which the model forms with the new page, and a
# copy that issues the loop update one edge late, which must miss the page at the first of them.
review-swaps-taken:
	rm -rf $(REVIEW_DIR)/grade_copies
	$(REVIEW_ENV) python3 tests/review/copies.py --grade --out $(REVIEW_DIR)/grade_copies
	$(SWAPS) --work $(REVIEW_DIR)/swaps_taken --cases $(SWAPS_TAKEN)
	$(SWAPS) --work $(REVIEW_DIR)/swaps_loop_issue_late --cases $(SWAPS_TAKEN) \
	    --copy $(REVIEW_DIR)/grade_copies/loop_issue_late --must-fail

# Each block that the 150 MHz grade changed beside release 1.2's on random stimulus with resets in
# traffic, and an altered copy of each caught. The loop filter's page rule and the search's wait changed
# top_steering and acq_peak_search in function after release 1.4.2, so the pairs hold for the RTL up to
# that release and run at commit ba3b3f7.
PAIRS = $(REVIEW_ENV) python3 tests/review/grade_pairs.py
WRONG_PAIRS := rank_before_candidate done_early select_from_phase next_step_of_old_page shift_at_write taper_early

review-pairs:
	$(PAIRS) --work $(REVIEW_DIR)/pairs_rtl
	$(PAIRS) --work $(REVIEW_DIR)/pairs_rtl_seed_2 --seed 2
	@for copy in $(WRONG_PAIRS); do \
	    $(PAIRS) --work $(REVIEW_DIR)/pairs_$$copy --wrong $$copy || exit 1; \
	done

# Peak reports replaced before their grant: the dropped-peak count through its 254th to 257th loss with
# replacements, drops and deliveries after grant waits mixed, reads of ACQ_STATUS at the edges around each,
# a replacement at the edge at which the clamps engage, the supply removed, and the region's reset alone in
# mid-count. Copies without the replacement term, without saturation, or with the field unclamped are caught.
REPLACED = $(REVIEW_ENV) python3 tests/review/replaced_count.py --design $(TOP_RTL)

.PHONY: review-replaced review-replaced-edges

review-replaced:
	$(REPLACED) --work $(REVIEW_DIR)/replaced --wrong replaced_uncounted drops_wrap clamp_open

# A search at the edge of the FIFO's grant of the waiting report, where the grant writes the new report and the
# waiting one counts, and at the edge of its drop with room for the next report one edge later, where the drop
# takes both and each counts; a copy without the replacement term caught.
review-replaced-edges:
	$(REPLACED) --work $(REVIEW_DIR)/replaced_edges --same-edge --wrong replaced_uncounted
