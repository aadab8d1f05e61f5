// ============================================================================
// unreset_irq.sv : stand-in top whose irq flop has no reset
// ============================================================================

// The irq flop only holds its own value, so without a reset it stays unknown.
// With RESET_IRQ defined it is reset like every other flop, and the check
// must pass.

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

  localparam [31:0] ID_VALUE = 32'h4C525801;

  // --------------------------------------------------------------------------
  // Interrupt flop
  // --------------------------------------------------------------------------

  wire irq_reset_n;
  wire irq_q;

`ifdef RESET_IRQ
  assign irq_reset_n = rst_n;
`else
  assign irq_reset_n = 1'b1;
`endif

  sg13g2_dfrbpq_1 u_irq (
    .CLK     (core_clk),
    .D       (irq_q),
    .RESET_B (irq_reset_n),
    .Q       (irq_q)
  );

  assign irq = irq_q;

  // --------------------------------------------------------------------------
  // ID register read
  // --------------------------------------------------------------------------

  reg [5:0] bit_count;
  reg       miso;

  always @(posedge spi_sclk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      bit_count <= 6'd0;
    end else if (bit_count != 6'd48) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  always @(negedge spi_sclk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      miso <= 1'b0;
    end else begin
      miso <= (bit_count >= 6'd16) && (bit_count < 6'd48) && ID_VALUE[6'd47 - bit_count];
    end
  end

  assign spi_miso = miso;
  assign scan_out = 4'b0000;

endmodule
