# Lluta-TRG build

SHELL := /bin/bash
.DEFAULT_GOAL := help

ROOT := $(abspath .)
BUILD := build
THREADS ?= 4

include $(wildcard tools/*.mk)
include $(wildcard flow/*.mk)
include $(wildcard tb/*.mk)

.PHONY: help
help:
	@echo "targets: bench, synth, place, signoff-early, check, ci"
