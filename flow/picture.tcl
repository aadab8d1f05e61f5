# ==============================================================================
# picture.tcl : dumps placed outlines for picture.py
# ==============================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SHAPES_FILE) w]

proc box_line { kind box } {
  global dbu
  return [format "%s %.2f %.2f %.2f %.2f" $kind \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]

foreach blockage [$block getBlockages] {
  set kind [expr { [$blockage isSoft] ? "soft" : "hard" }]
  puts $out [box_line $kind [$blockage getBBox]]
}

# Standard cells are coloured by the unit in their instance path.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type == "BLOCK" } {
    set kind macro
  } elseif { [string match PAD* $type] } {
    set kind pad
  } elseif { [regexp {^u_core\.(u_[a-z]+)} [$inst getName] match unit] } {
    set kind $unit
  } else {
    set kind other
  }
  if { $type == "COVER" || [string match *SPACER* $type] } {
    continue
  }
  puts $out [box_line $kind [$inst getBBox]]
}
close $out
