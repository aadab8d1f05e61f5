// ============================================================================
// equiv_top.sv : matched signals of demod_unit from reset
// ============================================================================

// The open inputs of equiv are free in every cycle and shared by both
// copies. Its assertions compare every matched signal.
module proof_top (
  input logic clk,
  input logic rst_free
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  equiv u_equiv (
    .clk   (clk),
    .rst_n (rst_free & started)
  );

endmodule
