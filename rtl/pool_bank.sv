// ============================================================================
// pool_bank.sv : one bank with its request and read registers
// ============================================================================

module pool_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        a_valid,
  input  logic        a_write,
  input  logic [8:0]  a_row,
  input  logic [31:0] a_data,
  output logic [31:0] a_rdata,

  input  logic        b_valid,
  input  logic        b_write,
  input  logic [8:0]  b_row,
  input  logic [31:0] b_data,
  output logic [31:0] b_rdata
);

  // --------------------------------------------------------------------------
  // Bank request register
  // --------------------------------------------------------------------------

  logic        a_enable_q;
  logic        a_write_q;
  logic [8:0]  a_row_q;
  logic [31:0] a_data_q;
  logic        b_enable_q;
  logic        b_write_q;
  logic [8:0]  b_row_q;
  logic [31:0] b_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable_q <= 1'b0;
      a_write_q  <= 1'b0;
      b_enable_q <= 1'b0;
      b_write_q  <= 1'b0;
    end else if (soft_reset) begin
      a_enable_q <= 1'b0;
      a_write_q  <= 1'b0;
      b_enable_q <= 1'b0;
      b_write_q  <= 1'b0;
    end else begin
      a_enable_q <= a_valid;
      a_write_q  <= a_write;
      b_enable_q <= b_valid;
      b_write_q  <= b_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_row_q  <= '0;
      a_data_q <= '0;
      b_row_q  <= '0;
      b_data_q <= '0;
    end else begin
      a_row_q  <= a_row;
      a_data_q <= a_data;
      b_row_q  <= b_row;
      b_data_q <= b_data;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  sram_2p_512x32 u_sram (
    .clk      (clk),
    .a_enable (a_enable_q),
    .a_write  (a_write_q),
    .a_addr   (a_row_q),
    .a_wdata  (a_data_q),
    .a_rdata  (a_dout),
    .b_enable (b_enable_q),
    .b_write  (b_write_q),
    .b_addr   (b_row_q),
    .b_wdata  (b_data_q),
    .b_rdata  (b_dout)
  );

  // --------------------------------------------------------------------------
  // Bank read register
  // --------------------------------------------------------------------------

  // The read takes 6.6 ns at the slow corner, so the pins go straight to the
  // flops with no enable or select in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rdata <= '0;
      b_rdata <= '0;
    end else begin
      a_rdata <= a_dout;
      b_rdata <= b_dout;
    end
  end

endmodule
