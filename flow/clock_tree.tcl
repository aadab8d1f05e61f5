# ==============================================================================
# clock_tree.tcl : core_clk trunk, distribution, taps and local trees
# ==============================================================================

# The tree builder gives each net behind a clock gate a tree of its own
# depth, and with -clk_nets it leaves gated and free branches unbalanced, so
# every core_clk sink is hung here at one depth. The multiplexer outputs
# behind the tree are appended to CTS_ARGS, and the tree builder builds
# only their trees.

# The flow sources this file inside a procedure, so shared names are global.
set ::tree_block      [ord::get_db_block]
set ::tree_dbu        [$::tree_block getDbUnitsPerMicron]
set ::tree_master     [[ord::get_db] findMaster sg13g2_buf_16]
set match_master      [[ord::get_db] findMaster sg13g2_buf_1]
set gate_masters      {sg13g2_slgcp_1 sg13g2_lgcp_1}
set ::tree_fanout     8
set local_levels      3
set ::tree_group_cost {150 300 400}
set tap_row_pitch     250
set ::tree_count      0

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc um { value } {
  return [expr {round($value * $::tree_dbu)}]
}

# A point in the core clear of the macros, for a cell of the given size
proc tree_spot { x y width height } {
  set core [$::tree_block getCoreArea]
  set halo [um 4]
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
    foreach box $::tree_macro_boxes {
      lassign $box x0 y0 x1 y1
      set x0 [expr {$x0 - $halo - $width}]
      set y0 [expr {$y0 - $halo - $height}]
      set x1 [expr {$x1 + $halo}]
      set y1 [expr {$y1 + $halo}]
      if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } { continue }
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# A cell centred on x y with an output net of its own
proc tree_buffer { master name x y } {
  set inst [odb::dbInst_create $::tree_block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [tree_spot [expr {$x - $width / 2}] [expr {$y - $height / 2}] $width $height] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::tree_block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# The same, driven from input_net; returns its output net
proc tree_cell { master name x y input_net } {
  set inst [tree_buffer $master $name $x $y]
  [$inst findITerm A] connect $input_net
  return [[$inst findITerm X] getNet]
}

proc pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } { utl::error FLW 60 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
  return [list $x $y]
}

proc centroid { sinks } {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 0]}]
    set sum_y [expr {$sum_y + [lindex $sink 1]}]
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc tree_axis { points } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$span_x >= $span_y ? 0 : 1}]
}

# Points cut into groups of at most capacity. Each cut runs across the
# longer side where it saves the most half-perimeter, and a group costs
# group_cost of wire, so a far point gets a group of its own.
proc tree_cluster { points capacity group_cost } {
  set count [llength $points]
  if { $count <= 1 } { return [list $points] }
  set axis [tree_axis $points]
  set other [expr {1 - $axis}]
  set points [lsort -integer -index $axis $points]
  set along [lmap point $points { lindex $point $axis }]
  set across [lmap point $points { lindex $point $other }]

  set low {}
  set high {}
  set minimum 1e18
  set maximum -1e18
  foreach value $across {
    set minimum [expr {min($minimum, $value)}]
    set maximum [expr {max($maximum, $value)}]
    lappend low $minimum
    lappend high $maximum
  }
  set suffix_low [lrepeat $count 0]
  set suffix_high [lrepeat $count 0]
  set minimum 1e18
  set maximum -1e18
  for { set i [expr {$count - 1}] } { $i >= 0 } { incr i -1 } {
    set minimum [expr {min($minimum, [lindex $across $i])}]
    set maximum [expr {max($maximum, [lindex $across $i])}]
    lset suffix_low $i $minimum
    lset suffix_high $i $maximum
  }

  set last [expr {$count - 1}]
  set whole [expr {[lindex $along $last] - [lindex $along 0] + [lindex $high $last] - [lindex $low $last] \
    + $group_cost * (($count + $capacity - 1) / $capacity)}]
  set costs {}
  for { set cut 1 } { $cut < $count } { incr cut } {
    set left [expr {[lindex $along [expr {$cut - 1}]] - [lindex $along 0] \
      + [lindex $high [expr {$cut - 1}]] - [lindex $low [expr {$cut - 1}]]}]
    set right [expr {[lindex $along $last] - [lindex $along $cut] \
      + [lindex $suffix_high $cut] - [lindex $suffix_low $cut]}]
    set groups [expr {($cut + $capacity - 1) / $capacity + ($count - $cut + $capacity - 1) / $capacity}]
    lappend costs [expr {$left + $right + $group_cost * $groups}]
  }

  # Of the cuts within 2% of the cheapest, the most even one, which keeps
  # the recursion shallow on evenly spread points
  set best_cost [tcl::mathfunc::min {*}$costs]
  set best_cut 0
  for { set cut 1 } { $cut < $count } { incr cut } {
    if { [lindex $costs [expr {$cut - 1}]] > $best_cost + 0.02 * $whole } { continue }
    if { $best_cut == 0 || abs(2 * $cut - $count) < abs(2 * $best_cut - $count) } { set best_cut $cut }
  }
  set best_cost [lindex $costs [expr {$best_cut - 1}]]
  if { $count <= $capacity && $best_cost >= $whole } { return [list $points] }
  return [concat \
    [tree_cluster [lrange $points 0 [expr {$best_cut - 1}]] $capacity $group_cost] \
    [tree_cluster [lrange $points $best_cut end] $capacity $group_cost]]
}

# A copy of a clock gate on the same enable and test enable, with a clock
# net of its own
proc tree_gate_copy { gate name } {
  set copy [odb::dbInst_create $::tree_block [$gate getMaster] $name]
  $copy setLocation {*}[$gate getLocation]
  $copy setPlacementStatus PLACED
  foreach pin {GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $::tree_block "clknet_$name"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  return $copy
}

# An enable gate's copy centred on x y
proc tree_enable_copy { gate x y } {
  dict incr ::enable_copies [$gate getName]
  set copy [tree_gate_copy $gate "[$gate getName]_copy_[dict get $::enable_copies [$gate getName]]"]
  set master [$gate getMaster]
  lassign [tree_spot [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}] \
    [$master getWidth] [$master getHeight]] x y
  $copy setLocation $x $y
  return $copy
}

proc point_span { points } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Clusters of an enable gate's registers. The cost rule keeps a long, thin
# cluster whole, so one wider than enable_span is cut again.
proc enable_groups { sinks capacity } {
  set groups {}
  foreach group [tree_cluster $sinks $capacity [um $::enable_group_cost]] {
    if { [llength $group] > 1 && [point_span $group] > [um $::enable_span] } {
      lappend groups {*}[enable_groups $group [expr {[llength $group] / 2}]]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# Local tree with exactly levels stages from net to every sink. The sinks
# are clustered first, then the buffers of each level, and each buffer stands
# at the centre of what it drives. A sink behind an enable gate is clocked by
# a copy of that gate in place of a leaf buffer, one copy for at most
# enable_fanout of its registers, so that no gate drives a buffer stage.
proc tree_local { net sinks levels } {
  set nodes {}
  set plain {}
  set gated [dict create]
  foreach sink $sinks {
    set gate [lindex $sink 3]
    if { $gate eq "" } {
      lappend plain $sink
    } else {
      dict lappend gated $gate $sink
    }
  }
  dict for {gate gate_sinks} $gated {
    foreach group [enable_groups $gate_sinks $::enable_fanout] {
      lassign [centroid $group] x y
      set copy [tree_enable_copy $gate $x $y]
      dict incr ::tree_cells "enable copy"
      set output [[$copy findITerm GCLK] getNet]
      foreach node $group {
        set item [lindex $node 2]
        $item disconnect
        $item connect $output
      }
      lassign [$copy getLocation] x y
      lappend nodes [list [expr {$x + [[$copy getMaster] getWidth] / 2}] \
        [expr {$y + [[$copy getMaster] getHeight] / 2}] [$copy findITerm CLK]]
    }
  }

  for { set level 1 } { $level <= $levels } { incr level } {
    set group_cost [um [lindex $::tree_group_cost [expr {$level - 1}]]]
    if { $level == 1 } {
      set groups [tree_cluster $plain $::tree_fanout $group_cost]
      if { [llength $plain] == 0 } { set groups {} }
    } else {
      set groups [tree_cluster $nodes $::tree_fanout $group_cost]
    }

    # The top level is clustered coarser until the region buffer can drive it.
    while { $level == $levels && [llength $groups] > $::tree_fanout } {
      if { [llength $nodes] > $::tree_fanout * $::tree_fanout } {
        utl::error FLW 65 "A local tree needs [llength $nodes] buffers below its top level."
      }
      set group_cost [expr {2 * $group_cost}]
      set groups [tree_cluster $nodes $::tree_fanout $group_cost]
    }
    set next {}
    if { $level == 1 } { set next $nodes }
    foreach group $groups {
      lassign [centroid $group] x y
      set buffer [tree_buffer $::tree_master [format "clktree_l%d_%d" $level $::tree_count] $x $y]
      incr ::tree_count
      dict incr ::tree_cells "level $level"
      set output [[$buffer findITerm X] getNet]
      foreach node $group {
        set item [lindex $node 2]
        $item disconnect
        $item connect $output
      }
      lassign [$buffer getLocation] x y
      lappend next [list [expr {$x + [$::tree_master getWidth] / 2}] [expr {$y + [$::tree_master getHeight] / 2}] \
        [$buffer findITerm A]]
    }
    set nodes $next
  }
  foreach node $nodes {
    [lindex $node 2] disconnect
    [lindex $node 2] connect $net
  }
}

# ------------------------------------------------------------------------------
# Root and sinks
# ------------------------------------------------------------------------------

set clock_port [get_full_name [get_property [get_clocks core_clk] sources]]
set port_net [[$::tree_block findBTerm $clock_port] getNet]
set root_net ""
foreach iterm [$port_net getITerms] {
  if { ![string match PAD* [[[$iterm getInst] getMaster] getType]] } { continue }
  foreach output [[$iterm getInst] getITerms] {
    if { [$output getIoType] eq "OUTPUT" && [$output getSigType] eq "SIGNAL" } { set root_net [$output getNet] }
  }
}
if { $root_net eq "" || $root_net eq "NULL" } { utl::error FLW 61 "No pad drives core_clk into the core." }
set root_pin [$root_net getFirstOutput]
lassign [pin_xy $root_pin] root_x root_y

set ::register_clock [dict create]
foreach pin [all_registers -clock_pins] {
  dict set ::register_clock [sta::sta_to_db_pin $pin] 1
}

# An enable gate from synthesis hands its registers on as sinks, each
# marked with the gate, and the local trees clock them through its copies.
proc enable_gate_sinks { gate } {
  set sinks {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$load getIoType] ne "INPUT" } { continue }
    if { ![dict exists $::register_clock $load] } {
      utl::error FLW 66 "[$gate getName] drives [[$load getInst] getName], which is no register."
    }
    lappend sinks [concat [pin_xy $load] $load $gate]
  }
  lappend ::enable_gates $gate
  return $sinks
}

proc is_enable_gate { inst } {
  return [string match enable_gate_* [$inst getName]]
}

# Loads of the pad net: register and SRAM clock pins, clock gates, and the
# clock multiplexers of the sample and SPI trees
set ::enable_gates {}
set ::enable_copies [dict create]
set ::enable_fanout 4

# A copy has drive 1, so its registers are clustered tighter than a leaf
# buffer's: at 150 um a group, 16 register pins read over 0.15 ns of clock
# slew at the typical corner on the placement's wires, and at 50 um eight
# still did, behind two copies whose registers spread over 115 and 131 um.
# Cutting clusters wider than 80 um adds 22 copies and leaves 0.122 ns at
# worst. At 40 um it took 520 more copies for 0.100 ns.
set ::enable_group_cost 50
set ::enable_span       80
set ungated {}
set gates {}
set others {}
foreach iterm [$root_net getITerms] {
  if { $iterm eq $root_pin } { continue }
  set inst [$iterm getInst]
  if { [dict exists $::register_clock $iterm] } {
    lappend ungated [concat [pin_xy $iterm] $iterm {{}}]
  } elseif { [[$inst getMaster] getName] in $gate_masters && [is_enable_gate $inst] } {
    lappend ungated {*}[enable_gate_sinks $inst]
  } elseif { [[$inst getMaster] getName] in $gate_masters } {
    set sinks {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [$load getIoType] ne "INPUT" } { continue }
      set load_inst [$load getInst]
      if { [dict exists $::register_clock $load] } {
        lappend sinks [concat [pin_xy $load] $load {{}}]
      } elseif { [[$load_inst getMaster] getName] in $gate_masters && [is_enable_gate $load_inst] } {
        lappend sinks {*}[enable_gate_sinks $load_inst]
      } else {
        utl::error FLW 62 "[$inst getName] drives [$load_inst getName], which is no register."
      }
    }
    lappend gates [list $inst $sinks]
  } else {
    lappend others $iterm
  }
}

# Every enable gate of the netlist must hang on the pad net or on a unit gate.
set enable_total 0
foreach inst [$::tree_block getInsts] {
  if { [is_enable_gate $inst] } { incr enable_total }
}
if { $enable_total != [llength $::enable_gates] } {
  utl::error FLW 67 "[expr {$enable_total - [llength $::enable_gates]}] enable gates are neither on the core_clk pad net nor behind a unit gate."
}
puts [format "core_clk from %s: %d register and SRAM pins, %d unit gates, %d enable gates, %d other loads" \
  [[$root_pin getInst] getName] [llength $ungated] [llength $gates] [llength $::enable_gates] [llength $others]]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core [$::tree_block getCoreArea]
set ::tree_macro_boxes {}
set bank_rows [dict create]
foreach inst [$::tree_block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  lappend ::tree_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend bank_rows "[$box yMin] [$box yMax]" [$box getDX]
}

# A macro row that fills half the core width is a bank row, and the logic
# bands lie between the bank rows.
set band_edges [list [$core yMin]]
foreach row [lsort -integer -index 0 [dict keys $bank_rows]] {
  if { [tcl::mathop::+ {*}[dict get $bank_rows $row]] * 2 < [$core dx] } { continue }
  lappend band_edges {*}$row
}
lappend band_edges [$core yMax]

set tap_rows {}
foreach {bottom top} $band_edges {
  set count [expr {max(1, round(double($top - $bottom) / [um $tap_row_pitch]))}]
  for { set i 0 } { $i < $count } { incr i } {
    lappend tap_rows [expr {$bottom + ($top - $bottom) * (2 * $i + 1) / (2 * $count)}]
  }
}

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set quarter  [expr {[$core dx] / 4}]
set eighth   [expr {[$core dx] / 8}]
puts "logic bands [expr {[llength $band_edges] / 2}], tap rows at [lmap y $tap_rows { format %.1f [expr {$y / double($::tree_dbu)}] }] um"

# ------------------------------------------------------------------------------
# Taps, regions and their loads
# ------------------------------------------------------------------------------

# Taps stand on each tap row in three columns. A tap in the middle of
# either half serves the centres of the two regions beside it. A tap on the
# centre line serves no region of its own, and takes the clock gates whose
# registers straddle the halves.
set taps {}
set tap_columns {}
set regions {}
set tap_regions {}
foreach side {-1 0 1} {
  set column_x [expr {$centre_x + $side * $quarter}]
  foreach y $tap_rows {
    lappend taps [list $column_x $y]
    lappend tap_columns $side
    if { $side == 0 } {
      lappend tap_regions {}
      continue
    }
    set first [llength $regions]
    lappend regions [list [expr {$column_x - $eighth}] $y] [list [expr {$column_x + $eighth}] $y]
    lappend tap_regions [list $first [expr {$first + 1}]]
  }
}
set tap_count [llength $taps]

proc nearest { x y points } {
  set best 0
  set best_distance -1
  for { set i 0 } { $i < [llength $points] } { incr i } {
    lassign [lindex $points $i] point_x point_y
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $i
      set best_distance $distance
    }
  }
  return $best
}

# Nearest tap that still has room for one more load
proc free_tap { x y taps loads } {
  set open {}
  for { set i 0 } { $i < [llength $taps] } { incr i } {
    if { [llength [lindex $loads $i]] < $::tree_fanout } { lappend open $i }
  }
  if { [llength $open] == 0 } { utl::error FLW 63 "Every tap already drives $::tree_fanout loads." }
  set choice [nearest $x $y [lmap i $open { lindex $taps $i }]]
  return [lindex $open $choice]
}

# Sinks by region, each region's sinks {x y iterm}
proc by_region { sinks regions } {
  set groups [dict create]
  foreach sink $sinks {
    dict lappend groups [nearest [lindex $sink 0] [lindex $sink 1] $regions] $sink
  }
  return $groups
}

# Each tap takes the free sinks of its regions as one branch.
set tap_loads [lrepeat $tap_count {}]
set free_groups [by_region $ungated $regions]
for { set i 0 } { $i < $tap_count } { incr i } {
  set groups [dict create]
  foreach region [lindex $tap_regions $i] {
    if { [dict exists $free_groups $region] } { dict set groups $region [dict get $free_groups $region] }
  }
  if { [dict size $groups] > 0 } { lset tap_loads $i [list [list free $groups]] }
}

set gate_copies 0
set copy_minimum 16
set region_tap [dict create]
for { set i 0 } { $i < $tap_count } { incr i } {
  foreach region [lindex $tap_regions $i] { dict set region_tap $region $i }
}

# A full tap gets another tap buffer 60 um east of it on the same column
# buffer, as long as the column drives fewer than the fanout limit, so that
# a gate's copy stays beside its regions. Returns -1 when there is none.
proc spare_tap { tap } {
  upvar 1 taps taps tap_columns tap_columns tap_regions tap_regions tap_loads tap_loads
  set x [lindex $taps $tap 0]
  set y [lindex $taps $tap 1]
  set side [lindex $tap_columns $tap]
  set row 0
  for { set i 0 } { $i < [llength $taps] } { incr i } {
    if { [lindex $tap_columns $i] != $side || [lindex $taps $i 1] != $y } { continue }
    if { [llength [lindex $tap_loads $i]] < $::tree_fanout } { return $i }
    incr row
  }
  if { [llength [lsearch -all -exact $tap_columns $side]] >= $::tree_fanout } { return -1 }
  lappend taps [list [expr {$x + $row * [um 60]}] $y]
  lappend tap_columns $side
  lappend tap_regions {}
  lappend tap_loads {}
  return [expr {[llength $taps] - 1}]
}

# Largest gated groups first. A gate whose registers lie in the regions of
# several taps is cloned, so that each tap drives one copy for its own
# regions. A single branch across the chip came 3.2 ns late at the fast
# corner for the demodulator's 4,119 registers in 21 regions. Each copy goes
# to the tap of its regions, or to the free tap nearest its registers where
# that tap is full.
foreach gate [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $gates] {
  lassign $gate inst sinks
  set tap_groups [dict create]
  set tap_sizes [dict create]
  dict for {region region_sinks} [by_region $sinks $regions] {
    set tap [dict get $region_tap $region]
    dict set tap_groups $tap $region $region_sinks
    dict incr tap_sizes $tap [llength $region_sinks]
  }

  # A few registers across a region edge ride on the nearest larger copy,
  # since a copy costs a tap slot and five buffers.
  set kept {}
  dict for {tap size} $tap_sizes {
    if { $size >= $copy_minimum } { lappend kept $tap }
  }
  if { [llength $kept] == 0 } {
    set kept [list [lindex [lsort -stride 2 -index 1 -integer -decreasing $tap_sizes] 0]]
  }
  dict for {tap size} $tap_sizes {
    if { $tap in $kept } { continue }
    lassign [lindex $taps $tap] x y
    set into [lindex $kept [nearest $x $y [lmap other $kept { lindex $taps $other }]]]
    dict for {region region_sinks} [dict get $tap_groups $tap] {
      dict set tap_groups $into $region $region_sinks
    }
    dict unset tap_groups $tap
  }
  set copy 0
  foreach tap [lsort -integer [dict keys $tap_groups]] {
    set groups [dict get $tap_groups $tap]
    if { $copy == 0 } {
      set cell $inst
    } else {
      set cell [tree_gate_copy $inst "[$inst getName]_tap_$copy"]
      incr gate_copies
    }
    incr copy
    set i [spare_tap $tap]
    if { $i < 0 } {
      lassign [centroid [concat {*}[dict values $groups]]] x y
      set i [free_tap $x $y $taps $tap_loads]
    }
    lset tap_loads $i [concat [lindex $tap_loads $i] [list [list gate [list $cell $groups]]]]
  }
}
foreach iterm $others {
  lassign [pin_xy $iterm] x y
  set i [free_tap $x $y $taps $tap_loads]
  lset tap_loads $i [concat [lindex $tap_loads $i] [list [list other $iterm]]]
}
set tap_count [llength $taps]

# ------------------------------------------------------------------------------
# Trunk and distribution
# ------------------------------------------------------------------------------

# The trunk buffer stands where the pad's wire enters the core, and drives
# the centre buffer. The centre feeds one buffer for each column of taps,
# which feeds the taps of that column.
set ::tree_cells [dict create]
set distribution [list $root_net]

set trunk_y [expr {[$core yMax] - [um 20]}]
set trunk_net [tree_cell $::tree_master clktree_trunk $root_x $trunk_y $root_net]
set centre_net [tree_cell $::tree_master clktree_centre $centre_x $centre_y $trunk_net]
lappend distribution $trunk_net $centre_net

set tap_nets [lrepeat $tap_count ""]
foreach {side column} {-1 west 0 middle 1 east} {
  set column_x [expr {$centre_x + $side * $quarter}]
  set column_net ""
  for { set i 0 } { $i < $tap_count } { incr i } {
    if { [lindex $tap_columns $i] != $side || [llength [lindex $tap_loads $i]] == 0 } { continue }
    if { $column_net eq "" } {
      set column_net [tree_cell $::tree_master clktree_$column $column_x $centre_y $centre_net]
      lappend distribution $column_net
    }
    lassign [lindex $taps $i] x y
    set tap_net [tree_cell $::tree_master clktree_tap_$i $x $y $column_net]
    lset tap_nets $i $tap_net
    lappend distribution $tap_net
  }
}
dict set ::tree_cells distribution [expr {[llength $distribution] - 1}]
dict set ::tree_cells "gate copy" $gate_copies

# ------------------------------------------------------------------------------
# Branches, regions and local trees
# ------------------------------------------------------------------------------

# Each clock gate stands beside its tap and drives one strong buffer. The
# free branch of a tap gets a drive-1 buffer in the gate's place, so that
# gated and free sinks see the same stages. Every branch then drives one
# buffer at the centre of each region that holds its sinks, so that a local
# tree starts from the same point whichever branch it belongs to.
set cts_nets {}
set branch_nets {}
set branch 0
for { set i 0 } { $i < $tap_count } { incr i } {
  lassign [lindex $taps $i] tap_x tap_y
  set stage_x [expr {$tap_x + [um 16]}]
  set slot 0
  foreach load [lindex $tap_loads $i] {
    lassign $load kind item
    set stage_y [expr {$tap_y + ($slot - 3) * [um 4]}]
    incr slot
    switch $kind {
      free {
        set stage_net [tree_cell $match_master clktree_stage_$branch $stage_x $stage_y [lindex $tap_nets $i]]
        set groups $item
        dict incr ::tree_cells stage
      }
      gate {
        lassign $item gate groups
        set master [$gate getMaster]
        lassign [tree_spot [expr {$stage_x - [$master getWidth] / 2}] $stage_y [$master getWidth] [$master getHeight]] x y
        $gate setLocation $x $y
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [lindex $tap_nets $i]
        set stage_net [[$gate findITerm GCLK] getNet]
        dict incr ::tree_cells "moved gate"
      }
      other {
        $item disconnect
        $item connect [lindex $tap_nets $i]
        lappend cts_nets [[[[$item getInst] findITerm X] getNet] getName]
        continue
      }
    }
    set branch_net [tree_cell $::tree_master clktree_branch_$branch [expr {$stage_x + [um 20]}] $stage_y $stage_net]
    lappend branch_nets $branch_net
    dict incr ::tree_cells branch
    dict for {region sinks} $groups {
      lassign [lindex $regions $region] x y
      set region_net [tree_cell $::tree_master clktree_region_${branch}_$region $x $y $branch_net]
      dict incr ::tree_cells region
      tree_local $region_net $sinks $local_levels
    }
    incr branch
  }
}

# The synthesized enable gates now drive nothing, since their copies clock
# every register.
foreach gate $::enable_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach load [$gated_net getITerms] {
    if { [$load getIoType] eq "INPUT" } {
      utl::error FLW 68 "[$gate getName] still clocks [[$load getInst] getName]."
    }
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated_net
}
dict set ::tree_cells "enable gate" [llength $::enable_gates]

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# Every clock net that drives buffers is routed on Metal4 and Metal5. The
# distribution and the branch nets, which run from the taps to the regions,
# are also given double width and spacing.
set_routing_layers -clock Metal4-Metal5
create_ndr -name clock_double -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set rule [$::tree_block findNonDefaultRule clock_double]
foreach net [concat $distribution $branch_nets] {
  $net setNonDefaultRule $rule
}

# The repair after the tree estimates clock wires with the layer mix that
# the router gave them on the first routed chip, since the platform's figure
# is half again too resistive.
set_wire_rc -clock -resistance 1.62e-3 -capacitance 1.67e-4

# ------------------------------------------------------------------------------
# Tree builder
# ------------------------------------------------------------------------------

if { [llength $cts_nets] == 0 } { utl::error FLW 64 "No clock multiplexer output is left for the tree builder." }
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $cts_nets]]

puts "core_clk tree cells:"
dict for {kind count} $::tree_cells {
  puts [format "  %-14s %5d" $kind $count]
}
for { set i 0 } { $i < $tap_count } { incr i } {
  set summary [lmap load [lindex $tap_loads $i] {
    lassign $load kind item
    switch $kind {
      free { format "free %d" [llength [concat {*}[dict values $item]]] }
      gate { format "gate %d" [llength [concat {*}[dict values [lindex $item 1]]]] }
      other { format "mux" }
    }
  }]
  if { [llength $summary] == 0 } { continue }
  lassign [lindex $taps $i] x y
  puts [format "  tap %d at %7.1f %7.1f um: %s" $i [expr {$x / double($::tree_dbu)}] [expr {$y / double($::tree_dbu)}] [join $summary {, }]]
}
puts "tree builder nets: $cts_nets"
