# ==============================================================================
# cts_macro_detach.tcl : SRAM clock pins held off the tree builder
# ==============================================================================

# The tree builder puts macro clock pins on a short tree of their own, which
# clocks the SRAMs about 1.5 ns ahead of the registers. Their pins are taken
# off the clock net here and hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {A_CLK B_CLK}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend ::sram_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "Detached [llength $::sram_clock_pins] SRAM clock pins"
