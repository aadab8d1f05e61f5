// ============================================================================
// report_ring.sv : 512-word report ring over two report memories
// ============================================================================

module report_ring (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_pop,
  output logic        ring_data_valid,
  output logic [31:0] ring_data,
  output logic [9:0]  ring_words,
  output logic        report_done,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_offset,
  input  logic [31:0] access_data,
  output logic        access_ready,
  output logic [31:0] access_rdata,

  input  logic        commit,
  input  logic [5:0]  commit_words
);

  logic [8:0] read_pointer;
  logic [8:0] write_pointer;

  // ==========================================================================
  // Access arbitration
  // ==========================================================================

  logic       pop_hit;
  logic [8:0] access_addr;
  logic [1:0] host_select;
  logic [1:0] access_select;
  logic [1:0] memory_enable;
  logic [1:0] memory_write;
  logic [1:0][7:0]  memory_addr;
  logic [1:0][31:0] memory_rdata;

  // An empty pop reads nothing and returns 0
  assign pop_hit     = ring_pop && (ring_words != '0);
  assign access_addr = write_pointer + 9'(access_offset);

  // The host read goes first and the decoder waits a cycle
  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      host_select[memory]   = pop_hit && (read_pointer[8] == memory[0]);
      access_select[memory] = access_valid && (access_addr[8] == memory[0]) && !host_select[memory];
      memory_enable[memory] = host_select[memory] || access_select[memory];
      memory_write[memory]  = access_select[memory] && access_write;
      memory_addr[memory]   = host_select[memory] ? read_pointer[7:0] : access_addr[7:0];
    end
  end

  assign access_ready = !(|(host_select & {access_addr[8], !access_addr[8]}));

  for (genvar memory = 0; memory < 2; memory++) begin : g_report
    sram_1p_256x32 u_sram (
      .clk    (clk),
      .enable (memory_enable[memory]),
      .write  (memory_write[memory]),
      .addr   (memory_addr[memory]),
      .wdata  (access_data),
      .rdata  (memory_rdata[memory])
    );
  end

  // ==========================================================================
  // Read returns
  // ==========================================================================

  logic pop_pending;
  logic pop_found;
  logic pop_memory;
  logic access_memory;

  // Host data is registered in the cycle after the read, so ring_data_valid
  // follows ring_pop by two cycles. Decoder data is taken straight from the
  // memory output in the cycle after its read.
  assign access_rdata = memory_rdata[access_memory];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_pending     <= 1'b0;
      pop_found       <= 1'b0;
      pop_memory      <= 1'b0;
      access_memory   <= 1'b0;
      ring_data_valid <= 1'b0;
      ring_data       <= '0;
    end else begin
      pop_pending     <= ring_pop;
      pop_found       <= pop_hit;
      pop_memory      <= read_pointer[8];
      ring_data_valid <= pop_pending;
      if (access_valid && access_ready) begin
        access_memory <= access_addr[8];
      end
      if (pop_pending) begin
        ring_data <= pop_found ? memory_rdata[pop_memory] : '0;
      end
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // Only rst_n clears the pointers, so complete reports survive a soft reset
  logic [9:0] added_words;

  assign added_words = commit ? 10'(commit_words) : 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      ring_words    <= '0;
      report_done   <= 1'b0;
    end else begin
      if (pop_hit) begin
        read_pointer <= read_pointer + 9'd1;
      end
      if (commit) begin
        write_pointer <= write_pointer + 9'(commit_words);
      end
      ring_words  <= ring_words + added_words - 10'(pop_hit);
      report_done <= commit;
    end
  end

endmodule
