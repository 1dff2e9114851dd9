# ---------------------------------------------------------------------
# trial.mk    Synthesis and difference runs of trial patches
# ---------------------------------------------------------------------

# A trial is release 1.2's patched RTL with one more patch on top, in
# its own copy under TRIAL_DIR/NAME/src. The copy and the patch steps are
# made by eco/trial/trial.mk.

TRIAL_DIR    ?= build/spare/trial
TRIAL_ROUTED ?= build/eco/layout/esp_engine/final.v

# =====================================================================
# Synthesis
# =====================================================================

# Same script and settings as synth-engine-eco, so that the logic that
# the trial leaves alone comes out as in the ECO's synthesis. The ECO's
# design file names its copy of the sources, which each trial replaces
# with its own.
trial_files = $(subst build/eco/src/,$(TRIAL_DIR)/$(1)/src/,$(ECO_ENGINE_FILES))

$(TRIAL_DIR)/%/synth/synth.v: $(TRIAL_DIR)/%/src/applied constraints/esp_engine.func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(call run_synthesis,esp_engine,$(call trial_files,$*),constraints/esp_engine.func.sdc,$(@D))

# =====================================================================
# Differences against the ECO's routed engine
# =====================================================================

# The job of the ECO's difference run, with the ECO's routed netlist in
# place of the frozen one, since a later metal fix starts from it. The
# points are read by tools/trial_differences.py, which also takes the
# log, because the report can list fewer points than were found. The
# routed netlist is read as it stands and is not a prerequisite, so that
# a trial never starts the ECO's layout stage.
$(TRIAL_DIR)/%/differences.json: $(TRIAL_DIR)/%/synth/synth.v tools/trial_differences.py
	@test -f $(TRIAL_ROUTED) || { echo "trial: no routed netlist $(TRIAL_ROUTED)"; exit 1; }
	rm -rf $(TRIAL_DIR)/$*/eqcheck
	mkdir -p $(TRIAL_DIR)/$*/eqcheck/in
	perl -0pe 's/^\s*sg13g2_(fill_\d+|antennanp|decap_\d+)\s+\S+\s*\([^;]*\);\n//mg' \
	    $(TRIAL_ROUTED) > $(TRIAL_DIR)/$*/eqcheck/in/routed.v
	cp $(TRIAL_DIR)/$*/synth/synth.v $(TRIAL_DIR)/$*/eqcheck/in/new.v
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
	    "log_file: 'eqcheck.log'" > $(TRIAL_DIR)/$*/eqcheck/job.yaml
	cd $$(realpath $(TRIAL_DIR)/$*/eqcheck) && { $(TOOL_PREFIX) $(EQCHECK) --config job.yaml > verdict.txt 2>&1; \
	    status=$$?; tail -1 verdict.txt; test $$status -le 1; }
	python3 tools/trial_differences.py $(TRIAL_DIR)/$*/eqcheck/report.json $(TRIAL_DIR)/$*/eqcheck/eqcheck.log \
	    $(TRIAL_DIR)/$*/eqcheck/in/routed.v $@
