# Lluta-TRG build

SHELL := /bin/bash
.DEFAULT_GOAL := help

ROOT := $(abspath .)
BUILD := build
THREADS ?= 4

include $(wildcard tools/*.mk)
include flow/flow.mk $(filter-out flow/flow.mk,$(wildcard flow/*.mk))
include $(wildcard tb/*.mk)
include $(wildcard scripts/*.mk)

.PHONY: help
help:
	@echo "targets: bench, synth, place, final-lane, final-top, signoff, own-checks, handoff, ci"

# Continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	bash scripts/ci.sh

# Release: both levels from RTL to GDS, the whole sign-off of each, and the
# own checks. Every step runs, and the target fails if any of them failed.
.PHONY: signoff handoff
signoff:
	@status=0; \
	for target in final-lane signoff-lane-full final-top signoff-top-full; do \
	  echo "signoff: make $$target"; \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	echo "signoff: make own-checks"; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	echo "signoff: finished with status $$status"; \
	exit $$status

# Hand-off views of both levels, gathered in one folder
HANDOFF := $(BUILD)/handoff
handoff: final-lane final-top
	@mkdir -p $(HANDOFF)/trg_lane $(HANDOFF)/lluta_trg
	cp $(BUILD)/trg_lane/final/views/* $(HANDOFF)/trg_lane/
	cp $(BUILD)/lluta_trg/final.gds $(BUILD)/lluta_trg/final.def $(HANDOFF)/lluta_trg/
	cp $(BUILD)/lluta_trg/7_finish/lluta_trg.v $(BUILD)/lluta_trg/7_finish/lluta_trg.spef $(HANDOFF)/lluta_trg/
	cp constraints/lluta_trg.func.sdc constraints/lluta_trg.shift.sdc $(HANDOFF)/lluta_trg/
	@echo "handoff: $(HANDOFF)"
