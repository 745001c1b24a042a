SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/terryn_spp.toml
GLOBAL_PLACED_ODB = $(FLOW_DIR)/global_place.odb

.PHONY: all test bench early early-ci check check-ci signoff clean

all: place

include model/cases.mk
include flow/flow.mk
include tests/reset_x/reset_x.mk

# sign-off checks that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# constraints and taps of a placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

early-ci: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACED_ODB)

# the project's own checks
check: flow-check cases-check reset-x-rtl

check-ci: global_place cases-check reset-x-rtl
	$(PYTHON) scripts/check_floorplan.py --odb $(GLOBAL_PLACED_ODB)
	$(PYTHON) scripts/count_slvt.py $(SYNTH_NETLIST) $(GLOBAL_PLACED_ODB)

# what CI runs on every landing
test: bench flow-ci early-ci check-ci

clean:
	rm -rf build/*
