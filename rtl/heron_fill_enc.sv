// ============================================================================
// heron_fill_enc.sv
// Check bytes of a fill line
// ============================================================================

module heron_fill_enc (
  input  logic [511:0] data,
  input  logic         poison,
  input  logic [7:0]   inject_mask,
  output logic [63:0]  check
);

  // Inverting two check bits gives an even syndrome that no single-bit
  // error produces, so a poisoned word always reads as uncorrectable.
  localparam logic [7:0] POISON_PATTERN = 8'h03;

  logic [7:0] flip;

  assign flip = (poison ? POISON_PATTERN : 8'h00) ^ inject_mask;

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic [7:0] encoded;

    heron_ecc_enc u_enc (
      .data  (data[64*w +: 64]),
      .check (encoded)
    );

    assign check[8*w +: 8] = encoded ^ flip;
  end

endmodule
