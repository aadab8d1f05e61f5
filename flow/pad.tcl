# ==============================================================================
# pad.tcl : pad ring of 81 pads, corners, fillers and bond pads
# ==============================================================================

# ------------------------------------------------------------------------------
# Pad order by edge
# ------------------------------------------------------------------------------

# South and north run west to east, west and east run south to north.
set south_pads {}
for {set bit 0} {$bit < 15} {incr bit} {
  lappend south_pads u_pad_smp_data_$bit
}
lappend south_pads u_pad_smp_clk u_pad_smp_sync
for {set bit 15} {$bit < 30} {incr bit} {
  lappend south_pads u_pad_smp_data_$bit
}

set north_pads {
  u_pad_vdd_n0 u_pad_vss_n0 u_pad_iovdd_n0 u_pad_vdd_n1 u_pad_vss_n1 u_pad_iovss_n0
  u_pad_vdd_n2 u_pad_vss_n2
  u_pad_rst_n u_pad_core_clk u_pad_irq u_pad_spi_cs_n u_pad_spi_sclk u_pad_spi_mosi
  u_pad_spi_miso
  u_pad_vdd_n3 u_pad_vss_n3 u_pad_iovdd_n1 u_pad_vdd_n4 u_pad_vss_n4 u_pad_iovss_n1
  u_pad_vdd_n5 u_pad_vss_n5
}

set west_pads {
  u_pad_vdd_w0 u_pad_vss_w0 u_pad_iovdd_w0 u_pad_test_mode u_pad_iovss_w0
  u_pad_vdd_w1 u_pad_vss_w1 u_pad_scan_en u_pad_iovdd_w1 u_pad_scan_out_0
  u_pad_iovss_w1 u_pad_vdd_w2 u_pad_vss_w2
}

set east_pads {
  u_pad_vdd_e0 u_pad_vss_e0 u_pad_iovdd_e0 u_pad_scan_out_1 u_pad_iovss_e0
  u_pad_vdd_e1 u_pad_vss_e1 u_pad_scan_out_2 u_pad_iovdd_e1 u_pad_scan_out_3
  u_pad_iovss_e1 u_pad_vdd_e2 u_pad_vss_e2
}

# Every pad of the netlist must be listed exactly once.
set block [ord::get_db_block]
set listed [concat $south_pads $north_pads $west_pads $east_pads]
if { [llength [lsort -unique $listed]] != [llength $listed] } {
  utl::error FLW 1 "A pad is listed twice."
}
set netlist_pads {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend netlist_pads [$inst getName]
  }
}
foreach name $netlist_pads {
  # Pads were set dont_touch only to survive eliminate_dead_logic, and the
  # supply connections below need them free again.
  [$block findInst $name] setDoNotTouch 0
  if { [lsearch -exact $listed $name] < 0 } {
    utl::error FLW 2 "Pad $name is in the netlist but in no edge list."
  }
}
foreach name $listed {
  if { [lsearch -exact $netlist_pads $name] < 0 } {
    utl::error FLW 3 "Pad $name is listed but not in the netlist."
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# ------------------------------------------------------------------------------
# Rows and pads
# ------------------------------------------------------------------------------

set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# The south row sets the die length: 32 pads at a 100 um pitch with a 20 um
# filler between neighbours and 10 um to each corner. The other edges are
# spread evenly.
set die [ord::get_die_area]
set south_start [expr { [lindex $die 0] + $io_offset + $::env(IO_LENGTH) }]
set index 0
foreach name $south_pads {
  place_pad -row IO_SOUTH -location [expr { $south_start + 10.0 + 100.0 * $index }] $name
  incr index
}
place_pads -row IO_NORTH {*}$north_pads
place_pads -row IO_WEST {*}$west_pads
place_pads -row IO_EAST {*}$east_pads

place_corners sg13g2_Corner

# ------------------------------------------------------------------------------
# Abutting supply pads
# ------------------------------------------------------------------------------

# Some supply pads break the kit's rules where they abut another pad, so each
# edge needs a filler gap between neighbours.
proc pad_gaps { names vertical } {
  set block [ord::get_db_block]
  set previous ""
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    if { $vertical } {
      set low [$box yMin]
      set high [$box yMax]
    } else {
      set low [$box xMin]
      set high [$box xMax]
    }
    if { $previous != "" && $low - [lindex $previous 1] <= 0 } {
      utl::error FLW 4 "Pads [lindex $previous 0] and $name abut."
    }
    set previous [list $name $high]
  }
}
pad_gaps $south_pads 0
pad_gaps $north_pads 0
pad_gaps $west_pads 1
pad_gaps $east_pads 1

# ------------------------------------------------------------------------------
# Fillers and bond pads
# ------------------------------------------------------------------------------

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) $listed \
  -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]

remove_io_rows
