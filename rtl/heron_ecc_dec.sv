// ============================================================================
// heron_ecc_dec.sv
// SEC-DED (72,64) Hsiao check and correct
// ============================================================================

module heron_ecc_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // ---------------------------------------------------------------- code
  // Same table as heron_ecc_enc. Every column has odd weight, so any even
  // syndrome, including the poison pattern (check ^ 8'h03), matches none of
  // them and is reported as a double error.
  localparam logic [511:0] COLUMN = {
    8'h8F, 8'hC7, 8'hE3, 8'hF1, 8'hF8, 8'h7C, 8'h3E, 8'h1F,
    8'hE0, 8'hD0, 8'hB0, 8'h70, 8'hC8, 8'hA8, 8'h68, 8'h98,
    8'h58, 8'h38, 8'hC4, 8'hA4, 8'h64, 8'h94, 8'h54, 8'h34,
    8'h8C, 8'h4C, 8'h2C, 8'h1C, 8'hC2, 8'hA2, 8'h62, 8'h92,
    8'h52, 8'h32, 8'h8A, 8'h4A, 8'h2A, 8'h1A, 8'h86, 8'h46,
    8'h26, 8'h16, 8'h0E, 8'hC1, 8'hA1, 8'h61, 8'h91, 8'h51,
    8'h31, 8'h89, 8'h49, 8'h29, 8'h19, 8'h85, 8'h45, 8'h25,
    8'h15, 8'h0D, 8'h83, 8'h43, 8'h23, 8'h13, 8'h0B, 8'h07
  };

  logic [7:0]  syndrome;
  logic [63:0] data_match;
  logic [7:0]  check_match;

  // ---------------------------------------------------------------- syndrome
  for (genvar row = 0; row < 8; row++) begin : g_row
    logic [63:0] taps;

    for (genvar i = 0; i < 64; i++) begin : g_tap
      assign taps[i] = data[i] & COLUMN[8*i+row];
    end

    assign syndrome[row] = check[row] ^ (^taps);
  end

  // ---------------------------------------------------------------- column match
  for (genvar i = 0; i < 64; i++) begin : g_data_match
    assign data_match[i] = (syndrome == COLUMN[8*i +: 8]);
  end

  for (genvar row = 0; row < 8; row++) begin : g_check_match
    assign check_match[row] = (syndrome == 8'(1 << row));
  end

  // ---------------------------------------------------------------- correct and flag
  assign corrected    = data ^ data_match;
  assign single_error = |{data_match, check_match};
  assign double_error = (|syndrome) & ~single_error;

endmodule
