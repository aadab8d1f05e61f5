# ==============================================================================
# picture.tcl : dumps outlines of a placed database for picture.py
# ==============================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SHAPES_FILE) w]

proc box_line { kind box } {
  global dbu
  return [format "%s %.2f %.2f %.2f %.2f" $kind \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]

foreach blockage [$block getBlockages] {
  set kind [expr { [$blockage isSoft] ? "soft" : "hard" }]
  puts $out [box_line $kind [$blockage getBBox]]
}

# ------------------------------------------------------------------------------
# Unit of every standard cell
# ------------------------------------------------------------------------------

# Registers keep their unit in the instance path, while synthesis and repair
# leave the cells between them unnamed. An unnamed cell takes the unit of the
# nearest named cell, found breadth first along its signal nets. Nets of more
# than 32 pins (resets, enables, scan enable) are not followed, to avoid
# spreading one unit's colour over the others.
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_core\.(u_[a-z]+)} $name match unit] } {
    set unit_of($inst) $unit
    lappend queue $inst
  } elseif { [string first . $name] > 0 } {
    set unit_of($inst) other
    lappend queue $inst
  }
}
for { set index 0 } { $index < [llength $queue] } { incr index } {
  set inst [lindex $queue $index]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [info exists followed($net)] || [$net getSigType] != "SIGNAL"
         || [$net getITermCount] > 32 } {
      continue
    }
    set followed($net) 1
    foreach pin [$net getITerms] {
      set next [$pin getInst]
      if { ![info exists unit_of($next)] } {
        set unit_of($next) $unit_of($inst)
        lappend queue $next
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

proc centre { inst } {
  global dbu
  set box [$inst getBBox]
  return [format "%.2f %.2f" [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver($net) [$iterm getInst]
      set clock_driver([$iterm getInst]) 1
    }
  }
}

# Lines join each tree cell to the tree cells it drives. The last level, out
# to the registers, is left out so that the units stay readable, and so are
# the pad's lines, which before the tree run to every clock gate.
foreach { net inst } [array get driver] {
  if { [[$inst getMaster] isPad] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && [info exists clock_driver($load)] } {
      puts $out "wire [centre $inst] [centre $load]"
    }
  }
}

# ------------------------------------------------------------------------------
# Cells, macros and pads
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type == "COVER" || [string match *SPACER* $type] } {
    continue
  }
  if { $type == "BLOCK" } {
    set kind macro
    set label [$master getName]
    if { [regexp {g_([a-z]+)\\\[([0-9]+)\\\]} [$inst getName] match memory number] } {
      set label $memory$number
    }
    puts $out "[box_line label [$inst getBBox]] $label"
  } elseif { [string match PAD* $type] } {
    set kind pad
  } elseif { [info exists clock_driver($inst)] } {
    set kind clock
  } elseif { [info exists unit_of($inst)] } {
    set kind $unit_of($inst)
  } else {
    set kind other
  }
  puts $out [box_line $kind [$inst getBBox]]
}
close $out
