// ============================================================================
// capture.sv : sample capture, chip count and carrier removal
// ============================================================================

module capture
  import rx_pkg::*;
(
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [29:0] smp_data,
  input  logic        smp_sync,
  input  logic        capture_en,
  input  logic        soft_reset,
  input  logic [23:0] carrier_freq,
  output stream_t     stream,
  output logic [31:0] word_count
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [30:0] input_word;
  logic        input_valid;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      input_word  <= '0;
      input_valid <= 1'b0;
    end else begin
      input_word  <= {smp_sync, smp_data};
      input_valid <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Sample FIFO
  // --------------------------------------------------------------------------

  logic        fifo_valid;
  logic [30:0] fifo_word;

  sample_fifo u_fifo (
    .wr_clk   (smp_clk),
    .wr_rst_n (smp_rst_n),
    .wr_valid (input_valid),
    .wr_word  (input_word),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_valid (fifo_valid),
    .rd_word  (fifo_word)
  );

  // --------------------------------------------------------------------------
  // Carrier rotator
  // --------------------------------------------------------------------------

  sample_t [4:0] rotated;

  carrier_rotator u_rotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .carrier_freq (carrier_freq),
    .word_valid   (fifo_valid),
    .word         (fifo_word[29:0]),
    .samples      (rotated)
  );

  // --------------------------------------------------------------------------
  // Chip count and position
  // --------------------------------------------------------------------------

  logic        word_valid;
  logic        word_sync;
  logic [39:0] chip_count;
  logic [8:0]  position;
  logic [8:0]  position_step;

  // Delay the word's flags to line up with the rotator's second stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_sync  <= 1'b0;
    end else begin
      word_valid <= fifo_valid;
      if (fifo_valid) begin
        word_sync <= fifo_word[30];
      end
    end
  end

  assign position_step = (position >= 9'(SYMBOL_CHIPS - 5)) ? position - 9'(SYMBOL_CHIPS - 5)
                                                            : position + 9'd5;

  // Both counters reset one word before zero, so the first word read after
  // reset is stamped 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= 40'hFF_FFFF_FFFB;
      position   <= 9'(SYMBOL_CHIPS - 5);
    end else if (word_valid) begin
      chip_count <= word_sync ? 40'd0 : chip_count + 40'd5;
      position   <= word_sync ? 9'd0 : position_step;
    end
  end

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------

  logic stream_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= word_valid && capture_en && !soft_reset;
    end
  end

  assign stream.valid      = stream_valid;
  assign stream.chip_count = chip_count;
  assign stream.position   = position;
  assign stream.samples    = rotated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (stream_valid) begin
      word_count <= word_count + 32'd1;
    end
  end

endmodule
