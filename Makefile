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
	@echo "targets: bench, synth-lane, synth-top, place-lane, check-floorplan, ci"

# Continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	bash scripts/ci.sh
