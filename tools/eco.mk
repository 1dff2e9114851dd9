# ---------------------------------------------------------------------
# eco.mk    Synthesis, differences and proofs of releases 1.2 to 1.4
# ---------------------------------------------------------------------

# The ECO's synthesis: the patched copy of the engine's RTL, with the
# same script and settings as the frozen engine, so that unchanged logic
# comes out as it did and only the patch's cones differ.
ECO_SYNTH_DIR    ?= build/eco/synth
ECO_ENGINE_JSON  ?= designs/esp_engine_eco.json
ECO_ENGINE_FILES := $(call design_files,$(ECO_ENGINE_JSON))

.PHONY: synth-engine-eco equiv-engine-eco

synth-engine-eco: $(ECO_SYNTH_DIR)/esp_engine/synth.v

$(ECO_SYNTH_DIR)/esp_engine/synth.v: build/eco/src/applied constraints/esp_engine.func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(call run_synthesis,esp_engine,$(ECO_ENGINE_FILES),constraints/esp_engine.func.sdc,$(@D))

# =====================================================================
# ECO: differences between the routed engine and the new synthesis,
# and the proof of the patched engine
# =====================================================================

# eqcheck compares the routed netlist of the frozen engine with the
# synthesis of the patched RTL, register by register, and lists every
# point that differs with the values that show it (exit 1). Fill cells and
# diodes are taken off its copy of the routed netlist, which it would
# otherwise read as boxes without partners.
ECO_DIFF_DIR := build/eco/eqcheck/differences

build/eco/layout/esp_engine/differences.json: build/layout/esp_engine/final.v $(ECO_SYNTH_DIR)/esp_engine/synth.v \
                                              tools/eco_differences.py
	@mkdir -p $(@D)
	rm -rf $(ECO_DIFF_DIR)
	mkdir -p $(ECO_DIFF_DIR)/in
	perl -0pe 's/^\s*sg13g2_(fill_\d+|antennanp|decap_\d+)\s+\S+\s*\([^;]*\);\n//mg' \
	    build/layout/esp_engine/final.v > $(ECO_DIFF_DIR)/in/routed.v
	cp $(ECO_SYNTH_DIR)/esp_engine/synth.v $(ECO_DIFF_DIR)/in/new.v
	printf '%s\n' \
	    "input_paths: ['in/routed.v', 'in/new.v']" \
	    "verilog_design1_top: 'esp_engine'" \
	    "verilog_design2_top: 'esp_engine'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(CELL_LIB) $(SRAM_LIBS),'$(lib)')))]" \
	    "registers: paired" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "max_reported_differences: 100000" \
	    "budget_wall_s: 1200" \
	    "threads: $(TOOL_THREADS)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(ECO_DIFF_DIR)/job.yaml
	cd $$(realpath $(ECO_DIFF_DIR)) && { $(TOOL_PREFIX) $(EQCHECK) --config job.yaml > verdict.txt 2>&1; \
	    status=$$?; tail -1 verdict.txt; test $$status -le 1; }
	python3 tools/eco_differences.py $(ECO_DIFF_DIR)/report.json $@

# The patched engine's routed netlist against the patched RTL
equiv-engine-eco:
	$(call run_eqcheck,esp_engine,build/eco/layout/esp_engine/final.v,$(ECO_SYNTH_DIR)/esp_engine/stages,\
	    $(ECO_ENGINE_FILES),$(EQCHECK_DIR)/esp_engine_eco)

# The netlists with spare cells against the patched RTL: the engine's,
# and the top's with the engine as a box of its views with spares
equiv-engine-spare:
	$(call run_eqcheck,esp_engine,build/spare/layout/esp_engine/final.v,$(ECO_SYNTH_DIR)/esp_engine/stages,\
	    $(ECO_ENGINE_FILES),$(EQCHECK_DIR)/esp_engine_spare)

equiv-cluster-spare:
	$(call run_eqcheck,esp_cluster,build/spare/layout/esp_cluster/final.v,$(CLUSTER_STAGES),$(CLUSTER_FILES),\
	    $(EQCHECK_DIR)/esp_cluster_spare,esp_engine,build/spare/layout/esp_engine/esp_engine_slow.lib,$(CLUSTER_JOB))
