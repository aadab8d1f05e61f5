# ==============================================================================
# scan_replace.tcl : swaps every flop for its scan twin
# ==============================================================================

# Release the sample delay cells held through remove_buffers, since the
# power grid's global connections skip dont_touch instances.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match *u_sample_delay* [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}

# On IHP scan_replace crashes once the power grid exists, so it runs at the
# end of floorplan initialization. The chains are stitched after placement.
scan_replace

# The new flops keep their names, but the constraints still point at the
# deleted ones, and write_sdc would write exceptions without objects. The
# constraints are therefore read again.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# The flow leaves scan_en free, so that repair_design buffers the enable's
# ten thousand loads (it skips a net held by case analysis) and the shift
# paths get hold repair. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr scan
  } elseif { [string match sg13g2_df* $master] } {
    incr plain
  }
}
puts "scan_replace: $scan scan flops, $plain plain flops"
if { $plain > 0 } {
  utl::error FLW 20 "$plain flops have no scan twin."
}
