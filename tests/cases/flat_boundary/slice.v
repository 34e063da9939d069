// ============================================================================
// slice.v
// Slice of the flat timing case, registered both sides
// ============================================================================

module flat_boundary_slice (clk, req_in, rsp_out);
  input clk;
  input req_in;
  output rsp_out;

  wire request_q;
  wire logic_out;

  DFFHQNx1_ASAP7_75t_R request_reg (.CLK(clk), .D(req_in), .QN(request_q));
  BUFx2_ASAP7_75t_R logic_buf (.A(request_q), .Y(logic_out));
  DFFHQNx1_ASAP7_75t_R response_reg (.CLK(clk), .D(logic_out), .QN(rsp_out));
endmodule
