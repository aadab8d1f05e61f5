# ============================================================================
# shift.sdc : scan mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The clock multiplexers hand the smp_clk and spi_sclk trees to core_clk, so
# one clock times every flop, capture paths between the trees included.
create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan mode selects core_clk at the tree roots and takes every domain reset
# from the pad. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Board drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The kit's Liberty limit, stated so that repair holds every net to it.
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Tester ports (core_clk)
# ----------------------------------------------------------------------------

# smp_data[3:0] carry the scan inputs.
set tester_inputs [get_ports {smp_data[*] smp_sync spi_cs_n spi_mosi scan_en}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0  $tester_inputs

set tester_outputs [get_ports {scan_out[*] irq spi_miso}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0  $tester_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and reaches every flop through the reset bypass. The
# tester releases it at most 10 ns after a core_clk edge, so it must reach
# every flop within the remaining 30 ns of the shift cycle.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports rst_n] \
    -comment "asynchronous reset released 10 ns into the 40 ns shift cycle"
