# ============================================================================
# timer.tcl : layout, libraries, constraints and parasitics for timing
# ============================================================================

proc cannot_run {message} {
    puts "cannot run: $message"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { cannot_run "$name is not set" }
    return $default
}

proc need_file {path what} {
    if {![file isfile $path] || [file size $path] == 0} { cannot_run "missing $what: $path" }
    return $path
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Layout and libraries
# ----------------------------------------------------------------------------

foreach library [setting LIB_FILES] {
    read_liberty [need_file $library Liberty]
}

if {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) ne ""} {
    read_db [need_file $::env(ODB_FILE) database]
    set layout_name [file tail $::env(ODB_FILE)]
} else {
    foreach lef [setting LEF_FILES] {
        read_lef [need_file $lef LEF]
    }
    read_def [need_file [setting DEF_FILE] DEF]
    set layout_name [file tail $::env(DEF_FILE)]
}

foreach sdc [setting SDC_FILES] {
    read_sdc [need_file $sdc SDC]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    set spef [need_file $::env(SPEF_FILE) SPEF]

    # The SPEF is read with its own hierarchy divider, so that the flat names,
    # which hold dots, match the netlist.
    if {[catch {exec grep -m1 {^\*DIVIDER} $spef} header]} { cannot_run "$spef has no DIVIDER line" }
    sta::set_path_divider [lindex $header 1]
    read_spef $spef
    sta::set_path_divider /

    # A driver whose net has loads but no parasitics would be timed as ideal.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text]} { cannot_run "report_parasitic_annotation is not understood" }
    set missing {}
    set listing 0
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ unannotated} $line]} { set listing 1; continue }
        if {[regexp {^Found} $line]} { set listing 0; continue }
        set name [string trim $line]
        if {!$listing || $name eq ""} { continue }
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [get_ports -quiet $name] }
        if {$driver eq ""} { cannot_run "unannotated driver $name is not in the design" }
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "" || $net eq "NULL"} { continue }
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend missing [plain $name]
        }
    }
    if {[llength $missing] > 0} {
        cannot_run "[llength $missing] loaded nets have no parasitics in $spef, for example [lindex $missing 0]"
    }
    set parasitics "extracted ([file tail $spef])"
} else {
    source [need_file [setting RC_FILE] "layer RC settings"]
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAM models hold registers, so their clock pins are among these.
set clock_sink_pins [all_registers -clock_pins]
if {[llength $clock_sink_pins] == 0} { cannot_run "no register or macro clock pins in $layout_name" }

# A net that drives more than 32 clock pins shows that no tree was built.
set largest_fanout 0
foreach pin $clock_sink_pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} { continue }
    set name [get_full_name $net]
    dict incr sinks_on_net $name
    set largest_fanout [expr {max($largest_fanout, [dict get $sinks_on_net $name])}]
}
set tree_built [expr {$largest_fanout <= 32}]
if {$tree_built} {
    set_propagated_clock [all_clocks]
    set clocks "propagated"
} else {
    set clocks "ideal (no clock tree)"
}
puts "timing of $layout_name: parasitics $parasitics, clocks $clocks"
