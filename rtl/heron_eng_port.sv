// ============================================================================
// heron_eng_port.sv
// Engine request input and response output registers
// ============================================================================

module heron_eng_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_open,
  input  logic        port_enable,

  // engine pins
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [39:0] req_addr,
  input  logic [3:0]  req_op,
  input  logic [63:0] req_opa,
  input  logic [63:0] req_opb,
  input  logic [11:0] req_tag,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data,
  output logic [11:0] rsp_tag,
  output logic [1:0]  rsp_status,

  // request towards the crossbar
  output logic        head_valid,
  input  logic        head_taken,
  output logic [39:3] head_addr,
  output logic [3:0]  head_op,
  output logic [63:0] head_opa,
  output logic [63:0] head_opb,
  output logic [11:0] head_tag,

  // response from the merge register
  input  logic        merge_valid,
  output logic        merge_free,
  input  logic [63:0] merge_data,
  input  logic [11:0] merge_tag,
  input  logic [1:0]  merge_status
);

  localparam int REQ_W = 37 + 4 + 64 + 64 + 12;
  localparam int RSP_W = 64 + 12 + 2;

  logic             req_open;
  logic             skid_ready;
  logic [REQ_W-1:0] head_data;
  logic             rsp_valid_q;
  logic [RSP_W-1:0] rsp_q;
  logic             rsp_taken;
  logic             rsp_load;
  logic             rsp_gclk;

  // ---------------------------------------------------------------- request input
  // The pin ready comes from the skid flop, qualified by reset and the
  // port enable so that it falls with rst_n without a clock edge.
  assign req_open  = port_open & port_enable;
  assign req_ready = skid_ready & req_open;

  heron_skid #(
    .WIDTH (REQ_W)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (req_valid & req_open),
    .in_ready  (skid_ready),
    .in_data   ({req_addr[39:3], req_op, req_opa, req_opb, req_tag}),
    .out_valid (head_valid),
    .out_ready (head_taken),
    .out_data  (head_data)
  );

  assign {head_addr, head_op, head_opa, head_opb, head_tag} = head_data;

  // ---------------------------------------------------------------- response output
  assign rsp_valid  = rsp_valid_q & port_open;
  assign rsp_taken  = rsp_valid & rsp_ready;
  assign merge_free = ~rsp_valid_q | rsp_taken;
  assign rsp_load   = merge_valid & merge_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else if (merge_free) begin
      rsp_valid_q <= merge_valid;
    end
  end

  heron_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (rsp_gclk)
  );

  always_ff @(posedge rsp_gclk) begin
    if (!rst_n) begin
      rsp_q <= '0;
    end else begin
      rsp_q <= {merge_data, merge_tag, merge_status};
    end
  end

  assign {rsp_data, rsp_tag, rsp_status} = rsp_q;

endmodule
