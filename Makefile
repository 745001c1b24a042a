SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/terryn_spp.toml
GLOBAL_PLACED_ODB = $(FLOW_DIR)/global_place.odb

.PHONY: all test bench early early-ci check check-ci signoff pictures power-sources power-sources-check platform-test router-markers-test antenna-guard-test clean

all: place

include model/cases.mk
include flow/flow.mk
include flow/views.mk
include tests/reset_x/reset_x.mk
include tests/idle_power/idle_power.mk
include eco/ttl/ttl.mk

# sign-off checks that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# constraints and taps of a placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

early-ci: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACED_ODB)

# the whole sign-off of release 1.2's routed design and of release 1.3's ECO
# on it, the command's checks and the project's own; both levels always run
signoff: finish scan-shift-cut pictures views ttl-finish ttl-views
	scripts/signoff_all.sh; release=$$?; eco/ttl/signoff_all.sh; change=$$?; exit $$((release || change))

# the routed layout and the global router's congestion map
pictures: $(FLOW_DIR)/finish.odb
	ODB=$(FLOW_DIR)/final.odb OUT=$(REPORT_DIR)/final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(BACKEND_THREADS) scripts/pictures.tcl

# the supplies' bump feed points follow the power grid
POWER_SOURCES := signoff/terryn_spp.power.toml

power-sources: $(FLOW_DIR)/pdn.odb
	ODB=$(FLOW_DIR)/pdn.odb OUT=$(POWER_SOURCES) $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl

power-sources-check: $(FLOW_DIR)/pdn.odb
	ODB=$(FLOW_DIR)/pdn.odb OUT=$(FLOW_DIR)/power_sources.toml $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl
	diff -u $(POWER_SOURCES) $(FLOW_DIR)/power_sources.toml || { echo "$(POWER_SOURCES) is out of date: make power-sources"; exit 1; }

# the platform script on its bad inputs and on the installed kit
platform-test:
	tests/setup_platform/run.sh

# the finish stage's parser of the router's checker reports and its splice of
# a held route's wires, on good and bad inputs (the technology LEF from the
# platform copy)
router-markers-test: $(PLATFORM_STAMP)
	PLATFORM_COPY=$(PLATFORM_COPY) tests/router_markers/run.sh

# the antenna guard of the route and finish stages on a clean report and on
# reports with a finding, without counts, with a repeated count and missing
antenna-guard-test:
	tests/antenna_guard/run.sh

# the project's own checks
check: flow-check cases-check reset-x-rtl power-sources-check platform-test router-markers-test antenna-guard-test ttl-compare-test ttl-frozen-test

check-ci: global_place cases-check reset-x-rtl power-sources-check platform-test router-markers-test antenna-guard-test ttl-frozen-test
	$(PYTHON) scripts/check_floorplan.py --odb $(GLOBAL_PLACED_ODB)
	$(PYTHON) scripts/count_slvt.py $(SYNTH_NETLIST) $(GLOBAL_PLACED_ODB)

# what CI runs on every landing
test: bench ttl-bench flow-ci early-ci check-ci

clean:
	rm -rf build/*
