# ==============================================================================
# eco_unchain.tcl : buffer runs off late paths, weak buffers sized up
# ==============================================================================

# This round runs after eco_drivers.tcl and repeats its set-up and route
# steps.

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

# ------------------------------------------------------------------------------
# Buffer runs on late paths
# ------------------------------------------------------------------------------

# The repair of the ECO rounds can leave a run of single-load buffers in one
# spot on a late path (21 sg13g2_buf_1 in series ahead of a symbol energy
# term register in runs/release-5, 2.8 ns at the slow corner), while the
# min paths through it keep more than 1.7 ns of hold slack. Such a run can
# wander over some 70 um. A small buffer on a path below the setup margin,
# with one load within 100 um of it and its driver as close, is removed while the min slack through it exceeds
# the hold margin by 0.2 ns, several times the delay of such a buffer at the
# fast corner. The slack is read again after each removal.
proc eco_near { a b limit } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {abs($ax - $bx) + abs($ay - $by) <= $limit * $dbu}]
}

proc eco_run_buffer { cell margin hold_margin } {
  if { [get_property $cell ref_name] ni {sg13g2_buf_1 sg13g2_buf_2} } { return 0 }
  set db_inst [sta::sta_to_db_inst $cell]
  if { [$db_inst isDoNotTouch] } { return 0 }
  set out_pin [get_pins -quiet -of_objects $cell -filter "direction==output"]
  set in_pin [get_pins -quiet -of_objects $cell -filter "direction==input"]
  if { [llength $out_pin] != 1 || [llength $in_pin] != 1 } { return 0 }
  set slack [get_property $out_pin slack_max]
  if { $slack eq "INF" || $slack eq "" || $slack >= $margin } { return 0 }
  set hold [get_property $out_pin slack_min]
  if { $hold eq "INF" || $hold eq "" || $hold < $hold_margin + 0.2 } { return 0 }
  set out_net [get_nets -quiet -of_objects $out_pin]
  set in_net [get_nets -quiet -of_objects $in_pin]
  if { $out_net eq "" || $in_net eq "" } { return 0 }
  if { [llength [get_ports -quiet -of_objects $out_net]] > 0 } { return 0 }
  if { [llength [get_ports -quiet -of_objects $in_net]] > 0 } { return 0 }
  set loads [get_pins -quiet -of_objects $out_net -filter "direction==input"]
  set drivers [get_pins -quiet -of_objects $in_net -filter "direction==output"]
  if { [llength $loads] != 1 || [llength $drivers] != 1 } { return 0 }
  set load_inst [sta::sta_to_db_inst [get_cells -of_objects $loads]]
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
  if { ![eco_near $db_inst $load_inst 100] || ![eco_near $db_inst $driver_inst 100] } { return 0 }
  return 1
}

proc eco_unchain { margin hold_margin } {
  set count 0
  foreach pass {1 2 3 4 5 6 7 8} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] ne "output" } { continue }
        set cell [get_cells -quiet -of_objects $pin]
        if { $cell ne "" && [lsearch -exact $cells [get_full_name $cell]] < 0 } {
          lappend cells [get_full_name $cell]
        }
      }
    }
    set removed 0
    foreach name $cells {
      set cell [get_cells -quiet $name]
      if { $cell eq "" || ![eco_run_buffer $cell $margin $hold_margin] } { continue }
      set in_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
      set net_name [get_full_name $in_net]
      remove_buffers $cell
      lappend ::eco_merged $net_name
      incr removed
    }
    puts "eco: pass $pass removed $removed buffers"
    incr count $removed
    if { $removed == 0 } { break }
  }
  puts "eco: $count buffers removed from late paths"
  report_worst_slack -max
  report_worst_slack -min
  return $count
}

# The buffers go before the global router takes its incremental state,
# which cannot follow a merged net from its old segments (GRT-0703). Each
# merged net loses its wires and is marked for the router by taking one
# load off and on again.
set eco_merged {}
eco_unchain $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
set merged_nets {}
foreach net_name [lsort -unique $eco_merged] {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } { continue }
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  lappend merged_nets $net
}

global_route -start_incremental

foreach net $merged_nets {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
puts "eco: [llength $merged_nets] merged nets for the router"

# ------------------------------------------------------------------------------
# Weak buffers on late paths
# ------------------------------------------------------------------------------

# Without the runs, the late paths of runs/release-5 still passed through
# sg13g2_buf_1 cells that drive 0.07 pF at 0.46 ns of slew, below the
# fifth round's limit of 0.5 ns. Every sg13g2_buf_1 or sg13g2_buf_2 on a
# path below twice the setup margin whose output slew exceeds 0.35 ns
# becomes an sg13g2_buf_8, as in the fifth round. Twice the margin, since
# the merged nets are timed on the placement's estimate here, which read
# 0.3 ns more than their extraction on those paths.
proc eco_upsize_weak { slew_limit margin } {
  set count 0
  foreach cell [get_cells -quiet -filter "ref_name=~sg13g2_buf_*"] {
    if { [get_property $cell ref_name] ni {sg13g2_buf_1 sg13g2_buf_2} } { continue }
    if { [[sta::sta_to_db_inst $cell] isDoNotTouch] } { continue }
    set out_pin [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if { [llength $out_pin] != 1 } { continue }
    set slack [get_property $out_pin slack_max]
    if { $slack eq "INF" || $slack eq "" || $slack >= $margin } { continue }
    set slew [expr {max([get_property $out_pin slew_max_rise], [get_property $out_pin slew_max_fall])}]
    if { $slew <= $slew_limit } { continue }
    puts "eco: [get_full_name $cell] ([get_property $cell ref_name]) at [format %.3f $slew] ns of slew, slack [format %.3f $slack] ns, to sg13g2_buf_8"
    replace_cell $cell sg13g2_buf_8
    incr count
  }
  puts "eco: $count weak buffers resized"
  report_worst_slack -max
  return $count
}

eco_upsize_weak 0.35 [expr {2 * $::env(ECO_SETUP_MARGIN)}]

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
