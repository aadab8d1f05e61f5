# ==============================================================================
# write_netlist.tcl : netlist of a placed or routed database
# ==============================================================================

read_db $::env(ODB_FILE)

# Bond pads, pad-ring fillers, corners, fill and decap cells carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [lsearch -exact {COVER COVER_BUMP PAD_SPACER CORE_SPACER} [$master getType]] >= 0 } {
      lappend physical [$master getName]
    }
  }
}
puts "write_netlist: [llength $physical] physical-only masters left out"

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
