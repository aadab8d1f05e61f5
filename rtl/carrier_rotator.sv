// ============================================================================
// carrier_rotator.sv : carrier offset removal for five samples
// ============================================================================

module carrier_rotator
  import rx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [23:0]        carrier_freq,
  input  logic               carrier_changed,
  input  logic signed [13:0] bin_next,
  input  logic               bin_arm,
  input  logic               bin_clear,
  input  logic               word_valid,
  input  logic [29:0]        word,
  input  logic               word_sync,
  input  logic               zero_ahead,
  input  logic [5:1][5:1]    run_ahead,
  output logic               bin_switched,
  output sample_t [4:0]      samples,
  output logic [23:0]        freq,
  output logic               freq_change,
  output logic               bin_change,
  output logic               block_start
);

  // --------------------------------------------------------------------------
  // First-quadrant table, round(7 cos) and round(7 sin) at 32 steps a turn
  // --------------------------------------------------------------------------

  function automatic logic [2:0] cos_first(input logic [2:0] step);
    case (step)
      3'd0, 3'd1: cos_first = 3'd7;
      3'd2, 3'd3: cos_first = 3'd6;
      3'd4:       cos_first = 3'd5;
      3'd5:       cos_first = 3'd4;
      3'd6:       cos_first = 3'd3;
      default:    cos_first = 3'd1;
    endcase
  endfunction

  function automatic logic [2:0] sin_first(input logic [2:0] step);
    case (step)
      3'd0:       sin_first = 3'd0;
      3'd1:       sin_first = 3'd1;
      3'd2:       sin_first = 3'd3;
      3'd3:       sin_first = 3'd4;
      3'd4:       sin_first = 3'd5;
      3'd5, 3'd6: sin_first = 3'd6;
      default:    sin_first = 3'd7;
    endcase
  endfunction

  // Table entry of one step
  typedef struct packed {
    logic [1:0] quadrant;
    logic [2:0] cosine;
    logic [2:0] sine;
  } turn_t;

  function automatic turn_t turn_of(input logic [4:0] step);
    turn_of.quadrant = step[4:3];
    turn_of.cosine   = cos_first(step[2:0]);
    turn_of.sine     = sin_first(step[2:0]);
  endfunction

  // Signed 3-bit sample times an unsigned 3-bit table value
  function automatic logic signed [6:0] scale(input logic [2:0] value, input logic [2:0] factor);
    logic signed [6:0] wide;
    wide  = {{4{value[2]}}, value};
    scale = (factor[0] ? wide : 7'sd0) + (factor[1] ? wide <<< 1 : 7'sd0) + (factor[2] ? wide <<< 2 : 7'sd0);
  endfunction

  // --------------------------------------------------------------------------
  // Bin offset
  // --------------------------------------------------------------------------

  logic                      has_zero;
  logic                      switch_at_zero;
  logic                      switch_bin;
  logic signed [13:0]        bin_now;
  logic signed [13:0]        bin_target;
  logic signed [13:0]        bin_now_next;
  logic signed [14:0]        bin_difference;
  logic signed [16:0]        bin_step [1:5];
  logic signed [16:0]        bin_step_one;
  logic signed [16:0]        bin_step_three;
  logic signed [16:0]        bin_step_five;

  // The word holds position 0 at SYNC or at the lane registered ahead, and
  // an armed switch
  // takes the new bin from that chip on
  assign has_zero       = word_sync | zero_ahead;
  assign switch_at_zero = bin_arm & has_zero & !bin_clear;
  assign switch_bin     = word_valid & switch_at_zero;

  always_comb begin
    bin_now_next = bin_now;
    if (bin_clear) begin
      bin_now_next = 14'sd0;
    end else if (switch_bin) begin
      bin_now_next = bin_target;
    end
  end

  // The multiples of the step to the target trail the target and the
  // offset by a cycle. The search holds the switch for longer than that
  // after every change of either.
  assign bin_difference = 15'(bin_target) - 15'(bin_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_now        <= '0;
      bin_target     <= '0;
      bin_step_one   <= '0;
      bin_step_three <= '0;
      bin_step_five  <= '0;
    end else begin
      bin_now        <= bin_now_next;
      bin_target     <= bin_next;
      bin_step_one   <= 17'(bin_difference);
      bin_step_three <= 17'(bin_difference) + (17'(bin_difference) <<< 1);
      bin_step_five  <= 17'(bin_difference) + (17'(bin_difference) <<< 2);
    end
  end

  assign bin_step[1] = bin_step_one;
  assign bin_step[2] = bin_step_one <<< 1;
  assign bin_step[3] = bin_step_three;
  assign bin_step[4] = bin_step_one <<< 2;
  assign bin_step[5] = bin_step_five;

  // --------------------------------------------------------------------------
  // Phase per chip
  // --------------------------------------------------------------------------

  // The frequency word is registered here, with the bin offset added,
  // because it arrives from the correlator across the core
  logic [23:0]      word_freq;
  logic [23:0]      phase;
  logic [23:0]      phase_next;
  turn_t            turn [5];
  logic [29:0]      word_held;

  // Both candidates are added ahead of the switch, which depends on the
  // word arriving
  logic [23:0] freq_stay;
  logic [23:0] freq_switch;

  assign freq_stay   = carrier_freq + (bin_clear ? 24'd0 : 24'(bin_now));
  assign freq_switch = carrier_freq + 24'(bin_target);

  // The select is written as gates, because synthesis turns a multiplexer
  // of two sums into one sum of multiplexed operands and the switch would
  // then run through the adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_freq <= '0;
    end else begin
      word_freq <= ({24{switch_bin}} & freq_switch) | ({24{!switch_bin}} & freq_stay);
    end
  end

  // Chip j after the switch has run j - zero_lane chips at the new bin. The
  // sums are formed both for a word with SYNC, whose position 0 is chip 0,
  // and for one without, from the run lengths registered ahead. The SYNC
  // bit of the word then picks one of them.
  logic              switch_sync;
  logic [23:0]       ahead_part [1:5];
  logic [23:0]       sync_part [1:5];
  logic [23:0]       phase_ahead;
  logic [23:0]       phase_sync;

  assign switch_sync = bin_arm & !bin_clear;

  always_comb begin
    for (int j = 1; j <= 5; j++) begin
      ahead_part[j] = '0;
      sync_part[j]  = switch_sync ? 24'(bin_step[j]) : 24'd0;
      for (int run = 1; run <= j; run++) begin
        ahead_part[j] |= {24{switch_sync & run_ahead[j][run]}} & 24'(bin_step[run]);
      end
    end
  end

  always_comb begin
    phase_ahead = phase + word_freq + (word_freq << 2) + ahead_part[5];
    phase_sync  = phase + word_freq + (word_freq << 2) + sync_part[5];
    phase_next  = ({24{word_sync}} & phase_sync) | ({24{!word_sync}} & phase_ahead);
  end

  // The sums of chips 1 to 4 are split at bit 16 to shorten the carry
  // chain ahead of the register. The table entries for the step in the
  // high byte and for the next step are both registered, and the rotation
  // stage takes the second when the carry out of the low part reaches
  // bit 19.
  logic [23:0] chip_freq [1:4];
  logic [23:0] chip_freq_extra [1:4];
  logic [17:0] low_ahead [1:4];
  logic [17:0] low_sync [1:4];
  logic [7:0]  high_ahead [1:4];
  logic [7:0]  high_sync [1:4];
  logic [7:0]  chip_high [1:4];
  logic [4:1]  wrap_ahead;
  logic [4:1]  wrap_sync;
  turn_t       phase_turn;
  turn_t       chip_turn [1:4];
  turn_t       chip_turn_up [1:4];
  logic [4:1]  chip_wrap;

  // Three times the word is kept as two terms, so that the high byte takes
  // no carry from the low part
  assign chip_freq[1]       = word_freq;
  assign chip_freq[2]       = word_freq << 1;
  assign chip_freq[3]       = word_freq << 1;
  assign chip_freq[4]       = word_freq << 2;
  assign chip_freq_extra[1] = '0;
  assign chip_freq_extra[2] = '0;
  assign chip_freq_extra[3] = word_freq;
  assign chip_freq_extra[4] = '0;

  always_comb begin
    for (int j = 1; j <= 4; j++) begin
      low_ahead[j]  = 18'(phase[15:0]) + 18'(chip_freq[j][15:0]) + 18'(chip_freq_extra[j][15:0])
                    + 18'(ahead_part[j][15:0]);
      low_sync[j]   = 18'(phase[15:0]) + 18'(chip_freq[j][15:0]) + 18'(chip_freq_extra[j][15:0])
                    + 18'(sync_part[j][15:0]);
      high_ahead[j] = phase[23:16] + chip_freq[j][23:16] + chip_freq_extra[j][23:16] + ahead_part[j][23:16];
      high_sync[j]  = phase[23:16] + chip_freq[j][23:16] + chip_freq_extra[j][23:16] + sync_part[j][23:16];
      wrap_ahead[j] = (4'(high_ahead[j][2:0]) + 4'(low_ahead[j][17:16])) >= 4'd8;
      wrap_sync[j]  = (4'(high_sync[j][2:0]) + 4'(low_sync[j][17:16])) >= 4'd8;
      chip_high[j]  = ({8{word_sync}} & high_sync[j]) | ({8{!word_sync}} & high_ahead[j]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= '0;
      phase_turn   <= '0;
      chip_turn    <= '{default: '0};
      chip_turn_up <= '{default: '0};
      chip_wrap    <= '0;
      word_held    <= '0;
    end else if (word_valid) begin
      phase      <= phase_next;
      phase_turn <= turn_of(phase[23:19]);
      for (int j = 1; j <= 4; j++) begin
        chip_turn[j]    <= turn_of(chip_high[j][7:3]);
        chip_turn_up[j] <= turn_of(chip_high[j][7:3] + 5'd1);
      end
      chip_wrap <= ({4{word_sync}} & wrap_sync) | ({4{!word_sync}} & wrap_ahead);
      word_held <= word;
    end
  end

  always_comb begin
    turn[0] = phase_turn;
    for (int j = 1; j <= 4; j++) begin
      turn[j] = chip_wrap[j] ? chip_turn_up[j] : chip_turn[j];
    end
  end

  // --------------------------------------------------------------------------
  // Frequency changes
  // --------------------------------------------------------------------------

  // A change is marked on the first word rotated with the new frequency
  logic        change_seen;
  logic        change_pending;
  logic        word_change;
  logic [23:0] last_freq;

  assign word_change = change_seen | change_pending;
  assign last_freq   = switch_bin ? word_freq + 24'(bin_step[1]) : word_freq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_seen    <= 1'b0;
      change_pending <= 1'b0;
      bin_switched   <= 1'b0;
    end else begin
      change_seen    <= carrier_changed | (bin_clear & (bin_now != 14'sd0));
      change_pending <= word_change & !word_valid;
      bin_switched   <= switch_bin;
    end
  end

  logic [23:0] held_freq;
  logic        held_freq_change;
  logic        held_bin_change;
  logic        held_block_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_freq        <= '0;
      held_freq_change <= 1'b0;
      held_bin_change  <= 1'b0;
      held_block_start <= 1'b0;
    end else if (word_valid) begin
      held_freq        <= last_freq;
      held_freq_change <= word_change;
      held_bin_change  <= switch_bin & (bin_step[1] != 17'sd0);
      held_block_start <= switch_bin;
    end
  end

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------

  sample_t [4:0] rotated;

  // Rotate within the quadrant by the table, then by whole quarter turns,
  // which only swap and negate. The table is symmetric, so this gives the
  // same result as the full 32-step table.
  for (genvar k = 0; k < 5; k++) begin : g_sample
    logic [2:0]        sample_i;
    logic [2:0]        sample_q;
    logic [2:0]        cosine;
    logic [2:0]        sine;
    logic signed [6:0] part_a;
    logic signed [6:0] part_b;

    assign sample_i = word_held[6*k+2 -: 3];
    assign sample_q = word_held[6*k+5 -: 3];
    assign cosine   = turn[k].cosine;
    assign sine     = turn[k].sine;
    assign part_a   = scale(sample_i, cosine) + scale(sample_q, sine);
    assign part_b   = scale(sample_q, cosine) - scale(sample_i, sine);

    always_comb begin
      case (turn[k].quadrant)
        2'd0: begin
          rotated[k].i = part_a;
          rotated[k].q = part_b;
        end
        2'd1: begin
          rotated[k].i = part_b;
          rotated[k].q = -part_a;
        end
        2'd2: begin
          rotated[k].i = -part_a;
          rotated[k].q = -part_b;
        end
        default: begin
          rotated[k].i = -part_b;
          rotated[k].q = part_a;
        end
      endcase
    end
  end

  // Updated every cycle: the stage above holds while no word arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples     <= '0;
      freq        <= '0;
      freq_change <= 1'b0;
      bin_change  <= 1'b0;
      block_start <= 1'b0;
    end else begin
      samples     <= rotated;
      freq        <= held_freq;
      freq_change <= held_freq_change;
      bin_change  <= held_bin_change;
      block_start <= held_block_start;
    end
  end

endmodule
