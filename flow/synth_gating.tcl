# ==============================================================================
# synth_gating.tcl : stock synthesis with clock gates on chosen enables
# ==============================================================================

# Yosys's clockgate pass converts nothing when only part of a module is
# selected, so the enables that stay ungated are unmapped to multiplexers
# first, as dfflibmap would map them, and the pass then sees only the chosen
# ones. The stock script's 'yosys -import' keeps this dfflibmap.

proc read_gated_registers { path } {
  if { ![file exists $path] } {
    error "gating: the register list $path is missing"
  }
  set registers {}
  set file [open $path]
  while { [gets $file line] >= 0 } {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } { continue }
    lappend registers [regexp -all -inline {\S+} $line]
  }
  close $file
  if { [llength $registers] == 0 } {
    error "gating: $path names no register"
  }
  return $registers
}

proc selection_list { args } {
  return [split [string trim [tee -q -s result.string select -list {*}$args]] "\n"]
}

proc dfflibmap { args } {
  set enabled_flops {t:$_*DFF*E_*}
  set registers [read_gated_registers $::env(GATING_LIST)]

  # Flops of each listed register or register bit, named after it by the
  # stock script's renames. A line may give several names of one register,
  # since flattening leaves a name for each level that it passes.
  set alias [dict create]
  set found [lrepeat [llength $registers] 0]
  set index 0
  foreach names $registers {
    foreach name $names { dict set alias $name $index }
    incr index
  }
  set chosen {}
  foreach flop [selection_list $enabled_flops] {
    set cell [lindex [split $flop /] 1]
    if { ![regexp {^(.*?)(\[[0-9]+\])?\$_[A-Z0-9_]+$} $cell -> register bit] } { continue }
    foreach name [list "$register$bit" $register] {
      if { [dict exists $alias $name] } {
        lappend chosen $flop
        set line [dict get $alias $name]
        lset found $line [expr {[lindex $found $line] + 1}]
        break
      }
    }
  }
  set missing {}
  foreach names $registers count $found {
    if { $count == 0 } { lappend missing [lindex $names 0] }
  }
  # A bit that the fine-grained passes merged into its neighbour (a sign
  # copy, say) has no flop of its own, but a stale list misses many.
  if { [llength $missing] > 0 } {
    puts "gating: [llength $missing] listed registers have no flop with an enable: $missing"
  }
  if { [llength $missing] * 100 > [llength $registers] } {
    error "gating: more than 1% of the listed registers have no flop with an enable"
  }
  # One pattern for each flop would match every pattern against every cell
  # (199 s for 4,066 flops), so the chosen flops are read as a selection
  # file, whose names are looked up directly.
  set path [file join $::env(OBJECTS_DIR) gated_flops.sel]
  set file [open $path w]
  puts $file [join $chosen "\n"]
  close $file
  select -set gated -read $path
  set selected [llength [selection_list @gated]]
  if { $selected != [llength $chosen] } {
    error "gating: $selected of [llength $chosen] chosen flops were selected from $path"
  }
  puts "gating: [llength $registers] registers, $selected flops"

  # Every other enable back to a multiplexer
  dffunmap -ce-only $enabled_flops @gated %d
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK

  # Gates numbered, test enable on scan_en
  yosys rename -enumerate -pattern enable_gate_% {t:sg13g2_slgcp_1} {n:$auto$clockgate*} %i
  set count 0
  foreach gate [selection_list {n:enable_gate_*}] {
    if { $gate eq "" } { continue }
    connect -port [lindex [split $gate /] 1] SCE in_scan_en
    incr count
  }
  puts "gating: $count clock gates"
  if { $count == 0 } {
    error "gating: no clock gate was made"
  }

  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
