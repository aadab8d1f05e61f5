// ============================================================================
// zero_delay_loop.sv : stand-in top whose simulation never advances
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

  // Toggles itself without delay on the first core_clk edge, so simulated
  // time stops there and only the wall-clock time-out ends the run
  reg ring = 1'b0;

  always @(ring or posedge core_clk) begin
    ring <= !ring;
  end

  assign irq      = 1'b0;
  assign spi_miso = 1'b0;
  assign scan_out = 4'b0000;

endmodule
