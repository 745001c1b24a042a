# back end: scan, clock tree, routing and the final views
BACKEND_THREADS ?= 8
# the detailed router needs 30 GB, so no second run fits beside it and it
# takes most of the cores
ROUTE_THREADS ?= 12
KLAYOUT ?= klayout
SHIFT_SDC ?= constraints/terryn_spp_shift.sdc
MACRO_NAMES := fakeram_256x64 fakeram_256x128 fakeram7_2048x39

.PHONY: scan cts route eco finish scan-shift scan-shift-cut

BACKEND_INPUTS = $(COMMON_INPUTS) flow/backend.tcl flow/shift.tcl $(FUNC_SDC) $(SHIFT_SDC)
scan_INPUTS = $(BACKEND_INPUTS) $(FLOW_DIR)/place.odb
cts_INPUTS = $(BACKEND_INPUTS) scripts/clock_report.tcl flow/clock_balance.tcl flow/scan_order.tcl $(FLOW_DIR)/scan.odb
route_INPUTS = $(BACKEND_INPUTS) $(FLOW_DIR)/cts.odb
finish_INPUTS = $(BACKEND_INPUTS) scripts/clock_report.tcl scripts/hold_report.tcl flow/router_markers.tcl flow/router_check.tcl flow/held_route.py $(FLOW_DIR)/eco.odb

scan_BEFORE = $(FLOW_DIR)/place.odb
cts_BEFORE = $(FLOW_DIR)/scan.odb
route_BEFORE = $(FLOW_DIR)/cts.odb
finish_BEFORE = $(FLOW_DIR)/eco.odb

# as stage_rules, at the back end's own thread count so that runs repeat
define run_backend_stage
	@mkdir -p $(FLOW_DIR)/logs $(REPORT_DIR)
	set -o pipefail; $(STAGE_ENV) FLOW_THREADS=$($(1)_THREADS) SHIFT_SDC=$(SHIFT_SDC) $(OPENROAD) -no_init -no_splash -exit \
	  -threads $($(1)_THREADS) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
endef
scan_THREADS = $(BACKEND_THREADS)
cts_THREADS = $(BACKEND_THREADS)
route_THREADS = $(ROUTE_THREADS)
# the finish stage may route nets again (flow/router_markers.tcl)
finish_THREADS = $(ROUTE_THREADS)

# the shift mode in its own session; with 1, it repairs hold and rewrites the stage
define run_shift
	set -o pipefail; $(STAGE_ENV) FLOW_THREADS=$(BACKEND_THREADS) SHIFT_SDC=$(SHIFT_SDC) SHIFT_STAGE=$(1) \
	  SHIFT_REPAIR=$(filter 1,$(2)) $(OPENROAD) -no_init -no_splash -exit -threads $(BACKEND_THREADS) \
	  flow/shift.tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).shift.log || { rm -f $(FLOW_DIR)/$(1).odb; exit 1; }
endef
scan_SHIFT = report
cts_SHIFT = 1
finish_SHIFT = report

define backend_rules
$(1): $(FLOW_DIR)/$(1).odb
$(STAMP_DIR)/$(1).sha: $$($(1)_BEFORE) FORCE
	$$(call content_stamp,flow/$(1).tcl $$($(1)_INPUTS) $$(wildcard $$(FLOW_HOOKS)/*.tcl))
$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha
	$$(call run_backend_stage,$(1))
	$$(if $$($(1)_SHIFT),$$(call run_shift,$(1),$$($(1)_SHIFT)))
endef
$(foreach stage,scan cts route finish,$(eval $(call backend_rules,$(stage))))

# ECO rounds on the extracted wires of the routed database
eco_INPUTS = $(BACKEND_INPUTS) flow/eco.sh $(FLOW_DIR)/route.odb

eco: $(FLOW_DIR)/eco.odb

$(STAMP_DIR)/eco.sha: $(FLOW_DIR)/route.odb FORCE
	$(call content_stamp,flow/eco.tcl $(eco_INPUTS))

$(FLOW_DIR)/eco.odb: $(STAMP_DIR)/eco.sha
	@mkdir -p $(FLOW_DIR)/logs $(REPORT_DIR)
	set -o pipefail; $(STAGE_ENV) FLOW_THREADS=$(ROUTE_THREADS) flow/eco.sh $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(ROUTE_THREADS) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/eco.log

# the GDS: cells' layouts merged under the routed DEF; the fakeram views
# are abstracts without a layout
FINAL_GDS := $(FLOW_DIR)/final.gds
GDS_INPUTS = $(FLOW_DIR)/final.def $(PLATFORM_COPY)/KLayout/asap7.lyt \
  $(PLATFORM_COPY)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_COPY)/gds/asap7sc7p5t_28_R_220121a.gds
KLAYOUT_LEFS = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_COPY)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_COPY)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(foreach name,$(MACRO_NAMES),$(PLATFORM_COPY)/lef/$(name).lef)

finish: $(FINAL_GDS)

$(FLOW_DIR)/final.def: $(FLOW_DIR)/finish.odb

$(STAMP_DIR)/gds.sha: $(FLOW_DIR)/finish.odb FORCE
	$(call content_stamp,$(GDS_INPUTS) flow/backend.mk)

# KLayout finds the technology's LEFs from the DEF's folder and drops the
# vias, with warnings only, when they are missing, so the copy of the layer
# technology names them from build/flow
$(FINAL_GDS): $(STAMP_DIR)/gds.sha
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_COPY)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(abspath $(KLAYOUT_LEFS)) --reference-dir $(FLOW_DIR)
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=terryn_spp \
	  -rd in_def=$(FLOW_DIR)/final.def -rd in_files="$(wordlist 3,4,$(GDS_INPUTS))" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd out_file=$(FLOW_DIR)/final.new.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/gds.log
	mv $(FLOW_DIR)/final.new.gds $@

# scan shift through every chain of the final netlist
scan-shift: $(FLOW_DIR)/scan.odb
	scripts/scan_shift.sh

scan-shift-cut: $(FLOW_DIR)/scan.odb
	tests/scan_shift/cut_chain.sh
