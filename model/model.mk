# --------------------------------------------------------------------
# model.mk
# Reference model, code tables and test vectors
# --------------------------------------------------------------------

PYTHON      ?= python3
MODEL_BUILD ?= build/model

.PHONY: model-generate model-tables model-vectors model-test model-schedule model-check

# --------------------------------------------------------------------
# Regeneration of committed files
# --------------------------------------------------------------------

# The vectors depend on the tables, so both are rebuilt in this order.
model-generate:
	$(PYTHON) model/gen_code.py
	$(PYTHON) model/make_vectors.py

model-tables:
	$(PYTHON) model/gen_code.py

model-vectors:
	$(PYTHON) model/make_vectors.py

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

model-test:
	$(PYTHON) model/test_model.py

model-schedule:
	$(PYTHON) model/schio_model.py

# Fails when a committed table, package or vector file differs from a fresh generation.
model-check:
	rm -rf $(MODEL_BUILD)/check
	$(PYTHON) model/gen_code.py --output-dir $(MODEL_BUILD)/check
	cmp $(MODEL_BUILD)/check/code_tables.json model/code_tables.json
	cmp $(MODEL_BUILD)/check/schio_code_pkg.sv rtl/schio_code_pkg.sv
	$(PYTHON) model/make_vectors.py --output-dir $(MODEL_BUILD)/check/cases
	for file in $(MODEL_BUILD)/check/cases/*.hex; do \
	    cmp $$file tests/cases/$$(basename $$file) || exit 1; \
	done
