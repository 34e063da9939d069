// ============================================================================
// heron_launch_probe.sv
// Logs each atomic hit launched from S2
// ============================================================================

module heron_launch_probe (
  input  logic         gclk,
  input  logic         rst_q,
  input  logic         launch,
  input  logic         launch_hit,
  input  logic         s2_read,
  input  logic [1:0]   s2_way,
  input  logic [5:0]   s2_set,
  input  logic [181:0] s2_request
);

  timeunit 1ps;
  timeprecision 1ps;

  // The op enters S3 at this edge, reads its SRAMs at the next one and
  // writes them six edges on.
  always @(posedge gclk) begin
    if (rst_q && launch && launch_hit && heron_harness_pkg::trace_fd != 0) begin
      $fdisplay(heron_harness_pkg::trace_fd, "%0d L %m %0d %0d %0d",
                $time, s2_request[142:140], {s2_way, s2_set}, s2_read);
    end
  end

endmodule

bind heron_slice heron_launch_probe u_launch (.*);
