# ==============================================================================
# macro_place.tcl : places the SRAMs from the generated table
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macros by master and index
# ------------------------------------------------------------------------------

# Flattened names escape the generate brackets (g_bank\[3\]), so they are
# compared without backslashes.
set placed_names {}
foreach entry $macro_table {
  lassign $entry master key x y orient
  set matches {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master } {
      continue
    }
    if { [string first $key [string map {\\ {}} [$inst getName]]] >= 0 } {
      lappend matches $inst
    }
  }
  if { [llength $matches] != 1 } {
    utl::error FLW 10 "$master $key matches [llength $matches] instances."
  }
  set inst [lindex $matches 0]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  lappend placed_names [$inst getName]
  puts [format "macro %-60s %-4s %10.3f %10.3f" [$inst getName] $orient $x $y]
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK"
       && [lsearch -exact $placed_names [$inst getName]] < 0 } {
    utl::error FLW 11 "Macro [$inst getName] has no entry in the table."
  }
}

# ------------------------------------------------------------------------------
# Halos and channel mouths
# ------------------------------------------------------------------------------

foreach box $hard_blockages {
  create_blockage -region $box
}

# Channel interiors take buffers only, so that the buses through them find
# room.
foreach box $soft_blockages {
  create_blockage -region $box -soft
}
