PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
FLOW_THREADS ?= $(or $(THREADS),4)

BUILD := build
PLATFORM_COPY := $(BUILD)/platform/asap7
PLATFORM_STAMP := $(PLATFORM_COPY).stamp
FLOW_DIR := $(BUILD)/flow
REPORT_DIR := $(FLOW_DIR)/reports
STAMP_DIR := $(FLOW_DIR)/stamps
SYNTH_DIR := $(BUILD)/synth
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/terryn_spp/base

FUNC_SDC ?= constraints/terryn_spp_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/terryn_spp.v
PLACED_ODB := $(FLOW_DIR)/place.odb

# design sources: design.json once it exists, else rtl/*.sv
RTL_FILES ?= $(shell if [ -f design.json ]; then \
    $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d.get("verilog") or d["files"]))'; \
  else ls rtl/*.sv 2>/dev/null; fi)
RTL_INCLUDES ?= $(shell if [ -f design.json ]; then \
    $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))'; fi)

# the platform sets DONT_USE_CELLS itself, so the full list goes on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: platform platform-check synth floorplan pdn global_place place flow-ci flow-check flow-faults FORCE
FORCE:

# rewrites $@ only when the listed inputs' content changed, so make's
# dates follow content: $(call content_stamp,FILES)
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# technology
platform: $(PLATFORM_STAMP)

# the script rebuilds the copy only when the kit's content changed, and
# refuses to install a copy that still names SLVT
$(PLATFORM_STAMP): FORCE
	$(PYTHON) scripts/setup_platform.py --kit $(FLOW_HOME)/platforms/asap7 --out $(PLATFORM_COPY)

platform-check: platform
	$(PYTHON) scripts/setup_platform.py --check $(PLATFORM_COPY)

# synthesis
SYNTH_INPUTS = $(PLATFORM_STAMP) flow/synth.mk constraints/terryn_spp_func.sdc $(RTL_FILES)

$(STAMP_DIR)/synth.sha: $(PLATFORM_STAMP) FORCE
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL: neither design.json nor rtl/*.sv"; exit 1; }
	$(call content_stamp,$(SYNTH_INPUTS))

synth: $(SYNTH_NETLIST)

# every run starts clean, since ORFS rebuilds by date and not by settings
$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile synth \
	  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/synth.mk PROJECT_DIR=$(PROJECT_DIR) \
	  PLATFORM_DIR=$(PROJECT_DIR)/$(PLATFORM_COPY) \
	  WORK_HOME=$(PROJECT_DIR)/$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
	  VERILOG_FILES="$(abspath $(RTL_FILES))" VERILOG_INCLUDE_DIRS="$(abspath $(RTL_INCLUDES))" \
	  DONT_USE_CELLS="$(DONT_USE)"
	mkdir -p $(SYNTH_DIR)
	cp $(ORFS_WORK)/reports/asap7/terryn_spp/base/synth_stat.txt $(SYNTH_DIR)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# OpenROAD stages
STAGE_ENV = PROJECT_DIR=$(PROJECT_DIR) PLATFORM_COPY=$(PLATFORM_COPY) FLOW_DIR=$(FLOW_DIR) \
  FLOW_THREADS=$(FLOW_THREADS) SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) \
  QT_QPA_PLATFORM=offscreen $(if $(FLOW_HOOKS),FLOW_HOOKS=$(FLOW_HOOKS))

# one openroad session a stage, each reading the stage before it
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(REPORT_DIR)
	set -o pipefail; $(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	  flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
endef

COMMON_INPUTS = flow/common.tcl flow/antenna_guard.tcl flow/settings.tcl $(PLATFORM_STAMP)
floorplan_INPUTS = $(COMMON_INPUTS) $(FUNC_SDC) $(SYNTH_NETLIST)
pdn_INPUTS = $(COMMON_INPUTS) $(FLOW_DIR)/floorplan.odb
global_place_INPUTS = $(COMMON_INPUTS) $(FUNC_SDC) $(FLOW_DIR)/pdn.odb
place_INPUTS = $(COMMON_INPUTS) $(FUNC_SDC) $(FLOW_DIR)/global_place.odb

STAGES = floorplan pdn global_place place
floorplan_BEFORE = $(SYNTH_NETLIST)
pdn_BEFORE = $(FLOW_DIR)/floorplan.odb
global_place_BEFORE = $(FLOW_DIR)/pdn.odb
place_BEFORE = $(FLOW_DIR)/global_place.odb

define stage_rules
$(1): $(FLOW_DIR)/$(1).odb
$(STAMP_DIR)/$(1).sha: $$($(1)_BEFORE) FORCE
	$$(call content_stamp,flow/$(1).tcl $$($(1)_INPUTS) $$(wildcard $$(FLOW_HOOKS)/*.tcl))
$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha
	$$(call run_stage,$(1))
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

# CI path: synthesis to global placement, where the constraint, macro and supply checks stop the flow
flow-ci: global_place

flow-check: place
	$(PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB)
	$(PYTHON) scripts/count_slvt.py $(SYNTH_NETLIST) $(PLACED_ODB)

flow-faults: place
	$(PYTHON) tests/faults/run_faults.py --odb $(PLACED_ODB) --flow

include flow/backend.mk
