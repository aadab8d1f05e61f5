# ==============================================================================
# measure.mk : targets that sign-off does not measure
# ==============================================================================

ifndef CELL_SLOW_LIB
  include flow/libs.mk
endif

PYTHON          ?= python3
MEASURE_BUILD   ?= build/measure
MEASURE_RESULTS ?= build/flow/results/ihp-sg13g2/lanyard_rx/base
MEASURE_SIGNOFF ?= build/signoff/lanyard_rx
MEASURE_SDC     ?= constraints/func.sdc
MEASURE_CASES   := tests/cases/measure
MEASURE         := scripts/measure

MEASURE_KIT         = $(FLOW_HOME)/platforms/ihp-sg13g2
MEASURE_TECH_LEF    = $(MEASURE_KIT)/lef/sg13g2_tech.lef
MEASURE_LEFS        = $(MEASURE_TECH_LEF) $(MEASURE_KIT)/lef/sg13g2_stdcell.lef \
                      $(MEASURE_KIT)/lef/sg13g2_io.lef $(MEASURE_KIT)/lef/bondpad_70x70.lef $(SRAM_LEFS)
MEASURE_RC          = $(MEASURE_KIT)/setRC.tcl
MEASURE_SLOW_LIBS   = $(CELL_SLOW_LIB) $(PAD_SLOW_LIB) $(SRAM_SLOW_LIBS)
MEASURE_FAST_LIBS   = $(CELL_FAST_LIB) $(PAD_FAST_LIB) $(SRAM_FAST_LIBS)
MEASURE_SLOW_CORNER = slow_1p08V_125C
MEASURE_FAST_CORNER = fast_1p32V_m40C
MEASURE_OPENROAD    = openroad -no_init -no_splash -threads 2 -exit
comma              := ,

# Latest layout on disk
MEASURE_LATEST_ODB = $(lastword $(wildcard $(MEASURE_RESULTS)/3_place.odb $(MEASURE_RESULTS)/4_cts.odb \
                       $(MEASURE_RESULTS)/5_route.odb $(MEASURE_RESULTS)/6_final.odb))

# Starting utilization is the floorplan's: the mapped cells with their scan
# flops, after the flow removed the synthesis buffers, and the macros. The
# placed and routed figures, which the repairs and the tree add to, are
# reported beside it where those databases exist.
MEASURE_UTILIZATION_ODB  ?= $(MEASURE_RESULTS)/2_floorplan.odb
MEASURE_UTILIZATION_LATER = $(foreach stage,place:3_place final:6_final, \
                              $(if $(wildcard $(MEASURE_RESULTS)/$(lastword $(subst :, ,$(stage))).odb), \
                                $(firstword $(subst :, ,$(stage)))=$(MEASURE_RESULTS)/$(lastword $(subst :, ,$(stage))).odb))
MEASURE_UTILIZATION_BAND ?= 50 54
MEASURE_PAD_ODB          ?= $(or $(MEASURE_LATEST_ODB),$(MEASURE_RESULTS)/3_place.odb)
MEASURE_TIMED_ODB        ?= $(or $(MEASURE_LATEST_ODB),$(MEASURE_RESULTS)/3_place.odb)
MEASURE_GRID_ODB         ?= $(MEASURE_RESULTS)/6_final.odb
MEASURE_GRID_CURRENTS    ?= $(MEASURE_SIGNOFF)/ir/VDD.current.csv $(MEASURE_SIGNOFF)/ir/VSS.current.csv
SPARES_ODB               ?= $(or $(MEASURE_LATEST_ODB),$(MEASURE_RESULTS)/3_place.odb)

# The routed chip is timed with sign-off's extraction of each corner where
# it exists, else with the flow's nominal SPEF at both corners. Sign-off's
# files fit only the database that it read, so earlier stages are estimated.
ifeq ($(MEASURE_TIMED_ODB),$(MEASURE_RESULTS)/6_final.odb)
ifeq ($(origin MEASURE_SLOW_SPEF)$(origin MEASURE_FAST_SPEF),undefinedundefined)
  ifeq ($(words $(wildcard $(MEASURE_SIGNOFF)/parasitics/$(MEASURE_SLOW_CORNER).spef \
                           $(MEASURE_SIGNOFF)/parasitics/$(MEASURE_FAST_CORNER).spef)),2)
    MEASURE_SLOW_SPEF   = $(MEASURE_SIGNOFF)/parasitics/$(MEASURE_SLOW_CORNER).spef
    MEASURE_FAST_SPEF   = $(MEASURE_SIGNOFF)/parasitics/$(MEASURE_FAST_CORNER).spef
    MEASURE_SPEF_SOURCE = sign-off extraction
  else
    MEASURE_SLOW_SPEF   = $(MEASURE_RESULTS)/6_final.spef
    MEASURE_FAST_SPEF   = $(MEASURE_RESULTS)/6_final.spef
    MEASURE_SPEF_SOURCE = flow extraction at nominal RC$(comma) as $(MEASURE_SIGNOFF) holds no sign-off SPEF
  endif
endif
endif
MEASURE_PARASITICS = $(if $(MEASURE_SLOW_SPEF),$(or $(MEASURE_SPEF_SOURCE),given SPEF): slow $(MEASURE_SLOW_SPEF)$(comma) \
                       fast $(MEASURE_FAST_SPEF),estimated from placement)

# Eight banks with two clock pins each, and two report memories with one
MEASURE_SKEW_MACRO_PINS ?= 18

MEASURE_TIMER_ENV = SDC_FILES="$(MEASURE_SDC)" RC_FILE=$(MEASURE_RC)

.PHONY: measure measure-selftest measure-utilization measure-clock-skew \
        measure-grid-current measure-enable-slack measure-bank-slack measure-bank-timing measure-pad-table measure-top-layer \
        measure-unit-cells measure-spares measure-wide-space doc-tables

# ------------------------------------------------------------------------------
# Measurements
# ------------------------------------------------------------------------------

MEASURE_STEPS = measure-utilization measure-clock-skew measure-grid-current \
               measure-bank-slack measure-pad-table measure-top-layer measure-wide-space

# Every measurement runs, and the target fails if any of them failed.
measure:
	@failed=""; \
	for step in $(MEASURE_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: failed:$$failed"; exit 1; fi; \
	echo "measure: all met"

measure-utilization:
	$(PYTHON) $(MEASURE)/utilization.py --odb $(MEASURE_UTILIZATION_ODB) --floorplan \
	  $(if $(strip $(MEASURE_UTILIZATION_LATER)),--beside $(MEASURE_UTILIZATION_LATER)) \
	  --band $(MEASURE_UTILIZATION_BAND) --out $(MEASURE_BUILD)/utilization.csv

measure-clock-skew:
	@echo "parasitics: $(MEASURE_PARASITICS)"
	@status=0; \
	ODB_FILE=$(MEASURE_TIMED_ODB) LIB_FILES="$(MEASURE_SLOW_LIBS)" SPEF_FILE=$(MEASURE_SLOW_SPEF) $(MEASURE_TIMER_ENV) \
	  CORNER=$(MEASURE_SLOW_CORNER) SKEW_MACRO_PINS=$(MEASURE_SKEW_MACRO_PINS) \
	  RESULT_CSV=$(MEASURE_BUILD)/clock_skew_slow.csv \
	  $(MEASURE_OPENROAD) $(MEASURE)/clock_skew.tcl || status=1; \
	ODB_FILE=$(MEASURE_TIMED_ODB) LIB_FILES="$(MEASURE_FAST_LIBS)" SPEF_FILE=$(MEASURE_FAST_SPEF) $(MEASURE_TIMER_ENV) \
	  CORNER=$(MEASURE_FAST_CORNER) SKEW_MACRO_PINS=$(MEASURE_SKEW_MACRO_PINS) \
	  RESULT_CSV=$(MEASURE_BUILD)/clock_skew_fast.csv \
	  $(MEASURE_OPENROAD) $(MEASURE)/clock_skew.tcl || status=1; \
	exit $$status

# The enables into the clock gates, setup at the slow corner and hold at the
# fast one, on a placed database (ideal clocks) or after the tree
ENABLE_SLACK_ODB ?= $(MEASURE_TIMED_ODB)
ENABLE_SLACK_DIR ?= $(MEASURE_BUILD)/enable_slack/$(basename $(notdir $(ENABLE_SLACK_ODB)))

measure-enable-slack:
	@mkdir -p $(ENABLE_SLACK_DIR)
	@status=0; \
	ODB_FILE=$(ENABLE_SLACK_ODB) LIB_FILES="$(MEASURE_SLOW_LIBS)" $(MEASURE_TIMER_ENV) \
	  CORNER=$(MEASURE_SLOW_CORNER) CHECK=setup RESULT_CSV=$(ENABLE_SLACK_DIR)/setup_slow.csv \
	  $(MEASURE_OPENROAD) $(MEASURE)/enable_slack.tcl || status=1; \
	ODB_FILE=$(ENABLE_SLACK_ODB) LIB_FILES="$(MEASURE_FAST_LIBS)" $(MEASURE_TIMER_ENV) \
	  CORNER=$(MEASURE_FAST_CORNER) CHECK=hold RESULT_CSV=$(ENABLE_SLACK_DIR)/hold_fast.csv \
	  $(MEASURE_OPENROAD) $(MEASURE)/enable_slack.tcl || status=1; \
	exit $$status

measure-grid-current:
	$(PYTHON) $(MEASURE)/grid_current.py --odb $(MEASURE_GRID_ODB) --current $(MEASURE_GRID_CURRENTS) \
	  --tech-lef $(MEASURE_TECH_LEF) --out $(MEASURE_BUILD)/grid_current.csv

measure-bank-slack: measure-bank-timing
	$(PYTHON) $(MEASURE)/bank_slack.py --out $(MEASURE_BUILD)/bank_slack.csv \
	  --timing $(MEASURE_BUILD)/bank_slack_slow.tsv $(MEASURE_BUILD)/bank_slack_fast.tsv

measure-bank-timing:
	@echo "parasitics: $(MEASURE_PARASITICS)"
	ODB_FILE=$(MEASURE_TIMED_ODB) LIB_FILES="$(MEASURE_SLOW_LIBS)" SPEF_FILE=$(MEASURE_SLOW_SPEF) $(MEASURE_TIMER_ENV) \
	  CORNER=$(MEASURE_SLOW_CORNER) RESULT_TSV=$(MEASURE_BUILD)/bank_slack_slow.tsv \
	  $(MEASURE_OPENROAD) $(MEASURE)/bank_slack.tcl
	ODB_FILE=$(MEASURE_TIMED_ODB) LIB_FILES="$(MEASURE_FAST_LIBS)" SPEF_FILE=$(MEASURE_FAST_SPEF) $(MEASURE_TIMER_ENV) \
	  CORNER=$(MEASURE_FAST_CORNER) RESULT_TSV=$(MEASURE_BUILD)/bank_slack_fast.tsv \
	  $(MEASURE_OPENROAD) $(MEASURE)/bank_slack.tcl

measure-pad-table:
	$(PYTHON) $(MEASURE)/pad_table.py --odb $(MEASURE_PAD_ODB) --out $(MEASURE_BUILD)/pad_table.csv

# Each unit of rx_core and the whole chip, synthesized alone and flat with
# the slow Liberty. The macros and pads are black boxes, and buffers and ties
# are left out of the cell count, as in sign-off's size figure.
UNIT_CELLS_ROOT ?= .
UNIT_CELLS_JOBS ?= 4
UNIT_CELLS      ?= $(PYTHON) $(MEASURE)/unit_cells.py --liberty $(CELL_SLOW_LIB) \
                     --blackbox $(SRAM_SLOW_LIBS) $(PAD_SLOW_LIB) --jobs $(UNIT_CELLS_JOBS)

measure-unit-cells:
	$(UNIT_CELLS) --root $(UNIT_CELLS_ROOT) $(if $(UNIT_CELLS_UNITS),--units $(UNIT_CELLS_UNITS)) \
	  --work $(MEASURE_BUILD)/unit_cells --out $(MEASURE_BUILD)/unit_cells.csv

# The spare table is written only when every band holds every kind. Give
# DOC_RUN to name the run in it.
measure-spares:
	$(PYTHON) $(MEASURE)/spares.py --odb $(SPARES_ODB) --out $(MEASURE_BUILD)/spares.csv \
	  --rst $(MEASURE_BUILD)/spares_table.rst $(if $(DOC_RUN),--run $(DOC_RUN))

# Sign-off's top-layer check counts the bond pads, so the routed wires are
# read here.
measure-top-layer:
	$(PYTHON) $(MEASURE)/top_layer.py --def $(MEASURE_RESULTS)/6_final.def --out $(MEASURE_BUILD)/top_layer.csv

# The kit's rule TM2.bR finds no pair in its own deck on this KLayout, so the
# space beside the wide TopMetal2 lines of the final GDS is measured here.
MEASURE_GDS ?= $(MEASURE_RESULTS)/6_final.gds

measure-wide-space:
	$(PYTHON_EXE) $(MEASURE)/wide_space.py --gds $(MEASURE_GDS) --out $(MEASURE_BUILD)/wide_space.csv

# ------------------------------------------------------------------------------
# Generated tables of the documents
# ------------------------------------------------------------------------------

# The tables describe the final database and its sign-off extraction, and
# name the run that made them, which make cannot know (DOC_RUN=signoff-3).
# The database must be the one that sign-off read, because its parasitics
# fit no other. A bank table with negative slack is still written, with its
# misses, and the target then fails. The pad table is written only for a
# ring that meets the specification.
DOC_ODB     = $(MEASURE_RESULTS)/6_final.odb
DOC_LEADS  ?= doc/qfn_leads.csv

doc-tables:
	@test -n "$(DOC_RUN)" || { echo "doc-tables: give DOC_RUN, the run whose layout the tables describe"; exit 1; }
	@test "$(MEASURE_TIMED_ODB)" = "$(DOC_ODB)" || { echo "doc-tables: $(DOC_ODB) is missing"; exit 1; }
	@test "$(MEASURE_SPEF_SOURCE)" = "sign-off extraction" || \
	  { echo "doc-tables: $(MEASURE_SIGNOFF) holds no sign-off SPEF of both corners"; exit 1; }
	@sum=$$(sha256sum $(DOC_ODB) | cut -d' ' -f1); \
	grep -qF "\"$(DOC_ODB)\": \"$$sum\"" $(MEASURE_SIGNOFF)/report.json || \
	  { echo "doc-tables: $(MEASURE_SIGNOFF)/report.json was not made on $(DOC_ODB)"; exit 1; }
	$(PYTHON) $(MEASURE)/pad_table.py --odb $(DOC_ODB) $(if $(DOC_LEADS),--leads $(DOC_LEADS)) \
	  --out $(MEASURE_BUILD)/pad_table.csv --rst doc/pad_table.rst --run $(DOC_RUN)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-bank-timing
	$(PYTHON) $(MEASURE)/bank_slack.py --out $(MEASURE_BUILD)/bank_slack.csv \
	  --timing $(MEASURE_BUILD)/bank_slack_slow.tsv $(MEASURE_BUILD)/bank_slack_fast.tsv \
	  --rst doc/bank_slack.rst --run $(DOC_RUN) --constraints "$(MEASURE_SDC)"

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# $(1) is the command, $(2) a phrase that its failure must print.
define expect_failure
	@echo "--- expect failure: $(2)"; \
	output=$$($(1) 2>&1); status=$$?; \
	if [ $$status -eq 0 ]; then \
	  printf '%s\n' "$$output"; echo "measure-selftest: a bad input passed"; exit 1; \
	fi; \
	if ! printf '%s\n' "$$output" | grep -qF -- "$(2)"; then \
	  printf '%s\n' "$$output"; echo "measure-selftest: the failure did not say: $(2)"; exit 1; \
	fi; \
	printf '%s\n' "$$output" | grep -F -- "$(2)"; echo "    exit $$status as expected"
endef

MEASURE_SKEWED_TREE = DEF_FILE=$(MEASURE_CASES)/skewed_tree/skewed_tree.def \
  LEF_FILES="$(MEASURE_TECH_LEF) $(MEASURE_KIT)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
  SDC_FILES=$(MEASURE_CASES)/skewed_tree/skewed_tree.sdc RC_FILE=$(MEASURE_RC) \
  LIB_FILES="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" CORNER=slow

MEASURE_PAD_PORT = LEF_FILES="$(MEASURE_TECH_LEF) $(MEASURE_KIT)/lef/sg13g2_stdcell.lef $(MEASURE_KIT)/lef/sg13g2_io.lef" \
  SDC_FILES=$(MEASURE_CASES)/pad_port/pad_port.sdc RC_FILE=$(MEASURE_RC) \
  LIB_FILES="$(CELL_SLOW_LIB) $(PAD_SLOW_LIB)" CORNER=slow

measure-selftest:
	$(call expect_failure,$(PYTHON) flow/spef_opens.py $(MEASURE_CASES)/spef_open/open.spef,open net split: 3 pins in 2 parts)
	$(call expect_failure,$(PYTHON) $(MEASURE)/utilization.py --def $(MEASURE_CASES)/utilization_sparse.def \
	  --lef $(MEASURE_LEFS) --out $(MEASURE_BUILD)/selftest/utilization.csv,utilization 3.70 % against 50 to 54 %: missed)
	$(call expect_failure,$(PYTHON) $(MEASURE)/utilization.py --odb $(MEASURE_BUILD)/selftest/absent.odb \
	  --out $(MEASURE_BUILD)/selftest/utilization.csv,missing database)
	$(call expect_failure,$(MEASURE_SKEWED_TREE) RESULT_CSV=$(MEASURE_BUILD)/selftest/clock_skew.csv \
	  $(MEASURE_OPENROAD) $(MEASURE)/clock_skew.tcl,clock skew slow: missed)
	$(call expect_failure,$(MEASURE_SKEWED_TREE) SKEW_MACRO_PINS=18 RESULT_CSV=$(MEASURE_BUILD)/selftest/clock_skew.csv \
	  $(MEASURE_OPENROAD) $(MEASURE)/clock_skew.tcl,reaches 1 macro clock pins$(comma) not 18)
	$(call expect_failure,$(MEASURE_SKEWED_TREE) SPEF_FILE=$(MEASURE_CASES)/skewed_tree/partial.spef \
	  RESULT_CSV=$(MEASURE_BUILD)/selftest/clock_skew.csv \
	  $(MEASURE_OPENROAD) $(MEASURE)/clock_skew.tcl,loaded nets have no parasitics)
	$(call expect_failure,$(MEASURE_SKEWED_TREE) SPEF_FILE=$(MEASURE_CASES)/skewed_tree/partly_annotated.spef \
	  RESULT_CSV=$(MEASURE_BUILD)/selftest/clock_skew.csv $(MEASURE_OPENROAD) $(MEASURE)/clock_skew.tcl,1 nets have \
	  parasitics that miss some of their pins in $(MEASURE_CASES)/skewed_tree/partly_annotated.spef$(comma) for example root/X)
	$(call expect_failure,$(MEASURE_PAD_PORT) DEF_FILE=$(MEASURE_CASES)/pad_port/pad_port.def \
	  SPEF_FILE=$(MEASURE_CASES)/pad_port/pad_port.spef RESULT_CSV=$(MEASURE_BUILD)/selftest/clock_skew.csv \
	  $(MEASURE_OPENROAD) $(MEASURE)/clock_skew.tcl,1 loaded nets have no parasitics in \
	  $(MEASURE_CASES)/pad_port/pad_port.spef$(comma) for example core_clk)
	$(call expect_failure,$(MEASURE_PAD_PORT) DEF_FILE=$(MEASURE_CASES)/pad_port/port_apart.def \
	  SPEF_FILE=$(MEASURE_CASES)/pad_port/pad_port.spef RESULT_CSV=$(MEASURE_BUILD)/selftest/clock_skew.csv \
	  $(MEASURE_OPENROAD) $(MEASURE)/clock_skew.tcl,1 loaded nets have no parasitics in \
	  $(MEASURE_CASES)/pad_port/pad_port.spef$(comma) for example core_clk)
	$(call expect_failure,$(PYTHON) $(MEASURE)/grid_current.py --tech-lef $(MEASURE_TECH_LEF) \
	  --def $(MEASURE_CASES)/grid_current_hot/grid.def --lef $(MEASURE_TECH_LEF) \
	  --current $(MEASURE_CASES)/grid_current_hot/VDD.current.csv \
	  --out $(MEASURE_BUILD)/selftest/grid_current.csv,MISSED VDD TopMetal2 at (55.00$(comma) 50.00))
	$(call expect_failure,$(PYTHON) $(MEASURE)/grid_current.py --tech-lef $(MEASURE_TECH_LEF) \
	  --def $(MEASURE_CASES)/grid_current_garbled/grid.def --lef $(MEASURE_TECH_LEF) \
	  --current $(MEASURE_CASES)/grid_current_garbled/VDD.current.csv \
	  --out $(MEASURE_BUILD)/selftest/grid_current.csv,line 3 is not understood)
	$(call expect_failure,$(MEASURE_SKEWED_TREE) RESULT_TSV=$(MEASURE_BUILD)/selftest/bank_slack.tsv \
	  $(MEASURE_OPENROAD) $(MEASURE)/bank_slack.tcl,no register matches)
	$(call expect_failure,$(PYTHON) $(MEASURE)/bank_slack.py --timing $(MEASURE_CASES)/bank_slack_negative.tsv \
	  --out $(MEASURE_BUILD)/selftest/bank_slack.csv,MISSED bank 1 return setup -0.120 ns)
	$(call expect_failure,$(PYTHON_EXE) $(MEASURE)/wide_space.py --boxes $(MEASURE_CASES)/wide_space/ring_4um.txt \
	  --out $(MEASURE_BUILD)/selftest/wide_space.csv,MISSED TM2.bR at (1920.00$(comma) 352.44): 4.00 um)
	$(call expect_failure,$(PYTHON) $(MEASURE)/pad_table.py --def $(MEASURE_CASES)/pad_ring_swapped.def \
	  --lef $(MEASURE_LEFS) --out $(MEASURE_BUILD)/selftest/pad_table.csv,south row position 1 holds smp_data[1])
	@mkdir -p $(MEASURE_BUILD)/selftest
	printf 'pad,lead\nu_pad_smp_data_0,1\nu_pad_smp_data_1,1\n' > $(MEASURE_BUILD)/selftest/leads_twice.csv
	$(call expect_failure,$(PYTHON) $(MEASURE)/pad_table.py --def $(MEASURE_CASES)/pad_ring_swapped.def \
	  --lef $(MEASURE_LEFS) --leads $(MEASURE_BUILD)/selftest/leads_twice.csv \
	  --out $(MEASURE_BUILD)/selftest/pad_table.csv,lead 1 is given to 2 pads)
	$(call expect_failure,$(PYTHON) $(MEASURE)/top_layer.py --def $(MEASURE_CASES)/top_layer_wire.def \
	  --out $(MEASURE_BUILD)/selftest/top_layer.csv,MISSED data_out has wiring on TopMetal1)
	$(call expect_failure,$(PYTHON) $(MEASURE)/top_layer.py --def $(MEASURE_BUILD)/selftest/absent.def \
	  --out $(MEASURE_BUILD)/selftest/top_layer.csv,missing DEF)
	$(call expect_failure,$(UNIT_CELLS) --top rx_cor --units host --work $(MEASURE_BUILD)/selftest/unit_cells \
	  --out $(MEASURE_BUILD)/selftest/unit_cells.csv,yosys failed on rx_cor: error: 'rx_cor' is not a valid top-level module)
	$(call expect_failure,$(UNIT_CELLS) --root $(MEASURE_BUILD)/selftest/absent --work $(MEASURE_BUILD)/selftest/unit_cells \
	  --out $(MEASURE_BUILD)/selftest/unit_cells.csv,missing design.json)
	$(call expect_failure,$(PYTHON) $(MEASURE)/spares.py --def $(MEASURE_CASES)/utilization_sparse.def \
	  --lef $(MEASURE_LEFS) --out $(MEASURE_BUILD)/selftest/spares.csv,utilization_sparse.def holds no spare cell)
	$(call expect_failure,ODB_FILE= DEF_FILE=$(MEASURE_CASES)/gated_enable/gated_enable.def \
	  LEF_FILES="$(MEASURE_TECH_LEF) $(MEASURE_KIT)/lef/sg13g2_stdcell.lef" LIB_FILES="$(CELL_SLOW_LIB)" \
	  SDC_FILES=$(MEASURE_CASES)/gated_enable/gated_enable.sdc RC_FILE=$(MEASURE_RC) CORNER=$(MEASURE_SLOW_CORNER) \
	  CHECK=setup RESULT_CSV=$(MEASURE_BUILD)/selftest/enable_slack.csv \
	  $(MEASURE_OPENROAD) $(MEASURE)/enable_slack.tcl,enable slack setup $(MEASURE_SLOW_CORNER): missed)
	@echo "measure-selftest: every bad input failed"
