// ============================================================================
// heron_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module heron_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // The top holds several synchronizers of one reset, one by each group of
  // ports. Synthesis merges equal registers, and a keep on the wires alone
  // did not stop it, so the registers themselves are kept.
  (* keep *) logic [STAGES-1:0] stage_q;

  (* keep *) always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[STAGES-2:0], 1'b1};
    end
  end

  // Scan takes the reset straight from the pin so that it is controllable
  // while the synchronizer flops shift.
  assign rst_sync_n = test_mode ? rst_async_n : stage_q[STAGES-1];

endmodule
