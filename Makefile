# ---------------------------------------------------------------------
# Makefile    Build, check and sign-off targets of the cluster
# ---------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8

include tools/tools.mk

.PHONY: all model bench function synth layout early equivalence check-floorplan check-gate ci picture \
        ci signoff clean

all: synth layout

# =====================================================================
# Protocol models (outside CI)
# =====================================================================

model:
	$(MAKE) -f model/model.mk model MODEL_BUILD=build/model

# =====================================================================
# Function: lock, design, bench and mutants by the sign-off command
# =====================================================================

bench:
	signoff run signoff/esp_cluster.toml --only lock,design,bench --out build/signoff/bench-cluster

function:
	signoff run signoff/esp_cluster.toml --only lock,design,bench,mutants --out build/signoff/function-cluster
	signoff run signoff/esp_engine.toml --only lock,design --out build/signoff/function-engine

# =====================================================================
# Synthesis and layout
# =====================================================================

synth: synth-engine synth-cluster

# =====================================================================
# Layout: both levels to placement and global route
# =====================================================================

ENGINE_LAYOUT  := build/layout/esp_engine
CLUSTER_LAYOUT := build/layout/esp_cluster
ENGINE_VIEWS   := $(ENGINE_LAYOUT)/esp_engine.lef $(foreach corner,slow typ fast,$(ENGINE_LAYOUT)/esp_engine_$(corner).lib)

ENGINE_FLOW_FILES  := flow/engine/plan.tcl flow/common/setup.tcl flow/common/picture.tcl flow/common/scan.tcl
CLUSTER_FLOW_FILES := flow/cluster/plan.tcl flow/cluster/strips.tcl flow/common/setup.tcl flow/common/picture.tcl \
                      flow/common/scan.tcl

.PHONY: layout-engine layout-cluster

layout: layout-engine layout-cluster

layout-engine: $(ENGINE_LAYOUT)/global_route.odb $(ENGINE_LAYOUT)/ir.rpt $(ENGINE_VIEWS)

layout-cluster: $(CLUSTER_LAYOUT)/global_route.odb $(CLUSTER_LAYOUT)/ir.rpt

# $(1) flow folder, $(2) level, $(3) stage, $(4) stage it reads, $(5) flow files
define layout_rule
build/layout/$(2)/$(3).odb: build/layout/$(2)/$(4).odb flow/$(1)/$(3).tcl $(5)
	$$(call run_layout_stage,$(1),$(3),$(2))
endef

$(ENGINE_LAYOUT)/floorplan.odb: build/synth/esp_engine/synth.v constraints/esp_engine.func.sdc \
                                flow/engine/floorplan.tcl $(ENGINE_FLOW_FILES)
	$(call run_layout_stage,engine,floorplan,esp_engine)
$(eval $(call layout_rule,engine,esp_engine,macros,floorplan,$(ENGINE_FLOW_FILES) flow/common/macro_report.tcl))
$(eval $(call layout_rule,engine,esp_engine,pins,macros,$(ENGINE_FLOW_FILES)))
$(eval $(call layout_rule,engine,esp_engine,scan,pins,$(ENGINE_FLOW_FILES)))
$(eval $(call layout_rule,engine,esp_engine,pdn,scan,$(ENGINE_FLOW_FILES)))
$(eval $(call layout_rule,engine,esp_engine,place,pdn,$(ENGINE_FLOW_FILES) flow/common/gate.tcl))
$(eval $(call layout_rule,engine,esp_engine,global_route,place,$(ENGINE_FLOW_FILES) flow/common/global_route.tcl flow/common/congestion_map.py))

$(ENGINE_LAYOUT)/ir.rpt: $(ENGINE_LAYOUT)/place.odb flow/engine/ir.tcl flow/common/ir.tcl
	$(call run_layout_stage,engine,ir,esp_engine)

# Views: one corner a session; the slow session also writes the LEF
$(ENGINE_LAYOUT)/esp_engine_%.lib: $(ENGINE_LAYOUT)/place.odb flow/engine/abstract.tcl
	$(call run_layout_stage,engine,abstract,esp_engine,_$*,CORNER=$*)
$(ENGINE_LAYOUT)/esp_engine.lef: $(ENGINE_LAYOUT)/esp_engine_slow.lib
	@test -f $@

$(CLUSTER_LAYOUT)/floorplan.odb: build/synth/esp_cluster/synth.v constraints/esp_cluster.func.sdc \
                                 flow/cluster/floorplan.tcl $(CLUSTER_FLOW_FILES) \
                                 $(ENGINE_LAYOUT)/esp_engine.lef $(ENGINE_LAYOUT)/esp_engine_slow.lib
	$(call run_layout_stage,cluster,floorplan,esp_cluster)
$(eval $(call layout_rule,cluster,esp_cluster,macros,floorplan,$(CLUSTER_FLOW_FILES) flow/common/macro_report.tcl))
$(eval $(call layout_rule,cluster,esp_cluster,pdn,macros,$(CLUSTER_FLOW_FILES)))
$(eval $(call layout_rule,cluster,esp_cluster,pins,pdn,$(CLUSTER_FLOW_FILES)))
$(eval $(call layout_rule,cluster,esp_cluster,scan,pins,$(CLUSTER_FLOW_FILES)))
$(eval $(call layout_rule,cluster,esp_cluster,place,scan,$(CLUSTER_FLOW_FILES) flow/common/gate.tcl))
$(eval $(call layout_rule,cluster,esp_cluster,global_route,place,$(CLUSTER_FLOW_FILES) flow/common/global_route.tcl flow/common/congestion_map.py))

$(CLUSTER_LAYOUT)/ir.rpt: $(CLUSTER_LAYOUT)/place.odb $(ENGINE_LAYOUT)/esp_engine_typ.lib flow/cluster/ir.tcl flow/common/ir.tcl
	$(call run_layout_stage,cluster,ir,esp_cluster)

# =====================================================================
# Floorplan check on both levels, and its bad cases
# =====================================================================

# Each bad case must fail, and on the items it breaks.
check-floorplan: $(ENGINE_LAYOUT)/place.odb $(CLUSTER_LAYOUT)/place.odb
	CHECK_LEVEL=esp_engine $(STA_SESSION) scripts/check_floorplan.tcl > $(ENGINE_LAYOUT)/check_floorplan.log 2>&1 \
	    || { grep -E '^FAIL|check_floorplan' $(ENGINE_LAYOUT)/check_floorplan.log; exit 1; }
	CHECK_LEVEL=esp_cluster $(STA_SESSION) scripts/check_floorplan.tcl > $(CLUSTER_LAYOUT)/check_floorplan.log 2>&1 \
	    || { grep -E '^FAIL|check_floorplan' $(CLUSTER_LAYOUT)/check_floorplan.log; exit 1; }
	! CHECK_LEVEL=esp_engine CHECK_CASE=tests/cases/floorplan_turned_sram.tcl \
	    $(STA_SESSION) scripts/check_floorplan.tcl > $(ENGINE_LAYOUT)/check_floorplan_bad.log 2>&1
	grep -q '^FAIL  macro u_sa_cache' $(ENGINE_LAYOUT)/check_floorplan_bad.log
	grep -q '^FAIL  pin sides' $(ENGINE_LAYOUT)/check_floorplan_bad.log
	! CHECK_LEVEL=esp_cluster CHECK_CASE=tests/cases/floorplan_split_strip.tcl \
	    $(STA_SESSION) scripts/check_floorplan.tcl > $(CLUSTER_LAYOUT)/check_floorplan_bad.log 2>&1
	grep -q '^FAIL  macro u_replay' $(CLUSTER_LAYOUT)/check_floorplan_bad.log
	grep -q '^FAIL  strip units' $(CLUSTER_LAYOUT)/check_floorplan_bad.log
	grep -q '^FAIL  channel crossing' $(CLUSTER_LAYOUT)/check_floorplan_bad.log
	grep -q '^FAIL  channel rows' $(CLUSTER_LAYOUT)/check_floorplan_bad.log
	grep -q '^FAIL  channel widths' $(CLUSTER_LAYOUT)/check_floorplan_bad.log

# The stage gate must fail on a constraint that matches nothing.
check-gate: $(ENGINE_LAYOUT)/place.odb
	$(call run_layout_stage_expecting_failure,tests/cases/gate_unmatched_port.tcl,$(ENGINE_LAYOUT)/gate_case.log)
	grep -q "FAIL  constraint: .*no_such_port" $(ENGINE_LAYOUT)/gate_case/gate_place.rpt

# =====================================================================
# README picture: the placed top without supply nets, made at full
# resolution (cells vanish below it) and scaled down
# =====================================================================

KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
README_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
                               RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
                   $(KIT_REF)/sg13g2_sram/lef/$(macro).lef) \
               $(CURDIR)/$(ENGINE_LAYOUT)/esp_engine.lef

picture: $(CLUSTER_LAYOUT)/place.def
	PICTURE_LEFS="$(README_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(CLUSTER_LAYOUT)/readme.png \
	    PICTURE_SUPPLIES=0 PICTURE_PIXELS=1600 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/common/picture.tcl > $(CLUSTER_LAYOUT)/readme_picture.log 2>&1
	convert $(CLUSTER_LAYOUT)/readme.png -resize 700x doc/figures/cluster_placed.png

# =====================================================================
# Early sign-off and equivalence of the placed netlists
# =====================================================================

early: $(ENGINE_LAYOUT)/place.def $(CLUSTER_LAYOUT)/place.def
	signoff run signoff/esp_engine.toml --early $(ENGINE_LAYOUT)/place.def --out build/signoff/early-engine
	signoff run signoff/esp_cluster.toml --early $(CLUSTER_LAYOUT)/place.def --out build/signoff/early-cluster

equivalence: $(ENGINE_LAYOUT)/place.odb $(CLUSTER_LAYOUT)/place.odb
	$(MAKE) equiv-engine ENGINE_NETLIST=$(ENGINE_LAYOUT)/place.v
	$(MAKE) equiv-cluster CLUSTER_NETLIST=$(CLUSTER_LAYOUT)/place.v

# =====================================================================
# Continuous integration: every step runs, and the count is printed
# =====================================================================

CI_STEPS := function synth layout check-floorplan check-gate early equivalence

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== ci step $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "=== ci step $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "=== ci step $$step FAILED"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# =====================================================================
# Sign-off: the whole run at each level, engine first (outside CI)
# =====================================================================

signoff: layout
	signoff run signoff/esp_engine.toml --out build/signoff/esp_engine
	signoff run signoff/esp_cluster.toml --out build/signoff/esp_cluster

clean:
	rm -rf build/*
