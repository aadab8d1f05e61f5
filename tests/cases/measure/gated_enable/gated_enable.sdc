# A 0.3 ns clock, shorter than the enable register's clock-to-output
create_clock -name clk -period 0.3 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {rst_n enable data}]
set_output_delay 0 -clock clk [get_ports q]
