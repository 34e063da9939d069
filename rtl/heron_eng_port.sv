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

  // ---------------------------------------------------------------- request input
  // The pin ready comes from the skid flop, qualified by reset and the
  // port enable so that it falls with rst_n without a clock edge.
  assign req_open  = port_open & port_enable;
  assign req_ready = skid_ready & req_open;

  heron_skid #(
    .WIDTH      (REQ_W),
    .LATE_VALID (1'b1)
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
  // The merge decides from the registered state of the skid entry, never
  // from rsp_ready, whose 450 ps of outside delay leaves no time for the
  // merge and the FIFO pop behind it.
  heron_skid #(
    .WIDTH (RSP_W)
  ) u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (merge_valid),
    .in_ready  (merge_free),
    .in_data   ({merge_data, merge_tag, merge_status}),
    .out_valid (rsp_valid_q),
    .out_ready (rsp_ready & port_open),
    .out_data  (rsp_q)
  );

  assign rsp_valid                       = rsp_valid_q & port_open;
  assign {rsp_data, rsp_tag, rsp_status} = rsp_q;

endmodule
