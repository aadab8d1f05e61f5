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
# other net keeps the parasitics that eco_extract.tcl wrote in a session of
# its own.
proc eco_read_parasitics {} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(SPEF_DIR)/slow.spef
  read_spef -corner fast $::env(SPEF_DIR)/fast.spef
}
eco_read_parasitics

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
# Repair on the routed length
# ------------------------------------------------------------------------------

# repair_design sizes its buffering from the placement's estimate of a net,
# and a net that the router took round a bank row came out far longer (a
# weak gate at 3.5 ns of slew on the first ECO's wires). Each net that still
# breaks a slew or capacitance limit on its extracted wires therefore gets a
# strong buffer beside its driver, which then drives only that buffer. The
# output pads' outside pins carry the board load and are left out.
proc eco_limit_violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set nets [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name] } { continue }
    if { [string match u_pad_*/pad $pin_name] } { continue }
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } { error "eco: violator $pin_name is no pin" }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } { continue }
    dict set nets [get_full_name $net] 1
  }
  return [dict keys $nets]
}

# An SRAM output is buffered too (the report memory's A_DOUT[18] stayed at
# 65.85 fF against 64 fF through three rounds of the first freeze's layout,
# runs/signoff-5, because only standard-cell drivers were buffered and
# repair_design sizes from the estimate). Its buffer goes beside the pin,
# not at the macro's origin, and the placer moves it to the nearest row.
proc eco_driver_buffers { label } {
  set count 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach net_name [eco_limit_violators] {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } { continue }
    set cell [get_cells -of_objects $driver]
    set db_inst [sta::sta_to_db_inst $cell]
    set is_macro [[$db_inst getMaster] isBlock]
    if { !$is_macro && ![string match sg13g2_* [get_property $cell ref_name]] } { continue }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if { [llength $loads] == 1 && [string match eco_*_drive_* [get_full_name [get_cells -of_objects $loads]]] } {
      continue
    }
    if { $is_macro } {
      set iterm [$db_inst findITerm [get_property $driver lib_pin_name]]
      lassign [$iterm getAvgXY] found px py
      if { !$found } { error "eco: macro pin [get_full_name $driver] has no shape" }
      set location [list $px $py]
    } else {
      set location [$db_inst getLocation]
    }
    set x [expr {[lindex $location 0] / double($dbu)}]
    set y [expr {[lindex $location 1] / double($dbu)}]
    incr count
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name eco_${label}_drive_$count -net_name eco_${label}_drive_net_$count
    puts "eco: buffer eco_${label}_drive_$count beside [get_full_name $driver] for [llength $loads] loads of $net_name"
  }
  return $count
}

# repair_timing -hold leaves an endpoint when every buffer it tries on the
# shared net would break the setup of another load (RSZ-0064), as on the
# scan data pin behind bank 0's read data. Such an endpoint gets delay cells
# on its own pin, as long as its setup slack covers them.
proc eco_hold_leftovers { label margin } {
  set delay_cells {sg13g2_dlygate4sd3_1 0.30 sg13g2_dlygate4sd1_1 0.10 sg13g2_buf_1 0.0}
  set count 0
  foreach pass {1 2 3} {
    # Path ends lapse at the next timing query, so they are read first.
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      lappend misses [get_property $path_end endpoint] [get_property $path_end slack]
    }
    if { [llength $misses] == 0 } { break }
    foreach {pin slack} $misses {
      set deficit [expr {$margin - $slack}]
      set setup [get_property $pin slack_max]
      foreach {delay_cell step} $delay_cells {
        if { $deficit > $step } { break }
      }
      if { $setup ne "INF" && $setup < 0.30 + 3.0 * $deficit } {
        puts "eco: hold at [get_full_name $pin] left, setup slack $setup"
        continue
      }
      incr count
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name eco_${label}_hold_$count -net_name eco_${label}_hold_net_$count
      puts "eco: $delay_cell eco_${label}_hold_$count before [get_full_name $pin], hold deficit [format %.3f $deficit]"
    }
    eco_read_parasitics
  }
  return $count
}

# ------------------------------------------------------------------------------
# A clean input passes unchanged
# ------------------------------------------------------------------------------

# Each round reroutes what it touched, which costs 40 to 60 minutes at this
# size and takes hold margin from the new wires. A round whose input meets
# setup, hold with 0.05 ns to spare, every slew and capacitance limit and
# the clock-pin slew threshold in both modes therefore writes it out as it
# is. The hold figure is half the repair margin; on the first freeze's
# layout sign-off read hold within 0.01 ns of the flow's report in both
# modes (runs/signoff-5 against runs/backend-4).
set ::eco_clean_hold 0.05
proc eco_load_mode { sdc } {
  sta::clear_sta
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  eco_read_parasitics
}

# A register behind a clock gate copy takes its clock from the gate alone.
proc eco_behind_gate { pin } {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  return [expr {$driver ne "" && [string match sg13g2_*lgcp_* [get_property [get_cells -of_objects $driver] ref_name]]}]
}

proc eco_clock_pin_slow { threshold } {
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if { [get_property $pin direction] ne "input" || [eco_behind_gate $pin] } { continue }
    if { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $threshold } { incr count }
  }
  return $count
}

# Registers behind a gate copy whose clock pins are slow at the slow corner,
# grouped by the copy's output net
proc eco_gated_slow { threshold } {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if { [get_property $pin direction] ne "input" || ![eco_behind_gate $pin] } { continue }
    if { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $threshold } {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $nets
}

# A copy can be split if it drives two registers or more and its clock net
# has fewer than the fanout limit's 8 loads.
proc eco_gate_splittable { net } {
  set loads 0
  set gate ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set gate [$iterm getInst] } else { incr loads }
  }
  if { $gate eq "" || $loads < 2 } { return 0 }
  return [expr {[llength [[[$gate findITerm CLK] getNet] getITerms]] <= 8}]
}

# Sign-off holds clock pins to 150 ps at the typical corner. Behind the gate
# copies of backend-6's raw route the typical slew was 0.62 of the slow
# one, and the worst pin read 144 ps typical and 235 ps slow, so a copy
# whose registers exceed 220 ps at the slow corner (about 135 ps typical)
# is split (eco_gate_splits).
set ::eco_gated_threshold 0.22

proc eco_mode_clean { mode } {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set limits [llength [eco_limit_violators]]
  set clock_pins [eco_clock_pin_slow 0.15]
  set gated 0
  foreach net_name [dict keys [eco_gated_slow $::eco_gated_threshold]] {
    incr gated [eco_gate_splittable [[ord::get_db_block] findNet $net_name]]
  }
  puts "eco: $mode input setup $setup ns, hold $hold ns, $limits nets over a limit, $clock_pins slow clock pins, $gated gate copies to split"
  return [expr {$setup >= 0.0 && $hold >= $::eco_clean_hold && $limits == 0 && $clock_pins == 0 && $gated == 0}]
}

set clean [eco_mode_clean func]
eco_load_mode $::env(SHIFT_SDC)
set shift_clean [eco_mode_clean shift]
set clean [expr {$shift_clean && $clean}]
if { $clean } {
  puts "eco: input clean in both modes, written unchanged"
  write_db $::env(ODB_OUT)
  exit
}
eco_load_mode $::env(FUNC_SDC)

# The fifth round (ECO_UPSIZE_ONLY=1) makes only the resizing of
# eco_upsize_slow_buffers below.
set ::eco_upsize_only [expr {[info exists ::env(ECO_UPSIZE_ONLY)] && $::env(ECO_UPSIZE_ONLY)}]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental

# A clock buffer that drives more sinks than the fanout limit gets a copy on
# the same input net for the half of its sinks that lies farther from it, so
# that no stage is added. Only the last round does this (ECO_CLOCK_FANOUT=1):
# it was added after the release-2 run, whose tree for spi_sclk left two
# level-1 buffers with 16 sinks each, and the rounds before it are left as
# that run made them. Antenna diodes are not counted as sinks.
proc eco_clock_fanout { limit } {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "CLOCK" } { continue }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
        lappend loads $iterm
      }
    }
    if { $driver eq "" || [llength $loads] <= $limit } { continue }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { ![string match sg13g2_buf_* [$master getName]] } {
      error "eco: clock net [$net getName] has [llength $loads] sinks and its driver is no buffer"
    }
    set input [[$inst findITerm A] getNet]
    set points {}
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if { !$found } { lassign [[$iterm getInst] getLocation] x y }
      lappend points [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set half [expr {[llength $points] / 2}]
    set sides [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
    lassign [$inst getLocation] dx dy
    set far ""
    set far_by -1
    foreach side $sides {
      set cx 0
      set cy 0
      foreach point $side { set cx [expr {$cx + [lindex $point 1]}]; set cy [expr {$cy + [lindex $point 2]}] }
      set cx [expr {$cx / [llength $side]}]
      set cy [expr {$cy / [llength $side]}]
      set by [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if { $by > $far_by } { set far_by $by; set far [list $side $cx $cy] }
    }
    lassign $far side cx cy
    incr count
    set name [$inst getName]_fanout_copy
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block [$net getName]_fanout_copy]
    $copy_net setSigType CLOCK
    if { [$net getNonDefaultRule] ne "NULL" } { $copy_net setNonDefaultRule [$net getNonDefaultRule] }
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $copy_net
    foreach point $side {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    puts "eco: clock buffer $name beside [llength $side] of the [llength $loads] sinks of [$net getName]"
  }
  puts "eco: $count clock buffers copied for fanout"
}

# As after the tree, test_mode is released for the electrical repair because
# both modes hold it.
if { !$::eco_upsize_only } {
  unset_case_analysis [get_ports test_mode]
  eco_driver_buffers func
  repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
  set_case_analysis 0 [get_ports test_mode]
}

# A register clock pin at the end of a long tree wire sees a slow edge, as
# on the first routed chip, where a level-7 buffer north of the south banks
# drove flops south of them (396 ps at the typical corner, against the
# 150 ps limit). Such pins get a buffer of their own at their centroid.
# The threshold is taken at the slow corner, whose edges are the slowest.
#
# A pin behind a clock gate copy is left as it is, because a buffer there
# would put a stage behind the gate, which the tree never does. Its slew is
# judged at the typical corner by sign-off.
proc eco_clock_pin_buffers { threshold } {
  set groups [dict create]
  set gated 0
  foreach pin [get_pins -hierarchical */CLK] {
    if { [get_property $pin direction] ne "input" } { continue }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if { $slew <= $threshold } { continue }
    if { [eco_behind_gate $pin] } {
      incr gated
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  puts "eco: $gated slow clock pins behind clock gates left to the tree"
  set count 0
  dict for {net_name pins} $groups {
    set xs 0.0
    set ys 0.0
    foreach pin $pins {
      set inst [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
      set xs [expr {$xs + [lindex $inst 0]}]
      set ys [expr {$ys + [lindex $inst 1]}]
    }
    set n [llength $pins]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {$xs / $n / $dbu}]
    set y [expr {$ys / $n / $dbu}]
    incr count
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins $pins \
      -location [list $x $y] -buffer_name eco_clkpin_$count -net_name eco_clkpin_net_$count
    puts "eco: clock buffer eco_clkpin_$count at [format {%.1f %.1f} $x $y] for $n pins of $net_name"
  }
  return $count
}
if { !$::eco_upsize_only } { eco_clock_pin_buffers 0.15 }

# A gate copy whose registers are slow drives too much wire and pin load
# for its one size. The farther half of its registers, by distance from the
# copy, get a new copy of the same gate at their centre, on the same clock,
# enable and test enable, as the tree would have made with a smaller
# cluster. No stage goes behind a gate. A copy whose clock net already has
# the fanout limit's 8 loads, or that drives one register, is left and
# counted.
proc eco_gate_splits { threshold } {
  set block [ord::get_db_block]
  set count 0
  set left 0
  dict for {net_name slow} [eco_gated_slow $threshold] {
    set net [$block findNet $net_name]
    set loads {}
    set gate ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set gate [$iterm getInst] } else { lappend loads $iterm }
    }
    if { ![eco_gate_splittable $net] } {
      incr left
      puts "eco: gate copy [$gate getName] left with [llength $slow] slow registers"
      continue
    }
    lassign [$gate getLocation] gx gy
    set ranked {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend ranked [list [expr {abs($x - $gx) + abs($y - $gy)}] $iterm $x $y]
    }
    set moved [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $loads] / 2 - 1}]]
    incr count
    set index 1
    while { [$block findInst "[$gate getName]_split_$index"] ne "NULL" } { incr index }
    set name "[$gate getName]_split_$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block "clknet_$name"]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    set xs 0
    set ys 0
    foreach item $moved {
      lassign $item distance iterm x y
      $iterm disconnect
      $iterm connect $output
      incr xs $x
      incr ys $y
    }
    $copy setLocation [expr {$xs / [llength $moved]}] [expr {$ys / [llength $moved]}]
    $copy setPlacementStatus PLACED
    puts "eco: gate copy $name for [llength $moved] of the [llength $loads] registers of [$gate getName]"
  }
  puts "eco: $count gate copies split, $left left"
  return $count
}
if { !$::eco_upsize_only && [eco_gate_splits $::eco_gated_threshold] > 0 } {
  eco_read_parasitics
}

# The placement repair leaves some of its long-wire buffers far from the
# pins that they join: on the global route of runs/release-2, 133 of its 737
# buffers stood more than 100 um outside the box of their driver and loads,
# one of them a buf_8 400 um west of both, on the worst setup path. No
# sizing removes such a detour. Each buffer on a path below the setup margin
# that lies more than the threshold outside that box is moved to the nearest
# point of the box.
proc eco_detour_buffers { label threshold margin } {
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set moves {}
  foreach cell [get_cells -quiet -filter "ref_name=~sg13g2_buf_*"] {
    set db_inst [sta::sta_to_db_inst $cell]
    if { [$db_inst isDoNotTouch] } { continue }
    set out_pin [get_pins -quiet -of_objects $cell -filter "direction==output"]
    set in_pin [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if { [llength $out_pin] != 1 || [llength $in_pin] != 1 } { continue }
    set in_net [get_nets -quiet -of_objects $in_pin]
    set out_net [get_nets -quiet -of_objects $out_pin]
    if { $in_net eq "" || $out_net eq "" } { continue }
    if { [[sta::sta_to_db_net $in_net] getSigType] eq "CLOCK" } { continue }
    set slack [get_property $out_pin slack_max]
    if { $slack eq "INF" || $slack eq "" || $slack >= $margin } { continue }
    set driver [get_pins -quiet -of_objects $in_net -filter "direction==output"]
    set loads [get_pins -quiet -of_objects $out_net -filter "direction==input"]
    if { [llength $driver] != 1 || [llength $loads] == 0 } { continue }
    if { [llength [get_ports -quiet -of_objects $in_net]] > 0 } { continue }
    if { [llength [get_ports -quiet -of_objects $out_net]] > 0 } { continue }
    set xs {}
    set ys {}
    foreach pin [concat $driver $loads] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found px py
      if { !$found } {
        set box [[$iterm getInst] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs [expr {$px / $dbu}]
      lappend ys [expr {$py / $dbu}]
    }
    lassign [$db_inst getLocation] lx ly
    set x [expr {$lx / $dbu}]
    set y [expr {$ly / $dbu}]
    set nx [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set ny [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set out_by [expr {abs($nx - $x) + abs($ny - $y)}]
    if { $out_by <= $threshold } { continue }
    lappend moves [list $db_inst [get_full_name $cell] $nx $ny $out_by $slack]
  }
  # The buffer is moved rather than replaced: a removal merges two routed
  # nets, which the incremental global route rejects (GRT-0703). The
  # detailed placer then legalizes it, and both of its nets are routed again.
  # Until then the timer keeps their extracted parasitics, so the repair of
  # this round still sees the detour, and the next round's extraction reads
  # the new wires.
  set count 0
  foreach move $moves {
    lassign $move db_inst name nx ny out_by slack
    $db_inst setLocation [expr {round($nx * $dbu)}] [expr {round($ny * $dbu)}]
    $db_inst setPlacementStatus PLACED
    incr count
    puts "eco: buffer $name [format %.0f $out_by] um outside its pins, slack [format %.3f $slack] ns, moved to [format {%.1f %.1f} $nx $ny]"
  }
  puts "eco: $count detour buffers moved"
  return $count
}

# The second round on the second freeze stopped inside the setup repair
# with GRT-0703 (a pin of a changed net off its global route) after 40
# moves. Buffer removal, which merges two routed nets, is left out, and
# should the error come again the round goes on with the repair it reached,
# so that the next round takes up the rest.
proc eco_repair_setup {} {
  set failed [catch {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal -verbose
  } message]
  if { !$failed } { return }
  if { ![string match *GRT-0703* $message] } { error $message }
  puts "eco: setup repair stopped by GRT-0703, the round goes on"
}

# A weak buffer that drives a long routed net is slow on the extracted
# wires, while the setup repair, which estimates a resized cell's nets from
# the placement, reads it as fast. In release-2's fourth round three
# sg13g2_buf_1 of the fanout repair in series drove 0.19 to 0.24 pF each at
# 1.2 to 1.5 ns of slew, and a path that the repair had estimated at
# +0.28 ns read -1.29 ns on the routed wires. The fifth round only resizes
# each sg13g2_buf_1 or sg13g2_buf_2 on a path below the setup margin whose
# output slew at the slow corner exceeds the limit to sg13g2_buf_8, reading
# the extracted wires, and routes their nets again.
proc eco_upsize_slow_buffers { slew_limit margin } {
  set count 0
  foreach ref {sg13g2_buf_1 sg13g2_buf_2} {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $ref"] {
      if { [[sta::sta_to_db_inst $cell] isDoNotTouch] } { continue }
      set out_pin [get_pins -quiet -of_objects $cell -filter "direction==output"]
      if { [llength $out_pin] != 1 } { continue }
      set slack [get_property $out_pin slack_max]
      if { $slack eq "INF" || $slack eq "" || $slack >= $margin } { continue }
      set slew [expr {max([get_property $out_pin slew_max_rise], [get_property $out_pin slew_max_fall])}]
      if { $slew <= $slew_limit } { continue }
      puts "eco: [get_full_name $cell] ($ref) at [format %.3f $slew] ns of slew, slack [format %.3f $slack] ns, to sg13g2_buf_8"
      replace_cell $cell sg13g2_buf_8
      incr count
    }
  }
  puts "eco: $count slow buffers resized"
}

if { $::eco_upsize_only } {
  eco_upsize_slow_buffers 0.5 $::env(ECO_SETUP_MARGIN)
} else {
  eco_detour_buffers func 100 $::env(ECO_SETUP_MARGIN)
  eco_repair_setup
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  eco_hold_leftovers func $::env(ECO_HOLD_MARGIN)
}

# The shift constraints replace the functional ones for a setup pass, which
# only the MISO output into the board load needs, and a hold pass on the
# scan data pins. Functional mode holds scan_en at 0, so the delay that the
# hold pass adds on scan data pins does not reach a functional path.
#
# The fourth round (ECO_LAST_ROUND=1, the last full repair) leaves the shift pass out when the shift
# mode met setup, hold with its margin and every limit at the round's input.
# In the release-2 run that pass crashed twice in the last round, in
# repair_design's delay calculation after the shift constraints and
# parasitics had been read again (ORD-2018, then an assertion in
# GraphDelayCalc::enqueueTimingChecksEdges), with the shift mode at +0.49 ns
# of setup and +0.10 ns of hold at its input. Sign-off times the result.
if { $::eco_upsize_only } {
  puts "eco: shift repair pass left out in the resizing round"
} elseif { [info exists ::env(ECO_LAST_ROUND)] && $::env(ECO_LAST_ROUND) && $shift_clean } {
  puts "eco: shift mode met at the fourth round's input, its repair pass left out"
} else {
  eco_load_mode $::env(SHIFT_SDC)
  report_worst_slack -max
  report_worst_slack -min
  eco_driver_buffers shift
  repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
  eco_repair_setup
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  eco_hold_leftovers shift $::env(ECO_HOLD_MARGIN)
}

# The copies are made after the repair, and no timing is read after them;
# sign-off times them on the routed wires. With the copies made before the
# repair, the shift pass had stopped with ORD-2018; made here, it crashed
# still, so the fault lies in that pass rather than in the copies.
if { [info exists ::env(ECO_CLOCK_FANOUT)] && $::env(ECO_CLOCK_FANOUT) } {
  eco_clock_fanout 8
}

# Cells that the repair left as they were are locked, so that the placer
# moves only new and resized cells, and their wires stay valid.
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

# The router does not read back intact the wires that it wrote for a net with
# a non-default rule: in runs/release-2 the first round left 34 of the clock
# tree's double-width trunk nets open, with no message, and the second round
# stopped on them (DRT-0206). Those nets are routed again in every round.
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getNonDefaultRule] eq "NULL" } { continue }
  dict set touched [$net getName] 1
  incr ndr_nets
}
puts "eco: $ndr_nets nets with a non-default rule routed again"

# Wires of other untouched nets stay as the router wrote them, extended end
# points at SRAM and pad pins included. Note that an extraction in this session
# would reorder them into paths that the router reads back as
# non-orthogonal (DRT-1010), so eco_extract.tcl runs in a session of its own.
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

# The routed slack is read from a new extraction by eco_report.tcl.
write_db $::env(ODB_OUT)
