# The runs of track commands with a track page in flight and of a search that the next frame overlaps, at both
# legal MAC_UNITS: on the RTL, where they must pass, on release 1.4.2's RTL, where each must fail, and on altered
# copies of the RTL, each of which at least one run must catch at both.
UNIT_RUNS = SIM_NETLIST="$(SIM_NETLIST)" PDK_ROOT=$(PDK_ROOT) python3 tests/review/unit_runs.py
UNIT_RUNS_DIR := build/unit_runs
RELEASE_1_4_2 := ba3b3f7
UNIT_RUNS_COPIES := bank_now restart_on_start result_taken_early stale_page_arms

.PHONY: unit-runs unit-runs-release unit-runs-copies

unit-runs unit-runs-release unit-runs-copies: THREADS = 4

unit-runs:
	rm -rf $(UNIT_RUNS_DIR)/rtl
	$(UNIT_RUNS) --work $(UNIT_RUNS_DIR)/rtl

unit-runs-release:
	rm -rf $(UNIT_RUNS_DIR)/release
	$(UNIT_RUNS) --work $(UNIT_RUNS_DIR)/release --release $(RELEASE_1_4_2) --must-fail

unit-runs-copies:
	rm -rf $(UNIT_RUNS_DIR)/copies
	$(UNIT_RUNS) --work $(UNIT_RUNS_DIR)/copies --copy $(UNIT_RUNS_COPIES)
