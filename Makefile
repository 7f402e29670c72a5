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
# own checks, then the release's metal-only change on the top: the patched
# copy, the change, its sign-off, its masks and the own checks of the
# changed top. Every step runs, and the target fails if any of them failed.
RELEASE_CHANGE := width_outside

.PHONY: signoff
signoff:
	@status=0; \
	for target in final-lane signoff-lane-full final-top signoff-top-full; do \
	  echo "signoff: make $$target, $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	echo "signoff: make own-checks, $$(date -u +%H:%M:%S)"; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	for target in change-synth signoff-change-lane-full change-top signoff-change-top change-masks-top; do \
	  echo "signoff: make $$target CHANGE=$(RELEASE_CHANGE), $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$target CHANGE=$(RELEASE_CHANGE) || status=1; \
	done; \
	echo "signoff: make own-checks-change CHANGE=$(RELEASE_CHANGE), $$(date -u +%H:%M:%S)"; \
	$(MAKE) --no-print-directory -k own-checks-change CHANGE=$(RELEASE_CHANGE) || status=1; \
	echo "signoff: finished with status $$status, $$(date -u +%H:%M:%S)"; \
	exit $$status
