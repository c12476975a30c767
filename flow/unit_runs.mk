# The runs of track commands with a track page in flight and of a search that the next frame overlaps, at both
# legal MAC_UNITS: on the RTL, where they must pass, and on release 1.4.2's RTL, where each must fail.
UNIT_RUNS = SIM_NETLIST="$(SIM_NETLIST)" PDK_ROOT=$(PDK_ROOT) python3 tests/review/unit_runs.py
UNIT_RUNS_DIR := build/unit_runs
RELEASE_1_4_2 := ba3b3f7

.PHONY: unit-runs unit-runs-release

unit-runs unit-runs-release: THREADS = 4

unit-runs:
	rm -rf $(UNIT_RUNS_DIR)/rtl
	$(UNIT_RUNS) --work $(UNIT_RUNS_DIR)/rtl

unit-runs-release:
	rm -rf $(UNIT_RUNS_DIR)/release
	$(UNIT_RUNS) --work $(UNIT_RUNS_DIR)/release --release $(RELEASE_1_4_2) --must-fail
