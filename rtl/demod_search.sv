// ============================================================================
// demod_search.sv : three-finger symbol correlation and SFD search
// ============================================================================

module demod_search
  import rx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               fresh,

  input  logic               active,
  // The offset stands for the position and the chip count
  /* verilator lint_off UNUSEDSIGNAL */
  input  stream_t            stream,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]         offset_diff,
  input  logic               word_start,
  input  logic               word_end,
  input  logic               lag_moved,
  input  logic signed [2:0]  lag_step,

  output logic               symbol_done,
  output logic [4:0]         search_count,

  output logic               decision,
  output logic               found,
  output logic               settled,
  output logic               path_held,
  output logic [1:0]         finger,
  output logic signed [3:0]  reference_i,
  output logic signed [3:0]  reference_q,

  output logic               product_valid,
  output logic [2:0]         product_kind,
  output logic signed [27:0] product,
  output logic               products_done,
  output logic [23:0]        freq_first,
  output logic               freq_changed
);

  // Non-residues modulo 127, the chips where the preamble code is -1
  localparam logic [127:0] CODE_NEGATIVE = 128'h68d5f663be69680e8fe96982399054e8;

  localparam int FINGERS         = 3;
  localparam int HISTORY         = 8;
  localparam int DEPTH           = 7;
  localparam int MEASURE_SYMBOLS = 16;
  localparam int VALUE_STEPS     = 6;
  localparam int MEASURE_STEPS   = 27;
  localparam int ENERGY_SHIFT    = 3;

  typedef struct packed {
    logic signed [13:0] i;
    logic signed [13:0] q;
  } complex_t;

  // ==========================================================================
  // Code chips of the word
  // ==========================================================================

  // The sample at offset p from the lag is code chip (p + 1) >> 2 of finger
  // ((p + 1) mod 4) - 1, and no finger takes p mod 4 = 2. A word spans two
  // chip numbers at most. Chip 127 and 128 stand for chips 0 and 1 of the
  // next symbol. The finger and sign of each lane are registered from the
  // offset of the word entering the stream stage.
  //
  // The offset comes as the unwrapped difference of the position and the
  // lag. A symbol holds 4 x 127 chips, so a wrap of 508 only adds 127 to
  // the chip number, and the tables below take the chip modulo 127 at once.
  logic [9:0]                      chip_offset;
  logic [7:0]                      base_chip;
  logic [1:0]                      base_phase;
  logic                            low_negative;
  logic                            high_negative;
  logic                            low_used;
  logic                            high_used;
  logic [NUM_LANES-1:0]            lane_used;
  logic [NUM_LANES-1:0]            lane_negative;
  logic [1:0]                      lane_phase  [NUM_LANES];
  logic signed [7:0]               term_i [FINGERS];
  logic signed [7:0]               term_q [FINGERS];
  logic [6:0]                      term_size_i [NUM_LANES];
  logic [6:0]                      term_size_q [NUM_LANES];
  logic                            take;

  // Code sign and use of chip (base + ahead) modulo 127 for a signed base
  function automatic logic [255:0] chip_table(input int ahead, input logic negative);
    logic [255:0] table_bits;
    int           chip;
    for (int index = 0; index < 256; index++) begin
      chip = (index >= 128) ? index - 256 : index;
      chip = (chip + ahead + 254) % 127;
      table_bits[index] = negative ? CODE_NEGATIVE[chip] : (chip != 0);
    end
    return table_bits;
  endfunction

  localparam logic [255:0] LOW_NEGATIVE  = chip_table(0, 1'b1);
  localparam logic [255:0] HIGH_NEGATIVE = chip_table(1, 1'b1);
  localparam logic [255:0] LOW_USED      = chip_table(0, 1'b0);
  localparam logic [255:0] HIGH_USED     = chip_table(1, 1'b0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_used     <= '0;
      lane_negative <= '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_phase[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_phase[lane]    <= 2'(base_phase + 2'(lane));
        lane_used[lane]     <= ((3'(base_phase) + 3'(lane) < 3'd4) ? low_used : high_used) & (2'(base_phase + 2'(lane)) != 2'd3);
        lane_negative[lane] <= (3'(base_phase) + 3'(lane) < 3'd4) ? low_negative : high_negative;
      end
    end
  end

  always_comb begin
    chip_offset   = offset_diff + 10'd1;
    base_chip     = chip_offset[9:2];
    base_phase    = chip_offset[1:0];
    low_negative  = LOW_NEGATIVE[base_chip];
    high_negative = HIGH_NEGATIVE[base_chip];
    low_used      = LOW_USED[base_chip];
    high_used     = HIGH_USED[base_chip];
  end

  // Sample sizes at the three fingers
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      term_size_i[lane] = '0;
      term_size_q[lane] = '0;
      if (lane_used[lane]) begin
        term_size_i[lane] = stream.samples[lane].i[6] ? 7'(-stream.samples[lane].i) : 7'(stream.samples[lane].i);
        term_size_q[lane] = stream.samples[lane].q[6] ? 7'(-stream.samples[lane].q) : 7'(stream.samples[lane].q);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < FINGERS; k++) begin
      term_i[k] = '0;
      term_q[k] = '0;
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_used[lane]) begin
        term_i[lane_phase[lane]] = term_i[lane_phase[lane]] + (lane_negative[lane] ? -8'(stream.samples[lane].i) : 8'(stream.samples[lane].i));
        term_q[lane_phase[lane]] = term_q[lane_phase[lane]] + (lane_negative[lane] ? -8'(stream.samples[lane].q) : 8'(stream.samples[lane].q));
      end
    end
  end

  assign take = active & stream.valid;

  logic                           s1_valid;
  logic                           s1_start;
  logic                           s1_end;
  logic signed [7:0]              s1_term_i [FINGERS];
  logic signed [7:0]              s1_term_q [FINGERS];
  logic [6:0]                     s1_size_i [NUM_LANES];
  logic [6:0]                     s1_size_q [NUM_LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (clear) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_start  <= 1'b0;
      s1_end    <= 1'b0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        s1_size_i[lane] <= '0;
        s1_size_q[lane] <= '0;
      end
      for (int k = 0; k < FINGERS; k++) begin
        s1_term_i[k] <= '0;
        s1_term_q[k] <= '0;
      end
    end else begin
      s1_start  <= word_start;
      s1_end    <= word_end;
      s1_size_i <= term_size_i;
      s1_size_q <= term_size_q;
      s1_term_i <= term_i;
      s1_term_q <= term_q;
    end
  end

  // ==========================================================================
  // Symbol values z_k
  // ==========================================================================

  // A symbol counts only from its own chip 0 on, so the one in progress at
  // the start is skipped. The word that ends a symbol holds no chip of the
  // next one.
  complex_t [FINGERS-1:0] z;
  complex_t [FINGERS-1:0] z_sum;
  complex_t [FINGERS-1:0] z_final;
  logic                   z_ready;
  logic                   symbol_active;

  always_comb begin
    for (int k = 0; k < FINGERS; k++) begin
      z_sum[k].i = z[k].i + 14'(s1_term_i[k]);
      z_sum[k].q = z[k].q + 14'(s1_term_q[k]);
    end
  end

  assign symbol_done = z_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_ready       <= 1'b0;
      symbol_active <= 1'b0;
    end else if (clear) begin
      z_ready       <= 1'b0;
      symbol_active <= 1'b0;
    end else begin
      z_ready <= s1_valid & s1_end & symbol_active;
      if (s1_valid && s1_start) begin
        symbol_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z       <= '0;
      z_final <= '0;
    end else begin
      z_final <= z_sum;
      if (s1_valid && s1_end) begin
        z <= '0;
      end else if (s1_valid && s1_start) begin
        for (int k = 0; k < FINGERS; k++) begin
          z[k].i <= 14'(s1_term_i[k]);
          z[k].q <= 14'(s1_term_q[k]);
        end
      end else if (s1_valid) begin
        z <= z_sum;
      end
    end
  end

  // ==========================================================================
  // Symbol energy and its running mean
  // ==========================================================================

  // Two stages behind the symbol values, so that the squares, their sum and
  // the accumulation take a cycle each. The mean is kept as eight times its
  // value, updated two cycles after z_ready, so that the energy of a
  // near-silent search does not truncate to 0.
  logic                     s2_valid;
  logic                     s2_start;
  logic                     s2_end;
  logic [13:0]              s2_power [NUM_LANES];
  logic                     s3_valid;
  logic                     s3_start;
  logic                     s3_end;
  logic [16:0]              power_sum;
  logic [16:0]              word_energy;
  logic [21:0]              energy;
  logic [21:0]              energy_sum;
  logic [21:0]              energy_final;
  logic [24:0]              energy_mean;
  logic                     energy_wait;
  logic                     energy_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (clear) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_start <= 1'b0;
      s2_end   <= 1'b0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        s2_power[lane] <= '0;
      end
    end else begin
      s2_start <= s1_start;
      s2_end   <= s1_end;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        s2_power[lane] <= 14'(s1_size_i[lane] * s1_size_i[lane]) + 14'(s1_size_q[lane] * s1_size_q[lane]);
      end
    end
  end

  always_comb begin
    power_sum = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      power_sum = power_sum + 17'(s2_power[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_start    <= 1'b0;
      s3_end      <= 1'b0;
      word_energy <= '0;
    end else begin
      s3_start    <= s2_start;
      s3_end      <= s2_end;
      word_energy <= power_sum;
    end
  end

  assign energy_sum = energy + 22'(word_energy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy       <= '0;
      energy_final <= '0;
    end else begin
      energy_final <= energy_sum;
      if (s3_valid && s3_end) begin
        energy <= '0;
      end else if (s3_valid && s3_start) begin
        energy <= 22'(word_energy);
      end else if (s3_valid) begin
        energy <= energy_sum;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_wait  <= 1'b0;
      energy_ready <= 1'b0;
    end else if (clear) begin
      energy_wait  <= 1'b0;
      energy_ready <= 1'b0;
    end else begin
      energy_wait  <= z_ready;
      energy_ready <= energy_wait;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_mean <= '0;
    end else if (clear) begin
      energy_mean <= '0;
    end else if (energy_ready) begin
      energy_mean <= energy_mean + 25'(energy_final) - (energy_mean >> ENERGY_SHIFT);
    end
  end

  // ==========================================================================
  // Frequency over the measurement symbols
  // ==========================================================================

  logic freq_watch;

  assign freq_watch = take & symbol_active & (search_count < 5'(MEASURE_SYMBOLS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_first   <= '0;
      freq_changed <= 1'b0;
    end else if (clear) begin
      freq_changed <= 1'b0;
    end else if (take && !symbol_active && word_start) begin
      freq_first   <= stream.freq;
      freq_changed <= 1'b0;
    end else if (freq_watch && (stream.freq != freq_first)) begin
      freq_changed <= 1'b1;
    end
  end

  // ==========================================================================
  // History of the last seven symbols
  // ==========================================================================

  // Entry 0 is the newest symbol once it is complete. Entries 2 and 4 serve
  // the measurement, entries 0, 3, 4 and 6 the data reference.
  complex_t [DEPTH-1:0][FINGERS-1:0] history;
  logic [4:0]                        symbol_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (z_ready) begin
      history <= {history[DEPTH-2:0], z_final};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_count <= '0;
      symbol_index <= '0;
    end else if (clear) begin
      search_count <= '0;
      symbol_index <= '0;
    end else if (z_ready) begin
      symbol_index <= search_count;
      if (search_count != 5'(MEASURE_SYMBOLS)) begin
        search_count <= search_count + 5'd1;
      end
    end
  end

  // ==========================================================================
  // References R_k
  // ==========================================================================

  complex_t [FINGERS-1:0] reference;

  // ==========================================================================
  // Shared multiplier
  // ==========================================================================

  // Each symbol takes the six products of d first, then, over the first 16
  // symbols, nine products a finger for P_2, P_4 and Q.
  logic [5:0]  sequence_step;
  logic        sequencing;
  logic [1:0]  step_finger;
  logic [3:0]  step_part;
  logic        step_value;
  logic        step_wanted;
  logic        step_final;
  logic [5:0]  step_offset;

  assign step_value  = sequence_step < 6'(VALUE_STEPS);
  assign step_offset = sequence_step - 6'(VALUE_STEPS);

  always_comb begin
    if (step_value) begin
      step_finger = 2'(sequence_step >> 1);
      step_part   = {3'd0, sequence_step[0]};
    end else if (step_offset < 6'd9) begin
      step_finger = 2'd0;
      step_part   = step_offset[3:0];
    end else if (step_offset < 6'd18) begin
      step_finger = 2'd1;
      step_part   = 4'(step_offset - 6'd9);
    end else begin
      step_finger = 2'd2;
      step_part   = 4'(step_offset - 6'd18);
    end
  end

  assign step_wanted = step_value
                     | ((symbol_index < 5'(MEASURE_SYMBOLS)) & (step_part < 4'd4) & (symbol_index >= 5'd2))
                     | ((symbol_index < 5'(MEASURE_SYMBOLS)) & (step_part >= 4'd4) & (symbol_index >= 5'd4));
  assign step_final  = sequence_step == 6'(VALUE_STEPS + MEASURE_STEPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencing    <= 1'b0;
      sequence_step <= '0;
    end else if (clear) begin
      sequencing    <= 1'b0;
      sequence_step <= '0;
    end else if (z_ready) begin
      sequencing    <= 1'b1;
      sequence_step <= '0;
    end else if (sequencing) begin
      sequence_step <= sequence_step + 6'd1;
      if (step_final || ((sequence_step == 6'(VALUE_STEPS + 2)) && (symbol_index >= 5'(MEASURE_SYMBOLS)))) begin
        sequencing <= 1'b0;
      end
    end
  end

  // Operands: z of the newest symbol against R, z two symbols back, z four
  // symbols back, and the two magnitudes for Q
  complex_t           newest;
  complex_t           coarse;
  complex_t           fine;
  logic [13:0]        newest_magnitude;
  logic [13:0]        fine_magnitude;
  logic signed [13:0] operand_a;
  logic signed [13:0] operand_b;
  logic [2:0]         operand_kind;

  function automatic logic [13:0] magnitude(input complex_t value);
    logic [13:0] abs_i;
    logic [13:0] abs_q;
    abs_i = value.i[13] ? 14'(-value.i) : 14'(value.i);
    abs_q = value.q[13] ? 14'(-value.q) : 14'(value.q);
    return (abs_i >= abs_q) ? abs_i + (abs_q >> 1) : abs_q + (abs_i >> 1);
  endfunction

  assign newest           = history[0][step_finger];
  assign coarse           = history[2][step_finger];
  assign fine             = history[4][step_finger];
  assign newest_magnitude = magnitude(newest);
  assign fine_magnitude   = magnitude(fine);

  always_comb begin
    operand_a    = newest.i;
    operand_b    = reference[step_finger].i;
    operand_kind = 3'd0;
    if (step_value) begin
      if (step_part[0]) begin
        operand_a = newest.q;
        operand_b = reference[step_finger].q;
      end
    end else begin
      case (step_part)
        4'd0:    begin operand_a = newest.i; operand_b = coarse.i; operand_kind = 3'd1; end
        4'd1:    begin operand_a = newest.q; operand_b = coarse.q; operand_kind = 3'd1; end
        4'd2:    begin operand_a = newest.q; operand_b = coarse.i; operand_kind = 3'd2; end
        4'd3:    begin operand_a = newest.i; operand_b = coarse.q; operand_kind = 3'd3; end
        4'd4:    begin operand_a = newest.i; operand_b = fine.i;   operand_kind = 3'd4; end
        4'd5:    begin operand_a = newest.q; operand_b = fine.q;   operand_kind = 3'd4; end
        4'd6:    begin operand_a = newest.q; operand_b = fine.i;   operand_kind = 3'd5; end
        4'd7:    begin operand_a = newest.i; operand_b = fine.q;   operand_kind = 3'd6; end
        default: begin operand_a = signed'(newest_magnitude); operand_b = signed'(fine_magnitude); operand_kind = 3'd7; end
      endcase
    end
  end

  logic               a_valid;
  logic               a_value;
  logic               a_first;
  logic               a_last_value;
  logic               a_last_product;
  logic [2:0]         a_kind;
  logic signed [13:0] a_left;
  logic signed [13:0] a_right;
  logic               b_valid;
  logic               b_value;
  logic               b_first;
  logic               b_last_value;
  logic               b_last_product;
  logic [2:0]         b_kind;
  logic signed [20:0] b_high;
  logic signed [20:0] b_low;
  logic               c_valid;
  logic               c_value;
  logic               c_first;
  logic               c_last_value;
  logic               c_last_product;
  logic [2:0]         c_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else if (clear) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      a_valid <= sequencing & step_wanted;
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  // The product takes two cycles, the halves of the right operand first
  // and their sum second
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_value        <= 1'b0;
      a_first        <= 1'b0;
      a_last_value   <= 1'b0;
      a_last_product <= 1'b0;
      a_kind         <= '0;
      a_left         <= '0;
      a_right        <= '0;
      b_value        <= 1'b0;
      b_first        <= 1'b0;
      b_last_value   <= 1'b0;
      b_last_product <= 1'b0;
      b_kind         <= '0;
      b_high         <= '0;
      b_low          <= '0;
      c_value        <= 1'b0;
      c_first        <= 1'b0;
      c_last_value   <= 1'b0;
      c_last_product <= 1'b0;
      c_kind         <= '0;
      product        <= '0;
    end else begin
      a_value        <= step_value;
      a_first        <= sequence_step == '0;
      a_last_value   <= sequence_step == 6'(VALUE_STEPS - 1);
      a_last_product <= step_final & (symbol_index == 5'(MEASURE_SYMBOLS - 1));
      a_kind         <= operand_kind;
      a_left         <= operand_a;
      a_right        <= operand_b;
      b_value        <= a_value;
      b_first        <= a_first;
      b_last_value   <= a_last_value;
      b_last_product <= a_last_product;
      b_kind         <= a_kind;
      b_high         <= 21'(a_left) * 21'(signed'(a_right[13:7]));
      b_low          <= 21'(a_left) * 21'(signed'({1'b0, a_right[6:0]}));
      c_value        <= b_value;
      c_first        <= b_first;
      c_last_value   <= b_last_value;
      c_last_product <= b_last_product;
      c_kind         <= b_kind;
      product        <= (28'(b_high) <<< 7) + 28'(b_low);
    end
  end

  assign product_valid = c_valid & !c_value;
  assign product_kind  = c_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      products_done <= 1'b0;
    end else if (clear) begin
      products_done <= 1'b0;
    end else begin
      products_done <= c_valid & c_last_product;
    end
  end

  // R_k = R_k + ((z_k - R_k) >> 3) once the six products of d have their
  // operands. The lag move at the end of the symbol is applied in the same
  // step: finger k takes the updated reference of finger k + step, and a
  // finger that enters the window starts at 0.
  logic                   update_reference;
  logic signed [2:0]      tap_step;
  complex_t [FINGERS-1:0] updated;
  logic signed [3:0]      tap_source [FINGERS];

  assign update_reference = sequencing & (sequence_step == 6'(VALUE_STEPS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_step <= '0;
    end else if (clear) begin
      tap_step <= '0;
    end else if (lag_moved) begin
      tap_step <= lag_step;
    end
  end

  always_comb begin
    for (int k = 0; k < FINGERS; k++) begin
      updated[k].i  = reference[k].i + 14'((15'(history[0][k].i) - 15'(reference[k].i)) >>> 3);
      updated[k].q  = reference[k].q + 14'((15'(history[0][k].q) - 15'(reference[k].q)) >>> 3);
      tap_source[k] = 4'(k) + 4'(tap_step);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
    end else if (clear) begin
      reference <= '0;
    end else if (update_reference) begin
      for (int k = 0; k < FINGERS; k++) begin
        case (tap_source[k])
          4'sd0:   reference[k] <= updated[0];
          4'sd1:   reference[k] <= updated[1];
          4'sd2:   reference[k] <= updated[2];
          default: reference[k] <= '0;
        endcase
      end
    end
  end

  // Lag moved since each history entry, limited to 3 chips either way, so
  // that g reads every SFD symbol at the tap of the chosen finger
  logic signed [2:0] entry_moved [DEPTH];

  function automatic logic signed [2:0] add_moved(input logic signed [2:0] moved, input logic signed [2:0] step);
    logic signed [3:0] total;
    total = 4'(moved) + 4'(step);
    if (total > 4'sd3) begin
      return 3'sd3;
    end else if (total < -4'sd3) begin
      return -3'sd3;
    end
    return 3'(total);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_moved[entry] <= '0;
      end
    end else if (z_ready) begin
      entry_moved[0] <= '0;
      for (int entry = 1; entry < DEPTH; entry++) begin
        entry_moved[entry] <= entry_moved[entry - 1];
      end
    end else if (update_reference) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_moved[entry] <= add_moved(entry_moved[entry], tap_step);
      end
    end
  end

  // ==========================================================================
  // Data finger and reference g
  // ==========================================================================

  // The finger with the largest reference magnitude carries the data, the
  // centre one on a tie, then the earlier one. g = z1 - z3 + z4 - z7 over the
  // eight SFD symbols of that finger, each taken at the finger's tap, or 0
  // where the tap was outside the window.
  logic [13:0]        strength [FINGERS];
  logic [1:0]         best;
  logic               choose;
  logic               form_g;
  logic signed [15:0] g_i;
  logic signed [15:0] g_q;
  complex_t           tap_value [4];

  function automatic complex_t entry_tap(input complex_t [FINGERS-1:0] entry, input logic [1:0] index,
                                         input logic signed [2:0] moved);
    logic signed [3:0] source;
    source = 4'(index) + 4'(moved);
    case (source)
      4'sd0:   return entry[0];
      4'sd1:   return entry[1];
      4'sd2:   return entry[2];
      default: return '0;
    endcase
  endfunction

  assign tap_value[0] = entry_tap(history[6], finger, entry_moved[6]);
  assign tap_value[1] = entry_tap(history[4], finger, entry_moved[4]);
  assign tap_value[2] = entry_tap(history[3], finger, entry_moved[3]);
  assign tap_value[3] = entry_tap(history[0], finger, entry_moved[0]);

  always_comb begin
    for (int k = 0; k < FINGERS; k++) begin
      strength[k] = magnitude(reference[k]);
    end
    if ((strength[1] >= strength[0]) && (strength[1] >= strength[2])) begin
      best = 2'd1;
    end else if (strength[0] >= strength[2]) begin
      best = 2'd0;
    end else begin
      best = 2'd2;
    end
  end

  assign choose = sequencing & (sequence_step == 6'(VALUE_STEPS + 1));
  assign form_g = sequencing & (sequence_step == 6'(VALUE_STEPS + 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finger <= 2'd1;
      g_i    <= '0;
      g_q    <= '0;
    end else begin
      if (choose) begin
        finger <= best;
      end
      if (form_g) begin
        g_i <= 16'(tap_value[0].i) - 16'(tap_value[1].i) + 16'(tap_value[2].i) - 16'(tap_value[3].i);
        g_q <= 16'(tap_value[0].q) - 16'(tap_value[1].q) + 16'(tap_value[2].q) - 16'(tap_value[3].q);
      end
    end
  end

  demod_reduce u_reduce (
    .in_i  (g_i),
    .in_q  (g_q),
    .out_i (reference_i),
    .out_q (reference_q)
  );

  // ==========================================================================
  // Decision value d = sum of Re(z_k conj(R_k))
  // ==========================================================================

  logic signed [29:0] value_sum;
  logic               value_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_ready <= 1'b0;
    end else if (clear) begin
      value_ready <= 1'b0;
    end else begin
      value_ready <= c_valid & c_value & c_last_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_sum <= '0;
    end else if (c_valid && c_value) begin
      value_sum <= (c_first ? 30'sd0 : value_sum) + 30'(product);
    end
  end

  // ==========================================================================
  // SFD test
  // ==========================================================================

  // The history turns once around after each new value, so that entry 0
  // meets the signs s = (0, +1, 0, -1, +1, 0, 0, -1) in order. The eight
  // values before it only form their sum A and magnitude sum M. Both start
  // at 0 with each search, and take no clear from a frame's end, which
  // leaves the bank's ready off their enables.
  logic [HISTORY-1:0][29:0] values;
  logic [HISTORY-1:0][29:0] preceding;
  logic signed [33:0]       preamble_sum;
  logic [33:0]              preamble_magnitude;
  logic                     preamble_steady;
  logic [3:0]               value_count;
  logic [2:0]               test_step;
  logic                     testing;
  logic signed [32:0]       signed_sum;
  logic signed [33:0]       magnitude_sum;
  logic [16:0]              signed_low;
  logic [15:0]              signed_high;
  logic                     signed_carry;
  logic [16:0]              magnitude_low;
  logic [16:0]              magnitude_high;
  logic                     magnitude_carry;
  logic signed [29:0]       oldest;

  logic [2:0]               step_next;
  logic [29:0]              value_next;
  logic                     plus_next;
  logic                     minus_next;
  logic signed [33:0]       magnitude_term;
  logic signed [32:0]       signed_term;

  // The terms of each step are registered from the value that the step
  // will find oldest. A negative term is inverted and its carry added.
  assign oldest     = values[0];
  assign value_next = values[1];
  assign step_next  = value_ready ? 3'd0 : test_step + 3'd1;
  assign plus_next  = (step_next == 3'd1) || (step_next == 3'd4);
  assign minus_next = (step_next == 3'd3) || (step_next == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_term <= '0;
      signed_term    <= '0;
    end else begin
      magnitude_term <= {4'd0, value_next ^ {30{value_next[29]}}} + 34'(value_next[29]);
      signed_term    <= (plus_next || minus_next) ? 33'(signed'(value_next ^ {30{minus_next}})) + 33'(minus_next) : 33'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_count <= '0;
      testing     <= 1'b0;
    end else if (clear) begin
      value_count <= '0;
      testing     <= 1'b0;
    end else if (value_ready) begin
      value_count <= (value_count == 4'(HISTORY)) ? value_count : value_count + 4'd1;
      testing     <= 1'b1;
    end else if (testing && (test_step == 3'(HISTORY - 1))) begin
      testing     <= 1'b0;
    end
  end

  // A and M of the eight values before the last eight
  function automatic logic [33:0] absolute(input logic [29:0] value);
    return 34'(value[29] ? 30'(-value) : value);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preceding          <= '0;
      preamble_sum       <= '0;
      preamble_magnitude <= '0;
    end else if (fresh) begin
      preceding          <= '0;
      preamble_sum       <= '0;
      preamble_magnitude <= '0;
    end else if (value_ready) begin
      preceding          <= {oldest, preceding[HISTORY-1:1]};
      preamble_sum       <= preamble_sum + 34'(oldest) - 34'(signed'(preceding[0]));
      preamble_magnitude <= preamble_magnitude + absolute(oldest) - absolute(preceding[0]);
    end
  end

  // 4A > 3M holds while the eight values are mostly positive. A and M
  // settle at each new value, long before the comparison reads the flag.
  logic signed [35:0] steady_limit;

  assign steady_limit = signed'({2'b00, preamble_magnitude}) + signed'({1'b0, preamble_magnitude, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preamble_steady <= 1'b0;
    end else begin
      preamble_steady <= (36'(preamble_sum) <<< 2) > steady_limit;
    end
  end

  // The sums are added in two halves, and the carry out of the low half
  // reaches the high half a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      values          <= '0;
      test_step       <= '0;
      signed_low      <= '0;
      signed_high     <= '0;
      signed_carry    <= 1'b0;
      magnitude_low   <= '0;
      magnitude_high  <= '0;
      magnitude_carry <= 1'b0;
    end else if (fresh) begin
      values          <= '0;
      test_step       <= '0;
    end else if (value_ready) begin
      values          <= {value_sum, values[HISTORY-1:1]};
      test_step       <= '0;
      signed_low      <= '0;
      signed_high     <= '0;
      signed_carry    <= 1'b0;
      magnitude_low   <= '0;
      magnitude_high  <= '0;
      magnitude_carry <= 1'b0;
    end else begin
      signed_carry    <= 1'b0;
      magnitude_carry <= 1'b0;
      if (testing) begin
        values                           <= {oldest, values[HISTORY-1:1]};
        test_step                        <= test_step + 3'd1;
        {magnitude_carry, magnitude_low} <= {1'b0, magnitude_low} + {1'b0, magnitude_term[16:0]};
        {signed_carry, signed_low}       <= {1'b0, signed_low} + {1'b0, signed_term[16:0]};
      end
      magnitude_high <= magnitude_high + (testing ? magnitude_term[33:17] : 17'd0) + 17'(magnitude_carry);
      signed_high    <= signed_high + (testing ? signed_term[32:17] : 16'd0) + 16'(signed_carry);
    end
  end

  assign magnitude_sum = {magnitude_high, magnitude_low};
  assign signed_sum    = {signed_high, signed_low};

  // Found when 2 sum(s d) > sum |d|, sum |d| < 4A, 5 sum(s d) > A,
  // 4A > 3M and A > 8E (energy_mean) over a full history. The last carry
  // and the comparison take a cycle each, so
  // the decision comes three cycles after the last test step.
  logic test_done;
  logic test_carry;
  logic test_compare;

  assign test_done = testing && (test_step == 3'(HISTORY - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_carry   <= 1'b0;
      test_compare <= 1'b0;
      decision     <= 1'b0;
    end else if (clear) begin
      test_carry   <= 1'b0;
      test_compare <= 1'b0;
      decision     <= 1'b0;
    end else begin
      test_carry   <= test_done;
      test_compare <= test_carry;
      decision     <= test_compare;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else if (test_compare) begin
      found <= (value_count == 4'(HISTORY))
            && (signed'({signed_sum, 1'b0}) > magnitude_sum)
            && preamble_steady
            && (36'(magnitude_sum) < (36'(preamble_sum) <<< 2))
            && ((36'(signed_sum) <<< 2) + 36'(signed_sum) > 36'(preamble_sum))
            && (36'(preamble_sum) > signed'(36'(energy_mean)));
    end
  end

  // The energy condition alone, for a detection two lags from the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_held <= 1'b0;
    end else if (clear) begin
      path_held <= 1'b0;
    end else if (test_compare) begin
      path_held <= 36'(preamble_sum) > signed'(36'(energy_mean));
    end
  end

  // ==========================================================================
  // Settled preamble
  // ==========================================================================

  // The search is settled from the eighth positive value in a row until
  // eight values after the run ends, which spans an SFD.
  logic [3:0] positive_run;
  logic [3:0] settled_age;
  logic       positive;

  assign positive = !value_sum[29] && (value_sum != '0);
  assign settled  = settled_age <= 4'(HISTORY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      positive_run <= '0;
      settled_age  <= 4'd15;
    end else if (fresh) begin
      positive_run <= '0;
      settled_age  <= 4'd15;
    end else if (value_ready) begin
      positive_run <= !positive ? 4'd0 : (positive_run == 4'(HISTORY)) ? positive_run : positive_run + 4'd1;
      if (positive && (positive_run >= 4'(HISTORY - 1))) begin
        settled_age <= '0;
      end else if (settled_age != 4'd15) begin
        settled_age <= settled_age + 4'd1;
      end
    end
  end

endmodule
