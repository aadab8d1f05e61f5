# ==============================================================================
# cts_repair.tcl : SRAM clock pins and timing repair on the built tree
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------

# Each pin gets a buffer of its own beside the macro, driven from the net
# that feeds the nearest register leaf buffer, so that it is clocked with the
# registers and no leaf net exceeds the fanout limit of 8.
set block [ord::get_db_block]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*_in_core_clk*" [$inst getName]]} { continue }
  foreach sink [[[$inst findITerm X] getNet] getITerms] {
    if {[string match "sg13g2_sdf*" [[[$sink getInst] getMaster] getName]]} {
      lappend leaf_buffers $inst
      break
    }
  }
}
if {[llength $::sram_clock_pins] > 0 && [llength $leaf_buffers] == 0} {
  error "no register leaf buffer of core_clk to hang the SRAM clock pins on"
}

set index 0
foreach entry $::sram_clock_pins {
  set pin [lindex $entry 0]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set candidates {}
  foreach leaf $leaf_buffers {
    set feed [[$leaf findITerm A] getNet]
    if {[llength [$feed getITerms]] > 8} { continue }
    lassign [$leaf getLocation] leaf_x leaf_y
    lappend candidates [list [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}] $leaf]
  }
  if {[llength $candidates] == 0} { error "no register tree net with room for [[$pin getInst] getName]" }
  set leaf [lindex [lsort -integer -index 0 $candidates] 0 1]

  set macro_box [[$pin getInst] getBBox]
  if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
    set buffer_y [expr {[$macro_box yMin] - 4000}]
  } else {
    set buffer_y [expr {[$macro_box yMax] + 1000}]
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_sram_$index"]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $pin connect $net
  incr index
}
puts "Hung $index SRAM clock pins on the core_clk register tree"
detailed_placement

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the propagated clock arrival, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
source $::env(CTS_FUNC_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Gated branches onto the register arrival
# ------------------------------------------------------------------------------

source $::env(CTS_BALANCE_TCL)
detailed_placement

# ------------------------------------------------------------------------------
# Electrical repair with test_mode free
# ------------------------------------------------------------------------------

# repair_design skips a net held by case analysis, and both modes hold
# test_mode, so its pad net and the reset and sample multiplexers behind it
# are repaired with the case released.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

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
