# ==============================================================================
# handoff.tcl : abstract, parasitics and timing models of the chip
# ==============================================================================

set out_dir $::env(OUT_DIR)
set work_dir $::env(WORK_DIR)
set step $::env(STEP)

# ------------------------------------------------------------------------------
# Abstract and parasitics
# ------------------------------------------------------------------------------

# The parasitics are extracted once, with the rules file and via resistances
# that sign-off extracts with. As in sign-off's corner files, the slow and
# fast files scale the capacitance of the nominal extraction by 1.12 and 0.88.
if {$step eq "extract"} {
  read_db $::env(ODB_FILE)
  write_abstract_lef -bloat_occupied_layers [file join $out_dir lanyard_rx.lef]

  set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set raw [file join $work_dir nominal.spef]
  write_spef $raw

  foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    set in [open $raw r]
    set spef [open [file join $out_dir lanyard_rx_$corner.spef] w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [format %g [expr {$value * $scale}]] $unit"
        set scaled 1
      }
      puts $spef $line
    }
    close $in
    close $spef
    if {!$scaled} { error "handoff: no *C_UNIT line in $raw" }
    puts "handoff: wrote lanyard_rx_$corner.spef, capacitance times $scale"
  }
  file delete $raw
  exit
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)

# The board driver on every input would be counted into each arc of the
# model, so the constraints are read without set_driving_cell.
set stream [open $::env(SDC_FILE)]
set constraints [split [read $stream] "\n"]
close $stream
set kept [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell}]
set model_sdc [file join $work_dir model_$corner.sdc]
set stream [open $model_sdc w]
puts $stream [join $kept "\n"]
close $stream
read_sdc $model_sdc
set_propagated_clock [all_clocks]

read_spef [file join $out_dir lanyard_rx_$corner.spef]
report_parasitic_annotation

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name lanyard_rx_$corner [file join $out_dir lanyard_rx_$corner.lib]
