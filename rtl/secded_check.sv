// ============================================================================
// secded_check.sv : PHR single-error correction, double-error detection
// ============================================================================

module secded_check (
  input  logic [18:0] phr,
  output logic [6:0]  length,
  output logic        corrected,
  output logic        failed
);

  // Column codes of the data bits b0 to b12
  localparam logic [4:0] CODES [13] = '{
    5'd3, 5'd5, 5'd6, 5'd7, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14, 5'd15, 5'd17, 5'd18
  };

  logic [4:0]  syndrome;
  logic        parity;
  logic        one_hot;
  logic [12:0] flip;

  always_comb begin
    syndrome = phr[17:13];
    for (int index = 0; index < 13; index++) begin
      syndrome = syndrome ^ ({5{phr[index]}} & CODES[index]);
    end
    parity = ^phr;

    for (int index = 0; index < 13; index++) begin
      flip[index] = parity && (syndrome == CODES[index]);
    end
    one_hot = (syndrome & (syndrome - 5'd1)) == '0;
  end

  // A single error in a check bit or in b18 leaves the data bits as they are
  assign corrected = parity && ((|flip) || one_hot);
  assign failed    = (syndrome != '0 || parity) && !corrected;
  assign length    = phr[8:2] ^ flip[8:2];

endmodule
