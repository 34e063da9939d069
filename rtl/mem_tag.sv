// ============================================================================
// mem_tag.sv
// Tag SRAM, 64 rows of 28 bits
// ============================================================================

module mem_tag (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  fakeram7_64x28 u_sram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (enable & write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
