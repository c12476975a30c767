# mutants that the bench's draws leave, each answered by a directed test, a proof or a planted fault
MUTANTS_DIR := build/mutants
MUTANTS_ENV = SIM_NETLIST="$(SIM_NETLIST)" PDK_ROOT=$(PDK_ROOT)
FORMAL ?= sby

DIRECTED = $(MUTANTS_ENV) python3 tests/mutants/run_directed.py --design $(TOP_RTL)

.PHONY: mutants mutants-reset-edge mutants-sample-proof mutants-clock-enable mutants-detector-run

mutants: mutants-reset-edge mutants-sample-proof mutants-clock-enable mutants-detector-run

# The beam load's reset term stuck at 1 shows only when the partitions see a reset of one edge, which capture
# mode gives, since rst_n bypasses the synchronizer there. The RTL must pass and the mutant fail.
mutants-reset-edge:
	rm -rf $(MUTANTS_DIR)/copies
	python3 tests/mutants/mutate.py --out $(MUTANTS_DIR)/copies beam_load_reset_stuck
	$(DIRECTED) --work $(MUTANTS_DIR)/reset_edge_rtl --bench tests/mutants/reset_edge_tb.sv --top reset_edge_tb \
	    --words "RESET EDGE"
	$(DIRECTED) --work $(MUTANTS_DIR)/reset_edge_mutant --bench tests/mutants/reset_edge_tb.sv --top reset_edge_tb \
	    --words "RESET EDGE" --copy $(MUTANTS_DIR)/copies/beam_load_reset_stuck --must-fail

# The inverted bit of the sample register could only show with sample words on consecutive edges. The input
# stage and its mutant are proved equal from a start of zeros under that rule, and the proof must fail without
# the rule and on the beam load's mutant. The top's receiver is proved to keep the rule at the partitions' pins
# for every input, resets between edges and test mode included, and must fail without its check of early words.
# Each task has its expected verdict, so an undecided one fails.
PROOF_VERDICTS := proof_spaced:PASS proof_unspaced:FAIL proof_beam_load:FAIL spacing_design:PASS \
	spacing_early_words_passed:FAIL

mutants-sample-proof:
	rm -rf $(MUTANTS_DIR)/renamed $(MUTANTS_DIR)/proof_* $(MUTANTS_DIR)/spacing_*
	python3 tests/mutants/mutate.py --out $(MUTANTS_DIR)/renamed --suffix _mutant sample_bit_inverted beam_load_reset_stuck
	python3 tests/mutants/mutate.py --out $(MUTANTS_DIR)/renamed early_words_passed
	status=0; \
	$(FORMAL) -f --prefix $(MUTANTS_DIR)/proof tests/mutants/input_stage_pair.sby > $(MUTANTS_DIR)/proof.log 2>&1 || status=1; \
	$(FORMAL) -f --prefix $(MUTANTS_DIR)/spacing tests/mutants/receiver_spacing.sby >> $(MUTANTS_DIR)/proof.log 2>&1 || status=1; \
	grep -E 'DONE' $(MUTANTS_DIR)/proof.log; \
	for verdict in $(PROOF_VERDICTS); do \
	    grep -q "$${verdict%:*}\] DONE ($${verdict#*:}" $(MUTANTS_DIR)/proof.log || { echo "$$verdict not seen"; status=1; }; \
	done; exit $$status

# The detector of partition 3 running on after the last beam adds powers only at edges without its pwr_valid, and
# the feed reads pwr_valid of partition 0 alone. The proofs cover the detector against its mutant, partitions 0
# and 3 in step at the top for every input, from a start of zeros and from any start after four edges of reset,
# and the feed with the region's integrator. Each has a task that must fail, and an undecided task fails the
# target.
DETECTOR_RUN_VERDICTS := detector_run_detector_gated:PASS detector_run_detector_ungated:FAIL \
	detector_run_top_lockstep:PASS detector_run_top_row_cut:FAIL detector_run_top_any_start:PASS \
	detector_run_top_no_reset:FAIL detector_run_feed_design:PASS detector_run_feed_unassumed:FAIL

mutants-detector-run:
	rm -rf $(MUTANTS_DIR)/detector_run_* $(MUTANTS_DIR)/detector_run.log
	python3 tests/mutants/mutate.py --out $(MUTANTS_DIR)/detector_run_copies --suffix _mutant detector_run_stuck
	status=0; \
	DETECTOR_RUN_COPIES=$(MUTANTS_DIR)/detector_run_copies $(FORMAL) -f --prefix $(MUTANTS_DIR)/detector_run \
	    tests/mutants/detector_run.sby > $(MUTANTS_DIR)/detector_run.log 2>&1 || status=1; \
	grep -E 'DONE' $(MUTANTS_DIR)/detector_run.log; \
	for verdict in $(DETECTOR_RUN_VERDICTS); do \
	    grep -q "$${verdict%:*}\] DONE ($${verdict#*:}" $(MUTANTS_DIR)/detector_run.log || { echo "$$verdict not seen"; status=1; }; \
	done; exit $$status

# The region's clock gate enabled for good: the power-off simulation must fail on the region's clock, which runs
# while the clamps are engaged. make power-off-sim runs the same simulation on the netlist as built.
CLOCK_ENABLE_DIR := $(MUTANTS_DIR)/clock_enable_stuck

mutants-clock-enable:
	rm -rf $(CLOCK_ENABLE_DIR) && mkdir -p $(CLOCK_ENABLE_DIR)
	cp $(TOP_CHECK_NETLIST) $(CLOCK_ENABLE_DIR)/bsp_top.v
	python3 tests/mutants/clock_enable_stuck.py $(CLOCK_ENABLE_DIR)/bsp_top.v
	$(CHECK_ENV) python3 scripts/power_off.py --netlist $(CLOCK_ENABLE_DIR)/bsp_top.v --def $(TOP_CHECK_DEF) \
	    --partition $(BF_CHECK_NETLIST) --work $(CLOCK_ENABLE_DIR)/power_off > $(CLOCK_ENABLE_DIR)/power_off.log 2>&1; \
	status=$$?; grep -E "^(FAIL|u_acq_clock_gate|power-off)" -A1 $(CLOCK_ENABLE_DIR)/power_off.log | head -8; \
	if [ $$status -eq 0 ]; then echo "mutant not caught: the power-off simulation passes"; exit 1; fi; \
	grep -q "gated clock u_acq_clock_gate.u_cell rose at" $(CLOCK_ENABLE_DIR)/power_off.log || \
	    { echo "the power-off simulation failed, but not on the region's clock"; exit 1; }
