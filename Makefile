# ---------------------------------------------------------------------
# Makefile    Build, check and sign-off targets of the cluster
# ---------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8

include tools/tools.mk

.PHONY: all model bench function synth layout early eqcheck check-floorplan \
        ci signoff clean

all: synth layout

# =====================================================================
# Protocol models (outside CI)
# =====================================================================

model:
	$(MAKE) -f model/model.mk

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
# Sign-off
# =====================================================================

clean:
	rm -rf build/*
