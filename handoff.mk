# ---------------------------------------------------------------------
# handoff.mk    Hand-off views of both levels and their checks
# ---------------------------------------------------------------------

HANDOFF         := build/handoff
ENGINE_HANDOFF  := $(HANDOFF)/esp_engine
CLUSTER_HANDOFF := $(HANDOFF)/esp_cluster
BUDGET_HANDOFF  := $(HANDOFF)/budget
HANDOFF_CHECKS  := $(HANDOFF)/checks
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_LOGS    := $(HANDOFF)/logs

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift

ENGINE_PORT_GROUPS  := pkt_* out_* fill_* life_* seq_* job_* cpl_*
CLUSTER_PORT_GROUPS := ing_* egr_* job* cpl*

# The layout's files that the hand-off reads. Once both levels are laid
# out, 'make handoff $(make -s handoff-inputs)' builds the views without
# remaking any of them, however new the checkout is.
HANDOFF_INPUTS := $(addprefix $(ENGINE_LAYOUT)/,final.odb final.gds final.v $(notdir $(ENGINE_VIEWS) $(ENGINE_REPORTS))) \
                  $(addprefix $(CLUSTER_LAYOUT)/,final.odb final.gds final.v $(notdir $(CLUSTER_REPORTS))) \
                  $(foreach corner,slow typ fast,$(call rc_spef,$(ENGINE_PARASITICS),$(corner)) \
                      $(call rc_spef,$(CLUSTER_PARASITICS),$(corner))) \
                  $(FLAT_REPORTS)

.PHONY: check-handoff handoff-inputs

handoff-inputs:
	@echo $(addprefix -o ,$(HANDOFF_INPUTS))

define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

# The final report of each corner writes the layout's own extraction of
# that corner, which the constraint sessions read, so their rules name
# the report as a prerequisite. The delivered parasitics and Liberty views
# come from the sign-off extraction at the RC corners.

# =====================================================================
# Engine: the layout's views, and constraints that stand alone
# =====================================================================

ENGINE_HANDOFF_VIEWS := $(addprefix $(ENGINE_HANDOFF)/esp_engine,.gds .lef .v \
                            $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                            $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

$(ENGINE_HANDOFF)/esp_engine.gds: $(ENGINE_LAYOUT)/final.gds
	$(copy_view)

$(ENGINE_HANDOFF)/esp_engine.lef: $(ENGINE_LAYOUT)/esp_engine.lef
	$(copy_view)

$(ENGINE_HANDOFF)/esp_engine_%.lib: $(ENGINE_LAYOUT)/esp_engine_%.lib
	$(copy_view)

$(ENGINE_HANDOFF)/esp_engine.v: $(ENGINE_LAYOUT)/final.v
	$(copy_view)

$(ENGINE_HANDOFF)/esp_engine_%.spef: $(call rc_spef,$(ENGINE_PARASITICS),slow)
	@mkdir -p $(@D)
	cp $(call rc_spef,$(ENGINE_PARASITICS),$*) $@

$(ENGINE_HANDOFF)/esp_engine.%.sdc: constraints/esp_engine.%.sdc flow/engine/handoff_sdc.tcl flow/common/handoff_sdc.tcl \
                                    flow/engine/plan.tcl flow/common/setup.tcl $(ENGINE_LAYOUT)/final.odb \
                                    $(ENGINE_LAYOUT)/final_timing_slow.rpt $(ENGINE_LAYOUT)/final_timing_fast.rpt
	$(call run_layout_session,flow/engine/handoff_sdc.tcl,$(HANDOFF_LOGS)/esp_engine_sdc_$*.log, \
	    LAYOUT_DIR=$(abspath $(ENGINE_LAYOUT)) CORNERS="slow fast" MODE=$* SDC_FILE=$< HANDOFF_SDC=$@)

# =====================================================================
# Cluster: GDS with and without the engines, abstract, views per
# corner, netlists and constraints
# =====================================================================

CLUSTER_HANDOFF_VIEWS := $(addprefix $(CLUSTER_HANDOFF)/esp_cluster,.gds _top.gds .lef .v _flat.v \
                             $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                             $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

$(CLUSTER_HANDOFF)/esp_cluster.gds: $(CLUSTER_LAYOUT)/final.gds
	$(copy_view)

$(CLUSTER_HANDOFF)/esp_cluster_top.gds: $(CLUSTER_LAYOUT)/final.gds scripts/handoff/top_gds.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(LAYOUT_PYTHON) scripts/handoff/top_gds.py --merged $< --top esp_cluster --block esp_engine --out $@ \
	    > $(HANDOFF_LOGS)/esp_cluster_top_gds.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/esp_cluster_top_gds.log; exit 1; }

# One corner a session, with the engine's view of that corner; the slow
# session also writes the LEF.
$(CLUSTER_HANDOFF)/esp_cluster_%.lib: $(CLUSTER_LAYOUT)/final.odb $(call rc_spef,$(CLUSTER_PARASITICS),slow) \
                                      $(ENGINE_LAYOUT)/esp_engine_%.lib $(ENGINE_LAYOUT)/esp_engine.lef \
                                      constraints/esp_cluster.func.sdc flow/cluster/abstract.tcl flow/common/view_sdc.tcl \
                                      flow/cluster/plan.tcl flow/common/setup.tcl
	$(call run_layout_session,flow/cluster/abstract.tcl,$(HANDOFF_LOGS)/esp_cluster_abstract_$*.log, \
	    LAYOUT_DIR=$(abspath $(CLUSTER_LAYOUT)) CORNER=$* HANDOFF_DIR=$(CLUSTER_HANDOFF) \
	    VIEW_SDC=$(HANDOFF_WORK)/esp_cluster.view_$*.sdc VIEW_SPEF=$(abspath $(call rc_spef,$(CLUSTER_PARASITICS),$*)))

$(CLUSTER_HANDOFF)/esp_cluster.lef: $(CLUSTER_HANDOFF)/esp_cluster_slow.lib
	@test -f $@

$(CLUSTER_HANDOFF)/esp_cluster.v: $(CLUSTER_LAYOUT)/final.v
	$(copy_view)

# The engine's module comes first, then the top that instantiates it.
$(CLUSTER_HANDOFF)/esp_cluster_flat.v: $(ENGINE_LAYOUT)/final.v $(CLUSTER_LAYOUT)/final.v
	@mkdir -p $(@D)
	{ printf '// %s\n' \
	      "---------------------------------------------------------------------" \
	      "esp_cluster_flat.v    Routed top and engine netlists in one file" \
	      "---------------------------------------------------------------------" \
	      "Generated by handoff.mk from $(word 1,$^)" \
	      "and $(word 2,$^), joined unchanged."; \
	  echo; cat $^; } > $@

$(CLUSTER_HANDOFF)/esp_cluster_%.spef: $(call rc_spef,$(CLUSTER_PARASITICS),slow)
	@mkdir -p $(@D)
	cp $(call rc_spef,$(CLUSTER_PARASITICS),$*) $@

$(CLUSTER_HANDOFF)/esp_cluster.%.sdc: constraints/esp_cluster.%.sdc flow/cluster/handoff_sdc.tcl flow/common/handoff_sdc.tcl \
                                      flow/cluster/plan.tcl flow/common/setup.tcl $(CLUSTER_LAYOUT)/final.odb \
                                      $(CLUSTER_LAYOUT)/final_timing_slow.rpt $(CLUSTER_LAYOUT)/final_timing_fast.rpt $(ENGINE_VIEWS)
	$(call run_layout_session,flow/cluster/handoff_sdc.tcl,$(HANDOFF_LOGS)/esp_cluster_sdc_$*.log, \
	    LAYOUT_DIR=$(abspath $(CLUSTER_LAYOUT)) CORNERS="slow fast" MODE=$* SDC_FILE=$< HANDOFF_SDC=$@)

# =====================================================================
# Budget: the engine's constraints as revised, and the flat timing of
# every placement
# =====================================================================

BUDGET_HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(BUDGET_HANDOFF)/esp_engine.$(mode).sdc) \
                        $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(BUDGET_HANDOFF)/flat_$(mode)_$(corner).rpt))

$(BUDGET_HANDOFF)/esp_engine.%.sdc: $(ENGINE_HANDOFF)/esp_engine.%.sdc
	$(copy_view)

$(BUDGET_HANDOFF)/flat_%.rpt: $(FLAT_BUILD)/%.rpt
	$(copy_view)

# =====================================================================
# Timing of each routed level under the project's constraints and under
# the stand-alone ones, which must agree within 1 ps
# =====================================================================

HANDOFF_COMPARISONS := $(foreach level,esp_engine esp_cluster, \
                           $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/compare_$(level)_$(mode).rpt))

# $(1) level, $(2) flow folder, $(3) mode, $(4) port groups, $(5) hand-off
# constraints, $(6) report, $(7) the level's layout folder. The sessions
# are given the folder of the layout whose views these are, since the
# session's default is the frozen design's.
define compare_constraints
	$(call run_layout_session,scripts/handoff/compare_sdc.tcl,$(HANDOFF_LOGS)/$(notdir $(basename $(6))).log, \
	    LAYOUT_DIR=$(abspath $(7)) LEVEL_FLOW=$(2) MODE=$(3) PROJECT_SDC=constraints/$(1).$(3).sdc HANDOFF_SDC=$(5) \
	    PORT_GROUPS="$(4)" REPORT_FILE=$(6).tmp)
	@grep -E '^(PASS|FAIL)  |^compare_sdc' $(HANDOFF_LOGS)/$(notdir $(basename $(6))).log
	@mv $(6).tmp $(6)
endef

$(HANDOFF_CHECKS)/compare_esp_engine_%.rpt: $(ENGINE_HANDOFF)/esp_engine.%.sdc constraints/esp_engine.%.sdc \
                                            scripts/handoff/compare_sdc.tcl $(ENGINE_LAYOUT)/final.odb \
                                            $(ENGINE_LAYOUT)/final_timing_slow.rpt $(ENGINE_LAYOUT)/final_timing_fast.rpt
	@mkdir -p $(@D)
	$(call compare_constraints,esp_engine,engine,$*,$(ENGINE_PORT_GROUPS),$<,$@,$(ENGINE_LAYOUT))

$(HANDOFF_CHECKS)/compare_esp_cluster_%.rpt: $(CLUSTER_HANDOFF)/esp_cluster.%.sdc constraints/esp_cluster.%.sdc \
                                             scripts/handoff/compare_sdc.tcl $(CLUSTER_LAYOUT)/final.odb \
                                             $(CLUSTER_LAYOUT)/final_timing_slow.rpt $(CLUSTER_LAYOUT)/final_timing_fast.rpt \
                                             $(ENGINE_VIEWS)
	@mkdir -p $(@D)
	$(call compare_constraints,esp_cluster,cluster,$*,$(CLUSTER_PORT_GROUPS),$<,$@,$(CLUSTER_LAYOUT))

# =====================================================================
# Hand-off: every view, then the check that each is there and names its
# design
# =====================================================================

HANDOFF_VIEWS := $(ENGINE_HANDOFF_VIEWS) $(CLUSTER_HANDOFF_VIEWS) $(BUDGET_HANDOFF_VIEWS)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_COMPARISONS) scripts/handoff/check_views.py
	@mkdir -p $(HANDOFF_LOGS)
	$(LAYOUT_PYTHON) scripts/handoff/check_views.py $(HANDOFF) > $(HANDOFF_LOGS)/check_views.log 2>&1; \
	    status=$$?; cat $(HANDOFF_LOGS)/check_views.log; exit $$status

# The check must fail on a LEF without its MACRO line and on constraints
# that still source a file, and the comparison on hand-off constraints
# whose ingress budget was moved by 0.1 ns.
check-handoff: $(HANDOFF_VIEWS) $(HANDOFF_COMPARISONS) scripts/handoff/check_views.py \
               tests/cases/handoff_lef_no_macro.lef tests/cases/handoff_sdc_sourcing.sdc \
               tests/cases/handoff_sdc_late_ingress.sed
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	! $(LAYOUT_PYTHON) scripts/handoff/check_views.py $(HANDOFF) \
	    --substitute esp_cluster/esp_cluster.lef=tests/cases/handoff_lef_no_macro.lef \
	    --substitute esp_cluster/esp_cluster.func.sdc=tests/cases/handoff_sdc_sourcing.sdc \
	    > $(HANDOFF_LOGS)/check_views_bad.log 2>&1
	grep '^FAIL  ' $(HANDOFF_LOGS)/check_views_bad.log
	grep -q '^FAIL  esp_cluster/esp_cluster.lef: MACRO esp_cluster' $(HANDOFF_LOGS)/check_views_bad.log
	grep -q '^FAIL  esp_cluster/esp_cluster.func.sdc: no source' $(HANDOFF_LOGS)/check_views_bad.log
	tail -n 1 $(HANDOFF_LOGS)/check_views_bad.log | grep -qx FAIL
	sed -f tests/cases/handoff_sdc_late_ingress.sed $(CLUSTER_HANDOFF)/esp_cluster.func.sdc \
	    > $(HANDOFF_WORK)/esp_cluster.func.late_ingress.sdc
	$(call run_layout_session_expecting_failure,scripts/handoff/compare_sdc.tcl,$(HANDOFF_LOGS)/compare_late_ingress.log, \
	    LAYOUT_DIR=$(abspath $(CLUSTER_LAYOUT)) LEVEL_FLOW=cluster MODE=func PROJECT_SDC=constraints/esp_cluster.func.sdc \
	    HANDOFF_SDC=$(HANDOFF_WORK)/esp_cluster.func.late_ingress.sdc PORT_GROUPS="$(CLUSTER_PORT_GROUPS)" \
	    REPORT_FILE=$(HANDOFF_WORK)/compare_late_ingress.rpt)
	grep '^FAIL  ' $(HANDOFF_LOGS)/compare_late_ingress.log
	grep -q '^FAIL  ing_\* setup' $(HANDOFF_LOGS)/compare_late_ingress.log
	! grep -q '^FAIL  egr_' $(HANDOFF_LOGS)/compare_late_ingress.log
