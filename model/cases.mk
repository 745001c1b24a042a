PYTHON ?= python3
CASES_DIR ?= tests/cases

.PHONY: cases cases-check

cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR)

# regenerates under build/ and compares byte for byte with the committed files
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	@for file in build/cases/*; do \
	  cmp "$$file" "$(CASES_DIR)/$${file##*/}" || exit 1; \
	done
	@echo "$(CASES_DIR) matches model/gen_cases.py"
