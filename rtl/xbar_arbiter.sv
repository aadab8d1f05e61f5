// ============================================================================
// xbar_arbiter.sv : fixed-priority bank port arbitration
// ============================================================================

module xbar_arbiter
  import rx_pkg::*;
(
  input  logic [NUM_BANKS-1:0]         lane_a_busy,
  input  logic [NUM_BANKS-1:0]         lane_b_busy,
  input  logic [NUM_CHANNELS-1:0]      channel_valid,
  input  logic [NUM_CHANNELS-1:0][2:0] channel_bank,
  output logic [NUM_CHANNELS-1:0]      grant_a,
  output logic [NUM_CHANNELS-1:0]      grant_b
);

  // --------------------------------------------------------------------------
  // Channel grants
  // --------------------------------------------------------------------------

  // Each channel counts the higher-priority channels on its own bank instead
  // of walking a serial chain of port claims, which keeps the grant within a
  // few gate levels. The first channel on a bank takes port A if the lanes
  // left it free, else port B, and the second one takes port B only when
  // both were free.
  logic [NUM_CHANNELS-1:0] a_free;
  logic [NUM_CHANNELS-1:0] b_free;
  logic [NUM_CHANNELS-1:0] ahead_none;
  logic [NUM_CHANNELS-1:0] ahead_one;
  logic [NUM_CHANNELS-1:0][NUM_CHANNELS-1:0] ahead;

  always_comb begin
    ahead = '0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      for (int other = 0; other < channel; other++) begin
        ahead[channel][other] = channel_valid[other] & (channel_bank[other] == channel_bank[channel]);
      end
    end
  end

  always_comb begin
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      a_free[channel]     = ~lane_a_busy[channel_bank[channel]];
      b_free[channel]     = ~lane_b_busy[channel_bank[channel]];
      ahead_none[channel] = (ahead[channel] == '0);
      ahead_one[channel]  = ~ahead_none[channel] & ((ahead[channel] & (ahead[channel] - 1'b1)) == '0);
    end
  end

  assign grant_a = channel_valid & a_free & ahead_none;
  assign grant_b = channel_valid & b_free & ((ahead_none & ~a_free) | (ahead_one & a_free));

endmodule
