# ==============================================================================
# extract.tcl : wire lengths and sign-off extraction of the test block
# ==============================================================================

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB_IN)
create_clock -name clk -period 8.695 [get_ports clk]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Routed length per layer
# ------------------------------------------------------------------------------

# The wires are read before extraction, which rewrites some of them.
set out [open $::env(WIRES) w]
puts $out "# net vias layer length_um ..."
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } { continue }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set lengths [dict create]
  set vias 0
  set last {}
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] } {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif { $op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] } {
      set layer [[$decoder getLayer] getName]
      incr vias
    } elseif { $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      lassign [$decoder getPoint] x y
      if { $last ne {} } {
        dict incr lengths $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
  }
  puts -nonewline $out "[$net getName] $vias"
  dict for {layer length} $lengths { puts -nonewline $out " $layer [expr {double($length) / $dbu}]" }
  puts $out ""
}
close $out

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Same rules file and cut resistances as the sign-off extraction
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cuts { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)

# Load pin capacitance, pF
set out [open $::env(PIN_CAPS) w]
foreach net [get_nets *] {
  puts $out "[get_full_name $net] [expr {[sta::Net_pin_capacitance $net [sta::cmd_scene] max] * 1e12}]"
}
close $out
