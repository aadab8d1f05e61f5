# ==============================================================================
# eco_drivers.tcl : strong buffers behind weak drivers of late paths
# ==============================================================================

# This round runs after the five rounds of eco.tcl. It repeats that script's
# set-up and route steps, so that adding it does not run those rounds again.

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

estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_DIR)/slow.spef
read_spef -corner fast $::env(SPEF_DIR)/fast.spef

report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Snapshot of the placement
# ------------------------------------------------------------------------------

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

global_route -start_incremental

# ------------------------------------------------------------------------------
# Buffers behind slow drivers
# ------------------------------------------------------------------------------

# The repair of eco.tcl sizes a touched net from the placement's estimate,
# and on a path whose cells lie in two groups some 400 um apart (the carrier
# rotator's phase sum in runs/release-4) weak gates drove the long nets
# between them at up to 2.2 ns of slew, and each round's routing undid what
# its repair had gained. Every driver on a path below the setup margin whose
# output slew on the extracted wires exceeds the limit gets a strong buffer
# beside it, which then drives all its loads.
proc eco_slow_drivers { slew_limit margin } {
  set count 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach cell [get_cells -quiet -filter "ref_name=~sg13g2_*"] {
    if { [get_property $cell ref_name] in {sg13g2_buf_8 sg13g2_buf_16} } { continue }
    set db_inst [sta::sta_to_db_inst $cell]
    if { [$db_inst isDoNotTouch] } { continue }
    set driver [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if { [llength $driver] != 1 } { continue }
    set slack [get_property $driver slack_max]
    if { $slack eq "INF" || $slack eq "" || $slack >= $margin } { continue }
    set slew [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]
    if { $slew <= $slew_limit } { continue }
    set net [get_nets -quiet -of_objects $driver]
    if { $net eq "" } { continue }
    if { [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } { continue }
    if { [llength [get_ports -quiet -of_objects $net]] > 0 } { continue }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if { [llength $loads] == 0 } { continue }
    lassign [$db_inst getLocation] lx ly
    incr count
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads \
      -location [list [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]] \
      -buffer_name eco_late_drive_$count -net_name eco_late_drive_net_$count
    puts "eco: buffer eco_late_drive_$count beside [get_full_name $driver] ([get_property $cell ref_name]) at\
          [format %.3f $slew] ns of slew, slack [format %.3f $slack] ns, for [llength $loads] loads"
  }
  puts "eco: $count slow drivers buffered"
  return $count
}

eco_slow_drivers 0.5 $::env(ECO_SETUP_MARGIN)

# ------------------------------------------------------------------------------
# Placement of the new buffers
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists before($name)] } { continue }
  if { [$inst getPlacementStatus] ne "PLACED" } { continue }
  if { [lrange $before($name) 0 1] ne [lrange [eco_state $inst] 0 1] } { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: [llength $locked] cells locked for the placer"
detailed_placement
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }

# ------------------------------------------------------------------------------
# Wires of the touched nets
# ------------------------------------------------------------------------------

# As in eco.tcl, a changed net and every net with a non-default rule lose
# their wires and are routed again.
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

write_db $::env(ODB_OUT)
