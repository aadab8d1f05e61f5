# ============================================================================
# enable_slack.tcl : slack of the enables into the clock gates
# ============================================================================

source [file join [file dirname [info script]] timer.tcl]

set corner    [setting CORNER]
set check     [setting CHECK]
set result    [setting RESULT_CSV]
set pattern   [setting GATE_PATTERN enable_gate_*]

if {$check ni {setup hold}} { cannot_run "CHECK must be setup or hold, not $check" }

# Gate pins and their worst slack
set pins [get_pins -quiet "$pattern/GATE"]
if {[llength $pins] == 0} { cannot_run "no clock gate matches $pattern in $layout_name" }

set timed {}
set untimed {}
foreach pin $pins {
    set slack [get_property $pin [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
    set name [get_full_name $pin]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
        lappend untimed $name
    } else {
        lappend timed [list $name $slack]
    }
}
set timed [lsort -index 1 -real $timed]

set file [open $result w]
puts $file "pin,${check}_slack_ns"
foreach row $timed {
    puts $file [format "%s,%.3f" {*}$row]
}
foreach name $untimed {
    puts $file "$name,untimed"
}
close $file

set negative 0
foreach row $timed {
    if {[lindex $row 1] < 0} { incr negative }
}
puts [format "enable slack %s %s: %d gate pins, worst %.3f ns, %d negative, %d untimed" \
    $check $corner [llength $pins] [lindex $timed 0 1] $negative [llength $untimed]]
foreach row [lrange $timed 0 9] {
    puts [format "  %7.3f  %s" [lindex $row 1] [lindex $row 0]]
}
if {[llength $untimed] > 0 || [llength $timed] == 0} {
    puts "enable slack $check $corner: missed, [llength $untimed] gate pins are not timed"
    exit 1
}
if {$negative > 0} {
    puts "enable slack $check $corner: missed"
    exit 1
}
puts "enable slack $check $corner: met"
