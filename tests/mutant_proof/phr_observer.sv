// ============================================================================
// phr_observer.sv : PHR register views matched between the two copies
// ============================================================================

// Bound into both copies of demod_unit, and read by nothing. Both views take
// the same values in the design and in mutant 111, although phr_bits does
// not. At symbol count c the last c - 1 bits shifted in agree, so bit i is
// compared from count 20 - i on, and the whole register while phr_step[0]
// loads the SECDED result.
module phr_observer (
  input logic [18:0] phr_bits,
  input logic [10:0] symbol_count,
  input logic [3:0]  phr_step
);

  (* keep *) logic [18:0] settled;
  (* keep *) logic [18:0] loaded;

  always_comb begin
    for (int i = 0; i < 19; i++) begin
      settled[i] = (symbol_count >= 11'(20 - i)) & phr_bits[i];
    end
  end

  assign loaded = phr_step[0] ? phr_bits : 19'd0;

endmodule

bind demod_unit phr_observer u_observer (.*);
