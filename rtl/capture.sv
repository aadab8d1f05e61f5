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
  input  logic        carrier_changed,
  input  logic [13:0] bin_next,
  input  logic        bin_arm,
  input  logic        bin_clear,
  output logic        bin_switched,
  output stream_t     stream,
  output logic        freq_change,
  output logic        bin_change,
  output logic        block_start,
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
  // Position of the word being read
  // --------------------------------------------------------------------------

  // The rotator needs the position of the word it takes, two cycles ahead
  // of the stream, to switch bins on a block's first chip. Whether the next
  // word holds position 0 is registered beside it, and so is, for each
  // chip j, how many chips before it lie at or after that position.
  logic [8:0]      read_position;
  logic [8:0]      next_position;
  logic [8:0]      step_position;
  logic            step_zero;
  logic [2:0]      step_zero_lane;
  logic            zero_ahead;
  logic [5:1][5:1] run_ahead;

  assign read_position  = fifo_word[30] ? 9'd0 : next_position;
  assign step_position  = (read_position >= 9'(SYMBOL_CHIPS - 5)) ? read_position - 9'(SYMBOL_CHIPS - 5)
                                                                 : read_position + 9'd5;
  assign step_zero      = (step_position == 9'd0) | (step_position >= 9'(SYMBOL_CHIPS - 4));
  assign step_zero_lane = (step_position == 9'd0) ? 3'd0 : 3'(10'(SYMBOL_CHIPS) - {1'b0, step_position});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= '0;
      zero_ahead    <= 1'b1;
      run_ahead     <= '0;
      for (int j = 1; j <= 5; j++) begin
        run_ahead[j][j] <= 1'b1;
      end
    end else if (fifo_valid) begin
      next_position <= step_position;
      zero_ahead    <= step_zero;
      for (int j = 1; j <= 5; j++) begin
        for (int run = 1; run <= 5; run++) begin
          run_ahead[j][run] <= step_zero & (run <= j) & (int'(step_zero_lane) == j - run);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Carrier rotator
  // --------------------------------------------------------------------------

  sample_t [4:0] rotated;
  logic [23:0]   rotated_freq;

  carrier_rotator u_rotator (
    .clk             (clk),
    .rst_n           (rst_n),
    .carrier_freq    (carrier_freq),
    .carrier_changed (carrier_changed),
    .bin_next        (bin_next),
    .bin_arm         (bin_arm),
    .bin_clear       (bin_clear),
    .word_valid      (fifo_valid),
    .word            (fifo_word[29:0]),
    .word_sync       (fifo_word[30]),
    .zero_ahead      (zero_ahead),
    .run_ahead       (run_ahead),
    .bin_switched    (bin_switched),
    .samples         (rotated),
    .freq            (rotated_freq),
    .freq_change     (freq_change),
    .bin_change      (bin_change),
    .block_start     (block_start)
  );

  // --------------------------------------------------------------------------
  // Chip count and position
  // --------------------------------------------------------------------------

  logic        word_valid;
  logic        word_sync;
  logic [8:0]  word_position;
  logic [39:0] chip_count;
  logic [8:0]  position;

  // Delay the word's flags to line up with the rotator's second stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      word_sync     <= 1'b0;
      word_position <= '0;
    end else begin
      word_valid <= fifo_valid;
      if (fifo_valid) begin
        word_sync     <= fifo_word[30];
        word_position <= read_position;
      end
    end
  end

  // The count resets one word before zero, so the first word read after
  // reset is stamped 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= 40'hFF_FFFF_FFFB;
      position   <= '0;
    end else if (word_valid) begin
      chip_count <= word_sync ? 40'd0 : chip_count + 40'd5;
      position   <= word_position;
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
  assign stream.freq       = rotated_freq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (stream_valid) begin
      word_count <= word_count + 32'd1;
    end
  end

endmodule
