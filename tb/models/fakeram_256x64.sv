// ============================================================================
// fakeram_256x64.sv
// Simulation model of the fakeram_256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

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
