# ==============================================================================
# handoff.tcl : abstract, timing model and parasitics of one corner
# ==============================================================================

set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)

# The board driver on every input would be counted into each arc of the
# model, so the constraints are read without set_driving_cell.
set stream [open $::env(SDC_FILE)]
set constraints [split [read $stream] "\n"]
close $stream
set kept [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell}]
set model_sdc [file join $out_dir model_$corner.sdc]
set stream [open $model_sdc w]
puts $stream [join $kept "\n"]
close $stream
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $::env(RC_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name lanyard_rx_$corner [file join $out_dir lanyard_rx_$corner.lib]
# The abstract and the parasitics do not depend on the corner.
if {$::env(WRITE_SHARED)} {
  write_abstract_lef -bloat_occupied_layers [file join $out_dir lanyard_rx.lef]
  write_spef [file join $out_dir lanyard_rx.spef]
}
