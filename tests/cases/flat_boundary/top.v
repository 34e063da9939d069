// ============================================================================
// top.v
// Top of the flat timing case, one slice copy
// ============================================================================

module flat_boundary_top (clk, d, q);
  input clk;
  input d;
  output q;

  wire launch_q;
  wire drive_1;
  wire drive_2;
  wire to_slice;
  wire from_slice;

  DFFHQNx1_ASAP7_75t_R strip_launch_reg (.CLK(clk), .D(d), .QN(launch_q));
  BUFx2_ASAP7_75t_R strip_buf1 (.A(launch_q), .Y(drive_1));
  BUFx2_ASAP7_75t_R strip_buf2 (.A(drive_1), .Y(drive_2));
  BUFx2_ASAP7_75t_R strip_buf3 (.A(drive_2), .Y(to_slice));

  flat_boundary_slice u_slice0 (.clk(clk), .req_in(to_slice), .rsp_out(from_slice));

  DFFHQNx1_ASAP7_75t_R strip_capture_reg (.CLK(clk), .D(from_slice), .QN(q));
endmodule
