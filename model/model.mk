# ----------------------------------------------------------------------------
# model.mk : reference model tests and case generation
# ----------------------------------------------------------------------------

PYTHON ?= python3

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	$(PYTHON) model/gen_cases.py --out tests/cases --check

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py
