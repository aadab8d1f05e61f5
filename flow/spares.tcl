# ==============================================================================
# spares.tcl : spare gate and flop groups in every logic band
# ==============================================================================

# The flow sources this file inside a procedure, so shared names are global.
set ::spare_block [ord::get_db_block]
set ::spare_dbu   [$::spare_block getDbUnitsPerMicron]
set spare_prefix  spare
set group_pitch   160
set keepout_halo  10

# Each group holds one cell of every kind below, a tie-low and a tie-high
# cell. The inputs are shared out between the two tie cells so that neither
# drives more than the Liberty fanout limit of 8. The flop's SCD and SCE are
# tied only until scan_stitch.tcl puts the flop on a chain.
#
#   kind   master            tied low     tied high
set group_cells {
  nand2    sg13g2_nand2_1    {A B}        {}
  nor2     sg13g2_nor2_1     {A B}        {}
  inv      sg13g2_inv_1      {A}          {}
  mux2     sg13g2_mux2_1     {}           {A0 A1 S}
  buf      sg13g2_buf_1      {A}          {}
  flop     sg13g2_sdfrbpq_1  {D SCE}      {RESET_B SCD}
}
set tie_low_master  sg13g2_tielo
set tie_high_master sg13g2_tiehi

proc spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } { utl::error FLW 40 "Spare master $name is not in the libraries." }
  return $master
}

proc spare_um { value } {
  return [expr {round($value * $::spare_dbu)}]
}

set group_width [expr {[[spare_master $tie_low_master] getWidth] + [[spare_master $tie_high_master] getWidth]}]
foreach {kind name low high} $group_cells {
  set group_width [expr {$group_width + [[spare_master $name] getWidth]}]
}

foreach inst [$::spare_block getInsts] {
  if { [string match ${spare_prefix}_* [$inst getName]] } {
    utl::error FLW 41 "The design already holds spare cells, for example [$inst getName]."
  }
}

# ------------------------------------------------------------------------------
# Clock root
# ------------------------------------------------------------------------------

# Spare flops hang on the net that the core_clk pad drives into the core,
# where the tree script takes every register clock pin as a sink.
set clock_port [$::spare_block findBTerm core_clk]
if { $clock_port eq "NULL" } { utl::error FLW 42 "The design has no core_clk port." }
set root_net ""
foreach iterm [[$clock_port getNet] getITerms] {
  set pad [$iterm getInst]
  if { ![string match PAD* [[$pad getMaster] getType]] } { continue }
  foreach output [$pad getITerms] {
    if { [$output getIoType] eq "OUTPUT" && [$output getSigType] eq "SIGNAL" } { set root_net [$output getNet] }
  }
}
if { $root_net eq "" || $root_net eq "NULL" } { utl::error FLW 43 "No pad drives core_clk into the core." }

# ------------------------------------------------------------------------------
# Logic bands and keep-outs
# ------------------------------------------------------------------------------

# Macros and hard placement blockages, each widened by the halo, are kept
# clear. A macro row that fills half the core width is a bank row, and the
# logic bands lie between the bank rows.
set core [$::spare_block getCoreArea]
set keepouts {}
set macro_rows [dict create]
foreach inst [$::spare_block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend macro_rows [list [$box yMin] [$box yMax]] [$box getDX]
}
foreach blockage [$::spare_block getBlockages] {
  if { [$blockage isSoft] } { continue }
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set band_edges [list [$core yMin]]
foreach row [lsort -integer -index 0 [dict keys $macro_rows]] {
  if { 2 * [tcl::mathop::+ {*}[dict get $macro_rows $row]] < [$core dx] } { continue }
  lappend band_edges {*}$row
}
lappend band_edges [$core yMax]
set band_count [expr {[llength $band_edges] / 2}]
if { $band_count == 3 } {
  set band_names {south centre north}
} else {
  set band_names {}
  for { set band 0 } { $band < $band_count } { incr band } { lappend band_names "band$band" }
}

# ------------------------------------------------------------------------------
# Group grid
# ------------------------------------------------------------------------------

# The grid has the same pitch in every band, its points centred in the core
# width and in each band height. A point whose group would touch a keep-out
# is left out.
set row_list [$::spare_block getRows]
set site [[lindex $row_list 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_orient [dict create]
foreach row $row_list {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set halo [spare_um $keepout_halo]
set columns [expr {max(1, round([$core dx] / double([spare_um $group_pitch])))}]
set points {}
foreach {bottom top} $band_edges name $band_names {
  set rows [expr {max(1, round(($top - $bottom) / double([spare_um $group_pitch])))}]
  for { set row 0 } { $row < $rows } { incr row } {
    set y [expr {$bottom + ($top - $bottom) * (2 * $row + 1) / (2 * $rows)}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr {[$core xMin] + [$core dx] * (2 * $column + 1) / (2 * $columns) - $group_width / 2}]
      set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
      set clear 1
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if { $x < $x1 + $halo && $x + $group_width > $x0 - $halo
             && $y < $y1 + $halo && $y + $row_height > $y0 - $halo } {
          set clear 0
          break
        }
      }
      if { $clear } { lappend points [list $name $x $y] }
    }
  }
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

proc spare_cell { master name x y orient } {
  set inst [odb::dbInst_create $::spare_block [spare_master $master] $name]
  if { $inst eq "NULL" } { utl::error FLW 44 "Spare cell $name cannot be created." }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc spare_tie { master pin name x y orient } {
  set inst [spare_cell $master $name $x $y $orient]
  set net [odb::dbNet_create $::spare_block ${name}_net]
  [$inst findITerm $pin] connect $net
  return $inst
}

set kept {}
set flops {}
set count [dict create]
set group 0
foreach point $points {
  lassign $point band x y
  set orient [expr {[dict exists $row_orient $y] ? [dict get $row_orient $y] : "R0"}]
  set stem [format "%s_%03d" $spare_prefix $group]

  set low [spare_tie $tie_low_master L_LO ${stem}_tielo $x $y $orient]
  set x [expr {$x + [[$low getMaster] getWidth]}]
  set high [spare_tie $tie_high_master L_HI ${stem}_tiehi $x $y $orient]
  set x [expr {$x + [[$high getMaster] getWidth]}]
  set low_net [[$low findITerm L_LO] getNet]
  set high_net [[$high findITerm L_HI] getNet]
  lappend kept $low $high
  dict incr count "tielo $band"
  dict incr count "tiehi $band"

  foreach {kind master low_pins high_pins} $group_cells {
    set inst [spare_cell $master ${stem}_$kind $x $y $orient]
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    foreach pin $low_pins { [$inst findITerm $pin] connect $low_net }
    foreach pin $high_pins { [$inst findITerm $pin] connect $high_net }
    if { $kind eq "flop" } {
      [$inst findITerm CLK] connect $root_net
      lappend flops $inst
    } else {
      lappend kept $inst
    }
    dict incr count "$kind $band"
  }
  incr group
}

# global_connect skips dont_touch instances, so the supplies are joined
# first. Spare flops stay free, because the tree script moves their clock
# pins onto its leaf nets and a dont_touch flop stops it (ODB-0370).
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set area 0
foreach inst [concat $kept $flops] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::spare_dbu / $::spare_dbu}]
}
puts [format "spares: %d groups at a %d um pitch, %d cells, %.0f um2, %d flops on %s" \
  $group $group_pitch [expr {[llength $kept] + [llength $flops]}] $area [llength $flops] [$root_net getName]]
puts [format "  %-6s%s %7s" kind [join [lmap name $band_names { format %7s $name }] ""] total]
set kinds {}
foreach {kind master low_pins high_pins} $group_cells { lappend kinds $kind }
foreach kind [concat $kinds tielo tiehi] {
  set total 0
  set line [format "  %-6s" $kind]
  foreach name $band_names {
    set number [expr {[dict exists $count "$kind $name"] ? [dict get $count "$kind $name"] : 0}]
    append line [format %7d $number]
    incr total $number
  }
  puts [format "%s %7d" $line $total]
}
foreach name $band_names {
  if { ![dict exists $count "flop $name"] } {
    utl::error FLW 45 "Logic band $name holds no spare group."
  }
}
