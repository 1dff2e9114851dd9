# ---------------------------------------------------------------------
# bench.mk    Metal fix bench on both releases, and hand mutants
# ---------------------------------------------------------------------

METAL_BENCH13         := build/metal/bench13
METAL_BENCH13_PATCHES := eco/rtl.patch eco/tb.patch eco/metal/tb.patch
METAL_BENCH_SOURCES   := $(shell jq -r '.files[], .bench.files[]' design.json)
METAL_BENCH_LOG13     := $(METAL_BENCH13)/sim/errors.log
METAL_BENCH_LOG14     := build/metal/sim/errors.log

.PHONY: check-metal-bench metal-hand-mutants

# =====================================================================
# Release 1.3's RTL with release 1.4's bench
# =====================================================================

$(METAL_BENCH13)/applied: $(METAL_BENCH13_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(METAL_BENCH13)
	mkdir -p $(METAL_BENCH13)
	cp -r rtl tb $(METAL_BENCH13)/
	for patch_file in $(METAL_BENCH13_PATCHES); do \
	    patch -d $(METAL_BENCH13) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	find $(METAL_BENCH13) -name '*.rej' -o -name '*.orig' | grep . && exit 1 || true
	printf '%s\n' $(METAL_BENCH13_PATCHES) > $@

# The errors run holds the dummy cases. On release 1.3 it must fail on
# the padding, the counts and the soft limit of dummies, so the error
# limit is raised to let the run reach all three. On release 1.4 it must
# pass. The bench gives its verdict in a line, not in an exit status.
check-metal-bench: $(METAL_BENCH13)/applied $(METAL_SRC)/applied
	$(call write_file_list,$(METAL_BENCH13)/sim/errors.f,$(addprefix $(METAL_BENCH13)/,$(METAL_BENCH_SOURCES)) \
	    +test=errors +seed=5 +error_limit=200)
	$(call run_simulation,$(METAL_BENCH13)/sim/errors.f,esp_cluster_tb,$(METAL_BENCH_LOG13))
	grep -m 3 '^ERROR' $(METAL_BENCH_LOG13)
	grep -q 'dummy with bad padding: .* came out as status 1 bad_padding, expected a drop as dummy$$' $(METAL_BENCH_LOG13)
	grep -q 'plain dummy, IPv4: sa 80 counts .* with 1 more counted$$' $(METAL_BENCH_LOG13)
	grep -q 'dummies reach the soft limit: 0 soft notices for sa 96, expected 1$$' $(METAL_BENCH_LOG13)
	grep -q '^BENCH FAIL' $(METAL_BENCH_LOG13)
	$(call write_file_list,$(dir $(METAL_BENCH_LOG14))errors.f,$(addprefix $(METAL_SRC)/,$(METAL_BENCH_SOURCES)) \
	    +test=errors +seed=5)
	$(call run_simulation,$(dir $(METAL_BENCH_LOG14))errors.f,esp_cluster_tb,$(METAL_BENCH_LOG14))
	! grep -q '^ERROR' $(METAL_BENCH_LOG14)
	tail -1 $(METAL_BENCH_LOG14) | grep -q '^BENCH PASS$$'

# =====================================================================
# Hand mutants of the lines that the RTL patch adds or moves
# =====================================================================

# Every run of the bench on each mutant of eco/metal/hand_mutants.py,
# number 0 being the patched RTL unchanged. The simulator's status is
# kept beside each log, because a failed assertion ends a run without a
# verdict line.
METAL_MUTANT_BUILD ?= build/metal/hand_mutants
METAL_MUTANTS      := $(shell python3 eco/metal/hand_mutants.py list)
METAL_BENCH_RUNS   := $(shell jq -r '.bench.plusargs[]' designs/esp_cluster_metal.json | \
                              sed -n 's/^+test=\([a-z_]*\) +seed=\([0-9]*\)$$/\1:\2/p')

metal-hand-mutants: $(foreach number,$(METAL_MUTANTS),$(METAL_MUTANT_BUILD)/$(number)/done)
	python3 eco/metal/hand_mutants.py report $(METAL_MUTANT_BUILD) $(METAL_BENCH_RUNS)

$(METAL_MUTANT_BUILD)/%/done: $(METAL_SRC)/applied eco/metal/hand_mutants.py eco/metal/rtl.patch
	rm -rf $(@D)
	python3 eco/metal/hand_mutants.py apply $* $(METAL_SRC) $(@D)
	for run in $(METAL_BENCH_RUNS); do \
	    test=$${run%:*}; \
	    printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(addprefix $(@D)/,$(METAL_BENCH_SOURCES)) \
	        +test=$$test +seed=$${run#*:} > $(@D)/$$test.f; \
	    if $(call run_simulation_expecting_failure,$(@D)/$$test.f,esp_cluster_tb,$(@D)/$$test.log); then \
	        echo failed > $(@D)/$$test.status; \
	    else \
	        echo passed > $(@D)/$$test.status; \
	    fi; \
	done
	touch $@
