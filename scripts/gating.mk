# ==============================================================================
# gating.mk : enable activity and clock gating selection
# ==============================================================================

PYTHON            ?= python3
GATING_BUILD      ?= build/gating
GATING_FLOW_BUILD ?= $(or $(FLOW_BUILD),build/flow)
GATING_CHECKPOINT ?= $(GATING_FLOW_BUILD)/results/ihp-sg13g2/lanyard_rx/base/1_1_yosys_canonicalize.rtlil
GATING_ENABLES    ?= flow/gating/enables.txt
GATING_DESIGN     ?= design.json
GATING_TOP        := $(shell $(PYTHON) flow/design_files.py $(GATING_DESIGN) top)
GATING_FILES      := $(shell $(PYTHON) flow/design_files.py $(GATING_DESIGN) files)
GATING_BENCH      := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(GATING_DESIGN)'))['bench']['files']))")
GATING_PLUSARGS    = +test=workload +smp_period_ns=10.016 +period_ns=8.695
GATING_CASES       = tests/gating

GATING_KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
GATING_SRAM    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATING_LIBERTY = $(GATING_KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib
GATING_MODELS  = $(GATING_BUILD)/sg13g2_stdcell_typ_1p20V_25C_models.v \
                 $(GATING_BUILD)/sg13g2_io_typ_1p2V_3p3V_25C_models.v \
                 scripts/scan_flush/clock_gate_cells.v \
                 $(GATING_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(GATING_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 $(GATING_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(GATING_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The simulation is pinned to four compile jobs and one thread, since the
# machine is shared with the flow.
GATING_VERILATOR = verilator --binary --timing -j 4 --threads 1 --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL -CFLAGS -O0

.PHONY: gating-analysis gating-selftest

gating-analysis: $(GATING_BUILD)/summary.txt

# ------------------------------------------------------------------------------
# Word-level netlist
# ------------------------------------------------------------------------------

$(GATING_BUILD)/word_level.json: scripts/gating/word_level.tcl $(GATING_DESIGN) $(wildcard $(GATING_CHECKPOINT))
	@test -n "$(FLOW_HOME)" -a -n "$(PDK_ROOT)" || { echo "gating: FLOW_HOME and PDK_ROOT must be set"; exit 1; }
	@mkdir -p $(GATING_BUILD)
	@test -f $(GATING_CHECKPOINT) || echo "gating: no checkpoint $(GATING_CHECKPOINT), reading the RTL"
	GATING_WORK=$(GATING_BUILD) GATING_CHECKPOINT=$(GATING_CHECKPOINT) GATING_TOP=$(GATING_TOP) \
	GATING_FILES="$(GATING_FILES)" \
	  yosys -q -l $(GATING_BUILD)/word_level.log -c scripts/gating/word_level.tcl

$(GATING_BUILD)/word_level.v: $(GATING_BUILD)/word_level.json

$(GATING_BUILD)/registers.json: $(GATING_BUILD)/word_level.json scripts/gating/harness.py scripts/gating/registers.py
	$(PYTHON) scripts/gating/harness.py --json $< --rtlil $(GATING_BUILD)/registers.rtlil \
	  --flops $(GATING_BUILD)/flow_flops.txt --top $(GATING_TOP) \
	  --registers $@ --harness $(GATING_BUILD)/gating_harness.sv

# ------------------------------------------------------------------------------
# Workload run
# ------------------------------------------------------------------------------

$(GATING_BUILD)/%_models.v: $(GATING_KIT_LIB)/%.lib
	@mkdir -p $(GATING_BUILD)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(GATING_BUILD)/gating_harness.sv: $(GATING_BUILD)/registers.json

$(GATING_BUILD)/obj/gating_sim: $(GATING_BUILD)/gating_harness.sv $(GATING_BUILD)/word_level.v $(GATING_MODELS) \
                                $(GATING_BENCH)
	rm -rf $(GATING_BUILD)/obj
	$(GATING_VERILATOR) --top-module gating_harness -Mdir $(GATING_BUILD)/obj -o gating_sim \
	  $(GATING_BENCH) $(GATING_BUILD)/gating_harness.sv $(GATING_BUILD)/word_level.v $(GATING_MODELS) \
	  > $(GATING_BUILD)/build.log 2>&1 || { tail -20 $(GATING_BUILD)/build.log; exit 1; }

$(GATING_BUILD)/counts.txt: $(GATING_BUILD)/obj/gating_sim
	rm -f $@
	/usr/bin/time -f "gating: workload run %e s" $< $(GATING_PLUSARGS) +gating_counts=$@ \
	  > $(GATING_BUILD)/workload.log 2>&1 || { tail -20 $(GATING_BUILD)/workload.log; exit 1; }
	@grep -h "BENCH\|FIGURE\|gating:" $(GATING_BUILD)/workload.log
	@test -f $@ || { echo "gating: the run wrote no counts"; exit 1; }

# ------------------------------------------------------------------------------
# Prediction and selection
# ------------------------------------------------------------------------------

# The list is rewritten only when it changes, so the summary stands for it.
$(GATING_BUILD)/summary.txt: $(GATING_BUILD)/counts.txt scripts/gating/report.py scripts/gating/liberty.py
	$(PYTHON) scripts/gating/report.py --registers $(GATING_BUILD)/registers.json \
	  --counts $< --log $(GATING_BUILD)/workload.log --liberty $(GATING_LIBERTY) \
	  --out $(GATING_BUILD) --enables $(GATING_ENABLES)

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

gating-selftest:
	$(PYTHON) $(GATING_CASES)/expect_fail.py --build $(GATING_BUILD) --liberty $(GATING_LIBERTY)
