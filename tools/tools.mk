# ---------------------------------------------------------------------
# tools.mk    Synthesis and equivalence rules for both levels
# ---------------------------------------------------------------------

# =====================================================================
# Settings
# =====================================================================

PDK_ROOT        ?= /opt/pdk
GATESYN         ?= gatesyn
EQCHECK         ?= eqcheck
TOOL_THREADS    ?= 4
TOOL_PREFIX     ?=

CLUSTER_JSON    ?= design.json
ENGINE_JSON     ?= designs/esp_engine.json
SYNTH_DIR       ?= build/synth
EQCHECK_DIR     ?= build/eqcheck
ENGINE_WIDTHS   ?= 32 64 96 128
EQCHECK_WALL_S  ?= 3600

# The engine's Liberty view from its layout, which the top's synthesis
# times its engine ports by. A prerequisite, so that make builds the
# engine's layout first: as a wildcard it was empty when make started on a
# clean tree, and the top was laid out once from a netlist synthesized
# without the engine's timing.
ENGINE_LIB      ?= build/layout/esp_engine/esp_engine_slow.lib

# The netlists that the proofs take. The layout's netlist replaces the
# synthesized one once a level is placed.
ENGINE_NETLIST  ?= $(SYNTH_DIR)/esp_engine/synth.v
ENGINE_STAGES   ?= $(SYNTH_DIR)/esp_engine/stages
CLUSTER_NETLIST ?= $(SYNTH_DIR)/esp_cluster/synth.v
CLUSTER_STAGES  ?= $(SYNTH_DIR)/esp_cluster/stages

KIT_LIB         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB        := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS       := $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
                                   RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
                       $(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Sources in the order of each design file. Kit models are never read,
# because the macros come from their Liberty views.
design_files = $(if $(wildcard $(1)),$(filter-out $(PDK_ROOT)/%,$(shell jq -r '.files[]' $(1))))
CLUSTER_FILES   := $(call design_files,$(CLUSTER_JSON))
ENGINE_FILES    := $(call design_files,$(ENGINE_JSON))

SYNTH_SCRIPT    := tools/synthesis.tcl
STRIP_PORT      := tools/strip_port.py

empty           :=
space           := $(empty) $(empty)
comma           := ,

.PHONY: synth-engine synth-engine-widths synth-cluster synth-counts \
        equiv-engine equiv-cluster

# =====================================================================
# Synthesis
# =====================================================================

define run_synthesis
	@test -n "$(strip $(2))" || { echo "synthesis: no sources for $(1)"; exit 1; }
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_PARAMETERS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_BLOCK_LIBS="$(7)" \
	SYNTH_THREADS=$(TOOL_THREADS) PDK_ROOT=$(PDK_ROOT) \
	$(TOOL_PREFIX) $(GATESYN) --run-record $(4)/run.json $(SYNTH_SCRIPT) > $(4)/synthesis.log 2>&1 \
	    || { tail -20 $(4)/synthesis.log; exit 1; }
	@grep -h "FLOW-040" $(4)/synthesis.log
endef

synth-engine: $(SYNTH_DIR)/esp_engine/synth.v

$(SYNTH_DIR)/esp_engine/synth.v: $(SRC_RTL_SUM) constraints/esp_engine.func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(call run_synthesis,esp_engine,$(ENGINE_FILES),constraints/esp_engine.func.sdc,$(@D))

# Width study: the RTL keeps its default, and only these runs override it.
synth-engine-widths: $(foreach width,$(ENGINE_WIDTHS),$(SYNTH_DIR)/esp_engine/hdr_width_$(width)/synth.v)

$(SYNTH_DIR)/esp_engine/hdr_width_%/synth.v: $(SRC_RTL_SUM) constraints/esp_engine.func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(call run_synthesis,esp_engine,$(ENGINE_FILES),constraints/esp_engine.func.sdc,$(@D),HDR_WIDTH=$*)

# The engine is a hardened block at the top: a black box, timed by its
# Liberty view (ENGINE_LIB).
synth-cluster: $(SYNTH_DIR)/esp_cluster/synth.v

$(SYNTH_DIR)/esp_cluster/synth.v: $(SRC_RTL_SUM) constraints/esp_cluster.func.sdc $(SYNTH_SCRIPT) $(ENGINE_LIB)
	@mkdir -p $(@D)
	$(call run_synthesis,esp_cluster,$(CLUSTER_FILES),constraints/esp_cluster.func.sdc,$(@D),,esp_engine,$(ENGINE_LIB))

synth-counts:
	@for run in $(wildcard $(SYNTH_DIR)/esp_engine/synth.v $(SYNTH_DIR)/esp_engine/hdr_width_*/synth.v \
	                       $(SYNTH_DIR)/esp_cluster/synth.v); do \
	    dir=$$(dirname $$run); \
	    awk -v run=$$dir '/ cells$$/ { cells = $$1; area = $$2 } \
	        /RM_IHPSG13_|esp_engine/ { macros += $$2 } \
	        END { printf "%-40s %8d cells %12.1f um2 logic %12.1f um2 macros and blocks\n", run, cells, area - macros, macros }' \
	        $$dir/cells.txt; \
	done

# =====================================================================
# Equivalence
# =====================================================================

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. The scan
# outputs leave both sides, because the layout stitches the chains, and
# scan_en is held low as in function. Arguments: top, netlist, stages,
# sources, folder, black boxes, their Liberty views, further job lines.
define run_eqcheck
	@test -f $(2) || { echo "eqcheck: no netlist $(2)"; exit 1; }
	@test -d $(3) || { echo "eqcheck: no stages $(3)"; exit 1; }
	@test -n "$(strip $(4))" || { echo "eqcheck: no sources for $(1)"; exit 1; }
	@test -z "$(strip $(6))" -o -n "$(strip $(7))" || { echo "eqcheck: no Liberty view for $(6)"; exit 1; }
	rm -rf $(5)
	mkdir -p $(5)/in
	cp -r $(3) $(5)/in/stages
	python3 $(STRIP_PORT) $(1) scan_out $(2) $(5)/in/netlist.v
	$(foreach lib,$(7),cp $(lib) $(5)/in/;)
	$(GATESYN) ref --top $(1) --lib $(CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	    $(foreach box,$(6),--blackbox $(box)) --remove-port scan_out \
	    --findings $(5)/in/reference.findings -o $(5)/in/reference.v $(4) > $(5)/reference.log 2>&1 \
	    || { tail -20 $(5)/reference.log; exit 1; }
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v'$(if $(6),,$(comma) 'in/reference.v.boxes')]" \
	    "  - ['in/netlist.v'$(if $(6),,$(comma) 'in/reference.v.boxes')]" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(CELL_LIB) $(SRAM_LIBS),'$(lib)') \
	                                                   $(foreach lib,$(7),'in/$(notdir $(lib))')))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    $(8) \
	    "hints: ['in/stages']" \
	    "budget_wall_s: $(EQCHECK_WALL_S)" \
	    "threads: $(TOOL_THREADS)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(5)/job.yaml
	cd $$(realpath $(5)) && $(TOOL_PREFIX) $(EQCHECK) --config job.yaml > verdict.txt 2>&1; \
	    status=$$?; tail -1 verdict.txt; exit $$status
endef

equiv-engine:
	$(call run_eqcheck,esp_engine,$(ENGINE_NETLIST),$(ENGINE_STAGES),$(ENGINE_FILES),$(EQCHECK_DIR)/esp_engine)

# The top's proof keeps the engines as library boxes, compared at their
# pins, and each engine has its own proof. Their clock pins count as
# clocks of their own, so the checker's rule against pulses on clocks is
# off and crossings are left to the sign-off check. The reset is named so
# that registers are compared from the reset state.
CLUSTER_JOB := "reset: {rst_n: 0}" "reset_cycles: 2" \
               "box_controls: ['esp_engine/clk', 'esp_engine/rst_n']" "control_rule: off"

equiv-cluster:
	$(call run_eqcheck,esp_cluster,$(CLUSTER_NETLIST),$(CLUSTER_STAGES),$(CLUSTER_FILES),$(EQCHECK_DIR)/esp_cluster,esp_engine,$(ENGINE_LIB),$(CLUSTER_JOB))

# =====================================================================
# Layout
# =====================================================================

LAYPNR      ?= laypnr
STA_SESSION ?= openroad -no_init -exit

# One layout stage: $(1) flow folder, $(2) stage script, $(3) level,
# $(4) log suffix, $(5) settings for the session
define run_layout_stage
	@mkdir -p build/layout/$(3)
	$(5) THREADS=$(THREADS) $(TOOL_PREFIX) $(LAYPNR) -exit flow/$(1)/$(2).tcl > build/layout/$(3)/$(2)$(4).log 2>&1 \
	    || { tail -20 build/layout/$(3)/$(2)$(4).log; exit 1; }
endef

# A script that must fail: $(1) script, $(2) log
define run_layout_stage_expecting_failure
	! THREADS=$(THREADS) $(TOOL_PREFIX) $(LAYPNR) -exit $(1) > $(2) 2>&1
endef

# A session of any layout script, with its log where the caller puts it:
# $(1) script, $(2) log, $(3) settings for the session
define run_layout_session
	@mkdir -p $(dir $(2))
	$(3) THREADS=$(THREADS) $(TOOL_PREFIX) $(LAYPNR) -exit $(1) > $(2) 2>&1 \
	    || { tail -20 $(2); exit 1; }
endef

# The same session where it must fail: $(1) script, $(2) log, $(3) settings
define run_layout_session_expecting_failure
	@mkdir -p $(dir $(2))
	! $(3) THREADS=$(THREADS) $(TOOL_PREFIX) $(LAYPNR) -exit $(1) > $(2) 2>&1
endef

# Tree builder's own bound on skew; without it the SRAM clocks come 1 ns
# early and every SRAM data input needs hold buffers.
LAYOUT_CTS_OPTIONS ?= -max_skew 0.2
