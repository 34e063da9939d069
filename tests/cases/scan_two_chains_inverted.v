// ============================================================================
// scan_two_chains_inverted.v
// Two-chain scan netlist with an inverter inside chain 0
// ============================================================================

module scan_case (clk, clk_csr, rst_n, rst_csr_n, scan_en, test_mode,
                  scan_in, scan_out, data_in, data_out);
  input        clk;
  input        clk_csr;
  input        rst_n;
  input        rst_csr_n;
  input        scan_en;
  input        test_mode;
  input  [1:0] scan_in;
  output [1:0] scan_out;
  input        data_in;
  output       data_out;

  wire gated_clk;
  wire [4:0] core_qn;
  wire [2:0] csr_qn;
  wire [4:0] core_d;
  wire [3:3] core_si;

  // ---------------------------------------------------------------- chain 0, clk
  ICGx1_ASAP7_75t_R core_gate (.CLK(clk), .ENA(core_qn[0]), .SE(scan_en), .GCLK(gated_clk));

  AND2x2_ASAP7_75t_R core_and0 (.A(data_in), .B(rst_n), .Y(core_d[0]));
  AND2x2_ASAP7_75t_R core_and1 (.A(core_qn[0]), .B(rst_n), .Y(core_d[1]));
  AND2x2_ASAP7_75t_R core_and2 (.A(core_qn[1]), .B(rst_n), .Y(core_d[2]));
  AND2x2_ASAP7_75t_R core_and3 (.A(core_qn[2]), .B(rst_n), .Y(core_d[3]));
  AND2x2_ASAP7_75t_R core_and4 (.A(core_qn[3]), .B(rst_n), .Y(core_d[4]));

  SDFHx1_ASAP7_75t_R \core_q_reg[0] (.CLK(clk),       .D(core_d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(core_qn[0]));
  SDFHx1_ASAP7_75t_R \core_q_reg[1] (.CLK(gated_clk), .D(core_d[1]), .SE(scan_en), .SI(core_qn[0]),  .QN(core_qn[1]));
  SDFHx1_ASAP7_75t_R \core_q_reg[2] (.CLK(gated_clk), .D(core_d[2]), .SE(scan_en), .SI(core_qn[1]),  .QN(core_qn[2]));
  SDFHx1_ASAP7_75t_R \core_q_reg[3] (.CLK(gated_clk), .D(core_d[3]), .SE(scan_en), .SI(core_si[3]),   .QN(core_qn[3]));
  SDFHx1_ASAP7_75t_R \core_q_reg[4] (.CLK(clk),       .D(core_d[4]), .SE(scan_en), .SI(core_qn[3]),  .QN(core_qn[4]));

  INVx1_ASAP7_75t_R core_si_inv3 (.A(core_qn[2]), .Y(core_si[3]));

  BUFx2_ASAP7_75t_R scan_out_buf0 (.A(core_qn[4]), .Y(scan_out[0]));
  INVx1_ASAP7_75t_R data_out_inv (.A(core_qn[4]), .Y(data_out));

  // ---------------------------------------------------------------- chain 1, clk_csr
  SDFHx1_ASAP7_75t_R \csr_q_reg[0] (.CLK(clk_csr), .D(rst_csr_n), .SE(scan_en), .SI(scan_in[1]), .QN(csr_qn[0]));
  SDFHx1_ASAP7_75t_R \csr_q_reg[1] (.CLK(clk_csr), .D(csr_qn[0]), .SE(scan_en), .SI(csr_qn[0]),  .QN(csr_qn[1]));
  SDFHx1_ASAP7_75t_R \csr_q_reg[2] (.CLK(clk_csr), .D(csr_qn[1]), .SE(scan_en), .SI(csr_qn[1]),  .QN(csr_qn[2]));

  BUFx2_ASAP7_75t_R scan_out_buf1 (.A(csr_qn[2]), .Y(scan_out[1]));

endmodule
