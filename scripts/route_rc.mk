# ==============================================================================
# route_rc.mk : layer RC fit for the global route repair
# ==============================================================================

PYTHON          ?= python3
RC_FIT_DIR      ?= build/route_rc
RC_FIT_THREADS  ?= 4
RC_FIT_MIN_UM   ?= 400
RC_FIT_MIN_NETS ?= 200
RC_FIT_RULES     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_FIT_OPENROAD  = openroad -exit -no_init -no_splash -threads $(RC_FIT_THREADS)

.PHONY: route-rc-fit

# The fit is printed and written to fit.txt in the table form of
# flow/route_rc.tcl, whose values are copied from it by hand.
route-rc-fit: $(RC_FIT_DIR)/extracted.spef scripts/route_rc/fit.py
	@rm -f $(RC_FIT_DIR)/fit.txt
	$(PYTHON) scripts/route_rc/fit.py --spef $< --wires $(RC_FIT_DIR)/wires.txt \
	  --pin-caps $(RC_FIT_DIR)/pin_caps.txt --min-length $(RC_FIT_MIN_UM) --min-nets $(RC_FIT_MIN_NETS) \
	  --out $(RC_FIT_DIR)/fit.txt

$(RC_FIT_DIR)/rc_block.v: scripts/route_rc/make_block.py
	@mkdir -p $(RC_FIT_DIR)
	$(PYTHON) $< $@

$(RC_FIT_DIR)/rc_block.odb: $(RC_FIT_DIR)/rc_block.v scripts/route_rc/route.tcl flow/make_tracks.tcl flow/fastroute.tcl
	NETLIST=$< ODB_OUT=$@ DRC_REPORT=$(RC_FIT_DIR)/route_drc.rpt \
	  $(RC_FIT_OPENROAD) scripts/route_rc/route.tcl > $(RC_FIT_DIR)/route.log 2>&1 \
	  || { tail -20 $(RC_FIT_DIR)/route.log; exit 1; }

$(RC_FIT_DIR)/extracted.spef: $(RC_FIT_DIR)/rc_block.odb scripts/route_rc/extract.tcl
	ODB_IN=$< SPEF=$@ WIRES=$(RC_FIT_DIR)/wires.txt PIN_CAPS=$(RC_FIT_DIR)/pin_caps.txt RCX_RULES=$(RC_FIT_RULES) \
	  $(RC_FIT_OPENROAD) scripts/route_rc/extract.tcl > $(RC_FIT_DIR)/extract.log 2>&1 \
	  || { rm -f $@; tail -20 $(RC_FIT_DIR)/extract.log; exit 1; }
