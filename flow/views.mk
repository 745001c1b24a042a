# hand-off views of the final database: abstract LEF, a Liberty timing
# model for each corner of the func and of the shift mode, the netlist, the
# SPEF and the resolved constraints of both modes
VIEW_DIR := $(BUILD)/views
VIEWS := $(VIEW_DIR)/terryn_spp.lef $(VIEW_DIR)/terryn_spp_slow.lib $(VIEW_DIR)/terryn_spp_fast.lib \
  $(VIEW_DIR)/terryn_spp_shift_slow.lib $(VIEW_DIR)/terryn_spp_shift_fast.lib \
  $(VIEW_DIR)/terryn_spp.v $(VIEW_DIR)/terryn_spp.spef $(VIEW_DIR)/terryn_spp.gds \
  $(VIEW_DIR)/terryn_spp_func.sdc $(VIEW_DIR)/terryn_spp_shift.sdc

.PHONY: views views-check views-check-faults

views: $(VIEWS)

# $(call run_view,CORNER,MODE): one session each
define run_view
	@mkdir -p $(VIEW_DIR) $(FLOW_DIR)/logs
	set -o pipefail; $(STAGE_ENV) SHIFT_SDC=$(SHIFT_SDC) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(1) VIEW_MODE=$(2) \
	  $(OPENROAD) -no_init -no_splash -exit flow/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/views_$(2)_$(1).log
endef

$(VIEW_DIR)/terryn_spp_slow.lib $(VIEW_DIR)/terryn_spp.lef $(VIEW_DIR)/terryn_spp_func.sdc &: \
    $(FLOW_DIR)/finish.odb flow/views.tcl $(FUNC_SDC)
	$(call run_view,slow,func)

$(VIEW_DIR)/terryn_spp_fast.lib: $(FLOW_DIR)/finish.odb flow/views.tcl $(FUNC_SDC)
	$(call run_view,fast,func)

$(VIEW_DIR)/terryn_spp_shift_slow.lib $(VIEW_DIR)/terryn_spp_shift.sdc &: \
    $(FLOW_DIR)/finish.odb flow/views.tcl $(SHIFT_SDC)
	$(call run_view,slow,shift)

$(VIEW_DIR)/terryn_spp_shift_fast.lib: $(FLOW_DIR)/finish.odb flow/views.tcl $(SHIFT_SDC)
	$(call run_view,fast,shift)

$(VIEW_DIR)/terryn_spp.v: $(FLOW_DIR)/finish.odb
	@mkdir -p $(VIEW_DIR)
	cp $(FLOW_DIR)/final.v $@

$(VIEW_DIR)/terryn_spp.spef: $(FLOW_DIR)/finish.odb
	@mkdir -p $(VIEW_DIR)
	cp $(FLOW_DIR)/final.spef $@

$(VIEW_DIR)/terryn_spp.gds: $(FINAL_GDS)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# the views read as chip integration will: pins against the database and the
# netlist, and each model against flat timing of the netlist and the SPEF.
# The checks take the views as they are and never start the flow.
VIEWS_CHECK_DIR := $(BUILD)/views_check
VIEWS_CHECK_ARGS = --views $(VIEW_DIR) --flow $(FLOW_DIR) --platform $(PLATFORM_COPY)

views-check:
	$(PYTHON) scripts/check_views.py $(VIEWS_CHECK_ARGS) --work $(VIEWS_CHECK_DIR) \
	  --threads $(FLOW_THREADS) --openroad $(OPENROAD)

views-check-faults:
	OPENROAD=$(OPENROAD) VIEWS_CHECK_THREADS=$(FLOW_THREADS) \
	  $(PYTHON) tests/views/bad_views.py $(VIEWS_CHECK_ARGS) --work $(VIEWS_CHECK_DIR)/faults
