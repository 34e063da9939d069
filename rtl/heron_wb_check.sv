// ============================================================================
// heron_wb_check.sv
// Correct a writeback line from its syndromes
// ============================================================================

module heron_wb_check (
  input  logic [511:0] data,
  input  logic [63:0]  syndrome,
  output logic [511:0] corrected,
  output logic [7:0]   nonzero,
  output logic [39:0]  matched
);

  // Each decoder sees a zero word whose check byte is the syndrome, so its
  // corrected word is the mask of the bit to flip.
  //
  // A word is uncorrectable when its syndrome is not zero and matches no
  // column. The match is returned as five partial ORs (data bits 0 to 15,
  // 16 to 31, 32 to 47, 48 to 63 and the check byte), so that a register
  // can split the OR tree.
  for (genvar w = 0; w < 8; w++) begin : g_word
    logic [63:0] flip;
    logic [7:0]  check_match;

    heron_ecc_dec u_dec (
      .data         (64'd0),
      .check        (syndrome[8*w +: 8]),
      .corrected    (flip),
      .single_error (),
      .double_error ()
    );

    for (genvar row = 0; row < 8; row++) begin : g_check_match
      assign check_match[row] = (syndrome[8*w +: 8] == 8'(1 << row));
    end

    assign corrected[64*w +: 64] = data[64*w +: 64] ^ flip;
    assign nonzero[w]            = |syndrome[8*w +: 8];
    assign matched[5*w +: 5]     = {|check_match, |flip[63:48], |flip[47:32], |flip[31:16], |flip[15:0]};
  end

endmodule
