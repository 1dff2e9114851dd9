# ---------------------------------------------------------------------
# sim.mk    Simulator calls of the scan and reset checks
# ---------------------------------------------------------------------

# =====================================================================
# Settings
# =====================================================================

POPPY        ?= poppy
SIM_THREADS  ?= 2
SIM_PREFIX   ?= $(TOOL_PREFIX)

# Four states from an unknown start, zero delay. The kit's cell models
# run without their specify blocks, so no timing check turns a bit into
# an unknown.
SIM_OPTIONS  := --timescale 1ns/1ps -nospecify --seed 1 \
                --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# =====================================================================
# Runs
# =====================================================================

# One run: $(1) file lists, $(2) bench top, $(3) log. The scan and reset
# benches stop with an error on any failed check, and the simulator then
# exits 1. The cluster's bench ends with a verdict line and exits 0 either
# way, so its callers read that line.
define run_simulation
	$(SIM_PREFIX) $(POPPY) sim $(foreach list,$(1),-f $(list)) --top $(2) $(SIM_OPTIONS) > $(3) 2>&1 \
	    || { tail -30 $(3); exit 1; }
endef

# A run on a bad input, which must fail: $(1) file lists, $(2) bench
# top, $(3) log
define run_simulation_expecting_failure
	! $(SIM_PREFIX) $(POPPY) sim $(foreach list,$(1),-f $(list)) --top $(2) $(SIM_OPTIONS) > $(3) 2>&1
endef
