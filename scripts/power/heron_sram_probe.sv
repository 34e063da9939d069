// ============================================================================
// heron_sram_probe.sv
// Logs every enabled SRAM clock edge
// ============================================================================

module heron_sram_probe #(
  parameter string KIND   = "data",
  parameter int    ADDR_W = 8
) (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [ADDR_W-1:0] addr_in
);

  timeunit 1ps;
  timeprecision 1ps;

  always @(posedge clk) begin
    if (ce_in && heron_harness_pkg::trace_fd != 0) begin
      $fdisplay(heron_harness_pkg::trace_fd, "%0d E %s %m %s %0d",
                $time, KIND, we_in ? "W" : "R", addr_in);
    end
  end

endmodule

bind fakeram_256x64  heron_sram_probe #(.KIND("data"), .ADDR_W(8)) u_probe (.*);
bind fakeram7_64x28  heron_sram_probe #(.KIND("tag"),  .ADDR_W(6)) u_probe (.*);
bind fakeram7_64x256 heron_sram_probe #(.KIND("line"), .ADDR_W(6)) u_probe (.*);
