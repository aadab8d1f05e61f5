# ==============================================================================
# cts_shift_hold.tcl : setup and hold repair in scan shift mode
# ==============================================================================

# Scan shift joins the three trees under core_clk, so the capture paths
# between them and every chain hop are checked for hold only in this mode.

# ------------------------------------------------------------------------------
# Libraries, layout and constraints
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB_IN)
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# With two modes loaded as scenes, repair_timing looped on these endpoints
# without converging, so the modes are repaired in sessions of their own.

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -min

# MISO is launched on the falling edge and drives the 10 pF board load
# within half a shift cycle, which only this mode's budget binds.
repair_timing -setup -setup_margin 0.2 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min_max -format end -group_path_count 3
report_worst_slack -min
report_worst_slack -max
report_tns -min

write_db $::env(ODB_OUT)
