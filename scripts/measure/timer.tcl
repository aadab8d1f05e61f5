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
    # A port placed on its pad's pin joins it without a wire, so its net is
    # the one kind that may stay unannotated.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
        cannot_run "report_parasitic_annotation is not understood"
    }
    set missing {}
    set partial {}
    set pad_ports 0
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} { continue }
        if {[regexp {^Found} $line]} { set section ""; continue }

        # Partly annotated drivers are listed with their missing loads below
        # them, indented one step further.
        if {$section eq "partially"} {
            if {[regexp {^ (\S+)$} $line -> name]} { lappend partial [plain $name] }
            continue
        }
        set name [string trim $line]
        if {$section ne "unannotated" || $name eq ""} { continue }
        set pin [get_pins -quiet $name]
        set port [get_ports -quiet $name]
        if {$pin ne ""} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } elseif {$port ne ""} {
            set net [[sta::sta_to_db_port $port] getNet]
        } else {
            cannot_run "unannotated driver $name is not in the design"
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
        set on_pad [expr {[llength [$net getBTerms]] > 0 && [$net getWire] eq "NULL"}]
        foreach term [$net getITerms] {
            if {![regexp {^(PAD|COVER)} [[[$term getInst] getMaster] getType]]} { set on_pad 0 }
        }
        foreach port_term [$net getBTerms] {
            set port_box [$port_term getBBox]
            set touching 0
            foreach term [$net getITerms] {
                set box [$term getBBox]
                if {[$port_box xMin] <= [$box xMax] && [$box xMin] <= [$port_box xMax]
                    && [$port_box yMin] <= [$box yMax] && [$box yMin] <= [$port_box yMax]} { set touching 1 }
            }
            if {!$touching} { set on_pad 0 }
        }
        if {$on_pad} {
            incr pad_ports
            continue
        }
        lappend missing [plain $name]
    }
    if {[llength $missing] > 0} {
        cannot_run "[llength $missing] loaded nets have no parasitics in $spef, for example [lindex $missing 0]"
    }
    if {[llength $partial] > 0} {
        cannot_run "[llength $partial] nets have parasitics that miss some of their pins in $spef, for example [lindex $partial 0]"
    }
    set parasitics "extracted, $spef"
    if {$pad_ports > 0} { append parasitics " ($pad_ports port nets on pad pins need none)" }
} else {
    # The clocks are propagated first, because estimate_parasitics gives the
    # nets of an ideal clock no wire RC.
    source [need_file [setting RC_FILE] "layer RC settings"]
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

puts "timing of $layout_name: parasitics $parasitics, clocks $clocks"
