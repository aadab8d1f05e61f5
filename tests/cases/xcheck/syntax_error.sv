// ============================================================================
// syntax_error.sv : stand-in top that does not compile
// ============================================================================

module lanyard_rx (
  input  wire [29:0] smp_data,
  input  wire        smp_clk,
  input  wire        smp_sync,
  input  wire        rst_n,
  input  wire        core_clk,
  output wire        irq,
  input  wire        spi_cs_n,
  input  wire        spi_sclk,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire [3:0]  scan_out
);

  // The semicolon after the first assignment is missing
  assign irq      = 1'b0
  assign spi_miso = 1'b0;
  assign scan_out = 4'b0000;

endmodule
