SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/terryn_spp.toml
THREADS ?= 4

.PHONY: all test bench early check signoff clean

all: place

include model/cases.mk
include flow/flow.mk
include tests/reset_x/reset_x.mk

# sign-off checks that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

# constraints and taps of the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# the project's own checks on the placed design
check: flow-check cases-check reset-x-rtl

test: bench early check

clean:
	rm -rf build/*
