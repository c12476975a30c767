# synthesis: gatesyn, router: laypnr, simulator: poppy, equivalence: eqcheck
SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck
THREADS ?= 8

# synthesis, by script; the script takes its inputs from SYNTH_* in the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# equivalence reference from the RTL; $(1) top, $(2) output, $(3) removed ports, $(4) libraries, $(5) sources
EQUIV_REF = $(SYNTH) ref --top $(1) --threads $(THREADS) \
	$(foreach lib,$(4),--lib $(lib)) \
	$(foreach port,$(3),--remove-port $(port)) \
	--findings $(2).findings -o $(2) $(5)

# the same with modules kept as black boxes; $(6) the boxed modules
EQUIV_REF_BOXED = $(SYNTH) ref --top $(1) --threads $(THREADS) \
	$(foreach lib,$(4),--lib $(lib)) \
	$(foreach port,$(3),--remove-port $(port)) \
	$(foreach box,$(6),--blackbox $(box)) \
	--findings $(2).findings -o $(2) $(5)

# equivalence check by job file, which holds the budget and the thread count
EQUIV_JOB = python3 tools/eqcheck_job.py
EQUIV_RUN = $(EQUIV) --config

# the router: one stage script a call, the design and settings in the environment
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

# the timing ECO's hold repair pads only the ends that miss its margin, not those that meet it narrowly
PNR_ECO_HOLD_ARGS = -hold_missed_only

# simulation of a file list
SIM_RUN = $(SIM) sim

# every tool of the flow must be on the path
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done


# netlist checks (flow/checks.mk)

# gate-level simulation with the kit's cell models and no timing; the root module follows, then a file list and plusargs
SIM_NETLIST = $(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top

# a module of the design simulated in two states from a start of zeros, as the sign-off bench's simulator starts
# every register; the module's name follows
SIM_ZERO_START = --two-state=0 --two-state-module
