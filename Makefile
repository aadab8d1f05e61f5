# ============================================================================
# Makefile : tests, flow, sign-off and hand-off views
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/lanyard_rx.toml
SIGNOFF_JOBS ?= 6
SIGNOFF := signoff run $(CONFIG) -j $(SIGNOFF_JOBS)

.PHONY: all ci ci-lane function model-test early targets check-place-gp own-checks signoff clean

all: place

include model/model.mk
include flow/flow.mk
include flow/backend_targets.mk
include scripts/checks.mk
include scripts/measure.mk
include scripts/gating.mk
include tests/mutant_proof/proof.mk
include scripts/route_rc.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The function checks and the flow run side by side in two lanes, each
# taking its steps in order: sign-off's function checks with 6 jobs and the
# flow with 8 threads, 14 of the machine's 15 cores. Every step must pass,
# and the closing line counts the steps for the CI log.
#
# The flow lane stops at global placement, where the spares are made and
# the chains stitched, and places without the placer's timing and
# routability passes (GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0). Its
# checks read the floorplan, pad ring, supplies, macros, cell area, scan
# chains, constraints and taps, which neither pass nor the legalization
# after them decides. `make place` and every backend run keep the timing
# pass and all the placement checks. No placement runs the routability
# pass (flow/config.mk).
CI_DIR   = build/ci
CI_STEPS = function model-test place-gp check-place-gp early targets

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory ci-lane CI_LANE=checks CI_LANE_STEPS="function model-test" SIGNOFF_JOBS=6 & \
	$(MAKE) --no-print-directory ci-lane CI_LANE=flow CI_LANE_STEPS="place-gp check-place-gp early targets" FLOW_CORES=8 \
	  GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 & \
	wait
	@cat $(CI_DIR)/checks.log $(CI_DIR)/flow.log
	@echo "=== ci steps (name, result, seconds)"; cat $(CI_DIR)/steps.txt
	@passed=$$(grep -c " passed " $(CI_DIR)/steps.txt); \
	failed=$$(grep -c " failed " $(CI_DIR)/steps.txt); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

ci-lane:
	@for step in $(CI_LANE_STEPS); do \
	  start=$$(date +%s); \
	  echo "=== ci step: $$step" >> $(CI_DIR)/$(CI_LANE).log; \
	  if $(MAKE) --no-print-directory $$step >> $(CI_DIR)/$(CI_LANE).log 2>&1; then \
	    result=passed; \
	  else \
	    result=failed; echo "=== ci step failed: $$step" >> $(CI_DIR)/$(CI_LANE).log; \
	  fi; \
	  echo "$$step $$result $$(( $$(date +%s) - start ))" >> $(CI_DIR)/steps.txt; \
	done

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Both read the globally placed database, with its spares and chains.
early: place-gp
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

targets: place-gp
	$(PYTHON) scripts/check_targets.py --odb $(FLOW_RESULTS)/3_3_place_gp.odb \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb --config flow/config.mk
	bash tests/cases/check_targets/expect_fail.sh

# The macro and supply sections of the placement checks need no legal
# placement. Damaged copies of the database must fail them.
PLACE_GP_SECTIONS = macros supplies

check-place-gp: place-gp
	$(call place_checks,$(FLOW_RESULTS)/3_3_place_gp.odb,$(FLOW_REPORTS)/place_gp_check.log,$(PLACE_GP_SECTIONS))
	sh tests/cases/place_check/expect_fail.sh $(FLOW_RESULTS)/3_3_place_gp.odb \
	  $(FLOW_WORK)/check/place_gp "$(PLACE_GP_SECTIONS)"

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
