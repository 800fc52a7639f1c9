MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
CASES_DIR ?= tests/cases
PYTHON ?= python3

.PHONY: model-test cases cases-check

model-test:
	$(PYTHON) -m unittest discover -s $(MODEL_DIR) -p 'test_*.py'

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR)

# regenerate aside and compare, so that a stale or hand-edited case fails
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_BUILD)/cases
	for case in $(MODEL_BUILD)/cases/*; do diff -r $(CASES_DIR)/$$(basename $$case) $$case || exit 1; done
