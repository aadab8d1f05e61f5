# ==============================================================================
# route_macro_diodes.tcl : antenna diodes at the SRAM pin strips
# ==============================================================================

# The SRAM abstracts carry no antenna values, so a net that crosses a macro
# edge can break the rule in the GDS while check_antennas passes. A diode is
# placed beside every SRAM input and beside every gate that an SRAM drives.
# Inputs tied off by a tie cell are left out, since the tie cell's own
# diffusion protects them.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::macro_diode_count 0

proc tied_off { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc add_macro_diode { block master net x y } {
  set name "macro_diode_$::macro_diode_count"
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::macro_diode_count
}

# ------------------------------------------------------------------------------
# Diodes beside the pins
# ------------------------------------------------------------------------------

set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[$iterm isInputSignal]} {
      if {[tied_off $net]} { continue }
      # Just outside the macro edge that the pin sits on.
      set pin [$iterm getBBox]
      set x [$pin xMin]
      if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
        set y [expr {[$outline yMin] - $row_height}]
      } else {
        set y [$outline yMax]
      }
      add_macro_diode $block $diode_master $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} { continue }
        set cell [$sink getInst]
        if {[[$cell getMaster] isBlock] || [[$cell getMaster] isPad]} { continue }
        set cell_box [$cell getBBox]
        add_macro_diode $block $diode_master $net [$cell_box xMax] [$cell_box yMin]
      }
    }
  }
}
puts "Placed $::macro_diode_count diodes at SRAM pins"

# ------------------------------------------------------------------------------
# Legalize and connect supplies
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
