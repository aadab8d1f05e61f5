# ==============================================================================
# eco_common.tcl : set-up, snapshot and reroute of a scripted ECO round
# ==============================================================================

# Sourced by eco_sizeup.tcl. The rounds of eco.tcl, eco_drivers.tcl and
# eco_unchain.tcl keep their own copies of these steps, so that the rounds
# already run stay as they are.

# ------------------------------------------------------------------------------
# Libraries, layout and constraints
# ------------------------------------------------------------------------------

# Both corners, the functional constraints and the extracted wires of the
# database in; nets that the round changes are estimated from the placement.
proc eco_setup {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
  foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
  read_db $::env(ODB_IN)
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  source $::env(RC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  estimate_parasitics -placement
  read_spef -corner slow $::env(SPEF_DIR)/slow.spef
  read_spef -corner fast $::env(SPEF_DIR)/fast.spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# ------------------------------------------------------------------------------
# Snapshot of the placement
# ------------------------------------------------------------------------------

# Master, location and connections of an instance.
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

proc eco_snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [eco_state $inst]
  }
  return $state
}

# ------------------------------------------------------------------------------
# Placement of changed cells
# ------------------------------------------------------------------------------

# Every cell that kept its master and location is locked, so the placer
# moves only new and resized cells, and the other wires stay valid.
proc eco_place { before } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } { continue }
    if { [$inst getPlacementStatus] ne "PLACED" } { continue }
    if { [lrange [dict get $before $name] 0 1] ne [lrange [eco_state $inst] 0 1] } { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco: [llength $locked] cells locked for the placer"
  detailed_placement
  check_placement -verbose
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# ------------------------------------------------------------------------------
# Wires of the touched nets
# ------------------------------------------------------------------------------

# A net on a cell that was added, removed, resized or moved loses its wires,
# and so does every net with a non-default rule, whose wires the router does
# not read back intact (eco.tcl). The global router must have taken its
# incremental state before the changes.
proc eco_reroute { before } {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [eco_state $inst]
    if { [dict exists $before $name] && [dict get $before $name] eq $now } {
      dict unset before $name
      continue
    }
    foreach {pin net_name} [lindex $now 2] { dict set touched $net_name 1 }
    if { [dict exists $before $name] } {
      foreach {pin net_name} [lindex [dict get $before $name] 2] { dict set touched $net_name 1 }
      dict unset before $name
    }
  }
  dict for {name state} $before {
    foreach {pin net_name} [lindex $state 2] { dict set touched $net_name 1 }
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getNonDefaultRule] eq "NULL" } { continue }
    dict set touched [$net getName] 1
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
}
