# ==============================================================================
# cts_balance.tcl : core_clk sinks brought into one arrival window
# ==============================================================================

# The tree builder hangs the clock gates close to the root, so each gated
# branch arrives as early or late as its own subtree is deep (2.4 to 4.4 ns
# on the first tree). Delay cells ahead of each early gate bring its branch
# into the window below the latest sink.

# Clock wires are estimated with the layer mix that the router gave them on
# the first routed chip (Metal2 to Metal5), since the platform's figure is
# half again too resistive and sized the first delay cells 0.5 ns too long.
set_wire_rc -clock -resistance 1.62e-3 -capacitance 1.67e-4
estimate_parasitics -placement

# The flow sources this file inside a procedure, so shared names are global.

set ::balance_window 0.45
set ::balance_steps {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_1 0.10}
set ::balance_sink_masters {sg13g2_sdf* sg13g2_df* RM_IHPSG13_*}
# The clock multiplexers are left out, because behind them lie the smp_clk
# and spi_sclk trees.
set ::balance_node_masters {sg13g2_buf_* sg13g2_dlygate* sg13g2_slgcp_* sg13g2_lgcp_* sg13g2_inv_*}

proc balance_matches { master patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $master] } { return 1 }
  }
  return 0
}

# Sinks and tree cells on one driver's net
proc balance_loads { driver } {
  set sinks {}
  set nodes {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction==input"] {
    set master [get_property [get_cells -of_objects $load] ref_name]
    if { [balance_matches $master $::balance_sink_masters] } {
      if { [string match *CLK [get_name $load]] } {
        lappend sinks $load
      }
    } elseif { [balance_matches $master $::balance_node_masters] } {
      lappend nodes $load
    }
  }
  return [list $sinks $nodes]
}

proc balance_output { input_pin } {
  return [get_pins -of_objects [get_cells -of_objects $input_pin] -filter "direction==output"]
}

# Earliest and latest sink below a driver pin
proc balance_range { driver } {
  set earliest 1e9
  set latest -1e9
  set queue [list $driver]
  while { [llength $queue] > 0 } {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [balance_loads $pin] sinks nodes
    foreach sink $sinks {
      set arrival [get_property $sink arrival_max_rise]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
    foreach node $nodes {
      lappend queue [balance_output $node]
    }
  }
  return [list $earliest $latest]
}

# One delay cell ahead of a clock input pin
proc balance_insert { input_pin master } {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $input_pin]
  lassign [[$iterm getInst] getLocation] x y
  set feed [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbal_$::balance_count"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_bal_$::balance_count"]
  $net setSigType CLOCK
  $iterm disconnect
  [$cell findITerm A] connect $feed
  [$cell findITerm X] connect $net
  $iterm connect $net
  incr ::balance_count
}

# ------------------------------------------------------------------------------
# Window
# ------------------------------------------------------------------------------

# Every register and SRAM clock pin that core_clk reaches
proc balance_sink_range { } {
  set earliest 1e9
  set latest -1e9
  foreach pin [all_registers -clock_pins] {
    if { "core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }] } { continue }
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}

set t0 [clock seconds]
lassign [balance_sink_range] earliest latest
set window_top $latest
set window_bottom [expr {$latest - $::balance_window}]
puts [format "core_clk sinks before balancing: %.3f to %.3f ns, window %.3f to %.3f ns (%d s)" \
  $earliest $latest $window_bottom $window_top [expr {[clock seconds] - $t0}]]

# ------------------------------------------------------------------------------
# Delay cells ahead of each branch
# ------------------------------------------------------------------------------

# One cell at a time, each the largest step that still fits, with the
# branch timed again after it. The new nets are short, so their parasitics
# wait for the estimate at the end.
proc balance_branch { input_pin output_pin } {
  lassign [balance_range $output_pin] low high
  if { $high < 0 } { return [list 0 $low $high] }
  set needed [expr {min($::window_bottom - $low, $::window_top - $high)}]
  set added 0
  while { $needed >= 0.08 && $added < 6 } {
    set master ""
    foreach {candidate step} $::balance_steps {
      if { $needed >= $step } {
        set master $candidate
        break
      }
    }
    if { $master eq "" } { break }
    balance_insert $input_pin $master
    incr added
    lassign [balance_range $output_pin] low high
    set needed [expr {min($::window_bottom - $low, $::window_top - $high)}]
  }
  return [list $added $low $high]
}

set ::window_top $window_top
set ::window_bottom $window_bottom
set ::balance_count 0

# The tree builder gives the registers a tree of their own (clkbuf_regs_*)
# beside the one that carries the clock gates and SRAM buffers, and each
# gate starts a branch.
set branches {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_core_clk/p2c]] -filter "direction==input"] {
  set cell [get_cells -of_objects $pin]
  if { [string match clkbuf_regs_* [get_full_name $cell]] } {
    lappend branches [list $pin [get_pins -of_objects $cell -filter "direction==output"]]
  }
}
if { [llength $branches] == 0 } {
  utl::error FLW 40 "No register tree root on the core_clk pad net."
}
foreach gate [get_cells -hierarchical -filter "ref_name=~sg13g2_*lgcp_*"] {
  lappend branches [list [get_pins [get_full_name $gate]/CLK] [get_pins [get_full_name $gate]/GCLK]]
}

foreach branch $branches {
  lassign $branch input_pin output_pin
  lassign [balance_branch $input_pin $output_pin] added low high
  puts [format "%-55s %d cells, %.3f to %.3f ns (%d s)" [get_full_name $input_pin] $added $low $high \
    [expr {[clock seconds] - $t0}]]
}

# ------------------------------------------------------------------------------
# Delay cells inside wide branches
# ------------------------------------------------------------------------------

# A branch that spans more than the window on its own is walked down level
# by level, and its early sub-branches get delay cells of their own.
foreach branch $branches {
  lassign $branch input_pin output_pin
  lassign [balance_range $output_pin] low high
  if { $high - $low <= $::balance_window } { continue }
  set level [list $output_pin]
  set added 0
  while { [llength $level] > 0 } {
    set next {}
    foreach driver $level {
      lassign [balance_loads $driver] sinks nodes
      foreach node $nodes {
        set node_output [balance_output $node]
        incr added [lindex [balance_branch $node $node_output] 0]
        lappend next $node_output
      }
    }
    set level $next
  }
  lassign [balance_range $output_pin] low high
  puts [format "%-55s %d cells inside, %.3f to %.3f ns (%d s)" [get_full_name $input_pin] $added $low $high \
    [expr {[clock seconds] - $t0}]]
}
estimate_parasitics -placement

lassign [balance_sink_range] earliest latest
puts [format "core_clk sinks after %d delay cells: %.3f to %.3f ns (%d s)" $::balance_count $earliest $latest \
  [expr {[clock seconds] - $t0}]]
