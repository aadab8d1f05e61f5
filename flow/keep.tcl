# ==============================================================================
# keep.tcl : protects the pads from dead-logic removal
# ==============================================================================

# Supply pads and pads whose output is unused have no load to keep them
# through eliminate_dead_logic. pad.tcl releases them again, because
# global_connect skips dont_touch instances.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "keep: $kept pads set dont_touch"
