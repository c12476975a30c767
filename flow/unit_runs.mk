# The runs of track commands with a track page in flight and of a search that the next frame overlaps, at both
# legal MAC_UNITS: on the RTL, where they must pass, on release 1.4.2's RTL, where each must fail, and on altered
# copies of the RTL, each of which at least one run must catch at both.
UNIT_RUNS = SIM_NETLIST="$(SIM_NETLIST)" SIM_ZERO_START="$(SIM_ZERO_START)" PDK_ROOT=$(PDK_ROOT) python3 tests/review/unit_runs.py
UNIT_RUNS_DIR := build/unit_runs
RELEASE_1_4_2 := ba3b3f7
UNIT_RUNS_COPIES := bank_now restart_on_start result_taken_early stale_page_arms
# The reset run with the register file started at zeros, as the sign-off bench's simulator starts it: on the RTL,
# where it must pass, and on a copy in which TRACK_AZ keeps its value through a reset, which it must catch at both
# MAC_UNITS; then on a copy for each assignment of the register file's reset branches, each of which it must catch.
RESET_RUN_COPIES := track_az_no_reset
RESET_RUN_ARGS   := --runs reset --zero-start top_config

.PHONY: unit-runs unit-runs-release unit-runs-copies unit-runs-reset unit-runs-reset-lines

unit-runs unit-runs-release unit-runs-copies unit-runs-reset unit-runs-reset-lines: THREADS = 4

unit-runs:
	rm -rf $(UNIT_RUNS_DIR)/rtl
	$(UNIT_RUNS) --work $(UNIT_RUNS_DIR)/rtl

unit-runs-release:
	rm -rf $(UNIT_RUNS_DIR)/release
	$(UNIT_RUNS) --work $(UNIT_RUNS_DIR)/release --release $(RELEASE_1_4_2) --must-fail

unit-runs-copies:
	rm -rf $(UNIT_RUNS_DIR)/copies
	$(UNIT_RUNS) --work $(UNIT_RUNS_DIR)/copies --copy $(UNIT_RUNS_COPIES)

unit-runs-reset:
	rm -rf $(UNIT_RUNS_DIR)/reset
	$(UNIT_RUNS) --work $(UNIT_RUNS_DIR)/reset/rtl $(RESET_RUN_ARGS)
	$(UNIT_RUNS) --work $(UNIT_RUNS_DIR)/reset/copies $(RESET_RUN_ARGS) --copy $(RESET_RUN_COPIES)

unit-runs-reset-lines:
	rm -rf $(UNIT_RUNS_DIR)/reset_lines
	$(UNIT_RUNS) --work $(UNIT_RUNS_DIR)/reset_lines $(RESET_RUN_ARGS) --reset-lines rtl/top_config.sv
