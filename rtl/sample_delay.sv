// ============================================================================
// sample_delay.sv : shift-mode hold delay on the sample inputs
// ============================================================================

// In shift mode core_clk reaches the capture registers from the north pad,
// about 3 ns after the sample pads deliver their data. test_mode selects a
// chain of delay cells so that capture cycles hold at the fast corner, while
// the functional path passes only the multiplexer.
module sample_delay #(
  parameter int WIDTH  = 31,
  parameter int STAGES = 6
) (
  input  logic             test_mode,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic [STAGES:0] chain;

    assign chain[0] = data_in[bit_index];

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      sg13g2_dlygate4sd3_1 u_delay (
        .A (chain[stage]),
        .X (chain[stage+1])
      );
    end

    sg13g2_mux2_1 u_select (
      .A0 (data_in[bit_index]),
      .A1 (chain[STAGES]),
      .S  (test_mode),
      .X  (data_out[bit_index])
    );
  end

endmodule
