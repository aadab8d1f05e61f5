# ==============================================================================
# eco_report.tcl : slack and electrical limits of a routed database
# ==============================================================================

# Reads the parasitics that eco_extract.tcl wrote for the database, and
# reports each mode at the slow and fast corners.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB_IN)

foreach {mode sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
  sta::clear_sta
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(SPEF_DIR)/slow.spef
  read_spef -corner fast $::env(SPEF_DIR)/fast.spef
  puts "eco_report: mode $mode"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -violators
}
