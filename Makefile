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
	@echo "targets: bench, bench-deep, synth, place, final-lane, final-top, final-deep, signoff, own-checks, own-checks-deep, own-checks-change, handoff, check-views, ci"

# Continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	bash scripts/ci.sh

# Release: every level from RTL to GDS, the whole sign-off of each and the
# own checks. The partition comes first, since both tops read its views and
# its sign-off. The two tops then build and sign off side by side, each
# into a log of its own, because their sign-off runs are long and mostly on
# one core. Every step runs, and the target fails if any of them failed.
SIGNOFF_LOGS := $(BUILD)/signoff

.PHONY: signoff
signoff:
	@status=0; \
	for target in final-lane signoff-lane-full; do \
	  echo "signoff: make $$target, $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	mkdir -p $(SIGNOFF_LOGS); \
	for level in top deep; do \
	  ( for target in final-$$level signoff-$$level-full; do \
	      echo "signoff: make $$target, $$(date -u +%H:%M:%S), log $(SIGNOFF_LOGS)/make_$$level.log"; \
	      $(MAKE) --no-print-directory $$target >> $(SIGNOFF_LOGS)/make_$$level.log 2>&1 || exit 1; \
	    done; \
	    echo "signoff: $$level finished, $$(date -u +%H:%M:%S)"; \
	    tail -1 $(SIGNOFF_LOGS)/make_$$level.log ) & \
	done; \
	for branch in 1 2; do wait -n || status=1; done; \
	echo "signoff: make own-checks, $$(date -u +%H:%M:%S)"; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	echo "signoff: make own-checks-deep, $$(date -u +%H:%M:%S)"; \
	$(MAKE) --no-print-directory -k own-checks-deep || status=1; \
	echo "signoff: finished with status $$status, $$(date -u +%H:%M:%S)"; \
	exit $$status
