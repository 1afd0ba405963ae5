# ============================================================================
# model.mk   Reference model cases and checks
# ============================================================================

PYTHON          ?= python3
CASES_DIR       ?= tests/cases
MODEL_CHECK_DIR ?= build/model/cases

.PHONY: cases model-check model-test

cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR)

# The generator rewrites every case into the scratch folder, and each
# generated folder must match its committed copy file by file.
model-check:
	rm -rf $(MODEL_CHECK_DIR)
	mkdir -p $(MODEL_CHECK_DIR)
	$(PYTHON) model/gen_cases.py --out $(MODEL_CHECK_DIR)
	@status=0; \
	for folder in $(MODEL_CHECK_DIR)/*/; do \
	    name=$$(basename $$folder); \
	    diff -r -q $$folder $(CASES_DIR)/$$name || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "model-check: committed cases differ from the generator"; fi; \
	exit $$status

model-test:
	$(PYTHON) tests/test_model.py
