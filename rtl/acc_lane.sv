// ============================================================================
// acc_lane.sv : one read-add-write accumulation lane
// ============================================================================

module acc_lane
  import rx_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic       clk,
  // Also disables the assertions during reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic       rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic       flush,

  input  logic       issue,
  input  logic       first,
  input  logic       accumulator,
  input  logic [8:0] position,
  input  sample_t    sample,

  output bank_req_t  rd_req,
  input  bank_rsp_t  rd_rsp,
  output bank_req_t  wr_req,

  output logic [NUM_BANKS-1:0] rd_claim,
  output logic [NUM_BANKS-1:0] wr_claim
);

  // The read data reach the port return register at stage RETURN_STAGE and
  // the sum is written back two stages later, eight cycles after the read.
  localparam int RETURN_STAGE = 6;

  // ==========================================================================
  // Address
  // ==========================================================================

  logic [9:0] position_sum;
  logic [8:0] lane_position;
  logic [2:0] bank;
  logic [6:0] row;

  // Bank map with the step at 504 that keeps the symbol wrap in five banks
  always_comb begin
    position_sum = {1'b0, position} + 10'(LANE);
    if (position_sum >= 10'(SYMBOL_CHIPS)) begin
      lane_position = 9'(position_sum - 10'(SYMBOL_CHIPS));
    end else begin
      lane_position = position_sum[8:0];
    end
    bank = lane_position[2:0] + 3'(lane_position >= 9'd504);
    row  = {accumulator, lane_position[8:3]};
  end

  // ==========================================================================
  // Read request and delay line
  // ==========================================================================

  logic                         rd_valid;
  logic [RETURN_STAGE:0]        stage_valid;
  logic [RETURN_STAGE:0]        stage_first;
  logic [RETURN_STAGE:0][2:0]   stage_bank;
  logic [RETURN_STAGE:0][6:0]   stage_row;
  sample_t [RETURN_STAGE:0]     stage_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid    <= 1'b0;
      stage_valid <= '0;
    end else if (flush) begin
      rd_valid    <= 1'b0;
      stage_valid <= '0;
    end else begin
      rd_valid    <= issue & ~first;
      stage_valid <= {stage_valid[RETURN_STAGE-1:0], issue};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first  <= '0;
      stage_bank   <= '0;
      stage_row    <= '0;
      stage_sample <= '0;
    end else begin
      stage_first  <= {stage_first[RETURN_STAGE-1:0], first};
      stage_bank   <= {stage_bank[RETURN_STAGE-1:0], bank};
      stage_row    <= {stage_row[RETURN_STAGE-1:0], row};
      stage_sample <= {stage_sample[RETURN_STAGE-1:0], sample};
    end
  end

  always_comb begin
    rd_req       = '0;
    rd_req.valid = rd_valid;
    rd_req.bank  = stage_bank[0];
    rd_req.row   = {2'b00, stage_row[0]};
  end

  // ==========================================================================
  // Port return register
  // ==========================================================================

  logic [31:0] return_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_data <= '0;
    end else begin
      return_data <= rd_rsp.data;
    end
  end

  // ==========================================================================
  // Sum
  // ==========================================================================

  // With at most 88 symbols a block and |sample| <= 40 a sum stays within
  // 3,520, so the 16-bit halves cannot wrap.
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  always_comb begin
    sample_i = 16'(stage_sample[RETURN_STAGE].i);
    sample_q = 16'(stage_sample[RETURN_STAGE].q);
    if (stage_first[RETURN_STAGE]) begin
      sum_i = sample_i;
      sum_q = sample_q;
    end else begin
      sum_i = return_data[15:0] + sample_i;
      sum_q = return_data[31:16] + sample_q;
    end
  end

  logic        sum_valid;
  logic [2:0]  sum_bank;
  logic [6:0]  sum_row;
  logic [31:0] sum_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (flush) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= stage_valid[RETURN_STAGE];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_bank <= '0;
      sum_row  <= '0;
      sum_data <= '0;
    end else begin
      sum_bank <= stage_bank[RETURN_STAGE];
      sum_row  <= stage_row[RETURN_STAGE];
      sum_data <= {sum_q, sum_i};
    end
  end

  // ==========================================================================
  // Write request
  // ==========================================================================

  logic        wr_valid;
  logic [2:0]  wr_bank;
  logic [6:0]  wr_row;
  logic [31:0] wr_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (flush) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bank <= '0;
      wr_row  <= '0;
      wr_data <= '0;
    end else begin
      wr_bank <= sum_bank;
      wr_row  <= sum_row;
      wr_data <= sum_data;
    end
  end

  always_comb begin
    wr_req       = '0;
    wr_req.valid = wr_valid;
    wr_req.write = 1'b1;
    wr_req.bank  = wr_bank;
    wr_req.row   = {2'b00, wr_row};
    wr_req.data  = wr_data;
  end

  // ==========================================================================
  // Bank claims
  // ==========================================================================

  // Banks of the read and write requests of the next cycle, one-hot
  always_comb begin
    rd_claim = '0;
    wr_claim = '0;
    if (!flush && issue && !first) begin
      rd_claim[bank] = 1'b1;
    end
    if (!flush && sum_valid) begin
      wr_claim[sum_bank] = 1'b1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Every read issued comes back on time
  logic read_expected;

  assign read_expected = stage_valid[RETURN_STAGE-1] & ~stage_first[RETURN_STAGE-1];

  read_returns: assert property (@(posedge clk) disable iff (!rst_n) !read_expected || rd_rsp.valid);

endmodule
