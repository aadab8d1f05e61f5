# ==============================================================================
# backend_targets.mk : clock tree, routing, finishing and hand-off
# ==============================================================================

# The stages from the clock tree on run alone on the machine in a release run,
# so they take 12 of its 15 cores; the count is fixed so that runs repeat.
BACKEND_CORES   = 12
ORFS_BACKEND    = $(ORFS) NUM_CORES=$(BACKEND_CORES)
SHIFT_SDC      ?= constraints/shift.sdc
HANDOFF_DIR    ?= build/handoff

KIT_DIR         = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DONT_USE    = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
FLOW_SLOW_LIBS  = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(PAD_SLOW_LIB)
FLOW_FAST_LIBS  = $(CELL_FAST_LIB) $(SRAM_FAST_LIBS) $(PAD_FAST_LIB)
FLOW_TYP_LIBS   = $(KIT_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS) \
                  $(KIT_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib

.PHONY: cts grt route final gds handoff

# Each public target runs the stages before it, and a stage is run again when
# its input database or its own scripts changed. The file targets below can
# be made alone to restart from a stage on the databases that exist.
cts: place
	@$(MAKE) --no-print-directory $(FLOW_RESULTS)/4_cts.odb

grt: cts
	@$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_1_grt.odb

route: grt
	@$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_route.odb

final: route
	@$(MAKE) --no-print-directory $(FLOW_LOGS)/6_report.log

gds: final
	@$(MAKE) --no-print-directory $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/routed.png $(FLOW_REPORTS)/units.png

handoff: gds
	@$(MAKE) --no-print-directory $(HANDOFF_DIR)/views.txt
	$(handoff_check)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/backend.mk flow/clock_tree.tcl flow/cts_repair.tcl flow/scan_enable_tree.tcl $(FLOW_SDC)
	$(ORFS_BACKEND) do-4_1_cts

# The stock step builds the trees and repairs the functional mode. A second
# session repairs hold with the shift constraints, and its database is the
# stage result.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb flow/cts_shift_hold.tcl $(SHIFT_SDC)
	ODB_IN=$< ODB_OUT=$(FLOW_RESULTS)/4_2_cts_shift.odb \
	  SHIFT_SDC=$(abspath $(SHIFT_SDC)) RC_FILE=$(KIT_DIR)/setRC.tcl \
	  SLOW_LIBS="$(FLOW_SLOW_LIBS)" FAST_LIBS="$(FLOW_FAST_LIBS)" DONT_USE_CELLS="$(KIT_DONT_USE)" \
	  HOLD_SLACK_MARGIN=0.03 \
	  openroad -exit -no_init -threads $(BACKEND_CORES) flow/cts_shift_hold.tcl \
	  > $(FLOW_LOGS)/4_2_cts_shift.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/4_2_cts_shift.log; exit 1; }
	cp $(FLOW_RESULTS)/4_2_cts_shift.odb $@

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/global_route_pre.tcl flow/route_macro_diodes.tcl flow/route_rc.tcl flow/fastroute.tcl
	$(ORFS_BACKEND) do-5_1_grt

$(FLOW_RESULTS)/5_2_route_raw.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS_BACKEND) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $@

# The ECO repairs timing and electrical limits on the extracted wires, routes
# the touched nets again and writes the stock route result, on which the fill
# cells then go in. The wires are extracted as sign-off extracts them, in a
# session of their own. Repaired nets are estimated from the placement, and
# their new routes came out longer, so a second round repairs what the first
# one's wires broke, with wider electrical margins. The reroute of the second
# round took the 0.05 ns hold margin that it had left, so the hold margin is
# 0.10 ns, and a third round repairs what the second one's wires broke. The
# report reads both modes at the slow and fast corners on the final wires.
ECO_DIR = $(FLOW_WORK)/eco
ECO_ENV = FUNC_SDC=$(abspath $(FLOW_SDC)) SHIFT_SDC=$(abspath $(SHIFT_SDC)) RC_FILE=$(KIT_DIR)/setRC.tcl \
  RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
  SLOW_LIBS="$(FLOW_SLOW_LIBS)" FAST_LIBS="$(FLOW_FAST_LIBS)" DONT_USE_CELLS="$(KIT_DONT_USE)" \
  REPORT_DIR=$(FLOW_REPORTS) ECO_SETUP_MARGIN=0.30 ECO_HOLD_MARGIN=0.10

# FLOW_ECO=0 passes the routed database on as it is.
FLOW_ECO ?= 1

# $(1) database in, $(2) out, $(3) parasitics folder, $(4) threads, $(5) script, $(6) log
define eco_session
	@mkdir -p $(3)
	$(ECO_ENV) $(8) ODB_IN=$(1) ODB_OUT=$(2) SPEF_DIR=$(3) ECO_DESIGN_MARGIN=$(7) \
	  openroad -exit -no_init -threads $(4) flow/$(5) > $(6) 2>&1 \
	  || { tail -20 $(6); exit 1; }
endef

ECO_SCRIPTS = flow/eco.tcl flow/eco_extract.tcl flow/eco_report.tcl flow/spef_opens.py

# Every extraction of the routed wires is checked for open nets, so that a
# round does not start from, or pass on, a net that the router left open.
# $(1) parasitics folder, $(2) log
define eco_opens
	$(PYTHON) flow/spef_opens.py $(1)/slow.spef > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

$(FLOW_RESULTS)/5_2_route_eco1.odb: $(FLOW_RESULTS)/5_2_route_raw.odb $(ECO_SCRIPTS) $(SHIFT_SDC)
	$(call eco_session,$<,,$(ECO_DIR)/round1,1,eco_extract.tcl,$(FLOW_LOGS)/5_2_eco1_extract.log)
	$(call eco_opens,$(ECO_DIR)/round1,$(FLOW_LOGS)/5_2_eco1_opens.log)
	$(call eco_session,$<,$@,$(ECO_DIR)/round1,$(BACKEND_CORES),eco.tcl,$(FLOW_LOGS)/5_2_eco1.log,10)

$(FLOW_RESULTS)/5_2_route_eco2.odb: $(FLOW_RESULTS)/5_2_route_eco1.odb
	$(call eco_session,$<,,$(ECO_DIR)/round2,1,eco_extract.tcl,$(FLOW_LOGS)/5_2_eco2_extract.log)
	$(call eco_opens,$(ECO_DIR)/round2,$(FLOW_LOGS)/5_2_eco2_opens.log)
	$(call eco_session,$<,$@,$(ECO_DIR)/round2,$(BACKEND_CORES),eco.tcl,$(FLOW_LOGS)/5_2_eco2.log,25)

$(FLOW_RESULTS)/5_2_route_eco3.odb: $(FLOW_RESULTS)/5_2_route_eco2.odb
	$(call eco_session,$<,,$(ECO_DIR)/round3,1,eco_extract.tcl,$(FLOW_LOGS)/5_2_eco3_extract.log)
	$(call eco_opens,$(ECO_DIR)/round3,$(FLOW_LOGS)/5_2_eco3_opens.log)
	$(call eco_session,$<,$@,$(ECO_DIR)/round3,$(BACKEND_CORES),eco.tcl,$(FLOW_LOGS)/5_2_eco3.log,25)

# The last round also gives a clock buffer over the fanout limit a copy, and
# leaves its shift pass out when the shift mode meets at its input.
$(FLOW_RESULTS)/5_2_route_eco4.odb: $(FLOW_RESULTS)/5_2_route_eco3.odb
	$(call eco_session,$<,,$(ECO_DIR)/round4,1,eco_extract.tcl,$(FLOW_LOGS)/5_2_eco4_extract.log)
	$(call eco_opens,$(ECO_DIR)/round4,$(FLOW_LOGS)/5_2_eco4_opens.log)
	$(call eco_session,$<,$@,$(ECO_DIR)/round4,$(BACKEND_CORES),eco.tcl,$(FLOW_LOGS)/5_2_eco4.log,25,ECO_CLOCK_FANOUT=1 ECO_LAST_ROUND=1)

# The fifth round only resizes the weak buffers that are slow on the fourth
# round's extracted wires (eco_upsize_slow_buffers in flow/eco.tcl).
$(FLOW_RESULTS)/5_2_route_eco5.odb: $(FLOW_RESULTS)/5_2_route_eco4.odb
	$(call eco_session,$<,,$(ECO_DIR)/round5,1,eco_extract.tcl,$(FLOW_LOGS)/5_2_eco5_extract.log)
	$(call eco_opens,$(ECO_DIR)/round5,$(FLOW_LOGS)/5_2_eco5_opens.log)
	$(call eco_session,$<,$@,$(ECO_DIR)/round5,$(BACKEND_CORES),eco.tcl,$(FLOW_LOGS)/5_2_eco5.log,25,ECO_UPSIZE_ONLY=1)
	$(call eco_session,$@,,$(ECO_DIR)/after,1,eco_extract.tcl,$(FLOW_LOGS)/5_2_eco_extract_after.log)
	$(call eco_opens,$(ECO_DIR)/after,$(FLOW_LOGS)/5_2_eco_opens_after.log)
	$(call eco_session,$@,,$(ECO_DIR)/after,$(BACKEND_CORES),eco_report.tcl,$(FLOW_REPORTS)/eco_report.log)

# The sixth round buffers the weak drivers that are still slow on the fifth
# round's final wires (flow/eco_drivers.tcl, from their extraction in
# after/), and the report then reads the wires that it leaves.
$(FLOW_RESULTS)/5_2_route_eco6.odb: $(FLOW_RESULTS)/5_2_route_eco5.odb flow/eco_drivers.tcl
	$(call eco_session,$<,$@,$(ECO_DIR)/after,$(BACKEND_CORES),eco_drivers.tcl,$(FLOW_LOGS)/5_2_eco6.log,25)
	$(call eco_session,$@,,$(ECO_DIR)/final,1,eco_extract.tcl,$(FLOW_LOGS)/5_2_eco_extract_final.log)
	$(call eco_opens,$(ECO_DIR)/final,$(FLOW_LOGS)/5_2_eco_opens_final.log)
	$(call eco_session,$@,,$(ECO_DIR)/final,$(BACKEND_CORES),eco_report.tcl,$(FLOW_REPORTS)/eco_report.log)

# The seventh round takes out the runs of small buffers that the earlier
# rounds left in one spot on late paths whose min paths have ample hold
# slack (flow/eco_unchain.tcl, from the sixth round's extraction in
# final/), and the report then reads the wires that it leaves.
$(FLOW_RESULTS)/5_2_route_eco7.odb: $(FLOW_RESULTS)/5_2_route_eco6.odb flow/eco_unchain.tcl
	$(call eco_session,$<,$@,$(ECO_DIR)/final,$(BACKEND_CORES),eco_unchain.tcl,$(FLOW_LOGS)/5_2_eco7.log,25)
	$(call eco_session,$@,,$(ECO_DIR)/unchained,1,eco_extract.tcl,$(FLOW_LOGS)/5_2_eco_extract_unchained.log)
	$(call eco_opens,$(ECO_DIR)/unchained,$(FLOW_LOGS)/5_2_eco_opens_unchained.log)
	$(call eco_session,$@,,$(ECO_DIR)/unchained,$(BACKEND_CORES),eco_report.tcl,$(FLOW_REPORTS)/eco_report.log)

# The eighth round sizes up the cells of the paths still below 0.15 ns of
# setup slack on the seventh round's wires (flow/eco_sizeup.tcl, from their
# extraction in unchained/), and adds no buffer.
$(FLOW_RESULTS)/5_2_route_eco8.odb: $(FLOW_RESULTS)/5_2_route_eco7.odb flow/eco_sizeup.tcl flow/eco_common.tcl
	$(call eco_session,$<,$@,$(ECO_DIR)/unchained,$(BACKEND_CORES),eco_sizeup.tcl,$(FLOW_LOGS)/5_2_eco8.log,25,ECO_SIZEUP_MARGIN=0.15)
	$(call eco_session,$@,,$(ECO_DIR)/sized,1,eco_extract.tcl,$(FLOW_LOGS)/5_2_eco_extract_sized.log)
	$(call eco_opens,$(ECO_DIR)/sized,$(FLOW_LOGS)/5_2_eco_opens_sized.log)
	$(call eco_session,$@,,$(ECO_DIR)/sized,$(BACKEND_CORES),eco_report.tcl,$(FLOW_REPORTS)/eco_report.log)

ifeq ($(FLOW_ECO),1)
ECO_RESULT = $(FLOW_RESULTS)/5_2_route_eco8.odb
else
ECO_RESULT = $(FLOW_RESULTS)/5_2_route_raw.odb
endif

$(FLOW_RESULTS)/5_route.odb: $(ECO_RESULT) flow/finish.mk
	cp $< $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS_BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc

# ------------------------------------------------------------------------------
# Final database, GDS with seal ring and fill
# ------------------------------------------------------------------------------

$(FLOW_LOGS)/6_report.log: $(FLOW_RESULTS)/5_route.odb
	$(ORFS_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_1_merged.gds: $(FLOW_LOGS)/6_report.log
	$(ORFS_BACKEND) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_1_merged.gds flow/seal_fill.sh flow/seal_fill.py
	bash flow/seal_fill.sh $< $@ $(FLOW_WORK)/seal_fill > $(FLOW_LOGS)/6_2_seal_fill.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/6_2_seal_fill.log; exit 1; }

# The picture leaves the fill out, so it is drawn from the merged GDS.
$(FLOW_REPORTS)/routed.png: $(FLOW_RESULTS)/6_1_merged.gds flow/routed_picture.py
	$(PYTHON_EXE) flow/routed_picture.py $< $@

# The grid straps cover the routed picture, so the units and macros are
# drawn again from the final database, as in placed.png.
$(FLOW_REPORTS)/units.png: $(FLOW_LOGS)/6_report.log flow/picture.tcl flow/picture.py
	ODB_FILE=$(FLOW_RESULTS)/6_final.odb SHAPES_FILE=$(FLOW_REPORTS)/units_shapes.txt \
	  openroad -exit -no_init -threads 1 flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_REPORTS)/units_shapes.txt $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF_CORNERS = slow typ fast
HANDOFF_CORES   = 2
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_VIEWS   = $(addprefix $(HANDOFF_DIR)/lanyard_rx,.gds .lef .v .func.sdc .shift.sdc) \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lanyard_rx_$(corner).lib \
                                                      $(HANDOFF_DIR)/lanyard_rx_$(corner).spef)

HANDOFF_ENV = ODB_FILE=$(FLOW_RESULTS)/6_final.odb SDC_FILE=$(abspath $(FLOW_SDC)) \
  OUT_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_WORK) \
  RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Every view must be there and not empty.
define handoff_check
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view was not written"; missing=1; }; \
	done; \
	test $$missing -eq 0 && echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"
endef

# $(1) corner, $(2) Liberty files
define handoff_model
	$(HANDOFF_ENV) STEP=model CORNER=$(1) LIB_FILES="$(2)" \
	  openroad -exit -no_init -threads $(HANDOFF_CORES) flow/handoff.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$(1).log; exit 1; }
endef

# The views of an earlier run are removed first, so that the check at the end
# catches any view that this run did not write. Each timing model has a
# session of its own, since a session with several corners writes the slow
# corner's clock-to-output into every model.
$(HANDOFF_DIR)/views.txt: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v \
                          $(FLOW_SDC) $(SHIFT_SDC) flow/handoff.tcl
	@mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_VIEWS) $@
	$(HANDOFF_ENV) STEP=extract openroad -exit -no_init -threads $(HANDOFF_CORES) flow/handoff.tcl \
	  > $(HANDOFF_WORK)/extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract.log; exit 1; }
	$(call handoff_model,slow,$(FLOW_SLOW_LIBS))
	$(call handoff_model,typ,$(FLOW_TYP_LIBS))
	$(call handoff_model,fast,$(FLOW_FAST_LIBS))
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/lanyard_rx.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/lanyard_rx.v
	cp $(FLOW_SDC) $(HANDOFF_DIR)/lanyard_rx.func.sdc
	cp $(SHIFT_SDC) $(HANDOFF_DIR)/lanyard_rx.shift.sdc
	$(handoff_check)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > $(notdir $@)
