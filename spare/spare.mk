# ---------------------------------------------------------------------
# spare.mk    Spare cells in both levels of release 1.3
# ---------------------------------------------------------------------

SPARE_ENGINE  := build/spare/layout/esp_engine
SPARE_CLUSTER := build/spare/layout/esp_cluster
SPARE_KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SPARE_SRAM_LEF := $(foreach master,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
                      RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)

# =====================================================================
# Plans: clusters on a grid in each level's fill
# =====================================================================

# The mix of one cluster, flip-flop first, and the grid of each level, as
# the Design Specification gives them. Regions are x0,y0,x1,y1 in um with
# columns and rows of clusters. The top keeps its spares out of the
# keep-out. Its congested bands keep their clusters, since without them
# most of their cells would have none in reach.
SPARE_ENGINE_MIX := sg13g2_sdfrbpq_1:1,sg13g2_inv_1:2,sg13g2_inv_4:1,sg13g2_buf_1:1,sg13g2_nand2_1:1,\
                    sg13g2_nand3_1:1,sg13g2_nor2_1:1,sg13g2_nor3_1:1,sg13g2_and2_1:1,sg13g2_or2_1:2,\
                    sg13g2_xor2_1:1,sg13g2_mux2_1:1,sg13g2_a21oi_1:1,sg13g2_o21ai_1:1,sg13g2_antennanp:1
SPARE_ENGINE_GRID := --region 4.8,79.38,1895.2,423.36:13:3 \
                     --region 1430.88,423.36,1895.2,570.78:4:1 \
                     --region 1594.08,3.78,1895.2,79.38:3:1
SPARE_ENGINE_ROOM := --radius 50 --anchor-radius 100 --shift 10 --reach-limit 200

SPARE_CLUSTER_MIX := sg13g2_sdfrbpq_1:1,sg13g2_inv_1:1,sg13g2_buf_1:1,sg13g2_buf_4:1,sg13g2_nand2_1:1,\
                     sg13g2_nor2_1:1,sg13g2_xor2_1:1,sg13g2_mux2_1:1,sg13g2_a21oi_1:1,sg13g2_antennanp:1
SPARE_CLUSTER_GRID := --region 202.56,0,547.68,2366.28:3:14 \
                      --region 2468.16,0,2507.52,1600:1:9 \
                      --region 2646.72,0,2827.68,1600:2:9 \
                      --region 2468.16,1600,2956.8,1966.28:4:2
SPARE_CLUSTER_EXCLUDE := --exclude 2457.76,1966.28,2957.76,2366.28
SPARE_CLUSTER_ROOM := --radius 50 --anchor-radius 100 --shift 20 --reach-limit 200

SPARE_PLAN_ARGS := --lef $(SPARE_KIT_LEF) $(addprefix --macro-lef ,$(SPARE_SRAM_LEF)) --macro-halo 10

$(SPARE_ENGINE)/spare_plan.txt: $(ECO_ENGINE)/final.def $(ECO_CLUSTER)/final.def flow/common/spare_plan.py
	@mkdir -p $(@D)
	python3 flow/common/spare_plan.py --def $(ECO_ENGINE)/final.def $(SPARE_PLAN_ARGS) \
	    $(SPARE_ENGINE_GRID) $(SPARE_ENGINE_ROOM) --mix '$(subst $(space),,$(SPARE_ENGINE_MIX))' \
	    --block esp_engine --top-def $(ECO_CLUSTER)/final.def \
	    --plan $@ --list $(@D)/spares.txt --clusters $(@D)/clusters.txt \
	    > $(@D)/spare_plan.log 2>&1 || { cat $(@D)/spare_plan.log; exit 1; }
	tail -1 $(@D)/spare_plan.log

$(SPARE_CLUSTER)/spare_plan.txt: $(ECO_CLUSTER)/final.def $(ECO_ENGINE)/esp_engine.lef flow/common/spare_plan.py
	@mkdir -p $(@D)
	python3 flow/common/spare_plan.py --def $(ECO_CLUSTER)/final.def $(SPARE_PLAN_ARGS) \
	    --macro-lef $(ECO_ENGINE)/esp_engine.lef $(SPARE_CLUSTER_GRID) $(SPARE_CLUSTER_EXCLUDE) $(SPARE_CLUSTER_ROOM) \
	    --mix '$(subst $(space),,$(SPARE_CLUSTER_MIX))' --block esp_cluster \
	    --plan $@ --list $(@D)/spares.txt --clusters $(@D)/clusters.txt \
	    > $(@D)/spare_plan.log 2>&1 || { cat $(@D)/spare_plan.log; exit 1; }
	tail -1 $(@D)/spare_plan.log

# The lists of spares and clusters are committed with their generator, and
# must be what the plans give now.
SPARE_LISTS := $(foreach level,esp_engine esp_cluster,$(foreach list,spares clusters,spare/$(level)_$(list).txt))

.PHONY: spare-lists check-spare-lists spare-readiness

spare-lists: $(SPARE_ENGINE)/spare_plan.txt $(SPARE_CLUSTER)/spare_plan.txt
	$(foreach level,esp_engine esp_cluster,$(foreach list,spares clusters,\
	    cp build/spare/layout/$(level)/$(list).txt spare/$(level)_$(list).txt;))

check-spare-lists: $(SPARE_ENGINE)/spare_plan.txt $(SPARE_CLUSTER)/spare_plan.txt
	$(foreach level,esp_engine esp_cluster,$(foreach list,spares clusters,\
	    cmp build/spare/layout/$(level)/$(list).txt spare/$(level)_$(list).txt &&)) true

# Spares of each function within 100 um of the nets that each planned fix
# drives again, against twice its needs. The check must fail on a fix that
# needs more than the clusters in reach hold.
spare-readiness: $(SPARE_ENGINE)/spare_plan.txt spare/fixes.txt spare/readiness.py
	python3 spare/readiness.py --spares $(SPARE_ENGINE)/spares.txt --fixes spare/fixes.txt \
	    > $(SPARE_ENGINE)/readiness.txt || { cat $(SPARE_ENGINE)/readiness.txt; exit 1; }
	cat $(SPARE_ENGINE)/readiness.txt
	sed 's/^need  D5  or2       5$$/need  D5  or2       50/' spare/fixes.txt > $(SPARE_ENGINE)/fixes_bad.txt
	! python3 spare/readiness.py --spares $(SPARE_ENGINE)/spares.txt --fixes $(SPARE_ENGINE)/fixes_bad.txt \
	    > $(SPARE_ENGINE)/readiness_bad.txt
	grep -q '^D5     or2  .*FAIL$$' $(SPARE_ENGINE)/readiness_bad.txt

# =====================================================================
# Engine: spares on the routed database of run E13
# =====================================================================

SPARE_VIEWS   := $(SPARE_ENGINE)/esp_engine.lef $(foreach corner,slow typ fast,$(SPARE_ENGINE)/esp_engine_$(corner).lib)
SPARE_FINAL   := $(SPARE_ENGINE)/final.odb $(SPARE_ENGINE)/final.def $(SPARE_ENGINE)/final.gds $(SPARE_ENGINE)/final.v
SPARE_REPORTS := $(foreach corner,slow typ fast,$(SPARE_ENGINE)/final_timing_$(corner).rpt)

.PHONY: spare spare-engine spare-cluster

spare: spare-engine spare-cluster

spare-engine: $(SPARE_FINAL) $(SPARE_VIEWS) $(SPARE_REPORTS)

# The router's results repeat exactly only at one thread count, and the
# frozen tables name what it changed, so the count is pinned.
SPARE_THREADS := 4
$(SPARE_ENGINE)/spare.odb $(SPARE_CLUSTER)/spare.odb: private override THREADS := $(SPARE_THREADS)

$(SPARE_ENGINE)/spare.odb: $(SPARE_ENGINE)/spare_plan.txt $(ECO_ENGINE)/final.odb flow/engine/spare.tcl \
                           flow/common/spare.tcl $(ENGINE_FLOW_FILES) flow/common/gate.tcl flow/common/timing_report.tcl
	$(call run_layout_session,flow/engine/spare.tcl,$(SPARE_ENGINE)/spare.log,\
	    LAYOUT_DIR=$(abspath $(SPARE_ENGINE)) SPARE_START=$(abspath $(ECO_ENGINE)/final.odb))
	cp $(ECO_ENGINE)/scan_chains.rpt $(SPARE_ENGINE)/scan_chains.rpt

$(SPARE_ENGINE)/final.odb: $(SPARE_ENGINE)/spare.odb flow/engine/spare_finish.tcl flow/common/finish.tcl \
                           flow/common/gds_merge.py $(ENGINE_FLOW_FILES) flow/common/gate.tcl
	$(call run_layout_session,flow/engine/spare_finish.tcl,$(SPARE_ENGINE)/finish.log,LAYOUT_DIR=$(abspath $(SPARE_ENGINE)))
$(SPARE_ENGINE)/final.def $(SPARE_ENGINE)/final.gds $(SPARE_ENGINE)/final.v: $(SPARE_ENGINE)/final.odb
	@test -f $@

$(SPARE_ENGINE)/esp_engine_%.lib: $(SPARE_ENGINE)/final.odb flow/engine/abstract.tcl flow/common/view_sdc.tcl
	$(call run_layout_session,flow/engine/abstract.tcl,$(SPARE_ENGINE)/abstract_$*.log,\
	    LAYOUT_DIR=$(abspath $(SPARE_ENGINE)) ABSTRACT_STAGE=final CORNER=$*)

$(SPARE_ENGINE)/esp_engine.lef: $(SPARE_ENGINE)/esp_engine_slow.lib
	@test -f $@

$(SPARE_ENGINE)/final_timing_%.rpt: $(SPARE_ENGINE)/final.odb flow/engine/report.tcl flow/common/report.tcl \
                                     flow/common/timing_report.tcl
	$(call run_layout_session,flow/engine/report.tcl,$(SPARE_ENGINE)/report_final_$*.log,\
	    LAYOUT_DIR=$(abspath $(SPARE_ENGINE)) REPORT_STAGE=final CORNER=$*)

# =====================================================================
# Top: spares on the routed database of run C23, with the engine's views
# =====================================================================

# The top's database carries the abstract of the engine that it was
# routed with, so the engine with spares must give the same abstract but
# for the antenna figures of pins whose nets the router touched (in run
# E14, scan_in[0] by 0.05%). Those are read from the new abstract by the
# sign-off command.
SPARE_CLUSTER_FINAL   := $(SPARE_CLUSTER)/final.odb $(SPARE_CLUSTER)/final.def $(SPARE_CLUSTER)/final.gds \
                         $(SPARE_CLUSTER)/final.v
SPARE_CLUSTER_REPORTS := $(foreach corner,slow typ fast,$(SPARE_CLUSTER)/final_timing_$(corner).rpt)

spare-cluster: $(SPARE_CLUSTER_FINAL) $(SPARE_CLUSTER_REPORTS)

$(SPARE_CLUSTER)/spare.odb: $(SPARE_CLUSTER)/spare_plan.txt $(ECO_CLUSTER)/final.odb $(SPARE_VIEWS) \
                            flow/cluster/spare.tcl flow/common/spare.tcl $(CLUSTER_FLOW_FILES) flow/common/gate.tcl \
                            flow/common/timing_report.tcl
	grep -v ANTENNA $(ECO_ENGINE)/esp_engine.lef > $(SPARE_CLUSTER)/start_engine.lef
	grep -v ANTENNA $(SPARE_ENGINE)/esp_engine.lef > $(SPARE_CLUSTER)/spare_engine.lef
	cmp $(SPARE_CLUSTER)/start_engine.lef $(SPARE_CLUSTER)/spare_engine.lef
	$(call run_layout_session,flow/cluster/spare.tcl,$(SPARE_CLUSTER)/spare.log,\
	    LAYOUT_DIR=$(abspath $(SPARE_CLUSTER)) BLOCK_VIEWS_DIR=$(abspath build/spare/layout) \
	    SPARE_START=$(abspath $(ECO_CLUSTER)/final.odb))
	cp $(ECO_CLUSTER)/scan_chains.rpt $(SPARE_CLUSTER)/scan_chains.rpt

$(SPARE_CLUSTER)/final.odb: $(SPARE_CLUSTER)/spare.odb $(SPARE_ENGINE)/final.gds flow/cluster/spare_finish.tcl \
                            flow/common/finish.tcl flow/common/gds_merge.py $(CLUSTER_FLOW_FILES) flow/common/gate.tcl
	$(call run_layout_session,flow/cluster/spare_finish.tcl,$(SPARE_CLUSTER)/finish.log,\
	    LAYOUT_DIR=$(abspath $(SPARE_CLUSTER)) BLOCK_VIEWS_DIR=$(abspath build/spare/layout))
$(SPARE_CLUSTER)/final.def $(SPARE_CLUSTER)/final.gds $(SPARE_CLUSTER)/final.v: $(SPARE_CLUSTER)/final.odb
	@test -f $@

$(SPARE_CLUSTER)/final_timing_%.rpt: $(SPARE_CLUSTER)/final.odb $(SPARE_VIEWS) flow/cluster/report.tcl \
                                      flow/common/report.tcl flow/common/timing_report.tcl
	$(call run_layout_session,flow/cluster/report.tcl,$(SPARE_CLUSTER)/report_final_$*.log,\
	    LAYOUT_DIR=$(abspath $(SPARE_CLUSTER)) BLOCK_VIEWS_DIR=$(abspath build/spare/layout) REPORT_STAGE=final CORNER=$*)

# =====================================================================
# Frozen tables, written from each spare stage's list of replaced fill
# =====================================================================

# The command's clock-tree check counts each spare flip-flop as a new
# register of the tree, so the flops are listed by name. Fill cells are
# not changes to it, and a listed name that matches no change fails, so
# the fill cells that the spares replaced are listed in comments. The
# tables are committed in signoff/, so that their names are read before
# each run. Arguments: plan, replaced fill, start DEF, table, level, run.
.PHONY: spare-frozen-tables spare-frozen-engine spare-frozen-cluster

define spare_frozen_table
	{ printf '%s\n' \
	    '# --------------------------------------------------------------------' \
	    '# $(notdir $(strip $(4)))    $(strip $(5)) spare frozen table (generated)' \
	    '# --------------------------------------------------------------------' \
	    '' \
	    '# Written by make spare-frozen-tables from the spare plan and the list' \
	    '# of replaced fill of the spare stage on run $(strip $(6)). The exceptions' \
	    '# are the spare flip-flops, which the clock-tree check counts as added.' \
	    '' \
	    '[frozen]' \
	    'start  = "$(strip $(3))"' \
	    'keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]' \
	    'reason = "spare flip-flops are added with their clock pins tied, off the clock tree; spare and tie cells take the place of fill cells"' \
	    'except = ['; \
	  awk '$$1 == "cell" && $$3 ~ /^sg13g2_sdf/ { printf "    \"%s\",\n", $$2 }' $(strip $(1)); \
	  printf '%s\n' ']' '' '# Fill cells of the start layout that the spare and tie cells replaced'; \
	  awk 'NF { line = line " " $$1; if (++count % 4 == 0) { print "#" line; line = "" } } \
	       END { if (line != "") print "#" line }' $(strip $(2)); } > $(strip $(4))
	grep -c '^    "' $(strip $(4))
endef

spare-frozen-tables: spare-frozen-engine spare-frozen-cluster

spare-frozen-engine: $(SPARE_ENGINE)/spare.odb
	$(call spare_frozen_table,$(SPARE_ENGINE)/spare_plan.txt,$(SPARE_ENGINE)/spare_fill_removed.txt,\
	    $(ECO_ENGINE)/final.def,signoff/esp_engine_spare.frozen.toml,Engine,E13)

spare-frozen-cluster: $(SPARE_CLUSTER)/spare.odb
	$(call spare_frozen_table,$(SPARE_CLUSTER)/spare_plan.txt,$(SPARE_CLUSTER)/spare_fill_removed.txt,\
	    $(ECO_CLUSTER)/final.def,signoff/esp_cluster_spare.frozen.toml,Cluster,C23)

# =====================================================================
# Pictures of the spare clusters, committed in doc/figures
# =====================================================================

.PHONY: spare-pictures

spare-pictures: $(SPARE_FINAL) $(SPARE_CLUSTER_FINAL)
	python3 flow/common/spare_picture.py --def $(SPARE_ENGINE)/final.def --clusters $(SPARE_ENGINE)/clusters.txt \
	    --png doc/figures/engine_spares.png $(SPARE_SRAM_LEF)
	python3 flow/common/spare_picture.py --def $(SPARE_CLUSTER)/final.def --clusters $(SPARE_CLUSTER)/clusters.txt \
	    --png doc/figures/cluster_spares.png $(SPARE_CLUSTER_EXCLUDE) \
	    $(SPARE_SRAM_LEF) $(SPARE_ENGINE)/esp_engine.lef

# =====================================================================
# Own checks on the layouts with spares
# =====================================================================

# The scan flush, the four-state reset checks and flat timing run as for
# the frozen design, on the engine and the top with spares. Their files
# are named old, so that the frozen design's rules are not asked to
# rebuild them.
SPARE_BUILT  := $(addprefix -o ,$(SPARE_FINAL) $(SPARE_VIEWS) $(SPARE_REPORTS) $(SPARE_CLUSTER_FINAL) \
                                 $(SPARE_CLUSTER_REPORTS) $(SPARE_ENGINE)/spare.odb $(SPARE_CLUSTER)/spare.odb)
SPARE_LEVELS := ENGINE_LAYOUT=$(SPARE_ENGINE) CLUSTER_LAYOUT=$(SPARE_CLUSTER) \
                BLOCK_VIEWS_DIR=$(abspath build/spare/layout) ENGINE_CONFIG=esp_engine_spare \
                CLUSTER_CONFIG=esp_cluster_spare $(SPARE_BUILT)
SPARE_FLAT   := $(foreach mode,func shift,$(foreach corner,slow fast,build/spare/flat/$(mode)_$(corner).rpt))

.PHONY: spare-checks check-scan-spare check-reset-final-spare check-flat-spare targets-spare handoff-spare

spare-checks: check-scan-spare check-reset-final-spare check-flat-spare spare-readiness check-spare-lists

check-scan-spare: $(SPARE_FINAL) $(SPARE_CLUSTER_FINAL)
	$(MAKE) check-scan SCAN_STAGE=final SIM_BUILD=build/spare/sim $(SPARE_LEVELS)

check-reset-final-spare: $(SPARE_FINAL) $(SPARE_CLUSTER_FINAL)
	$(MAKE) check-reset-final SIM_BUILD=build/spare/sim $(SPARE_LEVELS)

check-flat-spare: $(SPARE_FINAL) $(SPARE_REPORTS) $(SPARE_CLUSTER_FINAL) $(SPARE_CLUSTER_REPORTS)
	$(MAKE) check-flat FLAT_BUILD=build/spare/flat $(SPARE_LEVELS)

# The targets that the sign-off command does not measure, on the layouts
# with spares and their sign-off runs
targets-spare: $(SPARE_FINAL) $(SPARE_CLUSTER_FINAL)
	$(MAKE) targets TARGETS_BUILD=build/spare/targets ENGINE_SIGNOFF=build/signoff/esp_engine_spare \
	    CLUSTER_SIGNOFF=build/signoff/esp_cluster_spare ENGINE_FLOORPLAN_DEF=build/layout/esp_engine/macros.def \
	    CLUSTER_FLOORPLAN_DEF=build/layout/esp_cluster/macros.def CLUSTER_TM2_LAYOUT=$(SPARE_CLUSTER)/final.gds \
	    ENGINE_FINAL_DEF=$(SPARE_ENGINE)/final.def CLUSTER_FINAL_DEF=$(SPARE_CLUSTER)/final.def

# Hand-off views of release 1.3, and the list of views that differ from
# those of release 1.2
handoff-spare: $(SPARE_FINAL) $(SPARE_VIEWS) $(SPARE_REPORTS) $(SPARE_CLUSTER_FINAL) $(SPARE_CLUSTER_REPORTS)
	$(MAKE) flat FLAT_BUILD=build/spare/flat $(SPARE_LEVELS)
	$(MAKE) handoff HANDOFF=build/spare/handoff FLAT_BUILD=build/spare/flat $(SPARE_LEVELS) $(addprefix -o ,$(SPARE_FLAT))
	cd build/spare/handoff && find . -type f ! -path './logs/*' ! -path './work/*' ! -path './checks/*' | sort | \
	    while read -r view; do \
	        if cmp -s "$$view" "../../eco/handoff/$$view"; then echo "same     $$view"; \
	        elif [ -f "../../eco/handoff/$$view" ]; then echo "changed  $$view"; else echo "new      $$view"; fi; \
	    done > ../handoff_changes.txt
	grep -c '^changed' build/spare/handoff_changes.txt

# =====================================================================
# Release 1.3 sign-off
# =====================================================================

# Releases 1.1 and 1.2, rebuilt from their sources, must give the GDS of
# record release-03 byte for byte. The comparison must fail on a sum with
# one digit changed.
.PHONY: check-earlier-releases signoff-spare signoff-spare-top signoff-spare-engine-release spare-own-checks

check-earlier-releases: $(ENGINE_FINAL) $(CLUSTER_FINAL) $(ECO_FINAL) $(ECO_CLUSTER_FINAL)
	md5sum -c --strict spare/earlier_releases.md5
	@mkdir -p build/spare
	awk 'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	    spare/earlier_releases.md5 > build/spare/earlier_releases_bad.md5
	! md5sum -c --strict --status build/spare/earlier_releases_bad.md5

# The engine runs first, since the top's run reads its report. Then the
# top, the release bars of both levels and the own checks run side by
# side, and the own timing, power and antenna targets once both levels
# have their reports. The top's release run is expected to fail on the
# pending die-area rows, so its verdict is printed and kept.
signoff-spare: spare
	signoff run signoff/esp_engine_spare.toml --out build/signoff/esp_engine_spare
	$(MAKE) -j3 signoff-spare-top signoff-spare-engine-release spare-own-checks
	$(MAKE) targets-spare

signoff-spare-top:
	signoff run signoff/esp_cluster_spare.toml --out build/signoff/esp_cluster_spare
	signoff run signoff/esp_cluster_spare.toml --release --out build/signoff/esp_cluster_spare_release \
	    > build/signoff/esp_cluster_spare_release.log 2>&1; \
	    echo "esp_cluster_spare --release: exit $$?"; tail -n 1 build/signoff/esp_cluster_spare_release.log

signoff-spare-engine-release:
	signoff run signoff/esp_engine_spare.toml --release --out build/signoff/esp_engine_spare_release

spare-own-checks:
	$(MAKE) equiv-engine-spare
	$(MAKE) equiv-cluster-spare
	$(MAKE) spare-checks
