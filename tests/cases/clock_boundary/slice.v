// ============================================================================
// slice.v
// Slice of the clock tree case, one leaf buffer
// ============================================================================

module clock_boundary_slice (clk, req_in, rsp_out);
  input clk;
  input req_in;
  output rsp_out;

  wire clk_leaf;
  wire request_q;

  BUFx4_ASAP7_75t_R clk_leaf_buf (.A(clk), .Y(clk_leaf));

  DFFHQNx1_ASAP7_75t_R request_reg (.CLK(clk_leaf), .D(req_in), .QN(request_q));
  fakeram7_64x28 tag_ram (.clk(clk_leaf), .ce_in(request_q), .we_in(request_q), .addr_in(), .wd_in(),
                          .rd_out());
  DFFHQNx1_ASAP7_75t_R response_reg (.CLK(clk_leaf), .D(request_q), .QN(rsp_out));
endmodule
