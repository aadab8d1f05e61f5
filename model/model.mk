# ============================================================================
# model.mk : reference model cases and tests
# ============================================================================

PYTHON ?= python3

.PHONY: cases model-test align-levels

# The generator fails when a case is not robust over its timing sweep.
cases:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# 20 ppm against 0 Hz timestamps by chip amplitude, about 11 minutes
align-levels:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/align_levels.py --processes 3
