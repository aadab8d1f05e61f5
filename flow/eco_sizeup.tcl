# ==============================================================================
# eco_sizeup.tcl : larger cells on the last late paths, no new buffers
# ==============================================================================

# The seventh round left three endpoints of the symbol search below zero
# setup slack at the slow corner in runs/release-5 (-0.057 ns into
# u_search.s1_term_q[23]), all on one path of 46 cells, most of them of
# drive 1, from a scan flop that drives 51 fF at 0.33 ns of slew. Buffers
# added by the repair of the earlier rounds ended as runs in one spot
# (eco_unchain.tcl), so this round only sizes cells up: wires keep their
# extracted parasitics, and only the pins of the resized cells change.

source [file join [file dirname [info script]] eco_common.tcl]

eco_setup
set before [eco_snapshot]
global_route -start_incremental

# The margin is the one that the late paths of the seventh round met
# within: paths below it get stronger cells.
set margin $::env(ECO_SIZEUP_MARGIN)
repair_timing -setup -setup_margin $margin -sequence "sizeup" -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set resized 0
dict for {name state} $before {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $state 0] } {
    puts "eco: $name [lindex $state 0] to [[$inst getMaster] getName]"
    incr resized
  }
}
puts "eco: $resized cells sized up"

eco_place $before
eco_reroute $before
write_db $::env(ODB_OUT)
