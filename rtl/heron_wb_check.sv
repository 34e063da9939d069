// ============================================================================
// heron_wb_check.sv
// Correct a writeback line from its syndromes
// ============================================================================

module heron_wb_check (
  input  logic [511:0] data,
  input  logic [63:0]  syndrome,
  output logic [511:0] corrected,
  output logic         poison,
  output logic [7:0]   uncorrectable
);

  // Each decoder sees a zero word whose check byte is the syndrome, so its
  // corrected word is the mask of the bit to flip and its flags are those
  // of the stored word.
  for (genvar w = 0; w < 8; w++) begin : g_word
    logic [63:0] flip;
    logic        single_error;

    heron_ecc_dec u_dec (
      .data         (64'd0),
      .check        (syndrome[8*w +: 8]),
      .corrected    (flip),
      .single_error (single_error),
      .double_error (uncorrectable[w])
    );

    assign corrected[64*w +: 64] = data[64*w +: 64] ^ flip;
  end

  assign poison = |uncorrectable;

endmodule
