// ============================================================================
// carrier_rotator.sv : carrier offset removal for five samples
// ============================================================================

module carrier_rotator
  import rx_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [23:0]   carrier_freq,
  input  logic          word_valid,
  input  logic [29:0]   word,
  output sample_t [4:0] samples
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

  // Signed 3-bit sample times an unsigned 3-bit table value
  function automatic logic signed [6:0] scale(input logic [2:0] value, input logic [2:0] factor);
    logic signed [6:0] wide;
    wide  = {{4{value[2]}}, value};
    scale = (factor[0] ? wide : 7'sd0) + (factor[1] ? wide <<< 1 : 7'sd0) + (factor[2] ? wide <<< 2 : 7'sd0);
  endfunction

  // --------------------------------------------------------------------------
  // Phase per chip
  // --------------------------------------------------------------------------

  logic [23:0]      freq;
  logic [23:0]      phase;
  logic [23:0]      chip_phase [5];
  logic [4:0]       step [5];
  logic [29:0]      word_held;

  // The frequency word is registered here because it arrives from the
  // correlator across the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
    end else begin
      freq <= carrier_freq;
    end
  end

  always_comb begin
    chip_phase[0] = phase;
    chip_phase[1] = phase + freq;
    chip_phase[2] = phase + (freq << 1);
    chip_phase[3] = phase + freq + (freq << 1);
    chip_phase[4] = phase + (freq << 2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= '0;
      word_held <= '0;
      for (int k = 0; k < 5; k++) begin
        step[k] <= '0;
      end
    end else if (word_valid) begin
      phase     <= phase + freq + (freq << 2);
      step[0]   <= chip_phase[0][23:19];
      step[1]   <= chip_phase[1][23:19];
      step[2]   <= chip_phase[2][23:19];
      step[3]   <= chip_phase[3][23:19];
      step[4]   <= chip_phase[4][23:19];
      word_held <= word;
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
    assign cosine   = cos_first(step[k][2:0]);
    assign sine     = sin_first(step[k][2:0]);
    assign part_a   = scale(sample_i, cosine) + scale(sample_q, sine);
    assign part_b   = scale(sample_q, cosine) - scale(sample_i, sine);

    always_comb begin
      case (step[k][4:3])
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
      samples <= '0;
    end else begin
      samples <= rotated;
    end
  end

endmodule
