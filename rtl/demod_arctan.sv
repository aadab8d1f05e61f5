// ============================================================================
// demod_arctan.sv : phase of a 34-bit complex sum by CORDIC
// ============================================================================

module demod_arctan (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  input  logic               start,
  input  logic signed [33:0] in_i,
  input  logic signed [33:0] in_q,

  output logic               done,
  output logic [23:0]        angle
);

  localparam int ITERATIONS = 22;
  localparam int WIDTH      = 28;

  // atan(2^-i) in 2^-24 turn
  function automatic logic [23:0] arctangent(input logic [4:0] step);
    case (step)
      5'd0:    return 24'd2097152;
      5'd1:    return 24'd1238021;
      5'd2:    return 24'd654136;
      5'd3:    return 24'd332050;
      5'd4:    return 24'd166669;
      5'd5:    return 24'd83416;
      5'd6:    return 24'd41718;
      5'd7:    return 24'd20860;
      5'd8:    return 24'd10430;
      5'd9:    return 24'd5215;
      5'd10:   return 24'd2608;
      5'd11:   return 24'd1304;
      5'd12:   return 24'd652;
      5'd13:   return 24'd326;
      5'd14:   return 24'd163;
      5'd15:   return 24'd81;
      5'd16:   return 24'd41;
      5'd17:   return 24'd20;
      5'd18:   return 24'd10;
      5'd19:   return 24'd5;
      5'd20:   return 24'd3;
      default: return 24'd1;
    endcase
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    ROTATE
  } state_t;

  state_t state;

  // ==========================================================================
  // Normalization
  // ==========================================================================

  // The vector is turned into the right half plane, then scaled by powers of
  // two until its larger part lies in [2^24, 2^25), which leaves room for
  // the CORDIC gain in 28 bits.
  logic signed [34:0] wide_i;
  logic signed [34:0] wide_q;
  logic               too_large;
  logic               too_small;
  logic [4:0]         step;

  assign too_large = (wide_i[34:25] != '0) | ((wide_q[34:25] != '0) & (wide_q[34:25] != '1));
  assign too_small = (wide_i[34:24] == '0) & ((wide_q[34:24] == '0) | (wide_q[34:24] == '1))
                   & ((wide_i != '0) | (wide_q != '0)) & (step != 5'd24);

  // ==========================================================================
  // Rotation
  // ==========================================================================

  // Each step takes two cycles. The first registers the shifted parts, the
  // direction and the arctangent, the second adds them.
  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic [23:0]             step_angle;
  logic                    adding;
  logic                    rotate_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_shifted  <= '0;
      y_shifted  <= '0;
      step_angle <= '0;
      rotate_up  <= 1'b0;
    end else if (state == ROTATE) begin
      x_shifted  <= x >>> step;
      y_shifted  <= y >>> step;
      step_angle <= arctangent(step);
      rotate_up  <= y[WIDTH-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      step   <= '0;
      adding <= 1'b0;
      wide_i <= '0;
      wide_q <= '0;
      x      <= '0;
      y      <= '0;
      angle  <= '0;
      done   <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          step <= '0;
          if (start) begin
            state <= NORMALIZE;
            if (in_i[33]) begin
              wide_i <= -35'(in_i);
              wide_q <= -35'(in_q);
              angle  <= 24'h800000;
            end else begin
              wide_i <= 35'(in_i);
              wide_q <= 35'(in_q);
              angle  <= '0;
            end
          end
        end
        NORMALIZE: begin
          if (too_large) begin
            wide_i <= wide_i >>> 1;
            wide_q <= wide_q >>> 1;
          end else if (too_small) begin
            step   <= step + 5'd1;
            wide_i <= wide_i <<< 1;
            wide_q <= wide_q <<< 1;
          end else begin
            step   <= '0;
            adding <= 1'b0;
            state  <= ROTATE;
            x      <= WIDTH'(wide_i);
            y      <= WIDTH'(wide_q);
          end
        end
        default: begin
          adding <= !adding;
          if (adding) begin
            step  <= step + 5'd1;
            x     <= rotate_up ? x - y_shifted : x + y_shifted;
            y     <= rotate_up ? y + x_shifted : y - x_shifted;
            angle <= rotate_up ? angle - step_angle : angle + step_angle;
            if (step == 5'(ITERATIONS - 1)) begin
              state <= IDLE;
              done  <= 1'b1;
            end
          end
        end
      endcase
    end
  end

endmodule
