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
	@echo "targets: bench, synth, place, final-lane, final-top, signoff, own-checks, own-checks-change, handoff, check-views, ci"

# Continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	bash scripts/ci.sh

# Release: both levels from RTL to GDS, the whole sign-off of each and the
# own checks. Every step runs, and the target fails if any of them failed.
.PHONY: signoff
signoff:
	@status=0; \
	for target in final-lane signoff-lane-full final-top signoff-top-full; do \
	  echo "signoff: make $$target, $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	echo "signoff: make own-checks, $$(date -u +%H:%M:%S)"; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	echo "signoff: finished with status $$status, $$(date -u +%H:%M:%S)"; \
	exit $$status
