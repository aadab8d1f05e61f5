# ==============================================================================
# eco_extract.tcl : parasitics of the routed wires, as sign-off extracts them
# ==============================================================================

# Same rules file and via resistances as the sign-off command's extraction.
# The slow and fast files scale the capacitance by 1.12 and 0.88, as that
# command's corner files do. The extraction runs in a session of its own:
# in the repair session it rewrote wires that the router then read back as
# non-orthogonal (DRT-1010).

read_db $::env(ODB_IN)
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set raw $::env(SPEF_DIR)/raw.spef
write_spef $raw

proc scale_spef { raw out unit } {
  set in [open $raw r]
  set fh [open $out w]
  set done 0
  while { [gets $in line] >= 0 } {
    if { !$done && [string match {\*C_UNIT *} $line] } {
      set line "*C_UNIT $unit PF"
      set done 1
    }
    puts $fh $line
  }
  close $in
  close $fh
  if { !$done } { error "eco_extract: no *C_UNIT line in $raw" }
}
scale_spef $raw $::env(SPEF_DIR)/slow.spef 1.12
scale_spef $raw $::env(SPEF_DIR)/fast.spef 0.88
file delete $raw
puts "eco_extract: wrote slow.spef and fast.spef"
