# ==============================================================================
# damage.tcl : bad copies of a placed database
# ==============================================================================

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set expected [open $::env(EXPECTED_FILE) w]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}

proc bank { index } {
  global macros
  foreach inst $macros {
    if { [string first "g_bank\[$index\]" [string map {\\ {}} [$inst getName]]] >= 0 } {
      return $inst
    }
  }
  error "bank $index not found"
}

# A fixed instance refuses a new location, so it is freed for the move.
proc move { inst dx dy } {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $x + $dx }] [expr { $y + $dy }]
  $inst setPlacementStatus $status
}

set damage $::env(DAMAGE)
if { $damage ni {supply macro} } {
  error "unknown damage $damage"
}

# ------------------------------------------------------------------------------
# Misspelled SRAM array supply
# ------------------------------------------------------------------------------

if { $damage == "supply" } {
  # The stored connection rules are made again with the pattern of
  # flow/pdn.tcl misspelled, and the pins that it would have missed are
  # left open, as a misspelled flow/pdn.tcl leaves them.
  set rules {}
  foreach rule [$block getGlobalConnects] {
    lappend rules [list [[$rule getNet] getName] [[$rule getNet] getSigType] \
                     [$rule getInstPattern] [$rule getPinPattern]]
  }
  clear_global_connect
  set misspelled 0
  foreach rule $rules {
    lassign $rule net type inst_pattern pin_pattern
    if { $pin_pattern == {^VDDARRAY!$} } {
      set pin_pattern {^VDDARAY!$}
      incr misspelled
    }
    add_global_connection -net $net -inst_pattern $inst_pattern \
      -pin_pattern $pin_pattern -[string tolower $type]
  }
  if { $misspelled != 1 } {
    error "$misspelled rules for VDDARRAY! found, 1 expected"
  }

  set open_pins 0
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] == "VDDARRAY!" } {
        $iterm disconnect
        puts $expected "unconnected supply pin [$inst getName]/VDDARRAY!"
        incr open_pins
      }
    }
  }
  puts $expected "CHECK FAILED: $open_pins supply pins unconnected after global_connect"
}

# ------------------------------------------------------------------------------
# Illegal banks
# ------------------------------------------------------------------------------

if { $damage == "macro" } {
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set grid [[ord::get_db_tech] getManufacturingGrid]

  # Bank 0 past the left edge of the core, on the site grid
  set box [[bank 0] getBBox]
  set sites [expr { ([$box xMin] - [$core xMin]) / $site_width + 20 }]
  move [bank 0] [expr { -$sites * $site_width }] 0
  puts $expected "CHECK FAILED: [[bank 0] getName] lies outside the core"

  # Bank 2 halfway onto bank 1, on the site grid
  set left [[bank 1] getBBox]
  set right [[bank 2] getBBox]
  set sites [expr { ([$right xMin] - [$left xMin]) / $site_width - [$left getDX] / $site_width / 2 }]
  move [bank 2] [expr { -$sites * $site_width }] 0
  set pair [list [bank 1] [bank 2]]
  if { [lsearch $macros [bank 2]] < [lsearch $macros [bank 1]] } {
    set pair [lreverse $pair]
  }
  puts $expected "CHECK FAILED: [[lindex $pair 0] getName] overlaps [[lindex $pair 1] getName]"

  # Bank 3 one database unit off the manufacturing grid
  move [bank 3] 1 0
  puts $expected "CHECK FAILED: [[bank 3] getName] is off the manufacturing grid"
  puts $expected "CHECK FAILED: [[bank 3] getName] is off the site and row grid"

  # Bank 5 on the manufacturing grid but off the rows
  move [bank 5] 0 $grid
  puts $expected "CHECK FAILED: [[bank 5] getName] is off the site and row grid"

  # Bank 6 free to move
  [bank 6] setPlacementStatus PLACED
  puts $expected "CHECK FAILED: [[bank 6] getName] is not fixed"
}

close $expected
write_db $::env(ODB_OUT)
