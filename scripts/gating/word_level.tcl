# ==============================================================================
# word_level.tcl : word-level netlist as the flow's synthesis sees it
# ==============================================================================

yosys -import

set work       $::env(GATING_WORK)
set checkpoint $::env(GATING_CHECKPOINT)

# Checkpoint, made here the way the flow makes it when absent. The
# checkpoint holds the Liberty cells already.
if { [file exists $checkpoint] } {
  read_rtlil $checkpoint
} else {
  # Libraries of the flow's synthesis
  set kit_lib  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set libraries [list \
    $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
  foreach library $libraries {
    if { ![file exists $library] } {
      error "word_level: missing Liberty $library"
    }
  }
  read_liberty -overwrite -setattr liberty_cell -lib {*}$libraries
  read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$libraries

  if { ![info exists ::env(GATING_FILES)] || $::env(GATING_FILES) eq "" } {
    error "word_level: no checkpoint $checkpoint and no design files to make one"
  }
  set blackboxes {}
  foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
    lappend blackboxes --blackboxed-module $cell
  }
  read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
    --top $::env(GATING_TOP) {*}$::env(GATING_FILES) \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_clkgate.v {*}$blackboxes
  setattr -unset init
  hierarchy -check -top $::env(GATING_TOP)
  setattr -set keep 1 t:sg13g2_IOPad*
  opt_clean -purge
  write_rtlil $work/1_1_yosys_canonicalize.rtlil
}

# Coarse synthesis as in the flow
hierarchy -check -top $::env(GATING_TOP)
synth -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Flops that the rest of the flow's synthesis keeps, named as the flow names
# them. Later optimization removes some register bits of the word level.
design -save fine
synth -top $::env(GATING_TOP) -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge
set flops [open $work/flow_flops.txt w]
puts $flops [string trim [tee -q -s result.string select -list {t:$_*DFF*E_*}]]
close $flops
design -load fine

# Registers and their nets. The RTLIL of the registers keeps the wire that
# each port is connected to, which names the flops in the flow's synthesis.
autoname
write_json $work/word_level.json
select {t:$dff} {t:$adff} {t:$dffe} {t:$adffe} {t:$sdff*} {t:$aldff*} {t:$dffsr*}
write_rtlil -selected $work/registers.rtlil
select -clear
tee -q -o $work/word_level_stat.txt stat

# Simulation netlist, mapped to generic gates. Mapping keeps every named
# wire, so the enables stay observable under the names in the JSON.
memory_map
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
write_verilog -norename -noattr $work/word_level.v
