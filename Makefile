# Presence engine: RTL to GDS for the partition and the top

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := clutter_partition presence_engine

.PHONY: all ci ci-function ci-flow ci-early ci-floorplan ci-equivalence signoff views model-test lane-test help

all: views

help:
	@echo "make ci        what CI runs: sign-off function checks, model and lane tests, the flow as far as it goes, early checks, equivalence"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off command and the project's own checks"
	@echo "make views     hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"

include tools/flow.mk
-include tools/sim.mk
-include tools/equivalence.mk

# Model and lane unit tests
model-test:
	$(MAKE) -C tests/model

lane-test:
	$(MAKE) -C tests/lane

# Sign-off function checks, one level at a time
ci-function:
	$(SIGNOFF) run signoff/clutter_partition.toml --only lock,design,bench,mutants --out build/signoff/ci_clutter_partition
	$(SIGNOFF) run signoff/presence_engine.toml --only lock,design,bench,mutants --out build/signoff/ci_presence_engine
