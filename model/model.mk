# ------------------------------------------------------------------------
# model.mk    Protocol model targets
# ------------------------------------------------------------------------

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_CPUS    ?=
MODELS        := $(MODEL_DIR)/esp_coherence.m $(MODEL_DIR)/esp_replay_pipe.m

MODEL_RUN = $(MODEL_DIR)/run.sh -o $(MODEL_BUILD) -t $(MODEL_THREADS) \
            $(if $(MODEL_CPUS),-c $(MODEL_CPUS))

# Both models, as designed. Fails on any error or unfinished run.
.PHONY: model
model:
	$(MODEL_RUN) $(MODELS)

# One deliberately wrong variant, for example
#   make model-fault MODEL=esp_coherence FAULT=1
# This target is expected to fail and leave the trace in $(MODEL_BUILD).
.PHONY: model-fault
model-fault:
	$(MODEL_RUN) -f $(FAULT) $(MODEL_DIR)/$(MODEL).m
