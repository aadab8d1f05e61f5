# ==============================================================================
# eco.tcl : timing and electrical repair on the routed database
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries, layout and constraints
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB_IN)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------

# Nets that the repair touches are estimated from the placement, and every
# other net keeps its extracted parasitics.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
read_spef -corner slow $::env(SPEF_OUT)
read_spef -corner fast $::env(SPEF_OUT)

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Snapshot of the placement
# ------------------------------------------------------------------------------

# Master, location and the net on each pin, so that swapped pins count too
proc eco_state { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [eco_state $inst]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental

# As after the tree, test_mode is released for the electrical repair because
# both modes hold it.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# The shift constraints replace the functional ones for a setup pass, which
# only the MISO output into the board load needs. Shift hold was repaired
# after the tree, and hold buffers here could cost functional setup.
sta::clear_sta
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_OUT)
read_spef -corner fast $::env(SPEF_OUT)
report_worst_slack -max
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Wires of the touched nets
# ------------------------------------------------------------------------------

# A net whose cells were added, removed, resized or moved loses its wires,
# so that the router connects it again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [eco_state $inst]
  if { [info exists before($name)] && $before($name) eq $now } {
    unset before($name)
    continue
  }
  foreach {pin net_name} [lindex $now 2] { dict set touched $net_name 1 }
  if { [info exists before($name)] } {
    foreach {pin net_name} [lindex $before($name) 2] { dict set touched $net_name 1 }
    unset before($name)
  }
}
foreach name [array names before] {
  foreach {pin net_name} [lindex $before($name) 2] { dict set touched $net_name 1 }
}

# The router reads a wire with an extended end point (at SRAM and pad pins)
# back as a non-orthogonal wire (DRT-1010) and stops, so every such net is
# routed again too.
foreach net [$block getNets] {
  if { [$net isSpecial] } { continue }
  set wire [$net getWire]
  if { $wire eq "NULL" } { continue }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } { break }
    if { $op == $odb::dbWireDecoder_POINT_EXT } {
      dict set touched [$net getName] 1
      break
    }
  }
}

set destroyed 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } { continue }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] touched nets, $destroyed wires removed"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1 -droute_end_iter 64]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  error "eco: nets left unrouted"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
foreach sdc [list $::env(SHIFT_SDC) $::env(FUNC_SDC)] {
  sta::clear_sta
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(SPEF_OUT)
  read_spef -corner fast $::env(SPEF_OUT)
  puts "eco: timing with [file tail $sdc]"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(ODB_OUT)
