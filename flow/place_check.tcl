# ==============================================================================
# place_check.tcl : placement legality, supplies, constraints, placed timing
# ==============================================================================

# CHECK_SECTIONS names the sections to run. A database that is only
# globally placed takes the macro and supply sections, which need no legal
# placement. Each section prints its end, and flow/check_log.py fails a log
# in which a section that it was given did not end.
set sections $::env(CHECK_SECTIONS)

read_db $::env(ODB_FILE)
if { "constraints" in $sections || "timing" in $sections } {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  read_sdc $::env(SDC_FILE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail { message } {
  global failures
  puts "CHECK FAILED: $message"
  lappend failures $message
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

if { "constraints" in $sections } {
  # A constraint that matches nothing shows as an STA warning while the SDC is
  # read, and the make recipe fails on it. Of the other check_setup findings
  # only unconstrained endpoints fail here, the rest are printed.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -no_input_delay -loops -generated_clocks
  set setup_report [sta::redirect_string_end]
  puts $setup_report
  if { [regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_report match count] } {
    fail "$count unconstrained endpoints"
  }
  puts "checked: constraints"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

if { "macros" in $sections } {
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
  set site_width [expr { round(0.48 * $dbu) }]
  set row_height [expr { round(3.78 * $dbu) }]
  set grid [expr { round(0.005 * $dbu) }]

  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      lappend macros $inst
    }
  }
  if { [llength $macros] != 10 } {
    fail "[llength $macros] macros found, 10 expected"
  }

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isFixed] } {
      fail "$name is not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      fail "$name lies outside the core"
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      fail "$name is off the manufacturing grid"
    }
    if { ([$box xMin] - [$die xMin]) % $site_width != 0
         || ([$box yMin] - [$die yMin]) % $row_height != 0 } {
      fail "$name is off the site and row grid"
    }

    # Signal pins must face the centre band.
    set pin_y 0
    set pin_count 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] != "SIGNAL" } {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_y [expr { $pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
      incr pin_count
    }
    set pins_north [expr { $pin_y / $pin_count > ([$box yMin] + [$box yMax]) / 2 }]
    set below_middle [expr { [$box yMax] < $core_middle }]
    if { $pins_north != $below_middle } {
      fail "$name ([$inst getOrient]) has its pins away from the centre band"
    }
  }

  for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr { $first + 1 }]} {$second < [llength $macros]} {incr second} {
      set a [[lindex $macros $first] getBBox]
      set b [[lindex $macros $second] getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
           && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        fail "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
      }
    }
  }
  puts "checked: macros"
}

# ------------------------------------------------------------------------------
# Cell placement
# ------------------------------------------------------------------------------

if { "cells" in $sections } {
  if { [catch { check_placement -verbose } message] } {
    fail "check_placement: $message"
  }
  puts "checked: cells"
}

# ------------------------------------------------------------------------------
# Clock cells from the RTL
# ------------------------------------------------------------------------------

if { "clocks" in $sections } {
  # The wrappers' kit cells (u_cell) must keep their masters through the
  # resizer: sg13g2_slgcp_1 in clock_gate and sg13g2_mux2_2 in clock_mux.
  set clock_muxes 0
  set clock_gates 0
  foreach inst [$block getInsts] {
    if { ![string match *.u_cell [$inst getName]] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [string match *_clk_mux.u_cell [$inst getName]] && $master == "sg13g2_mux2_2" } {
      incr clock_muxes
    } elseif { $master == "sg13g2_slgcp_1" } {
      incr clock_gates
    } else {
      fail "[$inst getName] became $master"
    }
  }
  puts "clock cells: $clock_muxes clock multiplexers, $clock_gates clock gates"
  if { $clock_muxes != 2 || $clock_gates == 0 } {
    fail "clock cells missing"
  }
  puts "checked: clocks"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

if { "supplies" in $sections } {
  global_connect
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if { $type != "POWER" && $type != "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        if { $open_supplies < 20 } {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open_supplies
      }
    }
  }
  if { $open_supplies > 0 } {
    fail "$open_supplies supply pins unconnected after global_connect"
  }
  puts "checked: supplies"
}

# ------------------------------------------------------------------------------
# Rails
# ------------------------------------------------------------------------------

# Cells that are only globally placed are off their rails, so this section
# needs a legal placement.
if { "rails" in $sections } {
  foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net } message] } {
      fail "check_power_grid $net: $message"
    }
  }
  puts "checked: rails"
}

# ------------------------------------------------------------------------------
# Placed timing, slow corner
# ------------------------------------------------------------------------------

if { "timing" in $sections } {
  estimate_parasitics -placement
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  puts "\nPlaced timing at the slow corner, 5% derates"
  puts [format "%-10s %10s %12s %10s" clock "setup WNS" "setup TNS" "hold WNS"]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set worst 0.0
    set total 0.0
    foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
      set slack [get_property $path slack]
      set total [expr { $total + $slack }]
      set worst [expr { min($worst, $slack) }]
    }
    set hold 0.0
    foreach path [find_timing_paths -path_delay min -to $clock -group_path_count 1] {
      set hold [get_property $path slack]
    }
    puts [format "%-10s %10.3f %12.3f %10.3f" $name $worst $total $hold]
  }
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 1 -digits 3
  report_design_area
  puts "checked: timing"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if { [llength $failures] > 0 } {
  puts "PLACEMENT CHECKS FAILED: [llength $failures]"
  exit 1
}
puts "PLACEMENT CHECKS PASSED"
