// ============================================================================
// proof_top.sv : miter with reset in the first cycle
// ============================================================================

// The miter inputs left open here are free in every cycle and shared by
// both copies.
module proof_top (
  input logic clk,
  input logic rst_free
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  miter u_miter (
    .in_clk   (clk),
    .in_rst_n (rst_free & started)
  );

endmodule
