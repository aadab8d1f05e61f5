# ==============================================================================
# backend.mk : clock tree, routing and finishing settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The core_clk tree is built in the hook, which appends the multiplexer
# outputs behind it to CTS_ARGS as the only nets left to the tree builder.
# The kit's Liberty limits every clock net to a fanout of 8, leaves included.
# CTS_ARGS replaces the stock flags, so they are repeated there. Clock net
# repair is left out, because it would buffer the long nets of the built tree.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_ARGS         = -sink_clustering_enable \
                          -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                          -distance_between_buffers $(CTS_BUF_DISTANCE)
export PRE_CTS_TCL      = $(PROJECT_ROOT)/flow/clock_tree.tcl

# Port budgets follow the built tree, so the constraints are read again and
# timing is repaired in the hook rather than by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts_repair.tcl
export CTS_FUNC_SDC           = $(FLOW_SDC)

# Sign-off's slow corner (maximum RC) read 0.5 ns worse than the flow's own
# timing on the first routed chip, and setup reads worse at global route
# than after the tree.
export SETUP_SLACK_MARGIN = 0.30

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT_ROOT)/flow/global_route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ------------------------------------------------------------------------------
# Fill cells and final stage
# ------------------------------------------------------------------------------

# Kept apart, so that a change there reruns only the stages after routing.
include $(PROJECT_ROOT)/flow/finish.mk
