// ============================================================================
// heron_wb_check.sv
// Check and correct a writeback line
// ============================================================================

module heron_wb_check (
  input  logic [511:0] data,
  input  logic [63:0]  check,
  output logic [511:0] corrected,
  output logic         poison,
  output logic [3:0]   uncorrectable
);

  logic [7:0] double_error;

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic single_error;

    heron_ecc_dec u_dec (
      .data         (data[64*w +: 64]),
      .check        (check[8*w +: 8]),
      .corrected    (corrected[64*w +: 64]),
      .single_error (single_error),
      .double_error (double_error[w])
    );
  end

  // ---------------------------------------------------------------- word count
  assign poison = |double_error;

  always_comb begin
    uncorrectable = 4'd0;
    for (int w = 0; w < 8; w++) begin
      uncorrectable = uncorrectable + 4'(double_error[w]);
    end
  end

endmodule
