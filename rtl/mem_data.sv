// ============================================================================
// mem_data.sv
// Data SRAM, 256 rows of 64 bits
// ============================================================================

module mem_data (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 u_sram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (enable & write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
