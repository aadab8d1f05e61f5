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

# The shift-mode hold delay cells are buffers to remove_buffers, so they are
# held until the end of floorplan initialization.
set delays 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match *u_sample_delay* [$inst getName]] } {
    $inst setDoNotTouch 1
    incr delays
  }
}
puts "keep: $delays sample delay cells set dont_touch"
if { $delays == 0 } {
  utl::error FLW 30 "No sample delay cell found."
}
