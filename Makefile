# ============================================================================
# Makefile : tests, flow, sign-off and hand-off views
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/lanyard_rx.toml
SIGNOFF := signoff run $(CONFIG) -j 6

.PHONY: all ci function model-test early targets own-checks signoff clean

all: place

include model/model.mk
include flow/flow.mk
include flow/backend_targets.mk
include scripts/checks.mk
include scripts/measure.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The function checks and the flow run side by side. Every step must pass,
# and the closing line counts the steps for the CI log.
CI_STEPS = function model-test place early targets

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== ci step: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "=== ci step failed: $$step"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

targets: place
	$(PYTHON) scripts/check_targets.py --odb $(FLOW_RESULTS)/3_3_place_gp.odb --config flow/config.mk
	bash tests/cases/check_targets/expect_fail.sh

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

own-checks: xcheck xcheck-selftest scan-flush scan-flush-selftest measure measure-selftest

# The chip is built to its GDS first. Sign-off and every own check then run,
# and the target fails if any of them failed.
signoff: gds
	@status=0; \
	$(SIGNOFF) --out build/signoff/lanyard_rx || status=1; \
	$(MAKE) -k --no-print-directory own-checks SCAN_FLUSH_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	exit $$status

clean:
	rm -rf build/*
