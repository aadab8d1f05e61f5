module gated_enable (clk, rst_n, enable, data, q);
  input clk, rst_n, enable, data;
  output q;
  wire enable_q, gclk;
  sg13g2_dfrbpq_1 enable_reg (.CLK(clk), .D(enable), .RESET_B(rst_n), .Q(enable_q));
  sg13g2_slgcp_1 enable_gate_0 (.CLK(clk), .GATE(enable_q), .SCE(1'b0), .GCLK(gclk));
  sg13g2_dfrbpq_1 data_reg (.CLK(gclk), .D(data), .RESET_B(rst_n), .Q(q));
endmodule
