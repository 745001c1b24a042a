# the functional ECO on release 1.2's final database, stage by stage under
# build/ttl/flow, each rerun when its inputs' content changes

TTL_FLOW_DIR := $(TTL_DIR)/flow
TTL_REPORT_DIR := $(TTL_FLOW_DIR)/reports
TTL_STAMP_DIR := $(TTL_FLOW_DIR)/stamps
TTL_START_DB := $(FLOW_DIR)/final.odb
TTL_START_SPEF := $(FLOW_DIR)/final.spef
TTL_ECO_THREADS = $(ROUTE_THREADS)
TTL_STAGE_ENV = PROJECT_DIR=$(PROJECT_DIR) PLATFORM_COPY=$(PLATFORM_COPY) FLOW_DIR=$(TTL_FLOW_DIR) \
  FLOW_THREADS=$(TTL_ECO_THREADS) FUNC_SDC=$(FUNC_SDC) QT_QPA_PLATFORM=offscreen
TTL_LEFS = $(PLATFORM_COPY)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_COPY)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(foreach name,$(MACRO_NAMES),$(PLATFORM_COPY)/lef/$(name).lef)
TTL_FUNCTIONS = $(foreach kind,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT, \
    $(wildcard $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))
TTL_ECO_COMMON = flow/common.tcl flow/antenna_guard.tcl flow/settings.tcl flow/backend.tcl eco/ttl/placement.tcl $(PLATFORM_STAMP)

.PHONY: ttl-patch ttl-route ttl-repair ttl-swap ttl-finish ttl-close ttl-eco

define ttl_run
	@mkdir -p $(TTL_FLOW_DIR)/logs $(TTL_REPORT_DIR)
	set -o pipefail; $(TTL_STAGE_ENV) $(2) $(OPENROAD) -no_init -no_splash -exit -threads $(TTL_ECO_THREADS) \
	  eco/ttl/$(1).tcl 2>&1 | tee $(TTL_FLOW_DIR)/logs/$(1).log
endef

# the patch: cones of the changed and new registers from the patched netlist,
# against the cells that the release's final netlist holds
TTL_PATCH := $(TTL_FLOW_DIR)/patch.txt

$(TTL_STAMP_DIR)/patch_file.sha: $(TTL_SYNTH_NETLIST) $(TTL_COMPARE_DONE) $(FLOW_DIR)/finish.odb FORCE
	$(call content_stamp,eco/ttl/derive_patch.py $(TTL_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FLOW_DIR)/final.v \
	  $(TTL_CHANGED_REGISTERS) $(TTL_NEW_REGISTERS) $(TTL_LEFS) $(TTL_FUNCTIONS))

$(TTL_PATCH): $(TTL_STAMP_DIR)/patch_file.sha
	@mkdir -p $(TTL_REPORT_DIR)
	grep -oP '^\s+\w+\s+\K\S+(?=\s+\()' $(FLOW_DIR)/final.v | sed 's/^\\//' > $(TTL_FLOW_DIR)/release_cells.txt
	$(PYTHON) eco/ttl/derive_patch.py --netlist $(TTL_SYNTH_NETLIST) --old-netlist $(SYNTH_NETLIST) \
	  --database-cells $(TTL_FLOW_DIR)/release_cells.txt --changed $(TTL_CHANGED_REGISTERS) --new $(TTL_NEW_REGISTERS) \
	  --lef $(TTL_LEFS) --liberty $(TTL_FUNCTIONS) --out $@.new --summary $(TTL_REPORT_DIR)/patch_file.rpt
	mv $@.new $@

ttl-patch: $(TTL_FLOW_DIR)/patch.odb

$(TTL_STAMP_DIR)/patch.sha: $(TTL_PATCH) FORCE
	$(call content_stamp,eco/ttl/patch.tcl eco/ttl/scan_links.tcl flow/scan_order.tcl $(TTL_ECO_COMMON) $(FUNC_SDC) $(TTL_PATCH) \
	  $(TTL_START_DB) $(TTL_START_SPEF))

$(TTL_FLOW_DIR)/patch.odb: $(TTL_STAMP_DIR)/patch.sha
	$(call ttl_run,patch,TTL_START_DB=$(TTL_START_DB) TTL_START_SPEF=$(TTL_START_SPEF) TTL_PATCH=$(TTL_PATCH))

# routes of the patch's nets, every other net's wires held
ttl-route: $(TTL_FLOW_DIR)/route.odb

$(TTL_STAMP_DIR)/route.sha: $(TTL_FLOW_DIR)/patch.odb FORCE
	$(call content_stamp,eco/ttl/route.tcl flow/router_markers.tcl eco/ttl/held.tcl eco/ttl/held_route.py $(TTL_ECO_COMMON) \
	  $(TTL_FLOW_DIR)/patch.odb)

$(TTL_FLOW_DIR)/route.odb: $(TTL_STAMP_DIR)/route.sha
	$(call ttl_run,route,TTL_STAGE=route TTL_INPUT=patch)

# extraction of the routed patch in a session that writes no database
$(TTL_FLOW_DIR)/route.spef: $(TTL_FLOW_DIR)/route.odb eco/ttl/extract.tcl
	$(call ttl_run,extract,TTL_STAGE=route)

# timing repair of the patch's cells on extracted wires
ttl-repair: $(TTL_FLOW_DIR)/repair.odb

$(TTL_STAMP_DIR)/repair.sha: $(TTL_FLOW_DIR)/route.odb $(TTL_FLOW_DIR)/route.spef FORCE
	$(call content_stamp,eco/ttl/repair.tcl eco/ttl/flavour.tcl eco/ttl/rounds.tcl flow/router_markers.tcl eco/ttl/held.tcl eco/ttl/held_route.py $(TTL_ECO_COMMON) \
	  $(FUNC_SDC) $(TTL_FLOW_DIR)/route.odb $(TTL_FLOW_DIR)/route.spef)

$(TTL_FLOW_DIR)/repair.odb: $(TTL_STAMP_DIR)/repair.sha
	$(call ttl_run,repair)

# flavour swaps on the routed and extracted repair
ttl-swap: $(TTL_FLOW_DIR)/swap.odb

$(TTL_STAMP_DIR)/swap.sha: $(TTL_FLOW_DIR)/repair.odb FORCE
	$(call content_stamp,eco/ttl/swap.tcl eco/ttl/flavour.tcl $(TTL_ECO_COMMON) $(FUNC_SDC) \
	  $(TTL_FLOW_DIR)/repair.odb $(TTL_FLOW_DIR)/repair.spef)

$(TTL_FLOW_DIR)/swap.odb: $(TTL_STAMP_DIR)/swap.sha
	$(call ttl_run,swap)

# fill, the router's checker, the flavour swaps, the final database and its GDS
ttl-finish: $(TTL_FLOW_DIR)/final.gds
ttl-close: $(TTL_FLOW_DIR)/close.odb

$(TTL_STAMP_DIR)/finish.sha: $(TTL_FLOW_DIR)/swap.odb FORCE
	$(call content_stamp,eco/ttl/finish.tcl flow/router_markers.tcl flow/router_check.tcl eco/ttl/held.tcl eco/ttl/held_route.py \
	  scripts/clock_report.tcl scripts/hold_report.tcl $(TTL_ECO_COMMON) $(FUNC_SDC) $(TTL_FLOW_DIR)/swap.odb)

$(TTL_FLOW_DIR)/finish.odb: $(TTL_STAMP_DIR)/finish.sha
	$(call ttl_run,finish)

# flavour swaps for the timing that the finish stage's routing changed, and
# the final database, netlist, DEF and SPEF
$(TTL_STAMP_DIR)/close.sha: $(TTL_FLOW_DIR)/finish.odb FORCE
	$(call content_stamp,eco/ttl/close.tcl eco/ttl/flavour.tcl scripts/clock_report.tcl scripts/hold_report.tcl \
	  $(TTL_ECO_COMMON) $(FUNC_SDC) $(SHIFT_SDC) flow/shift.tcl $(TTL_FLOW_DIR)/finish.odb $(TTL_FLOW_DIR)/finish.spef)

$(TTL_FLOW_DIR)/close.odb: $(TTL_STAMP_DIR)/close.sha
	$(call ttl_run,close)
	set -o pipefail; $(TTL_STAGE_ENV) FLOW_THREADS=$(BACKEND_THREADS) SHIFT_SDC=$(SHIFT_SDC) SHIFT_STAGE=final \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(BACKEND_THREADS) flow/shift.tcl 2>&1 \
	  | tee $(TTL_FLOW_DIR)/logs/final.shift.log || { rm -f $@; exit 1; }

$(TTL_STAMP_DIR)/gds.sha: $(TTL_FLOW_DIR)/close.odb FORCE
	$(call content_stamp,$(TTL_FLOW_DIR)/final.def $(wordlist 2,4,$(GDS_INPUTS)) flow/backend.mk eco/ttl/layout.mk)

$(TTL_FLOW_DIR)/final.gds: $(TTL_STAMP_DIR)/gds.sha
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_COPY)/KLayout/asap7.lyt \
	  --output $(TTL_FLOW_DIR)/klayout.lyt --lef-files $(abspath $(KLAYOUT_LEFS)) --reference-dir $(TTL_FLOW_DIR)
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=terryn_spp \
	  -rd in_def=$(TTL_FLOW_DIR)/final.def -rd in_files="$(wordlist 3,4,$(GDS_INPUTS))" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TTL_FLOW_DIR)/klayout.lyt -rd out_file=$(TTL_FLOW_DIR)/final.new.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TTL_FLOW_DIR)/logs/gds.log
	mv $(TTL_FLOW_DIR)/final.new.gds $@

ttl-eco: ttl-finish

# hand-off views of the ECO's final database, as the release's
TTL_VIEW_DIR := $(TTL_DIR)/views
TTL_VIEWS := $(TTL_VIEW_DIR)/terryn_spp.lef $(TTL_VIEW_DIR)/terryn_spp_slow.lib $(TTL_VIEW_DIR)/terryn_spp_fast.lib \
  $(TTL_VIEW_DIR)/terryn_spp_shift_slow.lib $(TTL_VIEW_DIR)/terryn_spp_shift_fast.lib \
  $(TTL_VIEW_DIR)/terryn_spp.v $(TTL_VIEW_DIR)/terryn_spp.spef $(TTL_VIEW_DIR)/terryn_spp.gds \
  $(TTL_VIEW_DIR)/terryn_spp_func.sdc $(TTL_VIEW_DIR)/terryn_spp_shift.sdc

.PHONY: ttl-views ttl-signoff

ttl-views: $(TTL_VIEWS)

# $(call ttl_view,CORNER,MODE): one session each, as the release's
define ttl_view
	@mkdir -p $(TTL_VIEW_DIR) $(TTL_FLOW_DIR)/logs
	set -o pipefail; $(TTL_STAGE_ENV) SHIFT_SDC=$(SHIFT_SDC) VIEW_DIR=$(TTL_VIEW_DIR) VIEW_CORNER=$(1) VIEW_MODE=$(2) \
	  $(OPENROAD) -no_init -no_splash -exit flow/views.tcl 2>&1 | tee $(TTL_FLOW_DIR)/logs/views_$(2)_$(1).log
endef

$(TTL_VIEW_DIR)/terryn_spp_slow.lib $(TTL_VIEW_DIR)/terryn_spp.lef $(TTL_VIEW_DIR)/terryn_spp_func.sdc &: \
    $(TTL_FLOW_DIR)/close.odb flow/views.tcl $(FUNC_SDC)
	$(call ttl_view,slow,func)

$(TTL_VIEW_DIR)/terryn_spp_fast.lib: $(TTL_FLOW_DIR)/close.odb flow/views.tcl $(FUNC_SDC)
	$(call ttl_view,fast,func)

$(TTL_VIEW_DIR)/terryn_spp_shift_slow.lib $(TTL_VIEW_DIR)/terryn_spp_shift.sdc &: \
    $(TTL_FLOW_DIR)/close.odb flow/views.tcl $(SHIFT_SDC)
	$(call ttl_view,slow,shift)

$(TTL_VIEW_DIR)/terryn_spp_shift_fast.lib: $(TTL_FLOW_DIR)/close.odb flow/views.tcl $(SHIFT_SDC)
	$(call ttl_view,fast,shift)

$(TTL_VIEW_DIR)/terryn_spp.v: $(TTL_FLOW_DIR)/close.odb
	@mkdir -p $(TTL_VIEW_DIR)
	cp $(TTL_FLOW_DIR)/final.v $@

$(TTL_VIEW_DIR)/terryn_spp.spef: $(TTL_FLOW_DIR)/close.odb
	@mkdir -p $(TTL_VIEW_DIR)
	cp $(TTL_FLOW_DIR)/final.spef $@

$(TTL_VIEW_DIR)/terryn_spp.gds: $(TTL_FLOW_DIR)/final.gds
	@mkdir -p $(TTL_VIEW_DIR)
	cp $< $@

# the change's whole sign-off, the command's checks and the project's own
ttl-signoff: ttl-finish ttl-views ttl-frozen-check
	eco/ttl/signoff_all.sh

# The [frozen] table of the change's level names the patch's removed gates and
# new registers. It is generated from the patch stage's cell report and
# committed; the check stops the sign-off when the committed one is stale.
TTL_FROZEN := signoff/terryn_spp_ttl.frozen.toml

.PHONY: ttl-frozen ttl-frozen-check ttl-frozen-test

ttl-frozen: $(TTL_FLOW_DIR)/patch.odb
	$(PYTHON) eco/ttl/frozen_table.py $(TTL_REPORT_DIR)/patch.cells.rpt $(TTL_FROZEN)

ttl-frozen-check: $(TTL_FLOW_DIR)/patch.odb
	$(PYTHON) eco/ttl/frozen_table.py $(TTL_REPORT_DIR)/patch.cells.rpt $(TTL_FLOW_DIR)/frozen.toml
	cmp $(TTL_FLOW_DIR)/frozen.toml $(TTL_FROZEN) || \
	  { echo "FAIL: $(TTL_FROZEN) is not the patch's; make ttl-frozen writes it again"; exit 1; }
	@echo "PASS: $(TTL_FROZEN) is the patch's"

# the generator stops on a line it does not know and on a report without
# removed gates, and the comparison stops on a table that lacks one name
ttl-frozen-test:
	@rm -rf $(TTL_DIR)/frozen_test && mkdir -p $(TTL_DIR)/frozen_test
	printf 'added a SDFHx1_ASAP7_75t_R 1.0 2.0\nremoved _1_ AND2x2_ASAP7_75t_R\nmoved b\n' > $(TTL_DIR)/frozen_test/bad.rpt
	! $(PYTHON) eco/ttl/frozen_table.py $(TTL_DIR)/frozen_test/bad.rpt $(TTL_DIR)/frozen_test/bad.toml
	printf 'added a SDFHx1_ASAP7_75t_R 1.0 2.0\n' > $(TTL_DIR)/frozen_test/empty.rpt
	! $(PYTHON) eco/ttl/frozen_table.py $(TTL_DIR)/frozen_test/empty.rpt $(TTL_DIR)/frozen_test/empty.toml
	printf 'added a SDFHx1_ASAP7_75t_R 1.0 2.0\nremoved _1_ AND2x2_ASAP7_75t_R\nremoved _2_ AND2x2_ASAP7_75t_R\n' \
	  > $(TTL_DIR)/frozen_test/good.rpt
	$(PYTHON) eco/ttl/frozen_table.py $(TTL_DIR)/frozen_test/good.rpt $(TTL_DIR)/frozen_test/good.toml
	grep -v '"_2_"' $(TTL_DIR)/frozen_test/good.toml > $(TTL_DIR)/frozen_test/short.toml
	! cmp -s $(TTL_DIR)/frozen_test/good.toml $(TTL_DIR)/frozen_test/short.toml
	@echo "PASS: the frozen table's generator and comparison stop on bad input"

# the scan links' check, on release 1.2's final database: it passes with the
# patch stage's link and stops the session with the link that took a hold
# buffer's functional load along (run r17)
.PHONY: ttl-scan-link-test
ttl-scan-link-test: $(FLOW_DIR)/final.odb
	@mkdir -p $(TTL_DIR)/scan_link_test
	$(TTL_STAGE_ENV) RELEASE_DB=$(FLOW_DIR)/final.odb SCAN_LINK_FORM=stage $(OPENROAD) -no_init -no_splash -exit \
	  eco/ttl/scan_link_test.tcl > $(TTL_DIR)/scan_link_test/stage.log 2>&1 || \
	  { tail -5 $(TTL_DIR)/scan_link_test/stage.log; echo "FAIL: the stage's scan link did not pass"; exit 1; }
	grep "PASS" $(TTL_DIR)/scan_link_test/stage.log
	if $(TTL_STAGE_ENV) RELEASE_DB=$(FLOW_DIR)/final.odb SCAN_LINK_FORM=shared $(OPENROAD) -no_init -no_splash -exit \
	  eco/ttl/scan_link_test.tcl > $(TTL_DIR)/scan_link_test/shared.log 2>&1; then \
	  echo "FAIL: the check passed a link that took a functional load"; exit 1; fi
	grep -q "took 1 functional loads off their flops" $(TTL_DIR)/scan_link_test/shared.log || \
	  { tail -5 $(TTL_DIR)/scan_link_test/shared.log; echo "FAIL: the shared link stopped for another reason"; exit 1; }
	@echo "PASS: the scan link check passes the stage's link and stops on a link through a shared buffer"

# the change's routed layout and the global router's congestion map
.PHONY: ttl-pictures
ttl-pictures: $(TTL_FLOW_DIR)/close.odb
	ODB=$(TTL_FLOW_DIR)/final.odb OUT=$(TTL_REPORT_DIR)/final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(BACKEND_THREADS) scripts/pictures.tcl
