// ============================================================================
// sample_fifo.sv : eight-word asynchronous sample FIFO
// ============================================================================

module sample_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [30:0] wr_word,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [30:0] rd_word
);

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [30:0] storage [8];
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  wr_bin_next;
  logic [3:0]  rd_gray_sync;
  logic        full;
  logic        write;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_bin_next;
  logic [3:0]  wr_gray_sync;
  logic        empty;

  // Full when the pointers differ in exactly the two top Gray bits
  assign full        = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign write       = wr_valid && !full;
  assign wr_bin_next = wr_bin + 4'd1;

  // The top bits of the binary and Gray pointers are equal. Both registers
  // are kept, so that synthesis does not feed the synchronizer from the
  // binary one, which the constraints on the Gray crossing do not name.
  (* keep *)
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
    end
  end

  (* keep *)
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_gray <= '0;
    end else if (write) begin
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int k = 0; k < 8; k++) begin
        storage[k] <= '0;
      end
    end else if (write) begin
      storage[wr_bin[2:0]] <= wr_word;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_rd_gray
    sync_bit u_sync_rd_gray (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[k]),
      .q     (rd_gray_sync[k])
    );
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_wr_gray
    sync_bit u_sync_wr_gray (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[k]),
      .q     (wr_gray_sync[k])
    );
  end

  assign empty       = (rd_gray == wr_gray_sync);
  assign rd_bin_next = rd_bin + 4'd1;

  // Kept apart as on the write side
  (* keep *)
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
    end else if (!empty) begin
      rd_bin <= rd_bin_next;
    end
  end

  (* keep *)
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_gray <= '0;
    end else if (!empty) begin
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // A word is read from storage only after its write pointer has crossed, so
  // the storage flops are stable when the read register samples them
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
      rd_word  <= '0;
    end else begin
      rd_valid <= !empty;
      if (!empty) begin
        rd_word <= storage[rd_bin[2:0]];
      end
    end
  end

endmodule
