# ============================================================================
# clock_skew.tcl : clock arrival spread over register and SRAM pins
# ============================================================================

source [file join [file dirname [info script]] timer.tcl]

set clock_name [setting SKEW_CLOCK core_clk]
set limit      [setting SKEW_LIMIT_NS 0.6]
set corner     [setting CORNER]
set result     [setting RESULT_CSV]

if {!$tree_built} {
    cannot_run "no clock tree in $layout_name, so every arrival would be ideal"
}
if {[get_clocks -quiet $clock_name] eq ""} {
    cannot_run "the constraints define no clock $clock_name"
}

# The derates are a timing margin, not a property of the tree, and would
# stretch every latency by 5%.
unset_timing_derate

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# report_clock_skew has read far above the spread of the arrivals on this
# kit, so the spread is taken from the arrivals themselves.
set arrivals {}
set register_count 0
set macro_count 0
set macro_arrivals {}
foreach pin $clock_sink_pins {
    set reaching [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$clock_name ni $reaching} { continue }
    set name [plain [get_full_name $pin]]
    if {[llength $reaching] > 1} {
        cannot_run "$name is reached by [join $reaching {, }], so the arrival of $clock_name alone is unknown"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} { cannot_run "no arrival at $name" }
    lappend arrivals [list $arrival $name]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        incr macro_count
        lappend macro_arrivals $arrival
    } else {
        incr register_count
    }
}
if {[llength $arrivals] == 0} { cannot_run "no sink of $clock_name" }
set macro_pins_wanted [setting SKEW_MACRO_PINS -1]
if {$macro_pins_wanted >= 0 && $macro_count != $macro_pins_wanted} {
    cannot_run "$clock_name reaches $macro_count macro clock pins, not $macro_pins_wanted"
}

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set spread [expr {$latest - $earliest}]
set verdict [expr {$spread <= $limit ? "met" : "missed"}]
if {$macro_count > 0} {
    set macro_range [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
} else {
    set macro_range "none"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

puts [format "%-16s %9s %9s %9s %9s %9s  %s" corner registers macros min_ns max_ns spread_ns verdict]
puts [format "%-16s %9d %9d %9.3f %9.3f %9.3f  %s (limit %s ns)" \
    $corner $register_count $macro_count $earliest $latest $spread $verdict $limit]
puts "SRAM clock pins      $macro_range"
puts "earliest             $earliest_pin"
puts "latest               $latest_pin"

file mkdir [file dirname $result]
set stream [open $result w]
puts $stream "corner,clock,registers,macro_pins,min_ns,max_ns,spread_ns,limit_ns,earliest,latest,verdict"
puts $stream [join [list $corner $clock_name $register_count $macro_count \
    [format %.4f $earliest] [format %.4f $latest] [format %.4f $spread] $limit \
    $earliest_pin $latest_pin $verdict] ,]
close $stream

puts "clock skew $corner: $verdict"
exit [expr {$verdict eq "met" ? 0 : 1}]
