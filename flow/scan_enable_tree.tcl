# ==============================================================================
# scan_enable_tree.tcl : a balanced buffer tree for scan_en
# ==============================================================================

# scan_en drives the test enable of every scan flop, spare flop and clock
# gate copy, about 16,000 pins over the whole core. The repairs of placement
# and of the tree buffer it along its Steiner route, and on the first gated
# release layout that gave a chain of 65 buffers and 33 ns from the pad to
# the farthest gate copy, 1.95 ns short of the shift period after an ECO
# round. Sourced after the clock tree, this script removes the buffers
# between the scan_en pad and its loads and builds a tree by location
# instead: groups of at most 8 loads (the fanout limit), each group driven
# by a buffer at its centre, and so on up to the pad. The electrical repair
# that follows adds repeaters to the long upper wires.
#
# It uses the clustering and spot procedures of flow/clock_tree.tcl, which
# the same session sourced before the tree was built.

foreach name {tree_cluster centroid tree_spot um} {
  if { [info procs $name] eq "" } {
    utl::error FLW 80 "scan_enable_tree.tcl needs $name from clock_tree.tcl in the same session."
  }
}

set block [ord::get_db_block]
set pad [$block findInst u_pad_scan_en]
if { $pad eq "NULL" } {
  utl::error FLW 81 "The scan_en pad u_pad_scan_en is missing."
}
set root_net [[$pad findITerm p2c] getNet]
if { $root_net eq "NULL" } {
  utl::error FLW 82 "The scan_en pad drives no net."
}

# ------------------------------------------------------------------------------
# The present buffering and the loads behind it
# ------------------------------------------------------------------------------

set buffers {}
set loads {}
set queue [list $root_net]
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|dlygate)} $master] && ![$inst isDoNotTouch] } {
      lappend buffers $inst
      set output [[$inst findITerm X] getNet]
      if { $output ne "NULL" } { lappend queue $output }
    } else {
      lappend loads $iterm
    }
  }
}
if { [llength $loads] < 1000 } {
  utl::error FLW 83 "scan_en reaches only [llength $loads] loads; the scan flops are missing."
}

# Every load moves to the pad net, and the old buffers and their nets go.
foreach iterm $loads {
  if { [$iterm getNet] ne $root_net } {
    $iterm disconnect
    $iterm connect $root_net
  }
}
foreach inst $buffers {
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if { $output ne "NULL" && [llength [$output getITerms]] == 0 } {
    odb::dbNet_destroy $output
  }
}

# ------------------------------------------------------------------------------
# Tree by location
# ------------------------------------------------------------------------------

# A point is x, y and the input pin that the level above drives.
set points {}
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  if { !$found } { lassign [[$iterm getInst] getLocation] x y }
  lappend points [list [expr {round($x)}] [expr {round($y)}] $iterm]
}

set db [ord::get_db]
set level 0
set count 0
while { [llength $points] > 8 } {
  incr level
  set master [$db findMaster [expr {$level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
  set next {}
  set index 0
  # A group costs 200 um of wire at the loads and four times as much at
  # each level above, whose points stand farther apart, so that every level
  # fills its groups and the tree narrows by about 8 a level.
  set group_cost [um [expr {200 * 4 ** ($level - 1)}]]
  foreach group [tree_cluster $points 8 $group_cost] {
    incr index
    lassign [centroid $group] x y
    set name "scan_en_tree_${level}_$index"
    set inst [odb::dbInst_create $block $master $name]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [tree_spot [expr {$x - $width / 2}] [expr {$y - $height / 2}] $width $height] sx sy
    $inst setLocation $sx $sy
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm X] connect $net
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list [expr {round($sx + $width / 2)}] [expr {round($sy + $height / 2)}] [$inst findITerm A]]
    incr count
  }
  set points $next
}
foreach point $points {
  set iterm [lindex $point 2]
  $iterm disconnect
  $iterm connect $root_net
}
puts "scan_enable_tree: [llength $loads] loads, [llength $buffers] buffers removed, $count buffers in $level levels"
