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

  // The top holds two synchronizers of one reset, placed at opposite edges.
  // Synthesis merges equal registers, so the one at the ports has a third
  // stage: merged or not, that last stage is its own and stands by the
  // ports.
  (* keep *) logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk or negedge rst_async_n) begin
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
