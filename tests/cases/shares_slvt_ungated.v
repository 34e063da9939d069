// ============================================================================
// shares_slvt_ungated.v
// Netlist over the SLVT cap and under the gating share
// ============================================================================

// Five SLVT cells of fifteen. Two of the six flops are gated, and one of
// them is a synchronizer's first stage, so the check must fail on all three
// counts. The last stage (ack_q_reg) is found through its inverter.
module shares_slvt_ungated (clk, enable, rst_n, scan_en, scan_in, d, q);
  input clk;
  input enable;
  input rst_n;
  input scan_en;
  input scan_in;
  input d;
  output q;

  wire gated_clk;
  wire tie_high;
  wire [4:0] stage;
  wire [4:0] flop_q;
  wire sync_d;
  wire ack_q;

  TIEHIx1_ASAP7_75t_R tie (.H(tie_high));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  INVx1_ASAP7_75t_SL inv0 (.A(d), .Y(stage[0]));
  INVx1_ASAP7_75t_SL inv1 (.A(stage[0]), .Y(stage[1]));
  INVx1_ASAP7_75t_SL inv2 (.A(stage[1]), .Y(stage[2]));
  INVx1_ASAP7_75t_SL inv3 (.A(stage[2]), .Y(stage[3]));
  BUFx2_ASAP7_75t_SL buf0 (.A(stage[3]), .Y(stage[4]));

  DFFHQNx1_ASAP7_75t_R gated_reg (.CLK(gated_clk), .D(stage[4]), .QN(flop_q[0]));
  SDFHx1_ASAP7_75t_R scan_reg (.CLK(clk), .D(flop_q[0]), .SE(scan_en), .SI(scan_in), .QN(flop_q[1]));
  DFFHQNx1_ASAP7_75t_R free_reg (.CLK(clk), .D(flop_q[1]), .QN(flop_q[2]));
  DFFHQNx1_ASAP7_75t_R \u_sync.stage1_q_reg  (.CLK(gated_clk), .D(flop_q[2]), .QN(flop_q[3]));
  DFFASRHQNx1_ASAP7_75t_R \u_reset.stage1_q_reg  (.CLK(clk), .D(tie_high), .RESETN(rst_n), .SETN(tie_high), .QN(flop_q[4]));

  INVx1_ASAP7_75t_R sync_inv (.A(flop_q[3]), .Y(sync_d));
  DFFHQNx1_ASAP7_75t_R ack_q_reg (.CLK(clk), .D(sync_d), .QN(ack_q));

  BUFx2_ASAP7_75t_R out_buf (.A(ack_q), .Y(q));
endmodule
