// ============================================================================
// rs_decoder.sv : Reed-Solomon (63,55) block decoder over GF(64)
// ============================================================================

module rs_decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       soft_reset,

  input  logic       symbol_valid,
  input  logic [5:0] symbol,
  input  logic       start,
  input  logic [5:0] pad_mask,

  output logic       error_valid,
  output logic       error_data,
  output logic [5:0] error_index,
  output logic [5:0] error_value,
  output logic       done,
  output logic       failed,
  output logic [2:0] corrected
);

  // Powers of the primitive element a
  function automatic logic [5:0] alpha_power(int exponent);
    logic [5:0] value;
    value = 6'd1;
    for (int step = 0; step < exponent; step++) begin
      value = {value[4:0], 1'b0} ^ (value[5] ? 6'b00_0011 : 6'b00_0000);
    end
    return value;
  endfunction

  // Squaring is linear, so it needs no multiplier
  function automatic logic [5:0] square(logic [5:0] value);
    return {value[5], value[2] ^ value[5], value[4], value[1] ^ value[4], value[3], value[0] ^ value[3]};
  endfunction

  typedef enum logic [3:0] {
    S_IDLE,
    S_LOAD,
    S_DELTA,
    S_SCALE,
    S_UPDATE,
    S_OMEGA,
    S_CHIEN,
    S_FORNEY,
    S_FINISH
  } state_t;

  state_t          state;
  logic [8:1][5:0] syndrome;
  logic [5:0]      symbol_total;
  logic [3:0]      iteration;
  logic [4:0][5:0] window;
  logic [4:0][5:0] lambda;
  logic [4:0][5:0] previous;
  logic [4:0][5:0] partial;
  logic [5:0]      gamma;
  logic [5:0]      delta;
  logic [3:0]      degree;
  logic            grow;
  logic [5:0]      position;
  logic [2:0]      roots;
  logic [5:0]      forney_power;
  logic [5:0]      forney_value;
  logic            block_failed;

  // ==========================================================================
  // Constant multipliers
  // ==========================================================================

  // Symbols arrive last-sent first, so the Horner step multiplies by a^-j.
  // The sums are then the syndromes of the same errors at locators a^-k,
  // where k counts from the first-sent symbol, so the Chien search below
  // finds k directly and Forney needs no rescaling.
  logic [8:1][5:0] horner;
  logic [4:0][5:0] lambda_step;
  logic [3:0][5:0] partial_step;

  for (genvar power = 1; power <= 8; power++) begin : g_horner
    localparam logic [5:0] FACTOR = alpha_power(63 - power);

    gf_multiply u_multiply (
      .a       (syndrome[power]),
      .b       (FACTOR),
      .product (horner[power])
    );
  end

  // Chien search steps from a^k to a^(k+1): lambda_m by a^m and the
  // evaluator terms by a^(m+1), which folds in the factor a^k of Forney.
  for (genvar term = 0; term < 5; term++) begin : g_lambda_step
    localparam logic [5:0] FACTOR = alpha_power(term);

    gf_multiply u_multiply (
      .a       (lambda[term]),
      .b       (FACTOR),
      .product (lambda_step[term])
    );
  end

  for (genvar term = 0; term < 4; term++) begin : g_partial_step
    localparam logic [5:0] FACTOR = alpha_power(term + 1);

    gf_multiply u_multiply (
      .a       (partial[term]),
      .b       (FACTOR),
      .product (partial_step[term])
    );
  end

  // ==========================================================================
  // Shared multipliers
  // ==========================================================================

  logic [4:0][5:0] operand_a;
  logic [4:0][5:0] operand_b;
  logic [4:0][5:0] product;
  logic [5:0]      product_sum;

  always_comb begin
    for (int term = 0; term < 5; term++) begin
      case (state)
        S_SCALE: begin
          operand_a[term] = delta;
          operand_b[term] = (term == 0) ? 6'd0 : previous[term - 1];
        end
        S_UPDATE: begin
          operand_a[term] = gamma;
          operand_b[term] = lambda[term];
        end
        default: begin
          operand_a[term] = lambda[term];
          operand_b[term] = window[term];
        end
      endcase
    end

    if (state == S_FORNEY) begin
      operand_a[0] = forney_value;
      operand_b[0] = square(forney_power);
    end
  end

  for (genvar term = 0; term < 5; term++) begin : g_product
    gf_multiply u_multiply (
      .a       (operand_a[term]),
      .b       (operand_b[term]),
      .product (product[term])
    );
  end

  assign product_sum = product[0] ^ product[1] ^ product[2] ^ product[3] ^ product[4];

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [3:0] grown_degree;
  logic       length_change;
  logic [5:0] locator_sum;
  logic [5:0] evaluator_sum;
  logic [5:0] derivative;
  logic       last_position;
  logic       pad_violation;

  assign grown_degree  = iteration - degree;
  assign length_change = (delta != '0) && ({degree, 1'b0} <= 5'(iteration - 4'd1));
  assign locator_sum   = lambda[0] ^ lambda[1] ^ lambda[2] ^ lambda[3] ^ lambda[4];
  assign evaluator_sum = partial[0] ^ partial[1] ^ partial[2] ^ partial[3];
  assign derivative    = lambda[1] ^ lambda[3];
  assign last_position = position == symbol_total - 6'd1;

  // Padding bits of the last data symbol are known zero, so a correction
  // that sets one is a decoding failure.
  assign pad_violation = (position == symbol_total - 6'd9) && ((forney_value & pad_mask) != '0);

  assign error_valid = (state == S_FORNEY) && (iteration == 4'd5) && !pad_violation;
  assign error_data  = position < symbol_total - 6'd8;
  assign error_index = position;
  assign error_value = forney_value;
  assign done        = state == S_FINISH;
  assign failed      = block_failed || ({1'b0, roots} != degree);
  assign corrected   = failed ? 3'd0 : roots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      syndrome     <= '0;
      symbol_total <= '0;
      iteration    <= '0;
      window       <= '0;
      lambda       <= '0;
      previous     <= '0;
      partial      <= '0;
      gamma        <= '0;
      delta        <= '0;
      degree       <= '0;
      grow         <= 1'b0;
      position     <= '0;
      roots        <= '0;
      forney_power <= '0;
      forney_value <= '0;
      block_failed <= 1'b0;
    end else if (soft_reset) begin
      state        <= S_IDLE;
      syndrome     <= '0;
      symbol_total <= '0;
      iteration    <= '0;
      window       <= '0;
      lambda       <= '0;
      previous     <= '0;
      partial      <= '0;
      gamma        <= '0;
      delta        <= '0;
      degree       <= '0;
      grow         <= 1'b0;
      position     <= '0;
      roots        <= '0;
      forney_power <= '0;
      forney_value <= '0;
      block_failed <= 1'b0;
    end else begin
      case (state)

        // Horner accumulation
        S_IDLE: begin
          if (symbol_valid) begin
            for (int power = 1; power <= 8; power++) begin
              syndrome[power] <= horner[power] ^ symbol;
            end
            symbol_total <= symbol_total + 6'd1;
          end
          if (start) begin
            state <= S_LOAD;
          end
        end

        // Berlekamp-Massey without inversion. The locator comes out scaled
        // by a nonzero constant, which changes neither its roots nor the
        // Forney quotient.
        S_LOAD: begin
          block_failed <= 1'b0;
          degree       <= '0;
          roots        <= '0;
          if (syndrome == '0) begin
            state <= S_FINISH;
          end else begin
            window    <= {24'd0, syndrome[1]};
            syndrome  <= {syndrome[1], syndrome[8:2]};
            lambda    <= {24'd0, 6'd1};
            previous  <= {24'd0, 6'd1};
            gamma     <= 6'd1;
            iteration <= 4'd1;
            state     <= S_DELTA;
          end
        end

        S_DELTA: begin
          delta <= product_sum;
          state <= S_SCALE;
        end

        S_SCALE: begin
          partial <= product;
          grow    <= length_change;
          if (length_change) begin
            previous <= lambda;
            degree   <= grown_degree;
          end else begin
            previous <= {previous[3:0], 6'd0};
          end
          if (length_change && grown_degree > 4'd4) begin
            block_failed <= 1'b1;
            state        <= S_FINISH;
          end else begin
            state <= S_UPDATE;
          end
        end

        S_UPDATE: begin
          for (int term = 0; term < 5; term++) begin
            lambda[term] <= product[term] ^ partial[term];
          end
          if (grow) begin
            gamma <= delta;
          end
          syndrome <= {syndrome[1], syndrome[8:2]};
          if (iteration == 4'd8) begin
            window    <= {24'd0, syndrome[1]};
            iteration <= '0;
            state     <= S_OMEGA;
          end else begin
            window    <= {window[3:0], syndrome[1]};
            iteration <= iteration + 4'd1;
            state     <= S_DELTA;
          end
        end

        // Error evaluator, omega_m = sum of lambda_i S_(m+1-i)
        S_OMEGA: begin
          partial[iteration[1:0]] <= product_sum;
          window   <= {window[3:0], syndrome[1]};
          syndrome <= {syndrome[1], syndrome[8:2]};
          if (iteration == 4'd3) begin
            position <= '0;
            state    <= S_CHIEN;
          end else begin
            iteration <= iteration + 4'd1;
          end
        end

        // Chien search over the block's positions
        S_CHIEN: begin
          if (locator_sum == '0) begin
            forney_power <= derivative;
            forney_value <= evaluator_sum;
            iteration    <= '0;
            if (derivative == '0) begin
              block_failed <= 1'b1;
              state        <= S_FINISH;
            end else begin
              state <= S_FORNEY;
            end
          end else begin
            lambda       <= lambda_step;
            partial[3:0] <= partial_step;
            position     <= position + 6'd1;
            if (last_position) begin
              state <= S_FINISH;
            end
          end
        end

        // Forney value as the evaluator times derivative^62, by squaring
        S_FORNEY: begin
          if (iteration != 4'd5) begin
            forney_power <= square(forney_power);
            forney_value <= product[0];
            iteration    <= iteration + 4'd1;
          end else if (pad_violation) begin
            block_failed <= 1'b1;
            state        <= S_FINISH;
          end else begin
            roots        <= roots + 3'd1;
            lambda       <= lambda_step;
            partial[3:0] <= partial_step;
            position     <= position + 6'd1;
            if (last_position) begin
              state <= S_FINISH;
            end else begin
              state <= S_CHIEN;
            end
          end
        end

        // Clear for the next block
        S_FINISH: begin
          syndrome     <= '0;
          symbol_total <= '0;
          state        <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end

      endcase
    end
  end

endmodule
