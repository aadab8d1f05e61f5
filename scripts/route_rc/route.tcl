# ==============================================================================
# route.tcl : test block placed and routed round one bank macro
# ==============================================================================

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow [file normalize [file join [file dirname [info script]] ../../flow]]
set bank RM_IHPSG13_2P_512x32_c2_bm_bist

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$bank.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${bank}_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design rc_block

create_clock -name clk -period 8.695 [get_ports clk]
set_input_delay 1.0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 1.0 -clock clk [all_outputs]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

initialize_floorplan -die_area {0 0 890 520} -core_area {40.32 41.58 849.60 478.80} -site CoreSite
source $flow/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst u_bank]
$macro setOrient R0
$macro setLocation [expr {round(102.24 * $dbu)}] [expr {round(147.42 * $dbu)}]
$macro setPlacementStatus FIRM
set box [$macro getBBox]
odb::dbBlockage_create $block [expr {[$box xMin] - 10 * $dbu}] [expr {[$box yMin] - 8 * $dbu}] \
  [expr {[$box xMax] + 10 * $dbu}] [expr {[$box yMax] + 10 * $dbu}]
cut_rows

# Grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -cells $bank -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 36.0 -offset 12.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen

# Chain ends in rows of 60 north and south of the macro
for { set chain 0 } { [$block findInst cross_src_$chain] ne "NULL" } { incr chain } {
  set x [expr {round((45.6 + 12.96 * ($chain % 60)) * $dbu)}]
  set row [expr {$chain / 60}]
  set source [$block findInst cross_src_$chain]
  set target [$block findInst cross_dst_$chain]
  $source setLocation $x [expr {round((449.82 - 7.56 * $row) * $dbu)}]
  $source setPlacementStatus FIRM
  $target setLocation $x [expr {round((49.14 + 7.56 * $row) * $dbu)}]
  $target setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.6 -skip_io
global_placement -density 0.6
detailed_placement
check_placement -verbose

source $flow/fastroute.tcl
source $kit/setRC.tcl
global_route -verbose
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1 -droute_end_iter 64
if { [file size $::env(DRC_REPORT)] > 0 } { error "route: violations left in $::env(DRC_REPORT)" }
write_db $::env(ODB_OUT)
