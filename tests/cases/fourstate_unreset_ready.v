// ============================================================================
// fourstate_unreset_ready.v
// Port netlist whose ready flop has no reset
// ============================================================================

module fourstate_case (clk, rst_n, in_valid, out_valid, out_ready, csr_ack, csr_rdata);
  input        clk;
  input        rst_n;
  input        in_valid;
  output       out_valid;
  output       out_ready;
  output       csr_ack;
  output [3:0] csr_rdata;

  wire       valid_d;
  wire       valid_qn;
  wire       ready_d;
  wire       ready_qn;
  wire       ack_d;
  wire       ack_qn;
  wire [3:0] rdata_qn;

  // ---------------------------------------------------------------- valid, reset
  AND2x2_ASAP7_75t_R   valid_and (.A(in_valid), .B(rst_n), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid_d), .QN(valid_qn));
  INVx1_ASAP7_75t_R    valid_inv (.A(valid_qn), .Y(out_valid));

  // ---------------------------------------------------------------- ready, no reset
  OR2x2_ASAP7_75t_R    ready_or  (.A(in_valid), .B(out_ready), .Y(ready_d));
  DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk), .D(ready_d), .QN(ready_qn));
  INVx1_ASAP7_75t_R    ready_inv (.A(ready_qn), .Y(out_ready));

  // ---------------------------------------------------------------- acknowledge, reset
  AND2x2_ASAP7_75t_R   ack_and (.A(csr_ack), .B(rst_n), .Y(ack_d));
  DFFHQNx1_ASAP7_75t_R ack_reg (.CLK(clk), .D(ack_d), .QN(ack_qn));
  INVx1_ASAP7_75t_R    ack_inv (.A(ack_qn), .Y(csr_ack));

  // ---------------------------------------------------------------- read data, held without reset
  DFFHQNx1_ASAP7_75t_R \rdata_reg[0] (.CLK(clk), .D(csr_rdata[0]), .QN(rdata_qn[0]));
  DFFHQNx1_ASAP7_75t_R \rdata_reg[1] (.CLK(clk), .D(csr_rdata[1]), .QN(rdata_qn[1]));
  DFFHQNx1_ASAP7_75t_R \rdata_reg[2] (.CLK(clk), .D(csr_rdata[2]), .QN(rdata_qn[2]));
  DFFHQNx1_ASAP7_75t_R \rdata_reg[3] (.CLK(clk), .D(csr_rdata[3]), .QN(rdata_qn[3]));
  INVx1_ASAP7_75t_R    rdata_inv0 (.A(rdata_qn[0]), .Y(csr_rdata[0]));
  INVx1_ASAP7_75t_R    rdata_inv1 (.A(rdata_qn[1]), .Y(csr_rdata[1]));
  INVx1_ASAP7_75t_R    rdata_inv2 (.A(rdata_qn[2]), .Y(csr_rdata[2]));
  INVx1_ASAP7_75t_R    rdata_inv3 (.A(rdata_qn[3]), .Y(csr_rdata[3]));

endmodule
