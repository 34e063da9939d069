// ============================================================================
// top.v
// Top of the clock tree case, one slice copy
// ============================================================================

module clock_boundary_top (clk, clk_csr, d, q, csr_d, csr_q);
  input clk;
  input clk_csr;
  input d;
  output q;
  input csr_d;
  output csr_q;

  wire clk_strip;
  wire clk_gated;
  wire launch_q;
  wire launch_inverted;
  wire to_slice;
  wire from_slice;
  wire from_slice_buffered;
  wire capture_q;
  wire capture_gated;
  wire own_q;

  BUFx4_ASAP7_75t_R clk_strip_buf (.A(clk), .Y(clk_strip));
  ICGx1_ASAP7_75t_R strip_gate (.CLK(clk_strip), .ENA(d), .SE(1'b0), .GCLK(clk_gated));

  // Facing the slice, through buffers and inverters
  DFFHQNx1_ASAP7_75t_R strip_launch_reg (.CLK(clk_gated), .D(d), .QN(launch_q));
  INVx1_ASAP7_75t_R strip_inv (.A(launch_q), .Y(launch_inverted));
  BUFx2_ASAP7_75t_R strip_buf (.A(launch_inverted), .Y(to_slice));

  clock_boundary_slice u_slice0 (.clk(clk), .req_in(to_slice), .rsp_out(from_slice));

  BUFx2_ASAP7_75t_R strip_return_buf (.A(from_slice), .Y(from_slice_buffered));
  DFFHQNx1_ASAP7_75t_R strip_capture_reg (.CLK(clk_strip), .D(from_slice_buffered), .QN(capture_q));

  // Behind logic, so the top's own
  NAND2xp33_ASAP7_75t_R own_gate (.A(capture_q), .B(d), .Y(capture_gated));
  DFFHQNx1_ASAP7_75t_R own_reg (.CLK(clk_strip), .D(capture_gated), .QN(own_q));
  DHLx1_ASAP7_75t_R own_latch (.CLK(clk_strip), .D(own_q), .Q(q));

  DFFHQNx1_ASAP7_75t_R csr_reg (.CLK(clk_csr), .D(csr_d), .QN(csr_q));
endmodule
