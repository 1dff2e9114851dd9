# ---------------------------------------------------------------------
# eco.mk    Patched copy of the RTL and bench for the ECO
# ---------------------------------------------------------------------

# The frozen RTL and bench stay as they are. Each change of the ECO is a
# patch in eco/, applied to a copy under build/ with no fuzz, so that a
# patch that no longer fits fails here.
ECO_SRC     ?= build/eco/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep . && exit 1 || true
	printf '%s\n' $(ECO_PATCHES) > $@

# =====================================================================
# Engine: logic patch on the routed database of the frozen design
# =====================================================================

ECO_ENGINE  := build/eco/layout/esp_engine
ECO_CLUSTER := build/eco/layout/esp_cluster
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_VIEWS   := $(ECO_ENGINE)/esp_engine.lef $(foreach corner,slow typ fast,$(ECO_ENGINE)/esp_engine_$(corner).lib)
ECO_FINAL   := $(ECO_ENGINE)/final.odb $(ECO_ENGINE)/final.def $(ECO_ENGINE)/final.gds $(ECO_ENGINE)/final.v
ECO_REPORTS := $(foreach corner,slow typ fast,$(ECO_ENGINE)/final_timing_$(corner).rpt)

.PHONY: eco eco-engine eco-cluster

eco: eco-engine eco-cluster

eco-engine: $(ECO_FINAL) $(ECO_VIEWS) $(ECO_REPORTS)

# The patch: cones of the new synthesis at the inputs that differ, with
# nets of the routed netlist reused where their values agree
$(ECO_ENGINE)/patch.txt: $(ECO_ENGINE)/differences.json $(ENGINE_LAYOUT)/final.v \
                         $(ECO_SYNTH_DIR)/esp_engine/synth.v flow/common/eco_patch.py
	python3 flow/common/eco_patch.py --routed $(ENGINE_LAYOUT)/final.v --new $(ECO_SYNTH_DIR)/esp_engine/synth.v \
	    --liberty $(ECO_LIBERTY) --differences $(ECO_ENGINE)/differences.json --inserted 'scan_out*' \
	    --out $(ECO_ENGINE)/patch.json > $(ECO_ENGINE)/patch.log 2>&1 || { tail -5 $(ECO_ENGINE)/patch.log; exit 1; }
	tail -2 $(ECO_ENGINE)/patch.log

# The stage's repair and routing repeat exactly only at one thread count,
# and the frozen table names the cells that it moved, so the count is
# pinned.
ECO_THREADS := 4
$(ECO_ENGINE)/eco_logic.odb: override THREADS := $(ECO_THREADS)
$(ECO_ENGINE)/eco_logic.odb: $(ECO_ENGINE)/patch.txt $(ENGINE_LAYOUT)/final.odb flow/engine/eco_logic.tcl \
                             flow/common/eco_logic.tcl $(ENGINE_FLOW_FILES) flow/common/gate.tcl \
                             flow/common/timing_report.tcl
	$(call run_layout_session,flow/engine/eco_logic.tcl,$(ECO_ENGINE)/eco_logic.log,\
	    LAYOUT_DIR=$(abspath $(ECO_ENGINE)) CORNERS="slow fast")
	cp $(ENGINE_LAYOUT)/scan_chains.rpt $(ECO_ENGINE)/scan_chains.rpt

$(ECO_ENGINE)/final.odb: $(ECO_ENGINE)/eco_logic.odb flow/engine/eco_finish.tcl flow/common/finish.tcl \
                         flow/common/gds_merge.py $(ENGINE_FLOW_FILES) flow/common/gate.tcl
	$(call run_layout_session,flow/engine/eco_finish.tcl,$(ECO_ENGINE)/finish.log,LAYOUT_DIR=$(abspath $(ECO_ENGINE)))
$(ECO_ENGINE)/final.def $(ECO_ENGINE)/final.gds $(ECO_ENGINE)/final.v: $(ECO_ENGINE)/final.odb
	@test -f $@

# Views and timing of the patched engine, one corner a session
$(ECO_ENGINE)/esp_engine_%.lib: $(ECO_ENGINE)/final.odb flow/engine/abstract.tcl flow/common/view_sdc.tcl
	$(call run_layout_session,flow/engine/abstract.tcl,$(ECO_ENGINE)/abstract_$*.log,\
	    LAYOUT_DIR=$(abspath $(ECO_ENGINE)) ABSTRACT_STAGE=final CORNER=$*)

$(ECO_ENGINE)/esp_engine.lef: $(ECO_ENGINE)/esp_engine_slow.lib
	@test -f $@

$(ECO_ENGINE)/final_timing_%.rpt: $(ECO_ENGINE)/final.odb flow/engine/report.tcl flow/common/report.tcl \
                                   flow/common/timing_report.tcl
	$(call run_layout_session,flow/engine/report.tcl,$(ECO_ENGINE)/report_final_$*.log,\
	    LAYOUT_DIR=$(abspath $(ECO_ENGINE)) REPORT_STAGE=final CORNER=$*)

# =====================================================================
# Top: the layout of the frozen design with the patched engine's views
# =====================================================================

# Only the engine's views change, so the top's routed database is taken
# as it is and merged with the patched engine's GDS. Its DEF and netlist
# must be the same files as those of the frozen top, and the comparison
# must fail on a copy with one cell moved. The frozen top's files are
# prerequisites, so that a parallel make does not compare before they exist.
ECO_CLUSTER_FINAL := $(ECO_CLUSTER)/final.odb $(ECO_CLUSTER)/final.def $(ECO_CLUSTER)/final.gds $(ECO_CLUSTER)/final.v
ECO_CLUSTER_REPORTS := $(foreach corner,slow typ fast,$(ECO_CLUSTER)/final_timing_$(corner).rpt)

eco-cluster: $(ECO_CLUSTER_FINAL) $(ECO_CLUSTER_REPORTS)

$(ECO_CLUSTER)/final.odb: $(CLUSTER_LAYOUT)/antenna.odb $(CLUSTER_LAYOUT)/final.def $(CLUSTER_LAYOUT)/final.v $(ECO_ENGINE)/final.gds $(ECO_VIEWS) flow/cluster/finish.tcl \
                          flow/common/finish.tcl flow/common/gds_merge.py $(CLUSTER_FLOW_FILES) flow/common/gate.tcl
	@mkdir -p $(@D)
	cp $(CLUSTER_LAYOUT)/antenna.odb $(CLUSTER_LAYOUT)/scan_chains.rpt $(ECO_CLUSTER)/
	$(call run_layout_session,flow/cluster/finish.tcl,$(ECO_CLUSTER)/finish.log,\
	    LAYOUT_DIR=$(abspath $(ECO_CLUSTER)) BLOCK_VIEWS_DIR=$(abspath build/eco/layout))
	cmp $(CLUSTER_LAYOUT)/final.def $(ECO_CLUSTER)/final.def
	cmp $(CLUSTER_LAYOUT)/final.v $(ECO_CLUSTER)/final.v
	sed '0,/ PLACED ( /s/ PLACED ( \([0-9]*\) / PLACED ( 1\1 /' $(ECO_CLUSTER)/final.def > $(ECO_CLUSTER)/moved_cell.def
	! cmp -s $(CLUSTER_LAYOUT)/final.def $(ECO_CLUSTER)/moved_cell.def
$(ECO_CLUSTER)/final.def $(ECO_CLUSTER)/final.gds $(ECO_CLUSTER)/final.v: $(ECO_CLUSTER)/final.odb
	@test -f $@

$(ECO_CLUSTER)/final_timing_%.rpt: $(ECO_CLUSTER)/final.odb $(ECO_VIEWS) flow/cluster/report.tcl flow/common/report.tcl \
                                    flow/common/timing_report.tcl
	$(call run_layout_session,flow/cluster/report.tcl,$(ECO_CLUSTER)/report_final_$*.log,\
	    LAYOUT_DIR=$(abspath $(ECO_CLUSTER)) BLOCK_VIEWS_DIR=$(abspath build/eco/layout) REPORT_STAGE=final CORNER=$*)

# =====================================================================
# Own checks on the ECO's layouts
# =====================================================================

# The scan flush, the four-state reset checks and flat timing run as for
# the frozen design, on the patched engine and the top with its views.
# The ECO's files are named old, so that the frozen design's rules are
# not asked to rebuild them.
ECO_BUILT := $(addprefix -o ,$(ECO_FINAL) $(ECO_VIEWS) $(ECO_REPORTS) $(ECO_CLUSTER_FINAL) $(ECO_CLUSTER_REPORTS) \
                              $(ECO_ENGINE)/eco_logic.odb $(ECO_CLUSTER)/antenna.odb)
ECO_LEVELS := ENGINE_LAYOUT=$(ECO_ENGINE) CLUSTER_LAYOUT=$(ECO_CLUSTER) BLOCK_VIEWS_DIR=$(abspath build/eco/layout) \
              ENGINE_CONFIG=esp_engine_eco CLUSTER_CONFIG=esp_cluster_eco $(ECO_BUILT)
ECO_FLAT   := $(foreach mode,func shift,$(foreach corner,slow fast,build/eco/flat/$(mode)_$(corner).rpt))

.PHONY: eco-checks check-eco-bench check-scan-eco check-reset-final-eco check-flat-eco targets-eco handoff-eco

eco-checks: check-eco-bench check-scan-eco check-reset-final-eco check-flat-eco

check-scan-eco: $(ECO_FINAL) $(ECO_CLUSTER_FINAL)
	$(MAKE) check-scan SCAN_STAGE=final SIM_BUILD=build/eco/sim $(ECO_LEVELS)

check-reset-final-eco: $(ECO_FINAL) $(ECO_CLUSTER_FINAL)
	$(MAKE) check-reset-final SIM_BUILD=build/eco/sim $(ECO_LEVELS)

check-flat-eco: $(ECO_FINAL) $(ECO_REPORTS) $(ECO_CLUSTER_FINAL) $(ECO_CLUSTER_REPORTS)
	$(MAKE) check-flat FLAT_BUILD=build/eco/flat $(ECO_LEVELS)

# The targets that the sign-off command does not measure, on the ECO's
# layouts and its sign-off runs
targets-eco: $(ECO_FINAL) $(ECO_CLUSTER_FINAL)
	$(MAKE) targets TARGETS_BUILD=build/eco/targets ENGINE_SIGNOFF=build/signoff/esp_engine_eco \
	    CLUSTER_SIGNOFF=build/signoff/esp_cluster_eco ENGINE_FLOORPLAN_DEF=build/layout/esp_engine/macros.def \
	    CLUSTER_FLOORPLAN_DEF=build/layout/esp_cluster/macros.def CLUSTER_TM2_LAYOUT=$(ECO_CLUSTER)/final.gds \
	    ENGINE_FINAL_DEF=$(ECO_ENGINE)/final.def CLUSTER_FINAL_DEF=$(ECO_CLUSTER)/final.def

# Hand-off views of the ECO design, and the list of views that differ
# from those of the frozen design
handoff-eco: $(ECO_FINAL) $(ECO_VIEWS) $(ECO_REPORTS) $(ECO_CLUSTER_FINAL) $(ECO_CLUSTER_REPORTS)
	$(MAKE) flat FLAT_BUILD=build/eco/flat $(ECO_LEVELS)
	$(MAKE) handoff HANDOFF=build/eco/handoff FLAT_BUILD=build/eco/flat $(ECO_LEVELS) $(addprefix -o ,$(ECO_FLAT))
	cd build/eco/handoff && find . -type f ! -path './logs/*' ! -path './work/*' ! -path './checks/*' | sort | \
	    while read -r view; do \
	        if cmp -s "$$view" "../../handoff/$$view"; then echo "same     $$view"; \
	        elif [ -f "../../handoff/$$view" ]; then echo "changed  $$view"; else echo "new      $$view"; fi; \
	    done > ../handoff_changes.txt
	grep -c '^changed' build/eco/handoff_changes.txt

# The patched bench on the frozen RTL: its errors run, which holds the
# dummy-packet cases, must fail there on a dummy packet. The bench ends
# its run with a verdict line rather than an exit status, so the line is
# read.
ECO_FROZEN_BENCH := build/eco/sim/frozen_bench
ECO_BENCH_FILES  := $(addprefix $(ECO_SRC)/,$(shell jq -r '.bench.files[]' design.json))

check-eco-bench: $(ECO_SRC)/applied
	$(call write_file_list,$(ECO_FROZEN_BENCH)/errors.f,$(RESET_CLUSTER_FILES) $(ECO_BENCH_FILES) +test=errors +seed=5)
	$(call run_simulation,$(ECO_FROZEN_BENCH)/errors.f,esp_cluster_tb,$(ECO_FROZEN_BENCH)/errors.log)
	grep -m 3 '^ERROR' $(ECO_FROZEN_BENCH)/errors.log
	grep -q 'came out as status 1 bad_next_header, expected a drop as dummy' $(ECO_FROZEN_BENCH)/errors.log
	grep -q '^BENCH FAIL' $(ECO_FROZEN_BENCH)/errors.log

# =====================================================================
# The engine's [frozen] table, written from the ECO stage's cell report
# =====================================================================

# Every cell of run E12 that the patch removed, and every one that was
# resized and moved aside by the legalizer, is listed by name. The table
# is committed in signoff/, so that its names are read before each run.
ECO_FROZEN_TABLE := signoff/esp_engine_eco.frozen.toml

.PHONY: eco-frozen-table

eco-frozen-table: $(ECO_ENGINE)/eco_logic.odb
	{ printf '%s\n' \
	    '# --------------------------------------------------------------------' \
	    '# esp_engine_eco.frozen.toml    Engine ECO frozen table (generated)' \
	    '# --------------------------------------------------------------------' \
	    '' \
	    '# Written by make eco-frozen-table from eco_logic_cells.rpt of the ECO' \
	    '# stage. The cells are those of run E12 that the patch removed, and those' \
	    '# that the repair resized and the legalizer moved aside.' \
	    '' \
	    '[frozen]' \
	    'start  = "build/layout/esp_engine/final.def"' \
	    'keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]' \
	    'reason = "the patch removes the dead gates of the changed cones, and resized cells may move aside"' \
	    'except = ['; \
	  awk '$$1 == "removed" || $$1 == "moved" { printf "    \"%s\",\n", $$2 }' $(ECO_ENGINE)/eco_logic_cells.rpt | sort -u; \
	  printf '%s\n' ']'; } > $(ECO_FROZEN_TABLE)
	grep -c '^    "' $(ECO_FROZEN_TABLE)
