# ==============================================================================
# scan_stitch.tcl : four scan chains stitched by placement
# ==============================================================================

# Every flop shifts on core_clk in shift mode, because the RTL switches the
# smp_clk and spi_sclk trees to core_clk with test_mode. The chains therefore
# need no lockup latch. A falling-edge flop (the MISO launch) stands at the
# head of its chain, fed straight from the scan input. There it takes no
# shift cycle of its own, and its chain needs one shift cycle fewer than it
# has flops.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

# ------------------------------------------------------------------------------
# Pad nets
# ------------------------------------------------------------------------------

proc pad_net { block name pin } {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 30 "Pad $name is missing."
  }
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 31 "Pad $name has no net on $pin."
  }
  return $net
}

set scan_enable [pad_net $block u_pad_scan_en p2c]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in($chain) [pad_net $block u_pad_smp_data_$chain p2c]
}

# ------------------------------------------------------------------------------
# Scan flops and their clock domains
# ------------------------------------------------------------------------------

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A flop's domain is the clock multiplexer or pad that its clock comes from,
# traced back through inverters, buffers and clock gates.
proc clock_root { net } {
  global root_of
  set start [$net getName]
  if { [info exists root_of($start)] } {
    return $root_of($start)
  }
  set root $start
  for {set depth 0} {$depth < 32} {incr depth} {
    set iterm [driver_iterm $net]
    if { $iterm == "" } {
      set root [$net getName]
      break
    }
    set inst [$iterm getInst]
    set root [$inst getName]
    if { [string match *_clk_mux.u_cell $root]
         || [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
      break
    }
    set next "NULL"
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        set next [$input getNet]
        break
      }
    }
    if { $next == "NULL" } {
      break
    }
    set net $next
  }
  set root_of($start) $root
  return $root
}

set flops {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" } {
    utl::error FLW 34 "Flop [$inst getName] has no clock."
  }
  set driver [driver_iterm $clock_net]
  set falling [expr { $driver != ""
                      && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]] }]
  set domain [clock_root $clock_net]
  lappend flops [list $inst $x $y $falling $domain]
  lappend domain_flops($domain) [list $inst $x $y $falling $domain]
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 32 "Only $flop_count scan flops found."
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# The largest domain fills the chains by equal shares, sorted south to north.
# Each smaller domain joins whole the chain whose band holds its centre and
# stands at the chain's head, so that a chain changes clock domain once.
# Every flop shifts on core_clk, but the domains keep their own trees.
proc serpentine { members end_west } {
  if { [llength $members] == 0 } {
    return {}
  }
  set stripe_pitch 30.0
  set members [lsort -real -index 2 $members]
  set y_low [lindex $members 0 2]
  set y_high [lindex $members end 2]
  set stripes [expr { max(1, round(($y_high - $y_low) / $stripe_pitch)) }]
  if { ($stripes % 2 == 0) != $end_west } {
    incr stripes
  }
  set height [expr { ($y_high - $y_low) / $stripes + 1e-6 }]
  foreach flop $members {
    set index [expr { min($stripes - 1, int(([lindex $flop 2] - $y_low) / $height)) }]
    lappend stripe_members($index) $flop
  }
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    if { ![info exists stripe_members($stripe)] } {
      continue
    }
    if { $stripe % 2 == 0 } {
      lappend order {*}[lsort -real -index 1 $stripe_members($stripe)]
    } else {
      lappend order {*}[lsort -real -decreasing -index 1 $stripe_members($stripe)]
    }
  }
  return $order
}

set main_domain ""
foreach domain [array names domain_flops] {
  if { $main_domain == ""
       || [llength $domain_flops($domain)] > [llength $domain_flops($main_domain)] } {
    set main_domain $domain
  }
}

set by_y [lsort -real -index 2 $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set foreign($chain) {}
  set band_top($chain) [lindex $by_y [expr { ($chain + 1) * $flop_count / $chain_count - 1 }] 2]
}
foreach domain [lsort [array names domain_flops]] {
  if { $domain == $main_domain } {
    continue
  }
  set sum 0.0
  foreach flop $domain_flops($domain) {
    set sum [expr { $sum + [lindex $flop 2] }]
  }
  set centre [expr { $sum / [llength $domain_flops($domain)] }]
  set chain 0
  while { $chain < $chain_count - 1 && $centre > $band_top($chain) } {
    incr chain
  }
  lappend foreign($chain) {*}$domain_flops($domain)
  puts [format "scan domain %-40s %5d flops, chain %d" $domain \
    [llength $domain_flops($domain)] $chain]
}

set main_sorted [lsort -real -index 2 $domain_flops($main_domain)]
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [expr { ($chain + 1) * $flop_count / $chain_count - $chain * $flop_count / $chain_count }]
  set count [expr { max(0, $share - [llength $foreign($chain)]) }]
  if { $chain == $chain_count - 1 } {
    set count [expr { [llength $main_sorted] - $taken }]
  }
  set members [lrange $main_sorted $taken [expr { $taken + $count - 1 }]]
  incr taken $count

  # Chain 0 ends on the west edge at scan_out[0], the others on the east edge.
  set end_west [expr { $chain == 0 }]
  set order [concat [lsort -real -index 1 $foreign($chain)] [serpentine $members $end_west]]

  # Falling-edge flops go to the head of the chain.
  set head {}
  set tail {}
  foreach flop $order {
    if { [lindex $flop 3] } {
      lappend head [lindex $flop 0]
    } else {
      lappend tail [lindex $flop 0]
    }
  }
  set chain_insts($chain) [concat $head $tail]
}

# ------------------------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------------------------

# Each synchronizer's first stage is followed in its chain by its own second
# stage, so that no chain ends on a first stage and the first stage drives
# no other flop.
proc is_first_stage { inst } {
  return [regexp {\.meta(\$|$)} [string map {\\ {}} [$inst getName]]]
}

proc second_stage { inst } {
  set net [[$inst findITerm Q] getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "D"
         && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set pairs 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach inst $chain_insts($chain) {
    if { ![is_first_stage $inst] } {
      continue
    }
    set partner [second_stage $inst]
    if { $partner == "" } {
      utl::error FLW 33 "Synchronizer stage [$inst getName] drives no second stage."
    }
    for {set other 0} {$other < $chain_count} {incr other} {
      set position [lsearch -exact $chain_insts($other) $partner]
      if { $position >= 0 } {
        set chain_insts($other) [lreplace $chain_insts($other) $position $position]
      }
    }
    set position [lsearch -exact $chain_insts($chain) $inst]
    set chain_insts($chain) [linsert $chain_insts($chain) [expr { $position + 1 }] $partner]
    incr pairs
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net { block inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous $scan_in($chain)
  foreach inst $chain_insts($chain) {
    connect_pin $inst SCD $previous
    connect_pin $inst SCE $scan_enable
    set previous [output_net $block $inst]
  }

  # The scan output stays low in func mode, because it is gated by scan_en.
  set pad [$block findInst u_pad_scan_out_$chain]
  set pad_pin [$pad findITerm c2p]
  set old_net [$pad_pin getNet]
  if { $old_net != "NULL" } {
    $pad_pin disconnect
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if { [llength [$old_net getITerms]] == 1
           && [string match sg13g2_tie* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
      }
    }
    if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  connect_pin $gate A $previous
  connect_pin $gate B $scan_enable
  set gate_net [odb::dbNet_create $block scan_out_$chain]
  connect_pin $gate X $gate_net
  $pad_pin connect $gate_net
  set pad_box [$pad getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu) }]
  set y [expr { min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $dbu) }]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts [format "scan chain %d: %5d flops, in u_pad_smp_data_%d, out u_pad_scan_out_%d" \
    $chain [llength $chain_insts($chain)] $chain $chain]
  puts $report "chain $chain length [llength $chain_insts($chain)] in smp_data\[$chain\] out scan_out\[$chain\]"
  foreach inst $chain_insts($chain) {
    puts $report "  [$inst getName]"
  }
}
close $report
global_connect
puts "scan chains: $flop_count flops, $pairs synchronizer pairs kept together"
