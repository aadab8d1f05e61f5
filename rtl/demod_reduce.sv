// ============================================================================
// demod_reduce.sv : complex value reduced to 4-bit parts
// ============================================================================

module demod_reduce (
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic signed [3:0]  out_i,
  output logic signed [3:0]  out_q
);

  // Smallest common arithmetic shift that brings both parts into -8 to 7.
  // A set bit of value ^ (value >>> 1) marks a bit that the sign does not
  // repeat, and the highest one sets the shift.
  logic [15:0]        spread;
  logic [3:0]         shift;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] shifted_i;
  logic signed [15:0] shifted_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign spread = (in_i ^ (in_i >>> 1)) | (in_q ^ (in_q >>> 1));

  always_comb begin
    shift = '0;
    for (int position = 3; position < 16; position++) begin
      if (spread[position]) begin
        shift = 4'(position - 2);
      end
    end
  end

  assign shifted_i = in_i >>> shift;
  assign shifted_q = in_q >>> shift;
  assign out_i     = shifted_i[3:0];
  assign out_q     = shifted_q[3:0];

endmodule
