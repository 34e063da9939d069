// ============================================================================
// heron_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module heron_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // The top holds two synchronizers of one reset, placed at opposite edges,
  // so synthesis must not merge their flops.
  (* keep *) logic stage1_q;
  (* keep *) logic stage2_q;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan takes the reset straight from the pin so that it is controllable
  // while the synchronizer flops shift.
  assign rst_sync_n = test_mode ? rst_async_n : stage2_q;

endmodule
