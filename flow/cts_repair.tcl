# ==============================================================================
# cts_repair.tcl : timing repair on the built clock tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the propagated clock arrival, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
source $::env(CTS_FUNC_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Electrical repair with test_mode free
# ------------------------------------------------------------------------------

# repair_design skips a net held by case analysis, and both modes hold
# test_mode, so its pad net and the reset and sample multiplexers behind it
# are repaired with the case released. The gate copies of the tree share
# their original's test enable, so scan_en is released too: on the first
# gated layout one placement buffer of scan_en drove 200 copies at 11 ns of
# slew. scan_en's buffering is first built again as a tree by location
# (flow/scan_enable_tree.tcl).
unset_case_analysis [get_ports {test_mode scan_en}]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------------------------
# Setup and hold at both corners
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper

# ------------------------------------------------------------------------------
# Rebuffer chains
# ------------------------------------------------------------------------------

# Setup repair can string dozens of small rebuffer cells along one path and
# then fail on it. Chained rebuffers are removed and setup is repaired again
# without new buffers, then hold.
set chained [dict create]
foreach cell [get_cells -quiet rebuffer*] {
  set input [get_pins -of_objects $cell -filter "direction==input"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
  if {$driver eq ""} { continue }
  set driver_name [get_full_name [get_cells -of_objects $driver]]
  if {[string match rebuffer* $driver_name]} {
    dict set chained [get_full_name $cell] 1
    dict set chained $driver_name 1
  }
}
puts "Removing [dict size $chained] chained rebuffer cells"
if {[dict size $chained] > 0} {
  remove_buffers {*}[dict keys $chained]
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone,split
  repair_timing_helper -hold
}

# ------------------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
