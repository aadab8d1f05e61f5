# ==============================================================================
# config.mk : ORFS design settings for lanyard_rx
# ==============================================================================

# PROJECT_ROOT, DESIGN_JSON, FLOW_SDC and FLOORPLAN_DIR come from flow.mk.

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     := $(shell python3 $(PROJECT_ROOT)/flow/design_files.py $(DESIGN_JSON) top)
export DESIGN_NICKNAME = lanyard_rx
ifeq ($(DESIGN_NAME),)
  $(error $(DESIGN_JSON) gives no top module)
endif

# The stock metrics reports take three minutes a placement stage, and the
# placement checks report timing themselves.
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

include $(PROJECT_ROOT)/flow/libs.mk

export ADDITIONAL_LEFS      = $(SRAM_LEFS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST_LIBS)
export ADDITIONAL_TYP_LIBS  = $(SRAM_TYP_LIBS)
export ADDITIONAL_LIBS      = $(SRAM_SLOW_LIBS)
export ADDITIONAL_GDS       = $(SRAM_GDS)

# The platform appends the pad views to the ADDITIONAL lists.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_SLOW_LIB) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_FAST_LIB) $(ADDITIONAL_FAST_LIBS)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export VERILOG_FILES        := $(shell python3 $(PROJECT_ROOT)/flow/design_files.py $(DESIGN_JSON) files)
export VERILOG_INCLUDE_DIRS := $(shell python3 $(PROJECT_ROOT)/flow/design_files.py $(DESIGN_JSON) inc)
export SDC_FILE             = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl
export ABC_AREA             = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Clock gates go on the enables that flow/gating/enables.txt lists, which
# scripts/gating derives from the workload's activity.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth_gating.tcl
export GATING_LIST ?= $(PROJECT_ROOT)/flow/gating/enables.txt

# ABC would take input pads for buffers.
export DONT_USE_CELLS = sg13g2_IOPad*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

-include $(FLOORPLAN_DIR)/floorplan.mk

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/pad.tcl
export MAKE_TRACKS         = $(PROJECT_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL       = $(PROJECT_ROOT)/flow/fastroute.tcl
export REMOVE_ABC_BUFFERS  = 1
export PRE_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/keep.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.55
export DONT_BUFFER_PORTS     = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place_post.tcl

# The routability mode inflates cells round after round, and the spread
# puts units on both sides of a bank row. Their nets cross the row beside
# its ends and overflow into the pad ring in the global route. Without the
# mode the units stay compact.
export GPL_ROUTABILITY_DRIVEN = 0
export HOLD_SLACK_MARGIN     = 0.03

include $(PROJECT_ROOT)/flow/backend.mk
