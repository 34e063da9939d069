// ============================================================================
// fakeram7_64x28.sv
// Simulation model of the fakeram7_64x28 SRAM macro
// ============================================================================

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];

  // ---------------------------------------------------------------- access
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // ---------------------------------------------------------------- input checks
  // The reduction turns any X or Z bit into X.
  always @(posedge clk) begin
    assert ((^ce_in) !== 1'bx)
      else $error("%m: ce_in is unknown");

    if (ce_in === 1'b1) begin
      assert ((^we_in) !== 1'bx)
        else $error("%m: we_in is unknown while ce_in is high");
      assert ((^addr_in) !== 1'bx)
        else $error("%m: addr_in is unknown while ce_in is high");
    end
  end

endmodule
