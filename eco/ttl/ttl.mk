# release 1.3: the TTL change as patches on release 1.2's sources,
# applied to a copy under build/ttl/src

TTL_DIR := $(BUILD)/ttl
TTL_SRC := $(TTL_DIR)/src
TTL_PATCHES := $(sort $(wildcard eco/ttl/*.patch))
TTL_BASE := $(RTL_FILES) tb/terryn_spp_tb.sv model/spp_model.py model/gen_cases.py
TTL_SIGNOFF_CONFIG := signoff/terryn_spp_ttl.toml

.PHONY: ttl-source ttl-bench

ttl-source: $(TTL_SRC)/.done

$(TTL_DIR)/stamps/source.sha: FORCE
	$(call content_stamp,$(TTL_BASE) $(TTL_PATCHES) eco/ttl/ttl.mk)

# the copy is laid anew in a scratch folder and moved in once every patch
# applied and the patched model wrote its cases
$(TTL_SRC)/.done: $(TTL_DIR)/stamps/source.sha
	rm -rf $(TTL_SRC) $(TTL_SRC).new
	mkdir -p $(TTL_SRC).new
	cp --parents $(TTL_BASE) $(TTL_SRC).new
	for patch in $(TTL_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -r - -d $(TTL_SRC).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) $(TTL_SRC).new/model/gen_cases.py --out $(TTL_SRC).new/tests/cases
	touch $(TTL_SRC).new/.done
	mv $(TTL_SRC).new $(TTL_SRC)

# sign-off checks of the change's level that need only the sources
ttl-bench: ttl-source
	signoff run $(TTL_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# synthesis of the copy, with the release's settings and an ORFS work
# folder of its own
TTL_DESIGN := eco/ttl/design.json
TTL_RTL_FILES = $(patsubst build/ttl/src/%,$(TTL_SRC)/%,$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("$(TTL_DESIGN)"))["files"]))'))
TTL_RTL_INCLUDES = $(patsubst build/ttl/src/%,$(TTL_SRC)/%,$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("$(TTL_DESIGN)")).get("inc") or []))'))
TTL_ORFS_WORK := $(TTL_DIR)/orfs
TTL_SYNTH_DIR := $(TTL_DIR)/synth
TTL_SYNTH_NETLIST := $(TTL_SYNTH_DIR)/terryn_spp.v
TTL_SYNTH_THREADS := 4

.PHONY: ttl-synth ttl-compare ttl-compare-test

ttl-synth: $(TTL_SYNTH_NETLIST)

$(TTL_DIR)/stamps/synth.sha: $(TTL_SRC)/.done $(PLATFORM_STAMP) FORCE
	$(call content_stamp,$(PLATFORM_STAMP) flow/synth.mk constraints/terryn_spp_func.sdc $(TTL_DESIGN) $(TTL_RTL_FILES))

$(TTL_SYNTH_NETLIST): $(TTL_DIR)/stamps/synth.sha
	rm -rf $(TTL_ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile synth \
	  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/synth.mk PROJECT_DIR=$(PROJECT_DIR) \
	  PLATFORM_DIR=$(PROJECT_DIR)/$(PLATFORM_COPY) \
	  WORK_HOME=$(PROJECT_DIR)/$(TTL_ORFS_WORK) NUM_CORES=$(TTL_SYNTH_THREADS) \
	  VERILOG_FILES="$(abspath $(TTL_RTL_FILES))" VERILOG_INCLUDE_DIRS="$(abspath $(TTL_RTL_INCLUDES))" \
	  DONT_USE_CELLS="$(DONT_USE)"
	mkdir -p $(TTL_SYNTH_DIR)
	cp $(TTL_ORFS_WORK)/reports/asap7/terryn_spp/base/synth_stat.txt $(TTL_SYNTH_DIR)/synth_stat.txt
	cp $(TTL_ORFS_WORK)/results/asap7/terryn_spp/base/1_2_yosys.v $@

# register-by-register comparison with release 1.2's netlist; the liberty
# files give cell functions and pin roles, so one corner is enough
TTL_REGISTERS := eco/ttl/registers.txt
TTL_COMPARE_DIR := $(TTL_DIR)/compare
TTL_LIBERTY = $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT, \
    $(wildcard $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach name,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TTL_DESIGN)"))["macros"]))'), \
    $(PLATFORM_COPY)/lib/NLDM/$(name).lib)

TTL_COMPARE_DONE := $(TTL_COMPARE_DIR)/lists/.done
TTL_CHANGED_REGISTERS := $(TTL_COMPARE_DIR)/lists/changed.txt
TTL_NEW_REGISTERS := $(TTL_COMPARE_DIR)/lists/new.txt

ttl-compare: $(TTL_COMPARE_DONE)

$(TTL_DIR)/stamps/compare.sha: $(SYNTH_NETLIST) $(TTL_SYNTH_NETLIST) FORCE
	$(call content_stamp,eco/ttl/compare_registers.py $(SYNTH_NETLIST) $(TTL_SYNTH_NETLIST) $(TTL_REGISTERS))

# the lists that the patch derivation reads exist only after a comparison
# without findings
$(TTL_COMPARE_DONE): $(TTL_DIR)/stamps/compare.sha
	rm -rf $(TTL_COMPARE_DIR)/lists $(TTL_COMPARE_DIR)/lists.new
	$(PYTHON) eco/ttl/compare_registers.py --old $(SYNTH_NETLIST) --new $(TTL_SYNTH_NETLIST) \
	  --registers $(TTL_REGISTERS) --liberty $(TTL_LIBERTY) \
	  --work $(TTL_COMPARE_DIR) --report $(TTL_COMPARE_DIR)/report.txt --lists $(TTL_COMPARE_DIR)/lists.new
	mv $(TTL_COMPARE_DIR)/lists.new $(TTL_COMPARE_DIR)/lists
	touch $@

# a copy with one struct field widened on top of the patches must stop the
# comparison; it is synthesized in a folder of its own
ttl-compare-test: $(SYNTH_NETLIST) $(PLATFORM_STAMP)
	MAKE="$(MAKE)" PYTHON=$(PYTHON) OLD_NETLIST=$(SYNTH_NETLIST) REGISTERS=$(TTL_REGISTERS) \
	  PATCHES="$(TTL_PATCHES)" LIBERTY="$(TTL_LIBERTY)" tests/ttl_compare/run.sh

include eco/ttl/layout.mk
