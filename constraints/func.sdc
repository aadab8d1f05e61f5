# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 8.695  [get_ports core_clk]
create_clock -name smp_clk  -period 10.016 [get_ports smp_clk]
create_clock -name spi_sclk -period 40.0   [get_ports spi_sclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# With test_mode low the clock multiplexers pass the pad clocks and each
# domain takes its reset from its own synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low in use, so every flop captures and the scan outputs
# stay low.
set_case_analysis 0 [get_ports scan_en]

# With scan enable low no flop takes its scan data, yet the kit's scan flops
# check SCD unconditionally. The check is disabled here so that chain hops
# between clock domains are not timed as functional crossings. The shift mode
# times every hop.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

# The case analysis on test_mode does not stop core_clk from propagating
# through the unselected input of the two clock multiplexers, so the sample
# and SPI flops would carry core_clk too. Their core_clk input is disabled,
# because that clock reaches them only in shift mode.
set_disable_timing -from A1 -to X [get_cells {u_core.u_smp_clk_mux.u_cell u_core.u_spi_clk_mux.u_cell}]

# ----------------------------------------------------------------------------
# Board drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The kit's Liberty limit, stated so that repair holds every net to it.
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Sample bus (smp_clk)
# ----------------------------------------------------------------------------

set sample_inputs [get_ports {smp_data[*] smp_sync}]
set_input_delay -clock smp_clk -max 5.0 $sample_inputs
set_input_delay -clock smp_clk -min 1.0 $sample_inputs

# ----------------------------------------------------------------------------
# SPI (spi_sclk)
# ----------------------------------------------------------------------------

# The budget is given to the rising edge, but a mode 0 host changes MOSI after
# the falling edge. Both are timed, so setup sees the later launch and hold
# the earlier one.
set_input_delay -clock spi_sclk -max 8.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -min 0.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -max 8.0 -add_delay [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 -add_delay [get_ports spi_mosi]

# spi_cs_n clears the bit counter and shift registers, sets their arm flag
# and releases both on its fall, so it is timed by recovery and removal. The
# host may lower it as late as 8 ns before the first rising edge, which is
# 12 ns after the falling edge ahead of it. Counting from that falling edge
# also gives the falling-edge MISO flop its true recovery edge.
set_input_delay -clock spi_sclk -max 8.0 [get_ports spi_cs_n]
set_input_delay -clock spi_sclk -min 0.0 [get_ports spi_cs_n]
set_input_delay -clock spi_sclk -clock_fall -max 12.0 -add_delay [get_ports spi_cs_n]
set_input_delay -clock spi_sclk -clock_fall -min 0.0  -add_delay [get_ports spi_cs_n]

# MISO is launched on the falling edge and read by the host on the rising one.
set_output_delay -clock spi_sclk -max 8.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Interrupt (core_clk)
# ----------------------------------------------------------------------------

# A 12 ns clock-to-out from the core_clk pad leaves -3.305 ns of output delay.
set_output_delay -clock core_clk -max -3.305 [get_ports irq]
set_output_delay -clock core_clk -min 0.0    [get_ports irq]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

set core_period [get_property [get_clocks core_clk] period]

# rst_n is asynchronous. It reaches the reset synchronizers, the SPI arm
# flag and the SPI transfer flops, and must arrive within one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] \
    -comment "asynchronous reset, within one core cycle"

# The arm flag holds the SPI transfer flops in reset unless spi_cs_n was high
# as rst_n rose, so rst_n releases them only when spi_cs_n falls with it. The
# first SCLK edge comes 8 ns after that fall, and rst_n is held to the same
# 8 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_cells {u_core.u_host.u_spi.bit_count* u_core.u_host.u_spi.shift*
                    u_core.u_host.u_spi.cmd_* u_core.u_host.u_spi.spi_miso*}] \
    -comment "SPI transfer release with a fall of spi_cs_n, 8 ns before the first SCLK edge"

# Asynchronous reset input, so its hold is not timed against any clock.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Sample FIFO crossing (smp_clk and core_clk)
# ----------------------------------------------------------------------------

set fifo u_core.u_capture.u_fifo

# Gray pointers cross through two-flop synchronizers. One core cycle bounds
# the skew between their bits below either period, so each pointer changes
# by one code at a time at the far side.
set_max_delay $core_period -ignore_clock_latency -comment "Gray pointer skew below one period" \
    -from [get_cells $fifo.wr_gray*] -to [get_cells $fifo.g_wr_gray*.u_sync_wr_gray.meta*]
set_max_delay $core_period -ignore_clock_latency -comment "Gray pointer skew below one period" \
    -from [get_cells $fifo.rd_gray*] -to [get_cells $fifo.g_rd_gray*.u_sync_rd_gray.meta*]
# Synchronizer first stages, whose hold against a foreign clock is meaningless.
set_false_path -hold \
    -from [get_cells $fifo.wr_gray*] -to [get_cells $fifo.g_wr_gray*.u_sync_wr_gray.meta*]
set_false_path -hold \
    -from [get_cells $fifo.rd_gray*] -to [get_cells $fifo.g_rd_gray*.u_sync_rd_gray.meta*]

# A stored word is read only after its write pointer has crossed, at least two
# core cycles after the write, so one core cycle bounds the read path.
set_max_delay $core_period -ignore_clock_latency -comment "FIFO word read two cycles after its pointer" \
    -from [get_cells $fifo.storage*] -to [get_cells $fifo.rd_word*]
# The stored word is held until it is read, so its hold is not timed.
set_false_path -hold -from [get_cells $fifo.storage*] -to [get_cells $fifo.rd_word*]

# ----------------------------------------------------------------------------
# SPI bridge crossing (spi_sclk and core_clk)
# ----------------------------------------------------------------------------

set slave  u_core.u_host.u_spi
set bridge u_core.u_host.u_bridge

# Request and acknowledge toggles cross through two-flop synchronizers and are
# bounded by one core cycle.
set_max_delay $core_period -ignore_clock_latency -comment "request toggle into a synchronizer" \
    -from [get_cells $slave.req_toggle*] -to [get_cells $bridge.u_sync_req_toggle.meta*]
set_max_delay $core_period -ignore_clock_latency -comment "acknowledge toggle into a synchronizer" \
    -from [get_cells $bridge.ack_toggle*] -to [get_cells $slave.u_sync_ack_toggle.meta*]
# Synchronizer first stages, whose hold against a foreign clock is meaningless.
set_false_path -hold \
    -from [get_cells $slave.req_toggle*] -to [get_cells $bridge.u_sync_req_toggle.meta*]
set_false_path -hold \
    -from [get_cells $bridge.ack_toggle*] -to [get_cells $slave.u_sync_ack_toggle.meta*]

# The command and write data change with the request toggle and then hold,
# and the read data settle a cycle before the acknowledge toggles. Each side
# loads them only after the toggle has crossed two flops, so one core cycle
# bounds them.
set_max_delay $core_period -ignore_clock_latency -comment "held command loaded after the toggle crossed" \
    -from [get_cells "$slave.req_write* $slave.req_addr* $slave.req_data*"] \
    -to [get_cells "$bridge.access_write* $bridge.access_addr* $bridge.access_wdata*"]
set_max_delay $core_period -ignore_clock_latency -comment "read data settled before the toggle crossed" \
    -from [get_cells $bridge.read_data*] -to [get_cells $slave.read_hold*]
# Held command and data, stable while they are loaded, so hold is not timed.
set_false_path -hold \
    -from [get_cells "$slave.req_write* $slave.req_addr* $slave.req_data*"] \
    -to [get_cells "$bridge.access_write* $bridge.access_addr* $bridge.access_wdata*"]
set_false_path -hold -from [get_cells $bridge.read_data*] -to [get_cells $slave.read_hold*]
