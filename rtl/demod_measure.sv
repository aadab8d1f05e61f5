// ============================================================================
// demod_measure.sv : residual carrier from the first search symbols
// ============================================================================

module demod_measure (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  input  logic               product_valid,
  input  logic [2:0]         product_kind,
  input  logic signed [27:0] product,
  input  logic               products_done,

  input  logic [23:0]        freq_first,
  input  logic               freq_changed,
  input  logic [23:0]        carrier_host,

  output logic               carrier_set,
  output logic [23:0]        carrier_set_value,
  output logic               finished
);

  localparam int DEAD_BAND = 187;
  localparam int LIMIT     = 4881;
  localparam int TURN      = 16513;

  // Product kinds from the search's multiplier
  localparam logic [2:0] KIND_COARSE_I     = 3'd1;
  localparam logic [2:0] KIND_COARSE_Q_ADD = 3'd2;
  localparam logic [2:0] KIND_COARSE_Q_SUB = 3'd3;
  localparam logic [2:0] KIND_FINE_I       = 3'd4;
  localparam logic [2:0] KIND_FINE_Q_ADD   = 3'd5;
  localparam logic [2:0] KIND_FINE_Q_SUB   = 3'd6;
  localparam logic [2:0] KIND_TOTAL        = 3'd7;

  // Bias that makes the rounded quotient positive for the restoring division
  localparam logic [25:0] DIVISOR = 26'd2032;
  localparam logic [25:0] BIAS    = 26'd33292288;

  // Wait after the last product for the coherence stages
  localparam int SETTLE = 5;

  typedef enum logic [3:0] {
    IDLE,
    SETTLING,
    TEST,
    FINE,
    COARSE,
    DIVIDE,
    TARGET,
    ALIGN,
    CHECK
  } state_t;

  state_t state;

  // ==========================================================================
  // Sums P_4, P_2 and Q
  // ==========================================================================

  logic signed [33:0] fine_i;
  logic signed [33:0] fine_q;
  logic signed [33:0] coarse_i;
  logic signed [33:0] coarse_q;
  logic [33:0]        total;
  logic               term_valid;
  logic [2:0]         term_kind;
  logic signed [33:0] term;

  // Each product is registered with its sign applied before it is added
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else if (clear) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_kind <= '0;
      term      <= '0;
    end else begin
      term_kind <= product_kind;
      if ((product_kind == KIND_COARSE_Q_SUB) || (product_kind == KIND_FINE_Q_SUB)) begin
        term <= -34'(product);
      end else begin
        term <= 34'(product);
      end
    end
  end

  // Each sum is added in two halves, and the carry out of the low half
  // reaches the high half a cycle later. A sum is complete two cycles after
  // its last term, within the wait below.
  localparam int SUMS = 5;

  logic [SUMS-1:0]   sum_take;
  logic [16:0]       sum_low   [SUMS];
  logic [16:0]       sum_high  [SUMS];
  logic [SUMS-1:0]   sum_carry;

  always_comb begin
    sum_take    = '0;
    sum_take[0] = term_kind == KIND_COARSE_I;
    sum_take[1] = (term_kind == KIND_COARSE_Q_ADD) || (term_kind == KIND_COARSE_Q_SUB);
    sum_take[2] = term_kind == KIND_FINE_I;
    sum_take[3] = (term_kind == KIND_FINE_Q_ADD) || (term_kind == KIND_FINE_Q_SUB);
    sum_take[4] = term_kind == KIND_TOTAL;
    sum_take    = term_valid ? sum_take : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_carry <= '0;
      for (int index = 0; index < SUMS; index++) begin
        sum_low[index]  <= '0;
        sum_high[index] <= '0;
      end
    end else if (clear) begin
      sum_carry <= '0;
      for (int index = 0; index < SUMS; index++) begin
        sum_low[index]  <= '0;
        sum_high[index] <= '0;
      end
    end else begin
      for (int index = 0; index < SUMS; index++) begin
        {sum_carry[index], sum_low[index]} <= {1'b0, sum_low[index]} + (sum_take[index] ? {1'b0, term[16:0]} : 18'd0);
        sum_high[index] <= sum_high[index] + (sum_take[index] ? term[33:17] : 17'd0) + 17'(sum_carry[index]);
      end
    end
  end

  assign coarse_i = {sum_high[0], sum_low[0]};
  assign coarse_q = {sum_high[1], sum_low[1]};
  assign fine_i   = {sum_high[2], sum_low[2]};
  assign fine_q   = {sum_high[3], sum_low[3]};
  assign total    = {sum_high[4], sum_low[4]};

  // ==========================================================================
  // Coherence, 4 abs(P_4) >= 3 Q
  // ==========================================================================

  // Four register stages run freely behind the sums, and the test waits
  // SETTLE cycles after the last product for them and the last carry.
  logic [33:0] fine_abs_i;
  logic [33:0] fine_abs_q;
  logic [33:0] fine_larger;
  logic [33:0] fine_smaller;
  logic [35:0] fine_magnitude;
  logic [37:0] total_scaled;
  logic [37:0] total_delayed;
  logic        total_nonzero;
  logic        coherent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_abs_i     <= '0;
      fine_abs_q     <= '0;
      fine_larger    <= '0;
      fine_smaller   <= '0;
      fine_magnitude <= '0;
      total_scaled   <= '0;
      total_delayed  <= '0;
      total_nonzero  <= 1'b0;
      coherent       <= 1'b0;
    end else begin
      // Magnitudes
      fine_abs_i <= fine_i[33] ? 34'(-fine_i) : 34'(fine_i);
      fine_abs_q <= fine_q[33] ? 34'(-fine_q) : 34'(fine_q);
      total_nonzero <= total != '0;
      total_scaled  <= 38'(total) + 38'({total, 1'b0});

      // Larger and smaller
      fine_larger   <= (fine_abs_i >= fine_abs_q) ? fine_abs_i : fine_abs_q;
      fine_smaller  <= (fine_abs_i >= fine_abs_q) ? fine_abs_q : fine_abs_i;
      total_delayed <= total_scaled;

      // Magnitude rule and test
      fine_magnitude <= 36'(fine_larger) + 36'(fine_smaller >> 1);
      coherent       <= total_nonzero & ({fine_magnitude, 2'b00} >= total_delayed);
    end
  end

  // ==========================================================================
  // Phases and step
  // ==========================================================================

  logic               arctan_start;
  logic               arctan_done;
  logic [23:0]        arctan_angle;
  logic signed [33:0] arctan_i;
  logic signed [33:0] arctan_q;
  logic [23:0]        fine_angle;

  assign arctan_i = (state == COARSE) ? coarse_i : fine_i;
  assign arctan_q = (state == COARSE) ? coarse_q : fine_q;

  demod_arctan u_arctan (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .start  (arctan_start),
    .in_i   (arctan_i),
    .in_q   (arctan_q),
    .done   (arctan_done),
    .angle  (arctan_angle)
  );

  // k = floor(2 phi_2 - phi_4 + 1/2) picks the turn of phi_4, and
  // step = round(2^24 (phi_4 + k) / 2032) with both phases in 2^-24 turn.
  logic signed [26:0] turn_pick;
  logic signed [1:0]  turn;
  logic signed [25:0] turns;
  logic [25:0]        dividend;

  assign turn_pick = (27'(signed'(arctan_angle)) <<< 1) - 27'(signed'(fine_angle)) + 27'sd8388608;
  assign turn      = 2'(turn_pick >>> 24);
  assign turns     = 26'(signed'(fine_angle)) + (26'(turn) <<< 24);
  assign dividend  = 26'(turns) + 26'd1016 + BIAS;

  logic [25:0] remainder;
  logic [14:0] quotient;
  logic [3:0]  bit_index;
  logic [25:0] divisor_shifted;
  logic        fits;

  assign divisor_shifted = DIVISOR << bit_index;
  assign fits            = remainder >= divisor_shifted;

  logic signed [15:0] step;
  logic signed [16:0] step_aligned;
  logic signed [25:0] target;
  logic signed [25:0] distance;
  logic [2:0]         settle;

  assign step     = signed'({1'b0, quotient}) - 16'sd16384;
  assign distance = target - 26'(signed'(carrier_host));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      arctan_start      <= 1'b0;
      fine_angle        <= '0;
      remainder         <= '0;
      quotient          <= '0;
      bit_index         <= '0;
      settle            <= '0;
      target            <= '0;
      step_aligned      <= '0;
      carrier_set       <= 1'b0;
      carrier_set_value <= '0;
      finished          <= 1'b0;
    end else if (clear) begin
      state        <= IDLE;
      arctan_start <= 1'b0;
      carrier_set  <= 1'b0;
      finished     <= 1'b0;
    end else begin
      arctan_start <= 1'b0;
      carrier_set  <= 1'b0;
      finished     <= 1'b0;
      case (state)
        IDLE: begin
          settle <= 3'(SETTLE - 1);
          if (products_done) begin
            state <= SETTLING;
          end
        end
        SETTLING: begin
          settle <= settle - 3'd1;
          if (settle == '0) begin
            state <= TEST;
          end
        end
        TEST: begin
          if (coherent & !freq_changed) begin
            state        <= FINE;
            arctan_start <= 1'b1;
          end else begin
            state    <= IDLE;
            finished <= 1'b1;
          end
        end
        FINE: begin
          if (arctan_done) begin
            state        <= COARSE;
            fine_angle   <= arctan_angle;
            arctan_start <= 1'b1;
          end
        end
        COARSE: begin
          if (arctan_done) begin
            state     <= DIVIDE;
            remainder <= dividend;
            quotient  <= '0;
            bit_index <= 4'd14;
          end
        end
        DIVIDE: begin
          quotient[bit_index] <= fits;
          if (fits) begin
            remainder <= remainder - divisor_shifted;
          end
          bit_index <= bit_index - 4'd1;
          if (bit_index == '0) begin
            state <= TARGET;
          end
        end
        TARGET: begin
          state  <= ALIGN;
          target <= 26'(signed'(freq_first)) + 26'(step);
        end
        // The 2-symbol phase repeats every TURN units, more than twice the
        // limit, so at most one of its turns lies within the limit.
        ALIGN: begin
          state <= CHECK;
          if (distance > 26'(LIMIT)) begin
            step_aligned <= 17'(step) - 17'(TURN);
            target       <= target - 26'(TURN);
          end else if (distance < -26'(LIMIT)) begin
            step_aligned <= 17'(step) + 17'(TURN);
            target       <= target + 26'(TURN);
          end else begin
            step_aligned <= 17'(step);
          end
        end
        default: begin
          state    <= IDLE;
          finished <= 1'b1;
          if (((step_aligned > 17'(DEAD_BAND)) | (step_aligned < -17'(DEAD_BAND)))
              && (distance <= 26'(LIMIT)) && (distance >= -26'(LIMIT))) begin
            carrier_set       <= 1'b1;
            carrier_set_value <= target[23:0];
          end
        end
      endcase
    end
  end

endmodule
