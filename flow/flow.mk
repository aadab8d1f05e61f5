# ==============================================================================
# flow.mk : synthesis, floorplan and placement targets
# ==============================================================================

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME is not set, the flow needs OpenROAD-flow-scripts)
endif
ifeq ($(PDK_ROOT),)
  $(error PDK_ROOT is not set)
endif

include flow/libs.mk

FLOW_BUILD  ?= build/flow
DESIGN_JSON ?= design.json
FLOW_SDC    ?= constraints/func.sdc
GATING_LIST ?= flow/gating/enables.txt

# The thread count is fixed so that runs compare and the shared machine keeps
# its budget. CI gives the flow lane 8 threads of its own.
FLOW_CORES ?= 4

FLOW_WORK     = $(abspath $(FLOW_BUILD))
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/lanyard_rx/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/lanyard_rx/base
FLOW_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/lanyard_rx/base
FLOORPLAN_DIR = $(FLOW_WORK)/floorplan

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  PROJECT_ROOT=$(CURDIR) \
  DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) \
  GATING_LIST=$(abspath $(GATING_LIST)) \
  FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
  NUM_CORES=$(FLOW_CORES)

# A stage whose hook scripts changed is run again with everything after it.
define restart_if_changed
	@for script in $(2); do \
	  if [ -f $(1) ] && [ $$script -nt $(1) ]; then \
	    echo "$$script changed, rebuilding from $(notdir $(1))"; rm -f $(1); \
	  fi; \
	done
endef

.PHONY: synth floorplan place place-gp check-place clean-flow

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth:
	@python3 flow/restore_dates.py
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing"; exit 1; }
	@test -f $(FLOW_SDC) || { echo "$(FLOW_SDC) is missing"; exit 1; }
	$(call restart_if_changed,$(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil,flow/config.mk flow/synth_keep.tcl flow/synth_gating.tcl $(GATING_LIST) $(DESIGN_JSON))
	$(ORFS) synth

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

$(FLOORPLAN_DIR)/floorplan.mk: $(FLOW_REPORTS)/synth_stat.txt flow/floorplan.py
	@mkdir -p $(FLOORPLAN_DIR)
	python3 flow/floorplan.py --stat $(FLOW_REPORTS)/synth_stat.txt \
	  --liberty $(CELL_SLOW_LIB) --lef $(SRAM_LEFS) --out $(FLOORPLAN_DIR) \
	  > $(FLOORPLAN_DIR)/derivation.txt
	@cat $(FLOORPLAN_DIR)/derivation.txt

$(FLOW_REPORTS)/synth_stat.txt: synth

floorplan: synth $(FLOORPLAN_DIR)/floorplan.mk
	$(call restart_if_changed,$(FLOW_RESULTS)/2_1_floorplan.odb,$(FLOORPLAN_DIR)/floorplan.mk flow/keep.tcl flow/scan_replace.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/pad.tcl flow/pdn.tcl)
	$(ORFS) floorplan

# ------------------------------------------------------------------------------
# Placement and its checks
# ------------------------------------------------------------------------------

# The checks fail the build on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply pin. The third
# argument names the sections of flow/place_check.tcl to run.
PLACE_CHECKS_ALL = constraints macros cells clocks supplies rails timing

define place_checks
	@mkdir -p $(dir $(2))
	ODB_FILE=$(1) SDC_FILE=$(abspath $(FLOW_SDC)) CHECK_SECTIONS="$(3)" \
	  SLOW_LIBS="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(PAD_SLOW_LIB)" \
	  openroad -exit -no_init -threads $(FLOW_CORES) flow/place_check.tcl \
	  > $(2).partial 2>&1; status=$$?; cat $(2).partial; \
	  python3 flow/check_log.py $(2).partial $(3) || status=1; \
	  if [ $$status -ne 0 ]; then echo "placement checks failed, see $(2).partial"; exit 1; fi
	mv $(2).partial $(2)
endef

GLOBAL_PLACE_HOOKS = flow/global_place_post.tcl flow/spares.tcl flow/scan_stitch.tcl

place: floorplan
	$(call restart_if_changed,$(FLOW_RESULTS)/3_3_place_gp.odb,$(GLOBAL_PLACE_HOOKS))
	$(ORFS) place
	$(call restart_if_changed,$(FLOW_REPORTS)/place_check.log,flow/place_check.tcl flow/check_log.py $(FLOW_SDC))
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_BUILD=$(FLOW_BUILD) \
	  DESIGN_JSON=$(DESIGN_JSON) FLOW_SDC=$(FLOW_SDC) \
	  $(FLOW_REPORTS)/place_check.log $(FLOW_REPORTS)/placed.png

# Global placement alone, with the spares and the stitched chains
place-gp: floorplan
	$(call restart_if_changed,$(FLOW_RESULTS)/3_3_place_gp.odb,$(GLOBAL_PLACE_HOOKS))
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_REPORTS)/place_check.log: $(FLOW_RESULTS)/3_place.odb
	$(call place_checks,$<,$@,$(PLACE_CHECKS_ALL))

# The same checks on any placed database, for example a damaged copy.
PLACE_CHECK_ODB      ?= $(FLOW_RESULTS)/3_place.odb
PLACE_CHECK_LOG      ?= $(FLOW_WORK)/check/place_check.log
PLACE_CHECK_SECTIONS ?= $(PLACE_CHECKS_ALL)

check-place:
	$(call place_checks,$(abspath $(PLACE_CHECK_ODB)),$(abspath $(PLACE_CHECK_LOG)),$(PLACE_CHECK_SECTIONS))

$(FLOW_REPORTS)/placed.png: $(FLOW_RESULTS)/3_place.odb flow/picture.tcl flow/picture.py
	ODB_FILE=$< SHAPES_FILE=$(FLOW_REPORTS)/placed_shapes.txt \
	  openroad -exit -no_init -threads 1 flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_REPORTS)/placed_shapes.txt $@

clean-flow:
	rm -rf $(FLOW_WORK)
