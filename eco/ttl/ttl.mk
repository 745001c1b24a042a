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
