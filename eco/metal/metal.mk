# ---------------------------------------------------------------------
# metal.mk    Patched copy of the RTL and bench for the metal fix
# ---------------------------------------------------------------------

# Release 1.4's patches stack on release 1.2's, in a copy of their own,
# so that the copy of release 1.2 and the layouts built from it stay as
# they are.
METAL_SRC          ?= build/metal/src
METAL_BASE_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
METAL_PATCHES      := $(METAL_BASE_PATCHES) eco/metal/rtl.patch $(wildcard eco/metal/tb.patch)

.PHONY: metal-src

metal-src: $(METAL_SRC)/applied

$(METAL_SRC)/applied: $(METAL_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch_file in $(METAL_PATCHES); do \
	    patch -d $(METAL_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	find $(METAL_SRC) -name '*.rej' -o -name '*.orig' | grep . && exit 1 || true
	printf '%s\n' $(METAL_PATCHES) > $@

# Synthesis and the layout read the RTL alone. The sum of the patched RTL
# is rewritten only when it changes, so that a change of the bench patch
# does not start them again.
build/metal/rtl.md5: $(METAL_SRC)/applied
	cd $(METAL_SRC) && md5sum rtl/*.sv > ../rtl.md5.new
	cmp -s build/metal/rtl.md5.new $@ && rm build/metal/rtl.md5.new || mv build/metal/rtl.md5.new $@

# =====================================================================
# Engine: the fix on the spare cells of run E14
# =====================================================================

METAL_ENGINE  := build/metal/layout/esp_engine
METAL_CLUSTER := build/metal/layout/esp_cluster
METAL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
METAL_VIEWS   := $(METAL_ENGINE)/esp_engine.lef $(foreach corner,slow typ fast,$(METAL_ENGINE)/esp_engine_$(corner).lib)
METAL_FINAL   := $(METAL_ENGINE)/final.odb $(METAL_ENGINE)/final.def $(METAL_ENGINE)/final.gds $(METAL_ENGINE)/final.v
METAL_REPORTS := $(foreach corner,slow typ fast,$(METAL_ENGINE)/final_timing_$(corner).rpt)

.PHONY: metal metal-engine metal-cluster

metal: metal-engine metal-cluster

metal-engine: $(METAL_FINAL) $(METAL_VIEWS) $(METAL_REPORTS)

# The fix, mapped onto spares and shown by simulation to agree with the
# new synthesis at every register input before any layout work
$(METAL_ENGINE)/metal_edits.txt: eco/metal/fixes.txt $(SPARE_ENGINE)/final.v $(SPARE_ENGINE)/final.def \
                                 spare/esp_engine_spares.txt $(METAL_SYNTH_DIR)/esp_engine/synth.v \
                                 $(METAL_ENGINE)/differences.json flow/common/metal_patch.py flow/common/metal_sim.py \
                                 flow/common/eco_patch.py
	python3 flow/common/metal_patch.py --routed $(SPARE_ENGINE)/final.v --def $(SPARE_ENGINE)/final.def \
	    --spares spare/esp_engine_spares.txt --new $(METAL_SYNTH_DIR)/esp_engine/synth.v --liberty $(METAL_LIBERTY) \
	    --fix eco/metal/fixes.txt --differences $(METAL_ENGINE)/differences.json --inserted 'scan_out*' \
	    --out $@ --report $(@D)/metal_patch.rpt > $(@D)/metal_patch.log 2>&1 || { tail -25 $(@D)/metal_patch.log; exit 1; }
	tail -4 $(@D)/metal_patch.log

# Connections and routing repeat exactly only at one thread count, and
# the frozen table bounds what the router changes, so the count is pinned.
METAL_THREADS := 4
$(METAL_ENGINE)/metal.odb: private override THREADS := $(METAL_THREADS)

$(METAL_ENGINE)/metal.odb: $(METAL_ENGINE)/metal_edits.txt $(SPARE_ENGINE)/final.odb spare/esp_engine_spares.txt \
                           flow/engine/metal.tcl flow/common/metal.tcl $(ENGINE_FLOW_FILES) flow/common/gate.tcl \
                           flow/common/timing_report.tcl
	$(call run_layout_session,flow/engine/metal.tcl,$(METAL_ENGINE)/metal.log,\
	    LAYOUT_DIR=$(abspath $(METAL_ENGINE)) METAL_START=$(abspath $(SPARE_ENGINE)/final.odb) \
	    METAL_SPARES=$(abspath spare/esp_engine_spares.txt))
	cp $(SPARE_ENGINE)/scan_chains.rpt $(METAL_ENGINE)/scan_chains.rpt

$(METAL_ENGINE)/final.odb: $(METAL_ENGINE)/metal.odb flow/engine/metal_finish.tcl flow/common/finish.tcl \
                           flow/common/gds_merge.py $(ENGINE_FLOW_FILES) flow/common/gate.tcl
	$(call run_layout_session,flow/engine/metal_finish.tcl,$(METAL_ENGINE)/finish.log,LAYOUT_DIR=$(abspath $(METAL_ENGINE)))
$(METAL_ENGINE)/final.def $(METAL_ENGINE)/final.gds $(METAL_ENGINE)/final.v: $(METAL_ENGINE)/final.odb
	@test -f $@

$(METAL_ENGINE)/esp_engine_%.lib: $(METAL_ENGINE)/final.odb flow/engine/abstract.tcl flow/common/view_sdc.tcl
	$(call run_layout_session,flow/engine/abstract.tcl,$(METAL_ENGINE)/abstract_$*.log,\
	    LAYOUT_DIR=$(abspath $(METAL_ENGINE)) ABSTRACT_STAGE=final CORNER=$*)

$(METAL_ENGINE)/esp_engine.lef: $(METAL_ENGINE)/esp_engine_slow.lib
	@test -f $@

$(METAL_ENGINE)/final_timing_%.rpt: $(METAL_ENGINE)/final.odb flow/engine/report.tcl flow/common/report.tcl \
                                     flow/common/timing_report.tcl
	$(call run_layout_session,flow/engine/report.tcl,$(METAL_ENGINE)/report_final_$*.log,\
	    LAYOUT_DIR=$(abspath $(METAL_ENGINE)) REPORT_STAGE=final CORNER=$*)

# =====================================================================
# Top: run C24 kept whole, with the fixed engine's views and GDS
# =====================================================================

# Only the engine's metal changes, so the top's routed database of run
# C24 is taken as it is and merged with the fixed engine's GDS. The
# engine's abstract must be that of run E14 but for antenna figures, and
# the top's DEF and netlist must be the same files as those of run C24.
METAL_CLUSTER_FINAL   := $(METAL_CLUSTER)/final.odb $(METAL_CLUSTER)/final.def $(METAL_CLUSTER)/final.gds \
                         $(METAL_CLUSTER)/final.v
METAL_CLUSTER_REPORTS := $(foreach corner,slow typ fast,$(METAL_CLUSTER)/final_timing_$(corner).rpt)

metal-cluster: $(METAL_CLUSTER_FINAL) $(METAL_CLUSTER_REPORTS)

$(METAL_CLUSTER)/final.odb: $(SPARE_CLUSTER)/spare.odb $(SPARE_CLUSTER_FINAL) $(METAL_ENGINE)/final.gds $(METAL_VIEWS) \
                            $(SPARE_VIEWS) flow/cluster/spare_finish.tcl flow/common/finish.tcl \
                            flow/common/gds_merge.py $(CLUSTER_FLOW_FILES) flow/common/gate.tcl
	@mkdir -p $(@D)
	grep -v ANTENNA $(SPARE_ENGINE)/esp_engine.lef > $(@D)/start_engine.lef
	grep -v ANTENNA $(METAL_ENGINE)/esp_engine.lef > $(@D)/metal_engine.lef
	cmp $(@D)/start_engine.lef $(@D)/metal_engine.lef
	cp $(SPARE_CLUSTER)/spare.odb $(SPARE_CLUSTER)/scan_chains.rpt $(@D)/
	$(call run_layout_session,flow/cluster/spare_finish.tcl,$(@D)/finish.log,\
	    LAYOUT_DIR=$(abspath $(@D)) BLOCK_VIEWS_DIR=$(abspath build/metal/layout))
	cmp $(SPARE_CLUSTER)/final.def $(@D)/final.def
	cmp $(SPARE_CLUSTER)/final.v $(@D)/final.v
	sed '0,/ PLACED ( /s/ PLACED ( \([0-9]*\) / PLACED ( 1\1 /' $(@D)/final.def > $(@D)/moved_cell.def
	! cmp -s $(SPARE_CLUSTER)/final.def $(@D)/moved_cell.def
$(METAL_CLUSTER)/final.def $(METAL_CLUSTER)/final.gds $(METAL_CLUSTER)/final.v: $(METAL_CLUSTER)/final.odb
	@test -f $@

$(METAL_CLUSTER)/final_timing_%.rpt: $(METAL_CLUSTER)/final.odb $(METAL_VIEWS) flow/cluster/report.tcl \
                                      flow/common/report.tcl flow/common/timing_report.tcl
	$(call run_layout_session,flow/cluster/report.tcl,$(METAL_CLUSTER)/report_final_$*.log,\
	    LAYOUT_DIR=$(abspath $(METAL_CLUSTER)) BLOCK_VIEWS_DIR=$(abspath build/metal/layout) REPORT_STAGE=final CORNER=$*)

# =====================================================================
# Masks of the revision, and the spares that the fix used
# =====================================================================

# An XOR by layer of each fixed layout against its start. Only metal and
# via layers may differ. The comparison of run E14 with run E13, which
# added the spares in the base layers, must fail.
METAL_MASKS   := build/metal/masks
METAL_LAYERS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
METAL_COMPARE  = $(LAYOUT_PYTHON) eco/metal/mask_layers.py --layers $(METAL_LAYERS) --threads 4

.PHONY: metal-masks metal-spare-use check-metal-spare-use

metal-masks: $(METAL_MASKS)/esp_engine.rpt $(METAL_MASKS)/esp_cluster.rpt $(METAL_MASKS)/spare_stage.log

$(METAL_MASKS)/esp_engine.rpt: $(METAL_ENGINE)/final.gds $(SPARE_ENGINE)/final.gds eco/metal/mask_layers.py
	@mkdir -p $(@D)
	$(METAL_COMPARE) --old $(SPARE_ENGINE)/final.gds --new $(METAL_ENGINE)/final.gds --top esp_engine --out $@

$(METAL_MASKS)/esp_cluster.rpt: $(METAL_CLUSTER)/final.gds $(SPARE_CLUSTER)/final.gds eco/metal/mask_layers.py
	@mkdir -p $(@D)
	$(METAL_COMPARE) --old $(SPARE_CLUSTER)/final.gds --new $(METAL_CLUSTER)/final.gds --top esp_cluster --out $@

$(METAL_MASKS)/spare_stage.log: $(SPARE_ENGINE)/final.gds $(ECO_ENGINE)/final.gds eco/metal/mask_layers.py
	@mkdir -p $(@D)
	! $(METAL_COMPARE) --old $(ECO_ENGINE)/final.gds --new $(SPARE_ENGINE)/final.gds --top esp_engine \
	    --out $(@D)/spare_stage.rpt > $@ 2>&1
	grep -q '^base layers that differ: Activ' $(@D)/spare_stage.rpt

# The list of spares used and left is committed with its generator and
# must be what the fix gives now.
METAL_SPARE_LIST := spare/esp_engine_metal_spares.txt

metal-spare-use: $(METAL_ENGINE)/metal_edits.txt eco/metal/spare_use.py
	python3 eco/metal/spare_use.py --spares spare/esp_engine_spares.txt --patch $(METAL_ENGINE)/metal_patch.rpt \
	    --def $(SPARE_ENGINE)/final.def --out $(METAL_SPARE_LIST)

check-metal-spare-use: $(METAL_ENGINE)/metal_edits.txt eco/metal/spare_use.py
	python3 eco/metal/spare_use.py --spares spare/esp_engine_spares.txt --patch $(METAL_ENGINE)/metal_patch.rpt \
	    --def $(SPARE_ENGINE)/final.def --out $(METAL_ENGINE)/spares_used.txt
	cmp $(METAL_SPARE_LIST) $(METAL_ENGINE)/spares_used.txt

# A fix without its D4 part must leave differences, which the mapping
# then reports and fails on.
$(METAL_ENGINE)/fix_without_d4.log: $(METAL_ENGINE)/metal_edits.txt
	sed '/^fix D4/,/^fix D5/{/^\(gate\|move\|redrive\)/d}' eco/metal/fixes.txt > $(METAL_ENGINE)/fix_without_d4.txt
	! python3 flow/common/metal_patch.py --routed $(SPARE_ENGINE)/final.v --def $(SPARE_ENGINE)/final.def \
	    --spares spare/esp_engine_spares.txt --new $(METAL_SYNTH_DIR)/esp_engine/synth.v --liberty $(METAL_LIBERTY) \
	    --fix $(METAL_ENGINE)/fix_without_d4.txt --inserted 'scan_out*' --out $(METAL_ENGINE)/fix_without_d4.edits \
	    --report $(METAL_ENGINE)/fix_without_d4.rpt > $@ 2>&1
	grep -q 'inputs differ after the fix' $@
	! grep -q ' 0 inputs differ after the fix' $@

# A fix whose copy gate reads nets that already drive 8 loads must stop
# on the fanout limit before any layout work.
$(METAL_ENGINE)/fix_over_fanout.log: $(METAL_ENGINE)/metal_edits.txt tests/cases/metal_fix_fanout.sed
	sed -f tests/cases/metal_fix_fanout.sed eco/metal/fixes.txt > $(METAL_ENGINE)/fix_over_fanout.txt
	! python3 flow/common/metal_patch.py --routed $(SPARE_ENGINE)/final.v --def $(SPARE_ENGINE)/final.def \
	    --spares spare/esp_engine_spares.txt --new $(METAL_SYNTH_DIR)/esp_engine/synth.v --liberty $(METAL_LIBERTY) \
	    --fix $(METAL_ENGINE)/fix_over_fanout.txt --inserted 'scan_out*' --out $(METAL_ENGINE)/fix_over_fanout.edits \
	    --report $(METAL_ENGINE)/fix_over_fanout.rpt > $@ 2>&1
	grep -q 'nets over the fanout limit of 8: .*u_completion.state\[1\] (9)' $@

# On the fixed engine, a gate whose nearest spare the fix already uses
# must take the next free one and leave the fix as it is.
$(METAL_ENGINE)/fix_in_use.log: $(METAL_FINAL) tests/cases/metal_fix_in_use.txt flow/common/metal_patch.py
	python3 flow/common/metal_patch.py --routed $(METAL_ENGINE)/final.v --def $(METAL_ENGINE)/final.def \
	    --spares spare/esp_engine_spares.txt --new $(METAL_SYNTH_DIR)/esp_engine/synth.v --liberty $(METAL_LIBERTY) \
	    --fix tests/cases/metal_fix_in_use.txt --inserted 'scan_out*' --out $(METAL_ENGINE)/fix_in_use.edits \
	    --report $(METAL_ENGINE)/fix_in_use.rpt > $@ 2>&1
	grep -q ' 14 already in use' $@
	grep -q '^probe  *probe_and  *spare_' $(METAL_ENGINE)/fix_in_use.rpt
	! grep -q 'spare_19_06' $(METAL_ENGINE)/fix_in_use.rpt

# =====================================================================
# Own checks on the fixed layouts
# =====================================================================

METAL_BUILT  := $(addprefix -o ,$(METAL_FINAL) $(METAL_VIEWS) $(METAL_REPORTS) $(METAL_CLUSTER_FINAL) \
                                 $(METAL_CLUSTER_REPORTS) $(METAL_ENGINE)/metal.odb)
METAL_LEVELS := ENGINE_LAYOUT=$(METAL_ENGINE) CLUSTER_LAYOUT=$(METAL_CLUSTER) \
                BLOCK_VIEWS_DIR=$(abspath build/metal/layout) ENGINE_CONFIG=esp_engine_metal \
                CLUSTER_CONFIG=esp_cluster_metal $(METAL_BUILT)
METAL_FLAT   := $(foreach mode,func shift,$(foreach corner,slow fast,build/metal/flat/$(mode)_$(corner).rpt))

.PHONY: metal-checks check-scan-metal check-reset-final-metal check-flat-metal targets-metal handoff-metal

metal-checks: check-scan-metal check-reset-final-metal check-flat-metal check-metal-spare-use \
              $(METAL_ENGINE)/fix_without_d4.log $(METAL_ENGINE)/fix_over_fanout.log \
              $(METAL_ENGINE)/fix_in_use.log metal-masks $(METAL_ENGINE)/antenna_strict.log

# The layer-by-layer antenna check on the fixed engine alone, since the
# fix's long wires are the engine's; the top's GDS is checked by the
# targets, with every engine in it.
$(METAL_ENGINE)/antenna_strict.log: $(METAL_ENGINE)/final.gds scripts/targets/antenna_strict.py
	python3 scripts/targets/antenna_strict.py $< $(METAL_ENGINE)/antenna_strict 4 > $@ 2>&1 || { tail -3 $@; exit 1; }
	tail -2 $@

check-scan-metal: $(METAL_FINAL) $(METAL_CLUSTER_FINAL)
	$(MAKE) check-scan SCAN_STAGE=final SIM_BUILD=build/metal/sim $(METAL_LEVELS)

check-reset-final-metal: $(METAL_FINAL) $(METAL_CLUSTER_FINAL)
	$(MAKE) check-reset-final SIM_BUILD=build/metal/sim $(METAL_LEVELS)

check-flat-metal: $(METAL_FINAL) $(METAL_REPORTS) $(METAL_CLUSTER_FINAL) $(METAL_CLUSTER_REPORTS)
	$(MAKE) check-flat FLAT_BUILD=build/metal/flat $(METAL_LEVELS)

targets-metal: $(METAL_FINAL) $(METAL_CLUSTER_FINAL)
	$(MAKE) targets TARGETS_BUILD=build/metal/targets ENGINE_SIGNOFF=build/signoff/esp_engine_metal \
	    CLUSTER_SIGNOFF=build/signoff/esp_cluster_metal ENGINE_FLOORPLAN_DEF=build/layout/esp_engine/macros.def \
	    CLUSTER_FLOORPLAN_DEF=build/layout/esp_cluster/macros.def CLUSTER_TM2_LAYOUT=$(METAL_CLUSTER)/final.gds \
	    ENGINE_FINAL_DEF=$(METAL_ENGINE)/final.def CLUSTER_FINAL_DEF=$(METAL_CLUSTER)/final.def

# Hand-off views of release 1.4, and the list of views that differ from
# those of release 1.3, which are written first where they are missing
handoff-metal: $(METAL_FINAL) $(METAL_VIEWS) $(METAL_REPORTS) $(METAL_CLUSTER_FINAL) $(METAL_CLUSTER_REPORTS) \
               $(SPARE_FINAL) $(SPARE_VIEWS) $(SPARE_REPORTS) $(SPARE_CLUSTER_FINAL) $(SPARE_CLUSTER_REPORTS)
	$(MAKE) flat FLAT_BUILD=build/spare/flat $(SPARE_LEVELS)
	$(MAKE) handoff HANDOFF=build/spare/handoff FLAT_BUILD=build/spare/flat $(SPARE_LEVELS) $(addprefix -o ,$(SPARE_FLAT))
	$(MAKE) flat FLAT_BUILD=build/metal/flat $(METAL_LEVELS)
	$(MAKE) handoff HANDOFF=build/metal/handoff FLAT_BUILD=build/metal/flat $(METAL_LEVELS) $(addprefix -o ,$(METAL_FLAT))
	cd build/metal/handoff && find . -type f ! -path './logs/*' ! -path './work/*' ! -path './checks/*' | sort | \
	    while read -r view; do \
	        if cmp -s "$$view" "../../spare/handoff/$$view"; then echo "same     $$view"; \
	        elif [ -f "../../spare/handoff/$$view" ]; then echo "changed  $$view"; else echo "new      $$view"; fi; \
	    done > ../handoff_changes.txt
	grep -c '^changed' build/metal/handoff_changes.txt

# =====================================================================
# Release 1.4 sign-off
# =====================================================================

# Releases 1.1 to 1.3, rebuilt from their sources, must give the GDS of
# record release-04 byte for byte, and the comparison must fail on a sum
# with one digit changed.
.PHONY: check-releases-metal signoff-metal signoff-metal-top signoff-metal-engine-release metal-own-checks

check-releases-metal: $(ENGINE_FINAL) $(CLUSTER_FINAL) $(ECO_FINAL) $(ECO_CLUSTER_FINAL) $(SPARE_FINAL) \
                      $(SPARE_CLUSTER_FINAL)
	md5sum -c --strict eco/metal/earlier_releases.md5
	@mkdir -p build/metal
	awk 'NR == 5 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	    eco/metal/earlier_releases.md5 > build/metal/earlier_releases_bad.md5
	! md5sum -c --strict --status build/metal/earlier_releases_bad.md5

# The engine runs first, since the top's run reads its report. Then the
# top, the release bars of both levels and the own checks run side by
# side, and the own timing, power and antenna targets once both levels
# have their reports. The top's release run is expected to fail on the
# pending die-area rows, so its verdict is printed and kept.
signoff-metal: metal
	signoff run signoff/esp_engine_metal.toml --out build/signoff/esp_engine_metal
	$(MAKE) -j3 signoff-metal-top signoff-metal-engine-release metal-own-checks
	$(MAKE) targets-metal

signoff-metal-top:
	signoff run signoff/esp_cluster_metal.toml --out build/signoff/esp_cluster_metal
	signoff run signoff/esp_cluster_metal.toml --release --out build/signoff/esp_cluster_metal_release \
	    > build/signoff/esp_cluster_metal_release.log 2>&1; \
	    echo "esp_cluster_metal --release: exit $$?"; tail -n 1 build/signoff/esp_cluster_metal_release.log

signoff-metal-engine-release:
	signoff run signoff/esp_engine_metal.toml --release --out build/signoff/esp_engine_metal_release

metal-own-checks:
	$(MAKE) equiv-engine-metal
	$(MAKE) equiv-cluster-metal
	$(MAKE) metal-checks

# =====================================================================
# Picture of the fix
# =====================================================================

.PHONY: metal-picture

metal-picture: $(METAL_FINAL) eco/metal/fix_picture.py
	python3 eco/metal/fix_picture.py --def $(METAL_ENGINE)/final.def --edits $(METAL_ENGINE)/metal_edits.txt \
	    --patch $(METAL_ENGINE)/metal_patch.rpt --spares spare/esp_engine_spares.txt \
	    --png doc/figures/engine_metal_fix.png $(SPARE_SRAM_LEF)
