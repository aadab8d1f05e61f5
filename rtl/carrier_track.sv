// ============================================================================
// carrier_track.sv : carrier offset from successive block peaks
// ============================================================================

module carrier_track
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        acq_enable,
  input  logic        chain_break,
  input  logic        pass_done,
  input  logic        pass_detect,
  input  logic [8:0]  pass_lag,
  input  logic [23:0] pass_peak_i,
  input  logic [23:0] pass_peak_q,
  input  logic [23:0] pass_same_i,
  input  logic [23:0] pass_same_q,
  input  logic [23:0] pass_freq,
  input  logic        pass_steady,
  input  logic        pass_joined,

  input  logic        carrier_write,
  input  logic [23:0] carrier_write_data,
  input  logic        bin_fix,
  input  logic        carrier_set,
  input  logic [23:0] carrier_set_value,
  input  logic        search_release,
  output logic [23:0] carrier_freq,
  output logic [23:0] carrier_host,
  output logic        carrier_changed
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // A phase step of one turn over a block of S symbols is a frequency of
  // 2^24 / (508 S) in CARRIER units. With the step in 2^-22 turn the update
  // is step x SCALE / 2^30 rounded, SCALE = 2^32 / (508 S) rounded.
  localparam longint BLOCK_CHIPS = longint'(SYMBOL_CHIPS) * longint'(BLOCK_SYMBOLS);
  localparam longint SCALE       = ((64'd1 << 32) + BLOCK_CHIPS / 2) / BLOCK_CHIPS;
  localparam int     SCALE_BITS  = $clog2(SCALE + 1);
  localparam int     ROUND_SHIFT = 30 - SCALE_BITS;
  localparam int     ITERATIONS  = 20;
  localparam int     NORMAL_BITS = 22;

  localparam logic [SCALE_BITS-1:0] SCALE_WORD = SCALE_BITS'(SCALE);

  // atan(2^-i) in 2^-22 turn
  function automatic logic [21:0] arctangent(input logic [4:0] step);
    case (step)
      5'd0:    return 22'd524288;
      5'd1:    return 22'd309505;
      5'd2:    return 22'd163534;
      5'd3:    return 22'd83012;
      5'd4:    return 22'd41667;
      5'd5:    return 22'd20854;
      5'd6:    return 22'd10430;
      5'd7:    return 22'd5215;
      5'd8:    return 22'd2608;
      5'd9:    return 22'd1304;
      5'd10:   return 22'd652;
      5'd11:   return 22'd326;
      5'd12:   return 22'd163;
      5'd13:   return 22'd81;
      5'd14:   return 22'd41;
      5'd15:   return 22'd20;
      5'd16:   return 22'd10;
      5'd17:   return 22'd5;
      5'd18:   return 22'd3;
      default: return 22'd1;
    endcase
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    FOLD,
    NORMALIZE,
    ROTATE,
    RELOAD,
    FINISH,
    SCALE_STEP,
    UPDATE
  } state_t;

  // --------------------------------------------------------------------------
  // Peak phases by CORDIC
  // --------------------------------------------------------------------------

  state_t                    state;
  logic [4:0]                step;
  logic signed [25:0]        x;
  logic signed [25:0]        y;
  logic [21:0]               angle;
  logic [21:0]               same_angle;
  logic                      second_run;
  logic signed [25:0]        x_shifted;
  logic signed [25:0]        y_shifted;
  logic signed [25:0]        x_next;
  logic signed [25:0]        y_next;
  logic [21:0]               angle_next;
  logic                      rotate_up;
  logic                      narrow;
  logic                      update;
  logic                      prev_valid;
  logic [8:0]                prev_lag;
  logic [21:0]               prev_angle;
  logic                      prev_steady;
  logic [8:0]                this_lag;
  logic [23:0]               this_freq;
  logic                      this_steady;
  logic                      this_joined;
  logic                      pair_steady;
  logic                      moved;
  logic                      pass_moved;
  logic                      this_moved;
  logic                      bins_fixed;
  logic signed [9:0]         lag_step;
  logic                      lag_close;
  logic signed [21:0]        phase_step;
  logic [SCALE_BITS-1:0]     scale_bits;
  logic signed [22:0]        scaled;
  logic signed [22:0]        scaled_sum;
  logic                      abandon;

  // The lanes mark changes of F on the two blocks and between them, and
  // this_moved holds those from the end of the previous pass to the update
  assign abandon     = soft_reset | chain_break | !acq_enable;
  assign pair_steady = prev_steady & this_joined & this_steady & !this_moved;
  assign lag_step    = signed'({1'b0, this_lag}) - signed'({1'b0, prev_lag});
  assign lag_close   = ((lag_step >= -10'sd2) & (lag_step <= 10'sd2)) | (lag_step >= 10'sd506) | (lag_step <= -10'sd506);
  assign update      = (state == UPDATE) & !abandon & !this_moved & !moved;

  // Small peaks are shifted up first, so that the truncated shifts of the
  // rotation do not limit the angle.
  assign narrow = (x[25:NORMAL_BITS] == '0) & ((y[25:NORMAL_BITS] == '0) | (y[25:NORMAL_BITS] == '1));

  // One add or subtract per rotation: y below zero turns the vector up
  assign rotate_up  = y[25];
  assign x_shifted  = x >>> step;
  assign y_shifted  = y >>> step;
  assign x_next     = x + (y_shifted ^ {26{rotate_up}}) + 26'(rotate_up);
  assign y_next     = y + (x_shifted ^ {26{!rotate_up}}) + 26'(!rotate_up);
  assign angle_next = angle + (arctangent(step) ^ {22{rotate_up}}) + 22'(rotate_up);

  // Step x SCALE, least significant bit first, keeps product / 2^b
  assign scaled_sum = scaled + (scale_bits[0] ? 23'(phase_step) : 23'sd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      step        <= 5'd0;
      x           <= 26'sd0;
      y           <= 26'sd0;
      angle       <= 22'd0;
      same_angle  <= 22'd0;
      second_run  <= 1'b0;
      prev_valid  <= 1'b0;
      prev_lag    <= 9'd0;
      prev_angle  <= 22'd0;
      prev_steady <= 1'b0;
      this_lag    <= 9'd0;
      this_freq   <= 24'd0;
      this_steady <= 1'b0;
      this_joined <= 1'b0;
      phase_step  <= 22'sd0;
      scale_bits  <= '0;
      scaled      <= 23'sd0;
    end else if (abandon) begin
      state      <= IDLE;
      prev_valid <= 1'b0;
    end else begin
      case (state)
        // The phase at the previous peak lag comes first, for the step of
        // one path, then the phase of the own peak, for the next pair
        IDLE: begin
          step <= 5'd0;
          if (pass_done & pass_detect) begin
            state       <= FOLD;
            second_run  <= 1'b0;
            x           <= 26'(signed'(pass_same_i));
            y           <= 26'(signed'(pass_same_q));
            this_lag    <= pass_lag;
            this_freq   <= pass_freq;
            this_steady <= pass_steady;
            this_joined <= pass_joined;
          end else if (pass_done) begin
            prev_valid <= 1'b0;
          end
        end
        // The peak is taken into x and y first and folded into the right
        // half plane in the next cycle, to keep the correlator's peak
        // registers off the negation
        FOLD: begin
          state <= NORMALIZE;
          if (x[25]) begin
            x     <= -x;
            y     <= -y;
            angle <= 22'h200000;
          end else begin
            angle <= 22'd0;
          end
        end
        NORMALIZE: begin
          if (narrow & (step != 5'(NORMAL_BITS))) begin
            step <= step + 5'd1;
            x    <= x <<< 1;
            y    <= y <<< 1;
          end else begin
            step  <= 5'd0;
            state <= ROTATE;
          end
        end
        ROTATE: begin
          step  <= step + 5'd1;
          x     <= x_next;
          y     <= y_next;
          angle <= angle_next;
          if (step == 5'(ITERATIONS - 1)) begin
            state <= second_run ? FINISH : RELOAD;
          end
        end
        RELOAD: begin
          state      <= FOLD;
          step       <= 5'd0;
          second_run <= 1'b1;
          same_angle <= angle;
          x          <= 26'(signed'(pass_peak_i));
          y          <= 26'(signed'(pass_peak_q));
        end
        FINISH: begin
          prev_valid  <= 1'b1;
          prev_lag    <= this_lag;
          prev_angle  <= angle;
          prev_steady <= this_steady;
          phase_step  <= signed'(same_angle - prev_angle);
          scale_bits  <= SCALE_WORD;
          scaled      <= 23'sd0;
          step        <= 5'd0;
          if (prev_valid & lag_close & pair_steady) begin
            state <= SCALE_STEP;
          end else begin
            state <= IDLE;
          end
        end
        SCALE_STEP: begin
          step       <= step + 5'd1;
          scale_bits <= scale_bits >> 1;
          scaled     <= scaled_sum >>> 1;
          if (step == 5'(SCALE_BITS - 1)) begin
            state <= UPDATE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Changes of F after the second block
  // --------------------------------------------------------------------------

  // The search returns to its bins after a release only when the bin was
  // fixed, and that bin change is counted from the release, up to a symbol
  // ahead of the block that takes it.
  assign moved = carrier_changed | (search_release & bins_fixed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bins_fixed <= 1'b0;
      pass_moved <= 1'b0;
      this_moved <= 1'b0;
    end else begin
      if (soft_reset | search_release) begin
        bins_fixed <= 1'b0;
      end else if (bin_fix) begin
        bins_fixed <= 1'b1;
      end

      if (pass_done) begin
        pass_moved <= moved;
        this_moved <= pass_moved | moved;
      end else begin
        pass_moved <= pass_moved | moved;
        this_moved <= this_moved | moved;
      end
    end
  end

  // --------------------------------------------------------------------------
  // CARRIER register
  // --------------------------------------------------------------------------

  // A host write wins over every receiver update in the same cycle. Every
  // write counts as a change of F for the tracking, a return to the host's
  // value only when it changes CARRIER.
  logic        restore;
  logic        receiver_write;
  logic [23:0] receiver_value;

  assign restore = soft_reset | search_release;

  always_comb begin
    receiver_write = 1'b1;
    receiver_value = carrier_host;
    if (restore) begin
      receiver_write = carrier_freq != carrier_host;
    end else if (bin_fix) begin
      receiver_value = pass_freq;
    end else if (carrier_set) begin
      receiver_value = carrier_set_value;
    end else if (update) begin
      receiver_value = this_freq + 24'(signed'(scaled[22:ROUND_SHIFT])) + 24'(scaled[ROUND_SHIFT-1]);
    end else begin
      receiver_write = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_freq    <= 24'd0;
      carrier_host    <= 24'd0;
      carrier_changed <= 1'b0;
    end else begin
      carrier_changed <= carrier_write | receiver_write;
      if (carrier_write) begin
        carrier_freq <= carrier_write_data;
        carrier_host <= carrier_write_data;
      end else if (receiver_write) begin
        carrier_freq <= receiver_value;
      end
    end
  end

endmodule
