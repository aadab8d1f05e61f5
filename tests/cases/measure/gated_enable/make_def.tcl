# ==============================================================================
# make_def.tcl : writes gated_enable.def from gated_enable.v
# ==============================================================================

# Run from this folder: openroad -exit -no_init make_def.tcl
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog gated_enable.v
link_design gated_enable
initialize_floorplan -die_area {0 0 40 40} -core_area {5 5 35 35} -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
set x 6
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation [expr {int($x * 1000)}] 5040
  $inst setPlacementStatus PLACED
  set x [expr {$x + 8.16}]
}
write_def gated_enable.def

set file [open gated_enable.def]
set text [read $file]
close $file
set file [open gated_enable.def w]
puts -nonewline $file "# Written by make_def.tcl from gated_enable.v\n$text"
close $file
