// ============================================================================
// gf_multiply.sv : GF(64) multiplier, polynomial x^6 + x + 1
// ============================================================================

module gf_multiply (
  input  logic [5:0] a,
  input  logic [5:0] b,
  output logic [5:0] product
);

  logic [10:0] full;

  always_comb begin
    full = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      full = full ^ ({11{b[bit_index]}} & (11'(a) << bit_index));
    end

    // Fold x^6 = x + 1 from the top down
    for (int bit_index = 10; bit_index >= 6; bit_index--) begin
      full = full ^ ({11{full[bit_index]}} & (11'b000_0100_0011 << (bit_index - 6)));
    end

    product = full[5:0];
  end

endmodule
