# ---------------------------------------------------------------------
# metal.mk    Synthesis, differences and proofs of the metal fix
# ---------------------------------------------------------------------

# The metal fix's synthesis: release 1.4's patched copy of the engine's
# RTL with the script and settings of the frozen engine, so that logic
# that the patch leaves alone comes out as it did.
METAL_SYNTH_DIR    ?= build/metal/synth
METAL_ENGINE_JSON  ?= designs/esp_engine_metal.json
METAL_ENGINE_FILES := $(call design_files,$(METAL_ENGINE_JSON))
METAL_CLUSTER_FILES := $(call design_files,designs/esp_cluster_metal.json)

.PHONY: synth-engine-metal equiv-engine-metal equiv-cluster-metal

synth-engine-metal: $(METAL_SYNTH_DIR)/esp_engine/synth.v

$(METAL_SYNTH_DIR)/esp_engine/synth.v: build/metal/rtl.md5 constraints/esp_engine.func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(call run_synthesis,esp_engine,$(METAL_ENGINE_FILES),constraints/esp_engine.func.sdc,$(@D))

# =====================================================================
# Differences between the engine with spares and the new synthesis
# =====================================================================

# The job of the ECO's difference run of release 1.2, on run E14's routed
# netlist. Spare cells and their ties have no loads and no partner, so
# they leave the copy with the fill and the diodes. The log is read as
# well as the report, which can list fewer points than were found.
METAL_DIFF_DIR := build/metal/eqcheck/differences

build/metal/layout/esp_engine/differences.json: build/spare/layout/esp_engine/final.v \
                                                $(METAL_SYNTH_DIR)/esp_engine/synth.v tools/trial_differences.py
	@mkdir -p $(@D)
	rm -rf $(METAL_DIFF_DIR)
	mkdir -p $(METAL_DIFF_DIR)/in
	perl -0pe 's/^\s*sg13g2_(fill_\d+|antennanp|decap_\d+)\s+\S+\s*\([^;]*\);\n//mg; s/^\s*sg13g2_\w+\s+spare_\S+\s*\([^;]*\);\n//mg' \
	    build/spare/layout/esp_engine/final.v > $(METAL_DIFF_DIR)/in/routed.v
	cp $(METAL_SYNTH_DIR)/esp_engine/synth.v $(METAL_DIFF_DIR)/in/new.v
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
	    "log_file: 'eqcheck.log'" > $(METAL_DIFF_DIR)/job.yaml
	cd $$(realpath $(METAL_DIFF_DIR)) && { $(TOOL_PREFIX) $(EQCHECK) --config job.yaml > verdict.txt 2>&1; \
	    status=$$?; tail -1 verdict.txt; test $$status -le 1; }
	python3 tools/trial_differences.py $(METAL_DIFF_DIR)/report.json $(METAL_DIFF_DIR)/eqcheck.log \
	    $(METAL_DIFF_DIR)/in/routed.v $@

# =====================================================================
# Proofs of the fixed netlists against release 1.4's RTL
# =====================================================================

equiv-engine-metal:
	$(call run_eqcheck,esp_engine,build/metal/layout/esp_engine/final.v,$(METAL_SYNTH_DIR)/esp_engine/stages,\
	    $(METAL_ENGINE_FILES),$(EQCHECK_DIR)/esp_engine_metal)

equiv-cluster-metal:
	$(call run_eqcheck,esp_cluster,build/metal/layout/esp_cluster/final.v,$(CLUSTER_STAGES),$(METAL_CLUSTER_FILES),\
	    $(EQCHECK_DIR)/esp_cluster_metal,esp_engine,build/metal/layout/esp_engine/esp_engine_slow.lib,$(CLUSTER_JOB))
