# Loei-LVX build
#
# make test       sign-off design and bench checks on both levels (what CI runs first)
# make model      protocol models (not in CI)
# make synth      synthesis of both levels
# make place      layout of both levels through placement
# make signoff    every level from a clean checkout to GDS, then sign-off
# make handoff    hand-off views of both levels in build/handoff/base

SHELL := /bin/bash
BUILD := build
THREADS ?= 4

.PHONY: all test model synth place signoff handoff clean

all: place

include tools/tools.mk
-include tools/synth.mk
-include tools/layout.mk
-include model/model.mk
-include tools/checks.mk
-include tools/eco.mk
-include tools/handoff.mk
-include tb/formal/formal.mk

clean:
	rm -rf $(BUILD)/*
