// ============================================================================
// heron_wb_check.sv
// Check and correct a writeback line
// ============================================================================

module heron_wb_check (
  input  logic [511:0] data,
  input  logic [63:0]  check,
  output logic [511:0] corrected,
  output logic         poison,
  output logic [7:0]   uncorrectable
);

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic single_error;

    heron_ecc_dec u_dec (
      .data         (data[64*w +: 64]),
      .check        (check[8*w +: 8]),
      .corrected    (corrected[64*w +: 64]),
      .single_error (single_error),
      .double_error (uncorrectable[w])
    );
  end

  assign poison = |uncorrectable;

endmodule
