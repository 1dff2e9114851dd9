# ---------------------------------------------------------------------
# Makefile    Build, check and sign-off targets of the cluster
# ---------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8

# =====================================================================
# Sources: the RTL and bench with each release's patches, in order
# =====================================================================

# The RTL is held at its freeze, so each change since is a patch in eco/
# that make applies to a copy: the dummy packet (release 1.2), its metal
# fix (release 1.4) and the IPv6 UDP checksum (release 1.5).
SRC         := build/src
SRC_PATCHES := eco/rtl.patch eco/tb.patch eco/metal/rtl.patch eco/metal/tb.patch eco/checksum/rtl.patch \
               $(wildcard eco/checksum/tb.patch)
SRC_RTL_SUM := build/src_rtl.md5

include tools/tools.mk
include tools/sim.mk

.PHONY: all model model-fault bench function synth layout early equivalence check-floorplan check-gate ci picture \
        ci signoff handoff clean

all: synth layout

.PHONY: src

src: $(SRC)/applied

# A copy of rtl/ and tb/ with patches applied in order: $(1) folder,
# $(2) patches. A patch that does not apply exactly stops it.
define apply_patches
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch_file in $(2); do \
	    patch -d $(1) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	find $(1) -name '*.rej' -o -name '*.orig' | grep . && exit 1 || true
	printf '%s\n' $(2) > $(1)/applied
endef

$(SRC)/applied: $(SRC_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	$(call apply_patches,$(SRC),$(SRC_PATCHES))

# Synthesis reads the RTL alone. Its sum is rewritten only when it
# changes, so that a change of the bench does not start the layout again.
# It lies outside the copy, which each application makes afresh.
$(SRC_RTL_SUM): $(SRC)/applied
	cd $(SRC) && md5sum rtl/*.sv > $(abspath $@).new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# =====================================================================
# Protocol models (outside CI)
# =====================================================================

MODEL_BUILD ?= build/model

model:
	$(MAKE) -f model/model.mk model MODEL_BUILD=$(MODEL_BUILD)

# One deliberately wrong variant, expected to fail, for example
#   make model-fault MODEL=esp_coherence FAULT=8
model-fault:
	$(MAKE) -f model/model.mk model-fault MODEL=$(MODEL) FAULT=$(FAULT) MODEL_BUILD=$(MODEL_BUILD)

# =====================================================================
# Function: lock, design, bench and mutants by the sign-off command
# =====================================================================

bench: $(SRC)/applied
	signoff run signoff/esp_cluster.toml --only lock,design,bench --out build/signoff/bench-cluster

function: $(SRC)/applied
	signoff run signoff/esp_cluster.toml --only lock,design,bench,coverage,mutants --out build/signoff/function-cluster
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

# Sign-off extraction of each final layout at the RC corners: maximum RC
# with the slow corner, minimum with the fast one. The engine's views and
# the flat timing read it, so the engine's final layout comes first, then
# its extraction, its views and the top. Every run has a folder of its
# own, since the command empties the folder that it writes.
PARASITICS_BUILD   ?= build/signoff/parasitics
ENGINE_CONFIG      ?= esp_engine
CLUSTER_CONFIG     ?= esp_cluster
ENGINE_PARASITICS  ?= $(PARASITICS_BUILD)/$(ENGINE_CONFIG)
CLUSTER_PARASITICS ?= $(PARASITICS_BUILD)/$(CLUSTER_CONFIG)
RC_CORNER_slow     := slow_1p08V_125C
RC_CORNER_typ      := typ_1p20V_25C
RC_CORNER_fast     := fast_1p32V_m40C
rc_spef             = $(1)/parasitics/$(RC_CORNER_$(2)).spef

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

# Views from the routed engine and its sign-off extraction of the same
# corner: one corner a session; the slow session also writes the LEF
$(ENGINE_LAYOUT)/esp_engine_%.lib: $(ENGINE_LAYOUT)/final.odb $(call rc_spef,$(ENGINE_PARASITICS),slow) \
                                   flow/engine/abstract.tcl flow/common/view_sdc.tcl
	$(call run_layout_stage,engine,abstract,esp_engine,_$*,ABSTRACT_STAGE=final CORNER=$* \
	    VIEW_SPEF=$(call rc_spef,$(ENGINE_PARASITICS),$*))

$(ENGINE_LAYOUT)/esp_engine.lef: $(ENGINE_LAYOUT)/esp_engine_slow.lib
	@test -f $@

# =====================================================================
# Engine: clock tree, routing, final database and views
# =====================================================================

# Repair runs at both corners in one session, so that fast hold is
# mended with slow setup; reports and views take one corner a session.
ENGINE_REPAIR_CORNERS := slow fast
ENGINE_FINAL          := $(ENGINE_LAYOUT)/final.odb $(ENGINE_LAYOUT)/final.def \
                         $(ENGINE_LAYOUT)/final.gds $(ENGINE_LAYOUT)/final.v
ENGINE_REPORTS        := $(foreach corner,slow typ fast,$(ENGINE_LAYOUT)/final_timing_$(corner).rpt)

layout-engine: $(ENGINE_FINAL) $(ENGINE_REPORTS) $(ENGINE_VIEWS)

$(ENGINE_LAYOUT)/cts.odb: $(ENGINE_LAYOUT)/place.odb flow/engine/cts.tcl $(ENGINE_FLOW_FILES) \
                          flow/common/gate.tcl flow/common/timing_report.tcl
	$(call run_layout_stage,engine,cts,esp_engine,,CORNERS="$(ENGINE_REPAIR_CORNERS)" CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)")

$(ENGINE_LAYOUT)/route.odb: $(ENGINE_LAYOUT)/cts.odb flow/engine/route.tcl $(ENGINE_FLOW_FILES) \
                            flow/common/gate.tcl flow/common/global_route.tcl flow/common/timing_report.tcl
	$(call run_layout_stage,engine,route,esp_engine,,CORNERS="$(ENGINE_REPAIR_CORNERS)")

$(ENGINE_LAYOUT)/eco.odb: $(ENGINE_LAYOUT)/route.odb flow/engine/eco.tcl flow/common/eco.tcl $(ENGINE_FLOW_FILES) \
                          flow/common/gate.tcl flow/common/timing_report.tcl
	$(call run_layout_stage,engine,eco,esp_engine,,CORNERS="$(ENGINE_REPAIR_CORNERS)")

$(ENGINE_LAYOUT)/final.odb: $(ENGINE_LAYOUT)/eco.odb flow/engine/finish.tcl flow/common/finish.tcl flow/common/gds_merge.py \
                            $(ENGINE_FLOW_FILES) flow/common/gate.tcl
	$(call run_layout_stage,engine,finish,esp_engine)
$(ENGINE_LAYOUT)/final.def $(ENGINE_LAYOUT)/final.gds $(ENGINE_LAYOUT)/final.v: $(ENGINE_LAYOUT)/final.odb
	@test -f $@

# $(1) configuration, $(2) folder, $(3) layout files that it reads. The
# three corners come from one run.
define parasitics_rule
$(foreach corner,slow typ fast,$(call rc_spef,$(2),$(corner))) &: $(3) signoff/$(1).toml
	@mkdir -p $(dir $(2))
	signoff run signoff/$(1).toml --only parasitics -j $(THREADS) --out $(2) > $(2).log 2>&1 \
	    || { tail -n 5 $(2).log; exit 1; }
	@grep -E '^(PASS|FAIL)  parasitics' $(2).log
endef

$(eval $(call parasitics_rule,$(ENGINE_CONFIG),$(ENGINE_PARASITICS),$(ENGINE_LAYOUT)/final.def))

# Timing of the final engine, one corner a session
$(ENGINE_LAYOUT)/final_timing_%.rpt: $(ENGINE_LAYOUT)/final.odb flow/engine/report.tcl flow/common/report.tcl \
                                      flow/common/timing_report.tcl
	$(call run_layout_stage,engine,report,esp_engine,_final_$*,REPORT_STAGE=final CORNER=$*)


$(CLUSTER_LAYOUT)/floorplan.odb: build/synth/esp_cluster/synth.v constraints/esp_cluster.func.sdc \
                                 flow/cluster/floorplan.tcl $(CLUSTER_FLOW_FILES) \
                                 $(ENGINE_LAYOUT)/esp_engine.lef $(ENGINE_LAYOUT)/esp_engine_slow.lib
	$(call run_layout_stage,cluster,floorplan,esp_cluster)
$(eval $(call layout_rule,cluster,esp_cluster,macros,floorplan,$(CLUSTER_FLOW_FILES) flow/common/macro_report.tcl))
$(eval $(call layout_rule,cluster,esp_cluster,pdn,macros,$(CLUSTER_FLOW_FILES)))
$(eval $(call layout_rule,cluster,esp_cluster,pins,pdn,$(CLUSTER_FLOW_FILES)))
$(eval $(call layout_rule,cluster,esp_cluster,scan,pins,$(CLUSTER_FLOW_FILES)))
$(eval $(call layout_rule,cluster,esp_cluster,pin_buffers,scan,$(CLUSTER_FLOW_FILES)))
$(eval $(call layout_rule,cluster,esp_cluster,place,pin_buffers,$(CLUSTER_FLOW_FILES) flow/common/gate.tcl))
$(eval $(call layout_rule,cluster,esp_cluster,global_route,place,$(CLUSTER_FLOW_FILES) flow/common/global_route.tcl flow/common/congestion_map.py))

$(CLUSTER_LAYOUT)/ir.rpt: $(CLUSTER_LAYOUT)/place.odb $(ENGINE_LAYOUT)/esp_engine_typ.lib flow/cluster/ir.tcl flow/common/ir.tcl
	$(call run_layout_stage,cluster,ir,esp_cluster)

# =====================================================================
# Cluster: clock tree, routing, final database and reports
# =====================================================================

CLUSTER_FINAL   := $(CLUSTER_LAYOUT)/final.odb $(CLUSTER_LAYOUT)/final.def \
                   $(CLUSTER_LAYOUT)/final.gds $(CLUSTER_LAYOUT)/final.v
CLUSTER_REPORTS := $(foreach corner,slow typ fast,$(CLUSTER_LAYOUT)/final_timing_$(corner).rpt)

layout-cluster: $(CLUSTER_FINAL) $(CLUSTER_REPORTS)

$(CLUSTER_LAYOUT)/cts.odb: $(CLUSTER_LAYOUT)/place.odb flow/cluster/cts.tcl $(CLUSTER_FLOW_FILES) $(ENGINE_VIEWS) \
                           flow/common/gate.tcl flow/common/timing_report.tcl
	$(call run_layout_stage,cluster,cts,esp_cluster,,CORNERS="$(ENGINE_REPAIR_CORNERS)" CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)")

$(CLUSTER_LAYOUT)/hold_shift.odb: $(CLUSTER_LAYOUT)/cts.odb flow/cluster/hold_shift.tcl constraints/esp_cluster.shift.sdc \
                                  $(CLUSTER_FLOW_FILES) flow/common/timing_report.tcl
	$(call run_layout_stage,cluster,hold_shift,esp_cluster,,CORNERS="$(ENGINE_REPAIR_CORNERS)" SDC_FILE=constraints/esp_cluster.shift.sdc)

$(CLUSTER_LAYOUT)/route.odb: $(CLUSTER_LAYOUT)/hold_shift.odb flow/cluster/route.tcl $(CLUSTER_FLOW_FILES) \
                             flow/common/gate.tcl flow/common/global_route.tcl flow/common/timing_report.tcl
	$(call run_layout_stage,cluster,route,esp_cluster,,CORNERS="$(ENGINE_REPAIR_CORNERS)")

$(CLUSTER_LAYOUT)/eco.odb: $(CLUSTER_LAYOUT)/route.odb flow/cluster/eco.tcl flow/common/eco.tcl $(CLUSTER_FLOW_FILES) \
                           flow/common/gate.tcl flow/common/timing_report.tcl
	$(call run_layout_stage,cluster,eco,esp_cluster,,CORNERS="$(ENGINE_REPAIR_CORNERS)")

# The router's antenna check missed a pin that OpenROAD's finds, so the
# routed top is judged by OpenROAD as well and its pins get diodes.
$(CLUSTER_LAYOUT)/antenna.odb: $(CLUSTER_LAYOUT)/eco.odb flow/cluster/antenna.tcl flow/common/antenna_repair.tcl \
                               flow/common/antenna_check.tcl $(CLUSTER_FLOW_FILES) flow/common/gate.tcl \
                               flow/common/timing_report.tcl
	$(call run_layout_stage,cluster,antenna,esp_cluster)

$(CLUSTER_LAYOUT)/final.odb: $(CLUSTER_LAYOUT)/antenna.odb $(ENGINE_LAYOUT)/final.gds flow/cluster/finish.tcl \
                             flow/common/finish.tcl flow/common/gds_merge.py $(CLUSTER_FLOW_FILES) flow/common/gate.tcl
	$(call run_layout_stage,cluster,finish,esp_cluster)
$(CLUSTER_LAYOUT)/final.def $(CLUSTER_LAYOUT)/final.gds $(CLUSTER_LAYOUT)/final.v: $(CLUSTER_LAYOUT)/final.odb
	@test -f $@

$(CLUSTER_LAYOUT)/final_timing_%.rpt: $(CLUSTER_LAYOUT)/final.odb flow/cluster/report.tcl flow/common/report.tcl \
                                       flow/common/timing_report.tcl
	$(call run_layout_stage,cluster,report,esp_cluster,_final_$*,REPORT_STAGE=final CORNER=$*)

$(eval $(call parasitics_rule,$(CLUSTER_CONFIG),$(CLUSTER_PARASITICS),$(CLUSTER_LAYOUT)/final.def $(ENGINE_VIEWS)))

# =====================================================================
# Floorplan check on both levels, and its bad cases
# =====================================================================

# Each bad case must fail, and on the items it breaks. The top's case
# reads an empty pending list, so that its listed misses fail as well.
check-floorplan: $(ENGINE_LAYOUT)/place.odb $(CLUSTER_LAYOUT)/place.odb
	CHECK_LEVEL=esp_engine $(STA_SESSION) scripts/check_floorplan.tcl > $(ENGINE_LAYOUT)/check_floorplan.log 2>&1 \
	    || { grep -E '^FAIL|check_floorplan' $(ENGINE_LAYOUT)/check_floorplan.log; exit 1; }
	CHECK_LEVEL=esp_cluster $(STA_SESSION) scripts/check_floorplan.tcl > $(CLUSTER_LAYOUT)/check_floorplan.log 2>&1 \
	    || { grep -E '^FAIL|check_floorplan' $(CLUSTER_LAYOUT)/check_floorplan.log; exit 1; }
	! CHECK_LEVEL=esp_engine CHECK_CASE=tests/cases/floorplan_turned_sram.tcl \
	    $(STA_SESSION) scripts/check_floorplan.tcl > $(ENGINE_LAYOUT)/check_floorplan_bad.log 2>&1
	grep -q '^FAIL  macro u_sa_cache' $(ENGINE_LAYOUT)/check_floorplan_bad.log
	grep -q '^FAIL  pin sides' $(ENGINE_LAYOUT)/check_floorplan_bad.log
	grep -q '^FAIL  utilization' $(ENGINE_LAYOUT)/check_floorplan_bad.log
	! CHECK_LEVEL=esp_cluster CHECK_CASE=tests/cases/floorplan_split_strip.tcl PENDING_FILE=/dev/null \
	    $(STA_SESSION) scripts/check_floorplan.tcl > $(CLUSTER_LAYOUT)/check_floorplan_bad.log 2>&1
	grep -q '^FAIL  macro u_replay' $(CLUSTER_LAYOUT)/check_floorplan_bad.log
	grep -q '^FAIL  strip units' $(CLUSTER_LAYOUT)/check_floorplan_bad.log
	grep -q '^FAIL  channel crossing' $(CLUSTER_LAYOUT)/check_floorplan_bad.log
	grep -q '^FAIL  channel rows' $(CLUSTER_LAYOUT)/check_floorplan_bad.log
	grep -q '^FAIL  channel widths' $(CLUSTER_LAYOUT)/check_floorplan_bad.log
	grep -q '^FAIL  utilization' $(CLUSTER_LAYOUT)/check_floorplan_bad.log
	grep -q '^FAIL  die area' $(CLUSTER_LAYOUT)/check_floorplan_bad.log

# The stage gate must fail on a constraint that matches nothing.
# Once the tree is built it must also fail on a used input without a delay.
check-gate: $(ENGINE_LAYOUT)/place.odb $(ENGINE_LAYOUT)/cts.odb
	$(call run_layout_stage_expecting_failure,tests/cases/gate_unmatched_port.tcl,$(ENGINE_LAYOUT)/gate_case.log)
	grep -q "FAIL  constraint: .*no_such_port" $(ENGINE_LAYOUT)/gate_case/gate_place.rpt
	$(call run_layout_stage_expecting_failure,tests/cases/gate_unconstrained_input.tcl,$(ENGINE_LAYOUT)/gate_case_input.log)
	grep -q "FAIL  check_setup: .*pkt_valid_in" $(ENGINE_LAYOUT)/gate_case_input/gate_cts.rpt
	$(call run_layout_stage_expecting_failure,tests/cases/gate_port_namesake.tcl,$(ENGINE_LAYOUT)/gate_case_namesake.log)
	grep -q "FAIL  net pkt_valid bears the name of port pkt_valid" $(ENGINE_LAYOUT)/gate_case_namesake/gate_place.rpt
	tclsh tests/cases/gate_route_reports.tcl

# =====================================================================
# Scan flush of the layout's netlists, and its bad cases
# =====================================================================

SIM_BUILD   := build/sim
SCAN_STAGE  ?= place
KIT_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(foreach model,RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
                               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                   $(KIT_MODELS)/sg13g2_sram/verilog/$(model).v)

# The SRAM models need FUNCTIONAL, or they wait for timing-check signals.
define write_file_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(2) > $(1)
endef

.PHONY: check-scan check-reset check-reset-final check-proofs

# The netlists of the last layout stage come with its database. The chain reports must add up
# to the netlists' scan flops, and a report one flop short must fail. A
# copy of the engine with two scan inputs swapped must fail on engine
# chains only.
check-scan: $(ENGINE_LAYOUT)/$(SCAN_STAGE).odb $(CLUSTER_LAYOUT)/$(SCAN_STAGE).odb tests/scan/scan_flush_tb.sv \
            tests/scan/chain_lengths.tcl tests/cases/scan_swapped_link.tcl tests/cases/scan_chains_short.rpt
	@mkdir -p $(SIM_BUILD)/scan/bad
	tclsh tests/scan/chain_lengths.tcl $(ENGINE_LAYOUT)/scan_chains.rpt $(CLUSTER_LAYOUT)/scan_chains.rpt \
	    $(ENGINE_LAYOUT)/$(SCAN_STAGE).v $(CLUSTER_LAYOUT)/$(SCAN_STAGE).v $(SIM_BUILD)/scan/chain_lengths.f
	! tclsh tests/scan/chain_lengths.tcl tests/cases/scan_chains_short.rpt $(CLUSTER_LAYOUT)/scan_chains.rpt \
	    $(ENGINE_LAYOUT)/$(SCAN_STAGE).v $(CLUSTER_LAYOUT)/$(SCAN_STAGE).v $(SIM_BUILD)/scan/bad/chain_lengths.f \
	    2> $(SIM_BUILD)/scan/bad/chain_lengths.log
	grep -q 'FAIL esp_engine chains hold' $(SIM_BUILD)/scan/bad/chain_lengths.log
	$(call write_file_list,$(SIM_BUILD)/scan/flush.f,$(ENGINE_LAYOUT)/$(SCAN_STAGE).v $(CLUSTER_LAYOUT)/$(SCAN_STAGE).v \
	    tests/scan/scan_flush_tb.sv)
	$(call run_simulation,$(SIM_BUILD)/scan/flush.f $(SIM_BUILD)/scan/chain_lengths.f,scan_flush_tb,$(SIM_BUILD)/scan/flush.log)
	grep 'scan_flush: chain' $(SIM_BUILD)/scan/flush.log
	grep -q 'scan_flush: all 20 chains PASS' $(SIM_BUILD)/scan/flush.log
	tclsh tests/cases/scan_swapped_link.tcl $(ENGINE_LAYOUT)/$(SCAN_STAGE).v $(SIM_BUILD)/scan/bad/esp_engine.v
	$(call write_file_list,$(SIM_BUILD)/scan/bad/flush.f,$(SIM_BUILD)/scan/bad/esp_engine.v $(CLUSTER_LAYOUT)/$(SCAN_STAGE).v \
	    tests/scan/scan_flush_tb.sv)
	$(call run_simulation_expecting_failure,$(SIM_BUILD)/scan/bad/flush.f $(SIM_BUILD)/scan/chain_lengths.f,scan_flush_tb,$(SIM_BUILD)/scan/bad/flush.log)
	grep -q 'scan_flush: [0-9]* of 20 chains FAIL' $(SIM_BUILD)/scan/bad/flush.log
	! grep -q -E 'chain +[0-3] .*FAIL' $(SIM_BUILD)/scan/bad/flush.log

# =====================================================================
# Proof of the mutant that the sign-off command leaves undecided: the
# header reader's finish with bit 1 of its step compare stuck, which
# differs only at step 15, after the reader has stopped at step 13. The
# bad case ignores bit 0 instead and must fail.
# =====================================================================

FORMAL_BUILD := build/formal

check-proofs: $(SRC)/applied tests/formal/reader_finish.sv tests/formal/reader_finish.sby
	rm -rf $(FORMAL_BUILD)/reader_finish
	mkdir -p $(FORMAL_BUILD)/reader_finish
	cp $(SRC)/rtl/esp_hdr_reader.sv tests/formal/reader_finish.sv $(FORMAL_BUILD)/reader_finish/
	sed 's|^../../rtl/esp_hdr_reader.sv|esp_hdr_reader.sv|' tests/formal/reader_finish.sby \
	    > $(FORMAL_BUILD)/reader_finish/reader_finish.sby
	cd $(FORMAL_BUILD)/reader_finish && timeout 600 sby -f reader_finish.sby design > design.log 2>&1
	grep -q 'DONE (PASS' $(FORMAL_BUILD)/reader_finish/design.log
	cd $(FORMAL_BUILD)/reader_finish && ! timeout 600 sby -f reader_finish.sby wrong > wrong.log 2>&1
	grep -q 'DONE (FAIL' $(FORMAL_BUILD)/reader_finish/wrong.log

# =====================================================================
# Four-state reset of both levels' RTL, and their bad cases
# =====================================================================

RESET_CLUSTER_FILES := $(shell jq -r '.files[]' design.json)
RESET_ENGINE_FILES  := $(shell jq -r '.files[]' designs/esp_engine.json)

# Sources relative to the copy, for the bad cases' own copies
reset_sources = $(patsubst $(SRC)/%,%,$(1))

# Each level runs clean, then on a copy of its RTL with one valid flop's
# reset removed, which must fail on that output.
# $(1) level, $(2) sources, $(3) bench, $(4) bad case, $(5) its message
define reset_check
	$(call write_file_list,$(SIM_BUILD)/reset/$(1).f,$(2) tests/reset/$(3).sv)
	$(call run_simulation,$(SIM_BUILD)/reset/$(1).f,$(3),$(SIM_BUILD)/reset/$(1).log)
	grep -q 'reset_known: PASS' $(SIM_BUILD)/reset/$(1).log
	rm -rf $(SIM_BUILD)/reset/bad_$(1)
	mkdir -p $(SIM_BUILD)/reset/bad_$(1)
	cp -r $(SRC)/rtl $(SIM_BUILD)/reset/bad_$(1)/
	patch -s -d $(SIM_BUILD)/reset/bad_$(1) -p1 < tests/cases/$(4).patch
	$(call write_file_list,$(SIM_BUILD)/reset/bad_$(1).f,$(addprefix $(SIM_BUILD)/reset/bad_$(1)/,$(call reset_sources,$(2))) \
	    tests/reset/$(3).sv)
	$(call run_simulation_expecting_failure,$(SIM_BUILD)/reset/bad_$(1).f,$(3),$(SIM_BUILD)/reset/bad_$(1).log)
	grep -q '$(5)' $(SIM_BUILD)/reset/bad_$(1).log
endef

check-reset: $(SRC)/applied tests/reset/cluster_reset_tb.sv tests/reset/engine_reset_tb.sv \
             tests/cases/reset_egress_valid.patch tests/cases/reset_completion_life.patch
	$(call reset_check,cluster,$(RESET_CLUSTER_FILES),cluster_reset_tb,reset_egress_valid,egr_tvalid is x)
	$(call reset_check,engine,$(RESET_ENGINE_FILES),engine_reset_tb,reset_completion_life,life_valid is x)

# =====================================================================
# Checksum cases of the bench on release 1.4's RTL and on this release's
# =====================================================================

# The bench's checksum cases must fail on release 1.4's RTL, which sends a
# UDP checksum of 0 under IPv6 and forwards an inbound one of 0, and pass
# on the patched RTL. The error limit is raised on release 1.4 so that the
# run reaches every grepped case. The bench gives its verdict in a line.
CHECKSUM_BENCH14         := build/checksum/bench14
CHECKSUM_BENCH14_PATCHES := eco/rtl.patch eco/tb.patch eco/metal/rtl.patch eco/metal/tb.patch eco/checksum/tb.patch
CHECKSUM_SOURCES          = $(patsubst $(SRC)/%,%,$(shell jq -r '.files[], .bench.files[]' design.json))

$(CHECKSUM_BENCH14)/applied: $(CHECKSUM_BENCH14_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	$(call apply_patches,$(CHECKSUM_BENCH14),$(CHECKSUM_BENCH14_PATCHES))

.PHONY: check-checksum-bench

check-checksum-bench: $(CHECKSUM_BENCH14)/applied $(SRC)/applied
	$(call write_file_list,$(CHECKSUM_BENCH14)/sim/checksum.f,$(addprefix $(CHECKSUM_BENCH14)/,$(CHECKSUM_SOURCES)) \
	    +test=checksum +seed=1 +error_limit=200)
	$(call run_simulation,$(CHECKSUM_BENCH14)/sim/checksum.f,esp_cluster_tb,$(CHECKSUM_BENCH14)/sim/checksum.log)
	grep -m 3 '^ERROR' $(CHECKSUM_BENCH14)/sim/checksum.log
	grep -q 'worked case, sa 241: .* left with UDP checksum 0000, expected 1c8d$$' $(CHECKSUM_BENCH14)/sim/checksum.log
	grep -q 'UDP checksum that computes to 0: .* left with UDP checksum 0000, expected ffff$$' $(CHECKSUM_BENCH14)/sim/checksum.log
	grep -q 'UDP checksum 0 under IPv6: .* came out as status 0 none, expected a drop as bad_header$$' \
	    $(CHECKSUM_BENCH14)/sim/checksum.log
	grep -q '^BENCH FAIL' $(CHECKSUM_BENCH14)/sim/checksum.log
	$(call write_file_list,$(SIM_BUILD)/checksum/checksum.f,$(addprefix $(SRC)/,$(CHECKSUM_SOURCES)) +test=checksum +seed=1)
	$(call run_simulation,$(SIM_BUILD)/checksum/checksum.f,esp_cluster_tb,$(SIM_BUILD)/checksum/checksum.log)
	! grep -q '^ERROR' $(SIM_BUILD)/checksum/checksum.log
	tail -1 $(SIM_BUILD)/checksum/checksum.log | grep -q '^BENCH PASS$$'

# The same benches on the final netlists of both levels, with the kit's
# cell models. The bad case ties off the resets of the reset
# synchronizer's stages in a copy of the top's netlist.
RESET_FINAL := $(SIM_BUILD)/reset_final

check-reset-final: $(ENGINE_LAYOUT)/final.v $(CLUSTER_LAYOUT)/final.v tests/reset/cluster_reset_tb.sv \
                   tests/reset/engine_reset_tb.sv tests/cases/reset_netlist_flop.tcl
	$(call write_file_list,$(RESET_FINAL)/engine.f,+define+RESET_NETLIST $(ENGINE_LAYOUT)/final.v tests/reset/engine_reset_tb.sv)
	$(call run_simulation,$(RESET_FINAL)/engine.f,engine_reset_tb,$(RESET_FINAL)/engine.log)
	grep -q 'reset_known: PASS' $(RESET_FINAL)/engine.log
	$(call write_file_list,$(RESET_FINAL)/cluster.f,+define+RESET_NETLIST $(ENGINE_LAYOUT)/final.v \
	    $(CLUSTER_LAYOUT)/final.v tests/reset/cluster_reset_tb.sv)
	$(call run_simulation,$(RESET_FINAL)/cluster.f,cluster_reset_tb,$(RESET_FINAL)/cluster.log)
	grep -q 'reset_known: PASS' $(RESET_FINAL)/cluster.log
	tclsh tests/cases/reset_netlist_flop.tcl $(CLUSTER_LAYOUT)/final.v u_reset_sync. $(RESET_FINAL)/bad/esp_cluster.v
	$(call write_file_list,$(RESET_FINAL)/bad/cluster.f,+define+RESET_NETLIST $(ENGINE_LAYOUT)/final.v \
	    $(RESET_FINAL)/bad/esp_cluster.v tests/reset/cluster_reset_tb.sv)
	$(call run_simulation_expecting_failure,$(RESET_FINAL)/bad/cluster.f,cluster_reset_tb,$(RESET_FINAL)/bad/cluster.log)
	grep -q 'egr_tvalid is x' $(RESET_FINAL)/bad/cluster.log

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

picture: $(CLUSTER_LAYOUT)/final.def
	PICTURE_LEFS="$(strip $(README_LEFS))" PICTURE_DEF=$< PICTURE_PNG=$(CLUSTER_LAYOUT)/readme.png \
	    PICTURE_SUPPLIES=0 PICTURE_PIXELS=1600 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/common/picture.tcl > $(CLUSTER_LAYOUT)/readme_picture.log 2>&1
	convert $(CLUSTER_LAYOUT)/readme.png -resize 700x doc/figures/cluster_routed.png

# =====================================================================
# Early sign-off of the placed designs, equivalence of the routed netlists
# =====================================================================

early: $(ENGINE_LAYOUT)/place.def $(CLUSTER_LAYOUT)/place.def
	signoff run signoff/esp_engine.toml --early $(ENGINE_LAYOUT)/place.def --out build/signoff/early-engine
	signoff run signoff/esp_cluster.toml --early $(CLUSTER_LAYOUT)/place.def --out build/signoff/early-cluster

equivalence: $(ENGINE_LAYOUT)/final.v $(CLUSTER_LAYOUT)/final.v
	$(MAKE) equiv-engine ENGINE_NETLIST=$(ENGINE_LAYOUT)/final.v
	$(MAKE) equiv-cluster CLUSTER_NETLIST=$(CLUSTER_LAYOUT)/final.v

# =====================================================================
# Flat timing across both levels, per mode and corner
# =====================================================================

FLAT_BUILD   := build/flat
FLAT_SESSION ?= sta -no_init -no_splash -exit
FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_BUILD)/$(mode)_$(corner).rpt))

.PHONY: flat check-flat
flat: $(FLAT_REPORTS)

# Both levels' sign-off extraction of the report's corner: maximum RC at
# slow, minimum at fast. The script fails on any other parasitics.
$(FLAT_BUILD)/%.rpt: $(CLUSTER_LAYOUT)/final.v $(ENGINE_LAYOUT)/final.v \
                     $(call rc_spef,$(CLUSTER_PARASITICS),slow) $(call rc_spef,$(ENGINE_PARASITICS),slow) \
                     scripts/flat_timing.tcl signoff/pending constraints/esp_cluster.func.sdc constraints/esp_cluster.shift.sdc \
                     constraints/esp_engine.func.sdc constraints/esp_engine.shift.sdc
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	CLUSTER_NETLIST=$(CLUSTER_LAYOUT)/final.v ENGINE_NETLIST=$(ENGINE_LAYOUT)/final.v \
	CLUSTER_SPEF=$(call rc_spef,$(CLUSTER_PARASITICS),$(word 2,$(subst _, ,$*))) \
	ENGINE_SPEF=$(call rc_spef,$(ENGINE_PARASITICS),$(word 2,$(subst _, ,$*))) \
	CLUSTER_SDC=constraints/esp_cluster.$(word 1,$(subst _, ,$*)).sdc \
	ENGINE_SDC=constraints/esp_engine.$(word 1,$(subst _, ,$*)).sdc \
	PENDING_FILE=signoff/pending REPORT_FILE=$@.tmp \
	$(FLAT_SESSION) scripts/flat_timing.tcl > $(FLAT_BUILD)/$*.log 2>&1 \
	    || { tail -n 8 $(FLAT_BUILD)/$*.log; exit 1; }
	@grep -E '^flat_timing' $(FLAT_BUILD)/$*.log
	@mv $@.tmp $@

# The check must fail on a setup miss that the pending list does not hold,
# on the layout's own extraction, which has the nominal RC at every
# corner, and on engine pins held to a budget of 5 fF and an edge of
# sg13g2_buf_16.
FLAT_CASE := MODE=func CORNER=slow CLUSTER_NETLIST=$(CLUSTER_LAYOUT)/final.v ENGINE_NETLIST=$(ENGINE_LAYOUT)/final.v

check-flat: $(FLAT_REPORTS) $(CLUSTER_LAYOUT)/final_timing_slow.rpt $(ENGINE_LAYOUT)/final_timing_slow.rpt \
            tests/cases/flat_uncertainty.sdc tests/cases/flat_pin_budget.sdc
	@mkdir -p $(FLAT_BUILD)/case
	! $(FLAT_CASE) CLUSTER_SPEF=$(call rc_spef,$(CLUSTER_PARASITICS),slow) ENGINE_SPEF=$(call rc_spef,$(ENGINE_PARASITICS),slow) \
	CLUSTER_SDC=tests/cases/flat_uncertainty.sdc ENGINE_SDC=constraints/esp_engine.func.sdc PENDING_FILE=signoff/pending \
	REPORT_FILE=$(FLAT_BUILD)/case/func_slow.rpt \
	$(FLAT_SESSION) scripts/flat_timing.tcl > $(FLAT_BUILD)/case/func_slow.log 2>&1
	grep -q '^flat_timing func slow setup: WNS -' $(FLAT_BUILD)/case/func_slow.log
	tail -n 1 $(FLAT_BUILD)/case/func_slow.log | grep -qx FAIL
	! $(FLAT_CASE) CLUSTER_SPEF=$(CLUSTER_LAYOUT)/final_slow.spef ENGINE_SPEF=$(ENGINE_LAYOUT)/final_slow.spef \
	CLUSTER_SDC=constraints/esp_cluster.func.sdc ENGINE_SDC=constraints/esp_engine.func.sdc PENDING_FILE=signoff/pending \
	REPORT_FILE=$(FLAT_BUILD)/case/nominal_rc.rpt \
	$(FLAT_SESSION) scripts/flat_timing.tcl > $(FLAT_BUILD)/case/nominal_rc.log 2>&1
	grep -q '^flat_timing: esp_cluster parasitics .* are not the sign-off extraction with maximum RC' \
	    $(FLAT_BUILD)/case/nominal_rc.log
	tail -n 1 $(FLAT_BUILD)/case/nominal_rc.log | grep -qx FAIL
	! $(FLAT_CASE) CLUSTER_SPEF=$(call rc_spef,$(CLUSTER_PARASITICS),slow) ENGINE_SPEF=$(call rc_spef,$(ENGINE_PARASITICS),slow) \
	CLUSTER_SDC=constraints/esp_cluster.func.sdc ENGINE_SDC=tests/cases/flat_pin_budget.sdc PENDING_FILE=/dev/null \
	REPORT_FILE=$(FLAT_BUILD)/case/pin_budget.rpt \
	$(FLAT_SESSION) scripts/flat_timing.tcl > $(FLAT_BUILD)/case/pin_budget.log 2>&1
	grep -q '^flat_timing func slow worst_load u_engine0 .* (budget 5.0 fF)' $(FLAT_BUILD)/case/pin_budget.log
	grep -q '^flat_timing func slow pins: [1-9][0-9]* loads over the budget$$' $(FLAT_BUILD)/case/pin_budget.log
	grep -q '^flat_timing func slow pins: [1-9][0-9]* input edges over the budget$$' $(FLAT_BUILD)/case/pin_budget.log
	tail -n 1 $(FLAT_BUILD)/case/pin_budget.log | grep -qx FAIL

# =====================================================================
# Continuous integration: every step runs, and the count is printed
# =====================================================================

# The patched copy of the sources comes first, since both lanes read it.
# Two lanes then run side by side: the function checks, and the layout
# with its checks. Each step's output goes to its log, and a failed step
# shows the log's end.
CI_SOURCE_STEPS   := src
CI_FUNCTION_STEPS := function check-reset check-proofs check-checksum-bench
CI_LAYOUT_STEPS   := synth layout
CI_CHECK_STEPS    := check-floorplan check-gate check-scan check-reset-final check-flat targets-cases early equivalence
CI_BUILD          := build/ci
CI_JOBS_check-flat := 4

ci:
	@rm -rf $(CI_BUILD)
	@mkdir -p $(CI_BUILD)
	@run_steps() { \
	    for step in "$$@"; do \
	        echo "=== ci step $$step started"; \
	        if $(MAKE) --no-print-directory -j$${jobs[$$step]:-1} $$step > $(CI_BUILD)/$$step.log 2>&1; then \
	            echo "=== ci step $$step passed"; echo "$$step" >> $(CI_BUILD)/passed; \
	        else \
	            echo "=== ci step $$step FAILED"; echo "$$step" >> $(CI_BUILD)/failed; \
	            tail -n 30 $(CI_BUILD)/$$step.log; \
	        fi; \
	    done; \
	}; \
	declare -A jobs=([check-flat]=$(CI_JOBS_check-flat)); \
	run_steps $(CI_SOURCE_STEPS); \
	run_steps $(CI_FUNCTION_STEPS) & \
	{ run_steps $(CI_LAYOUT_STEPS); \
	  run_steps $(CI_CHECK_STEPS); } & \
	wait; \
	passed=$$(cat $(CI_BUILD)/passed 2>/dev/null | wc -l); failed=$$(cat $(CI_BUILD)/failed 2>/dev/null | wc -l); \
	steps=$$(echo $(CI_SOURCE_STEPS) $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS) $(CI_CHECK_STEPS) | wc -w); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $$steps

# =====================================================================
# Own checks of the targets that the sign-off command does not measure
# =====================================================================

TARGETS_BUILD         := build/targets
TARGET_SESSION        ?= openroad -no_init -exit
TARGET_PYTHON         ?= openroad -python -no_init -exit
LAYOUT_PYTHON         ?= $(PYTHON_EXE)
ANTENNA_THREADS       ?= 4

ENGINE_SIGNOFF        ?= build/signoff/esp_engine
CLUSTER_SIGNOFF       ?= build/signoff/esp_cluster
ENGINE_FLOORPLAN_DEF  ?= build/layout/esp_engine/macros.def
ENGINE_FINAL_DEF      ?= build/layout/esp_engine/final.def
ENGINE_CLOCK_DEF      ?= $(ENGINE_FINAL_DEF)
ENGINE_SPEF_slow      ?= $(ENGINE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
ENGINE_SPEF_fast      ?= $(ENGINE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
ENGINE_IR_DIR         ?= $(ENGINE_SIGNOFF)/ir
CLUSTER_FLOORPLAN_DEF ?= build/layout/esp_cluster/macros.def
CLUSTER_FINAL_DEF     ?= build/layout/esp_cluster/final.def
CLUSTER_CLOCK_DEF     ?= $(CLUSTER_FINAL_DEF)
CLUSTER_SPEF_slow     ?= $(CLUSTER_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CLUSTER_SPEF_fast     ?= $(CLUSTER_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
CLUSTER_IR_DIR        ?= $(CLUSTER_SIGNOFF)/ir
CLUSTER_TM2_LAYOUT    ?= build/layout/esp_cluster/final.gds
BENCH_REPORT          ?= $(CLUSTER_SIGNOFF)/report.json

KIT_LEF               := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TM2_LEFS              := $(KIT_LEF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                         $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
                                         RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
                             $(KIT_LEF)/sg13g2_sram/lef/$(macro).lef) \
                         build/layout/esp_engine/esp_engine.lef

# $(1) log, $(2) command. The log keeps the whole run; the figure line
# and the verdict are shown.
define target_check
	@mkdir -p $(TARGETS_BUILD)
	$(2) > $(TARGETS_BUILD)/$(1).log 2>&1; status=$$?; tail -n 2 $(TARGETS_BUILD)/$(1).log; exit $$status
endef

# $(1) log, $(2) command, $(3) text that the failing figure line holds
define target_case
	@mkdir -p $(TARGETS_BUILD)
	! $(2) > $(TARGETS_BUILD)/$(1).log 2>&1
	tail -n 1 $(TARGETS_BUILD)/$(1).log | grep -qx FAIL
	grep -q -- '$(3)' $(TARGETS_BUILD)/$(1).log
endef

.PHONY: targets targets-engine targets-cluster targets-bench targets-cases

targets: targets-engine targets-cluster targets-bench targets-cases

targets-engine:
	$(call target_check,utilization_engine,TARGET_LEVEL=esp_engine FLOORPLAN_DEF=$(ENGINE_FLOORPLAN_DEF) \
	    FINAL_DEF=$(ENGINE_FINAL_DEF) $(TARGET_SESSION) scripts/targets/utilization.tcl)
	$(call target_check,em_engine,TARGET_LEVEL=esp_engine EM_DEF=$(ENGINE_FINAL_DEF) EM_IR_DIR=$(ENGINE_IR_DIR) \
	    $(TARGET_PYTHON) scripts/targets/em.py)
	$(call target_check,clock_skew_engine_slow,TARGET_LEVEL=esp_engine CORNER=slow \
	    CLOCK_DEF=$(ENGINE_CLOCK_DEF) SPEF_FILE=$(ENGINE_SPEF_slow) \
	    CLOCK_RECORD=$(TARGETS_BUILD)/esp_engine_clock_slow.rpt $(TARGET_SESSION) scripts/targets/clock_skew.tcl)
	$(call target_check,clock_skew_engine_fast,TARGET_LEVEL=esp_engine CORNER=fast \
	    CLOCK_DEF=$(ENGINE_CLOCK_DEF) SPEF_FILE=$(ENGINE_SPEF_fast) \
	    CLOCK_RECORD=$(TARGETS_BUILD)/esp_engine_clock_fast.rpt $(TARGET_SESSION) scripts/targets/clock_skew.tcl)
	$(call target_check,clock_slew_engine_slow,TARGET_LEVEL=esp_engine CORNER=slow \
	    CLOCK_DEF=$(ENGINE_CLOCK_DEF) SPEF_FILE=$(ENGINE_SPEF_slow) $(TARGET_SESSION) scripts/targets/clock_slew.tcl)
	$(call target_check,clock_slew_engine_fast,TARGET_LEVEL=esp_engine CORNER=fast \
	    CLOCK_DEF=$(ENGINE_CLOCK_DEF) SPEF_FILE=$(ENGINE_SPEF_fast) $(TARGET_SESSION) scripts/targets/clock_slew.tcl)

# The top's skew adds each engine's own spread, so the engine runs first.
targets-cluster: targets-engine
	$(call target_check,utilization_cluster,TARGET_LEVEL=esp_cluster FLOORPLAN_DEF=$(CLUSTER_FLOORPLAN_DEF) \
	    FINAL_DEF=$(CLUSTER_FINAL_DEF) $(TARGET_SESSION) scripts/targets/utilization.tcl)
	$(call target_check,channels,TARGET_LEVEL=esp_cluster TOP_DEF=$(CLUSTER_FINAL_DEF) \
	    $(TARGET_SESSION) scripts/targets/channels.tcl)
	$(call target_check,em_cluster,TARGET_LEVEL=esp_cluster EM_DEF=$(CLUSTER_FINAL_DEF) EM_IR_DIR=$(CLUSTER_IR_DIR) \
	    $(TARGET_PYTHON) scripts/targets/em.py)
	$(call target_check,tm2_spacing,$(LAYOUT_PYTHON) scripts/targets/tm2_spacing.py $(CLUSTER_TM2_LAYOUT) $(TM2_LEFS))
	$(call target_check,clock_skew_cluster_slow,TARGET_LEVEL=esp_cluster CORNER=slow \
	    CLOCK_DEF=$(CLUSTER_CLOCK_DEF) SPEF_FILE=$(CLUSTER_SPEF_slow) \
	    ENGINE_CLOCK_RECORD=$(TARGETS_BUILD)/esp_engine_clock_slow.rpt $(TARGET_SESSION) scripts/targets/clock_skew.tcl)
	$(call target_check,clock_skew_cluster_fast,TARGET_LEVEL=esp_cluster CORNER=fast \
	    CLOCK_DEF=$(CLUSTER_CLOCK_DEF) SPEF_FILE=$(CLUSTER_SPEF_fast) \
	    ENGINE_CLOCK_RECORD=$(TARGETS_BUILD)/esp_engine_clock_fast.rpt $(TARGET_SESSION) scripts/targets/clock_skew.tcl)
	$(call target_check,clock_slew_cluster_slow,TARGET_LEVEL=esp_cluster CORNER=slow \
	    CLOCK_DEF=$(CLUSTER_CLOCK_DEF) SPEF_FILE=$(CLUSTER_SPEF_slow) $(TARGET_SESSION) scripts/targets/clock_slew.tcl)
	$(call target_check,clock_slew_cluster_fast,TARGET_LEVEL=esp_cluster CORNER=fast \
	    CLOCK_DEF=$(CLUSTER_CLOCK_DEF) SPEF_FILE=$(CLUSTER_SPEF_fast) $(TARGET_SESSION) scripts/targets/clock_slew.tcl)
	$(call target_check,antenna_strict,python3 scripts/targets/antenna_strict.py $(CLUSTER_TM2_LAYOUT) \
	    $(TARGETS_BUILD)/antenna_strict_cluster $(ANTENNA_THREADS))

targets-bench:
	$(call target_check,latency,python3 scripts/targets/latency.py $(BENCH_REPORT))

# Each check must fail on its bad input, on the figure that it breaks.
targets-cases:
	$(call target_case,case_utilization,TARGET_LEVEL=esp_engine FLOORPLAN_DEF=tests/cases/targets_utilization_crowded.def \
	    $(TARGET_SESSION) scripts/targets/utilization.tcl,^utilization esp_engine: 66.67% at the floorplan)
	$(call target_case,case_channels,TARGET_LEVEL=esp_cluster TOP_DEF=tests/cases/targets_channels_wide.def \
	    $(TARGET_SESSION) scripts/targets/channels.tcl,too wide: u_engine0-u_engine1)
	$(call target_case,case_em,TARGET_LEVEL=esp_engine EM_DEF=tests/cases/targets_em_overload.def \
	    EM_IR_DIR=tests/cases/targets_em_overload $(TARGET_PYTHON) scripts/targets/em.py,2 over the limit)
	$(call target_case,case_tm2,$(LAYOUT_PYTHON) scripts/targets/tm2_spacing.py tests/cases/targets_tm2_close_straps.def \
	    $(KIT_LEF)/sg13g2_stdcell/lef/sg13g2_tech.lef,1 pairs closer than 5 um)
	$(call target_case,case_clock_skew,TARGET_LEVEL=esp_engine CLOCK_DEF=tests/cases/targets_clock_late_flop.def \
	    SDC_FILE=tests/cases/targets_clock_late_flop.sdc $(TARGET_SESSION) scripts/targets/clock_skew.tcl,latest ff_late/CLK)
	$(call target_case,case_clock_slew,TARGET_LEVEL=esp_engine CLOCK_DEF=tests/cases/targets_clock_late_flop.def \
	    SDC_FILES=tests/cases/targets_clock_slew_limit.sdc $(TARGET_SESSION) scripts/targets/clock_slew.tcl,over ff_late/CLK)
	$(LAYOUT_PYTHON) tests/cases/antenna_long_wire.py $(TARGETS_BUILD)/antenna_bad.gds $(TARGETS_BUILD)/antenna_good.gds
	python3 scripts/targets/antenna_strict.py $(TARGETS_BUILD)/antenna_good.gds $(TARGETS_BUILD)/antenna_good 2 \
	    > $(TARGETS_BUILD)/case_antenna_good.log 2>&1
	$(call target_case,case_antenna,python3 scripts/targets/antenna_strict.py $(TARGETS_BUILD)/antenna_bad.gds \
	    $(TARGETS_BUILD)/antenna_bad 2,worst ratio 301.00 up to Metal2; 1 over the limit of 200)
	$(call target_case,case_latency,python3 scripts/targets/latency.py tests/cases/targets_latency_report.json,bench_fill_latency_e3 9)

# =====================================================================
# Sign-off: the whole run at each level, engine first, then the own
# checks on the final layouts (outside CI)
# =====================================================================

# The engine runs whole first, since the top's run reads its report.
# The top, both levels' release bars and the own checks then run side by
# side, and the targets last. A release-bar run that fails is printed and
# kept, so that every other step still runs.
.PHONY: signoff-top signoff-engine-release own-checks

signoff: layout
	signoff run signoff/esp_engine.toml --out build/signoff/esp_engine
	$(MAKE) -j3 signoff-top signoff-engine-release own-checks
	$(MAKE) targets

signoff-top:
	signoff run signoff/esp_cluster.toml --out build/signoff/esp_cluster
	signoff run signoff/esp_cluster.toml --release --out build/signoff/esp_cluster_release \
	    > build/signoff/esp_cluster_release.log 2>&1; \
	    echo "esp_cluster --release: exit $$?"; tail -n 1 build/signoff/esp_cluster_release.log

signoff-engine-release:
	signoff run signoff/esp_engine.toml --release --out build/signoff/esp_engine_release

own-checks:
	$(MAKE) equivalence
	$(MAKE) check-flat
	$(MAKE) check-scan SCAN_STAGE=final
	$(MAKE) check-reset
	$(MAKE) check-reset-final
	$(MAKE) check-proofs
	$(MAKE) check-checksum-bench

clean:
	rm -rf build/*

include handoff.mk
