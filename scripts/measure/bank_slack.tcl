# ============================================================================
# bank_slack.tcl : worst slack of each bank's request and return stages
# ============================================================================

source [file join [file dirname [info script]] timer.tcl]

set corner [setting CORNER]
set result [setting RESULT_TSV]

# Register names of bank_pool and pool_bank. Each bank pattern captures the
# bank number.
set xbar_input_pattern   [setting XBAR_INPUT_PATTERN   {^u_core\.u_pool\.(rd_in|wr_in|ch_in)_}]
set bank_request_pattern [setting BANK_REQUEST_PATTERN {^u_core\.u_pool\.g_bank\[(\d+)\]\.u_bank\.[ab]_(enable|write|row|data)_q}]
set bank_read_pattern    [setting BANK_READ_PATTERN    {^u_core\.u_pool\.g_bank\[(\d+)\]\.u_bank\.[ab]_rdata}]
set xbar_return_pattern  [setting XBAR_RETURN_PATTERN  {^u_core\.u_pool\.(lane_rd_rsp|channel_rsp)}]
set bank_macro_pattern   [setting BANK_MACRO_PATTERN   {^u_core\.u_pool\.g_bank\[(\d+)\]\.}]
set bank_master          [setting BANK_MASTER          RM_IHPSG13_2P_512x32_c2_bm_bist]

# ----------------------------------------------------------------------------
# Registers and macros by name
# ----------------------------------------------------------------------------

set xbar_inputs  {}
set xbar_returns {}
foreach instance [all_registers] {
    set name [plain [get_full_name $instance]]
    if {[regexp $xbar_input_pattern $name]} {
        lappend xbar_inputs $instance
    } elseif {[regexp $xbar_return_pattern $name]} {
        lappend xbar_returns $instance
    } elseif {[regexp $bank_request_pattern $name -> bank]} {
        lappend request($bank) $instance
    } elseif {[regexp $bank_read_pattern $name -> bank]} {
        lappend read($bank) $instance
    }
}
foreach instance [get_cells *] {
    set name [plain [get_full_name $instance]]
    if {[[[sta::sta_to_db_inst $instance] getMaster] getName] eq $bank_master
        && [regexp $bank_macro_pattern $name -> bank]} {
        lappend macro($bank) $instance
    }
}

if {[llength $xbar_inputs] == 0} { cannot_run "no register matches $xbar_input_pattern" }
if {[llength $xbar_returns] == 0} { cannot_run "no register matches $xbar_return_pattern" }
set bank_count [setting BANK_COUNT 8]
set banks [lsort -integer [array names macro]]
if {[llength $banks] != $bank_count} {
    cannot_run "[llength $banks] instances of $bank_master match $bank_macro_pattern, not $bank_count"
}
foreach bank $banks {
    if {[llength $macro($bank)] != 1} { cannot_run "bank $bank has [llength $macro($bank)] macros" }
    if {![info exists request($bank)]} { cannot_run "bank $bank: no register matches $bank_request_pattern" }
    if {![info exists read($bank)]} { cannot_run "bank $bank: no register matches $bank_read_pattern" }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set units [[ord::get_db_block] getDbUnitsPerMicron]

proc centre {boxes} {
    set x 0.0
    set y 0.0
    foreach box $boxes {
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $boxes] / $::units}] [expr {$y / [llength $boxes] / $::units}]]
}

foreach instance [concat $xbar_inputs $xbar_returns [lmap bank $banks { lindex $macro($bank) 0 }]] {
    if {![[sta::sta_to_db_inst $instance] isPlaced]} {
        cannot_run "[plain [get_full_name $instance]] is not placed"
    }
}

set places {}
set xbar_boxes [lmap instance [concat $xbar_inputs $xbar_returns] { [sta::sta_to_db_inst $instance] getBBox }]
lappend places [list place xbar - {*}[centre $xbar_boxes]]

# A bank is placed by the centre of its signal pins, where the buses end.
foreach bank $banks {
    set pins {}
    foreach term [[sta::sta_to_db_inst [lindex $macro($bank) 0]] getITerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} { lappend pins [$term getBBox] }
    }
    if {[llength $pins] == 0} { cannot_run "bank $bank: the macro has no connected signal pins" }
    lappend places [list place bank $bank {*}[centre $pins]]
}

# ----------------------------------------------------------------------------
# Worst path of each stage
# ----------------------------------------------------------------------------

proc worst_path {side from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { return {} }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e3} { return {} }
    return [list $slack [plain [get_full_name [get_property $end startpoint]]] \
        [plain [get_full_name [get_property $end endpoint]]]]
}

set rows {}
foreach bank $banks {
    set stages [list \
        request  $xbar_inputs     $request($bank) \
        sram_in  $request($bank)  $macro($bank) \
        sram_out $macro($bank)    $read($bank) \
        return   $read($bank)     $xbar_returns]
    foreach {stage from to} $stages {
        foreach side {max min} {
            set path [worst_path $side $from $to]
            if {$path eq ""} { cannot_run "bank $bank: no timed $side path in stage $stage" }
            lappend rows [list slack $bank $stage $side {*}$path]
        }
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

file mkdir [file dirname $result]
set stream [open $result w]
puts $stream [join [list layout $layout_name] \t]
puts $stream [join [list corner $corner] \t]
puts $stream [join [list parasitics $parasitics] \t]
puts $stream [join [list clocks [expr {$tree_built ? "propagated" : "ideal"}]] \t]
foreach row [concat $places $rows] {
    puts $stream [join $row \t]
}
close $stream
puts "bank slack $corner: [llength $rows] stage paths of [llength $banks] banks written to $result"
