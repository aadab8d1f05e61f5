# ==============================================================================
# checks.mk : four-state reset check and scan flush
# ==============================================================================

PYTHON         ?= python3
CHECKS_BUILD   ?= build/checks
CHECKS_RESULTS ?= build/flow/results/ihp-sg13g2/lanyard_rx/base

XCHECK_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v
XCHECK_DESIGN  ?= design.json
SCAN_FLUSH_ODB ?= $(or $(lastword $(wildcard $(CHECKS_RESULTS)/3_place.odb $(CHECKS_RESULTS)/4_cts.odb \
                    $(CHECKS_RESULTS)/5_route.odb $(CHECKS_RESULTS)/6_final.odb)),$(CHECKS_RESULTS)/3_place.odb)

XCHECK     = $(PYTHON) scripts/xcheck/xcheck.py
SCAN_FLUSH = $(PYTHON) scripts/scan_flush/scan_flush.py
XCASES     = tests/cases/xcheck
SCASES     = tests/cases/scan_flush
SCAN_WORK  = $(CHECKS_BUILD)/scan_flush/$(basename $(notdir $(SCAN_FLUSH_ODB)))

.PHONY: xcheck xcheck-rtl xcheck-selftest scan-flush scan-flush-selftest

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

# Icarus cannot read the RTL, so the check runs on the synthesized netlist.
# xcheck-rtl lists the constructs that it refuses.
xcheck:
	$(XCHECK) --netlist $(XCHECK_NETLIST) --work $(CHECKS_BUILD)/xcheck/netlist

xcheck-rtl:
	$(XCHECK) --rtl $(XCHECK_DESIGN) --work $(CHECKS_BUILD)/xcheck/rtl

# The stand-in tops and the netlist copy without the CTRL.irq_en reset must
# fail, and the stand-in with its irq flop reset must pass.
xcheck-selftest:
	$(XCHECK) --netlist $(XCASES)/unreset_irq.sv --define RESET_IRQ \
	  --work $(CHECKS_BUILD)/xcheck/reset_irq
	$(XCHECK) --netlist $(XCASES)/unreset_irq.sv \
	  --work $(CHECKS_BUILD)/xcheck/unreset_irq --expect-fail 'XCHECK X irq=x'
	$(XCHECK) --netlist $(XCASES)/syntax_error.sv \
	  --work $(CHECKS_BUILD)/xcheck/syntax_error --expect-fail 'could not compile'
	$(XCHECK) --netlist $(XCASES)/zero_delay_loop.sv --timeout 20 \
	  --work $(CHECKS_BUILD)/xcheck/zero_delay_loop --expect-fail 'time-out after 20 s'
	$(XCHECK) --netlist $(CHECKS_BUILD)/xcheck/absent.v \
	  --work $(CHECKS_BUILD)/xcheck/absent --expect-fail 'missing netlist'
	@mkdir -p $(CHECKS_BUILD)/xcheck
	$(PYTHON) $(XCASES)/unreset_flop.py $(XCHECK_NETLIST) $(CHECKS_BUILD)/xcheck/unreset_irq_enable.v \
	  --name 'u_regs.irq_enable$$'
	$(XCHECK) --netlist $(CHECKS_BUILD)/xcheck/unreset_irq_enable.v \
	  --work $(CHECKS_BUILD)/xcheck/unreset_irq_enable --expect-fail 'XCHECK X spi_miso=x at rising SCLK edge'

# ------------------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------------------

scan-flush:
	$(SCAN_FLUSH) --odb $(SCAN_FLUSH_ODB) --work $(SCAN_WORK)/flush

# The damaged copies are made from the same database as the flush itself.
scan-flush-selftest:
	$(SCAN_FLUSH) --odb $(SCAN_FLUSH_ODB) --case $(SCASES)/swap_scan_inputs.json \
	  --work $(SCAN_WORK)/swap_scan_inputs \
	  --expect-fail 'chain 0: starts at smp_data\[0\] but ends at scan_out\[1\]'
	$(SCAN_FLUSH) --odb $(SCAN_FLUSH_ODB) --case $(SCASES)/tie_scan_enable.json \
	  --work $(SCAN_WORK)/tie_scan_enable \
	  --expect-fail 'did not arrive unchanged'
	$(SCAN_FLUSH) --odb $(SCAN_FLUSH_ODB) --case $(SCASES)/tie_gate_test_enable.json \
	  --work $(SCAN_WORK)/tie_gate_test_enable \
	  --expect-fail 'clock gates have their test enable off scan_en'
	$(SCAN_FLUSH) --odb $(SCAN_FLUSH_ODB) --timeout 30 \
	  --work $(SCAN_WORK)/time_out --expect-fail 'time-out after'
	$(SCAN_FLUSH) --netlist $(CHECKS_BUILD)/scan_flush/absent.v \
	  --work $(CHECKS_BUILD)/scan_flush/absent --expect-fail 'missing netlist'
