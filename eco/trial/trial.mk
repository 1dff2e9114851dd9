# ---------------------------------------------------------------------
# trial.mk    Trial patches that size the spare cells
# ---------------------------------------------------------------------

# Each trial is a patch on release 1.2's patched RTL that is never
# applied in a release. It is synthesized, compared with the ECO's routed
# engine, and turned into a logic patch there, so that its new cells and
# the place of its cone can be counted. The routed engine's netlist and
# DEF are read as they stand, and are not prerequisites, because make
# would otherwise rebuild the ECO's layout stage from a trial.
TRIAL_DIR          ?= build/spare/trial
TRIAL_NAMES        ?= d4 d5
TRIAL_BASE_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
TRIAL_ROUTED       ?= build/eco/layout/esp_engine/final.v
TRIAL_DEF          := $(dir $(TRIAL_ROUTED))final.def
TRIAL_LIBERTY      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TRIAL_LEF          := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

.PHONY: trials $(addprefix trial-,$(TRIAL_NAMES))

# The steps are chained pattern rules, whose files make would otherwise
# delete at the end as intermediate.
.NOTINTERMEDIATE: $(TRIAL_DIR)/%/src/applied $(TRIAL_DIR)/%/synth/synth.v $(TRIAL_DIR)/%/differences.json \
                  $(TRIAL_DIR)/%/patch.json

trials: $(addprefix trial-,$(TRIAL_NAMES))

$(addprefix trial-,$(TRIAL_NAMES)): trial-%: $(TRIAL_DIR)/%/counts.txt
	@cat $(TRIAL_DIR)/$*/counts.txt

# =====================================================================
# Patched copy
# =====================================================================

# Release 1.2's patches first and the trial last, all with no fuzz
$(TRIAL_DIR)/%/src/applied: eco/trial/%.patch $(TRIAL_BASE_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	for patch_file in $(TRIAL_BASE_PATCHES) $<; do \
	    patch -d $(@D) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	find $(@D) -name '*.rej' -o -name '*.orig' | grep . && exit 1 || true
	printf '%s\n' $(TRIAL_BASE_PATCHES) $< > $@

# =====================================================================
# Logic patch and its report
# =====================================================================

# The routed engine already holds the ECO's cells under the prefix eco_,
# so each trial names its cells after itself.
$(TRIAL_DIR)/%/patch.json: $(TRIAL_DIR)/%/differences.json $(TRIAL_DIR)/%/synth/synth.v flow/common/eco_patch.py
	python3 flow/common/eco_patch.py --routed $(TRIAL_ROUTED) --new $(TRIAL_DIR)/$*/synth/synth.v \
	    --liberty $(TRIAL_LIBERTY) --differences $< --inserted 'scan_out*' --prefix $*_ \
	    --out $@ > $(@D)/patch.log 2>&1 || { tail -5 $(@D)/patch.log; exit 1; }
	tail -2 $(@D)/patch.log

$(TRIAL_DIR)/%/counts.txt $(TRIAL_DIR)/%/cone.txt: $(TRIAL_DIR)/%/patch.json eco/trial/trial_report.py
	@test -f $(TRIAL_DEF) || { echo "trial: no routed DEF $(TRIAL_DEF)"; exit 1; }
	python3 eco/trial/trial_report.py --name $* --patch $< --routed $(TRIAL_ROUTED) --def $(TRIAL_DEF) \
	    --lef $(TRIAL_LEF) --liberty $(TRIAL_LIBERTY) --counts $(@D)/counts.txt --cone $(@D)/cone.txt
