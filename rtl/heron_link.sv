// ============================================================================
// heron_link.sv
// CXL.cache channel registers at the pins
// ============================================================================

module heron_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_open,

  // D2H request pins
  output logic         d2h_req_valid,
  input  logic         d2h_req_ready,
  output logic [4:0]   d2h_req_opcode,
  output logic [39:6]  d2h_req_addr,
  output logic [11:0]  d2h_req_cqid,
  output logic         d2h_req_nt,

  // D2H response pins
  output logic         d2h_rsp_valid,
  input  logic         d2h_rsp_ready,
  output logic [4:0]   d2h_rsp_opcode,
  output logic [11:0]  d2h_rsp_uqid,

  // D2H data pins
  output logic         d2h_data_valid,
  input  logic         d2h_data_ready,
  output logic [11:0]  d2h_data_uqid,
  output logic [511:0] d2h_data_data,
  output logic         d2h_data_poison,
  output logic         d2h_data_bogus,

  // H2D request pins
  input  logic         h2d_req_valid,
  output logic         h2d_req_ready,
  input  logic [2:0]   h2d_req_opcode,
  input  logic [39:6]  h2d_req_addr,
  input  logic [11:0]  h2d_req_uqid,

  // H2D response pins
  input  logic         h2d_rsp_valid,
  output logic         h2d_rsp_ready,
  input  logic [3:0]   h2d_rsp_opcode,
  input  logic [11:0]  h2d_rsp_rspdata,
  input  logic [11:0]  h2d_rsp_cqid,

  // H2D data pins
  input  logic         h2d_data_valid,
  output logic         h2d_data_ready,
  input  logic [11:0]  h2d_data_cqid,
  input  logic [511:0] h2d_data_data,
  input  logic         h2d_data_poison,
  input  logic         h2d_data_goerr,

  // D2H sources
  input  logic         req_push,
  output logic         req_push_ready,
  input  logic [4:0]   req_opcode,
  input  logic [39:6]  req_addr,
  input  logic [11:0]  req_cqid,
  input  logic         rsp_push,
  output logic         rsp_push_ready,
  input  logic [4:0]   rsp_opcode,
  input  logic [11:0]  rsp_uqid,
  input  logic         data_push,
  output logic         data_push_ready,
  input  logic [11:0]  data_uqid,
  input  logic [511:0] data_data,
  input  logic         data_poison,
  input  logic         data_bogus,
  input  logic [5:0]   data_row,
  output logic         data_taken,
  output logic [5:0]   data_taken_row,

  // H2D registers
  output logic         snoop_valid,
  input  logic         snoop_taken,
  input  logic         snoop_busy_next,
  output logic [2:0]   snoop_opcode,
  output logic [39:6]  snoop_addr,
  output logic [11:0]  snoop_uqid,
  output logic         grant_valid,
  output logic [3:0]   grant_opcode,
  output logic [11:0]  grant_rspdata,
  output logic [11:0]  grant_cqid,
  output logic         line_valid,
  output logic [11:0]  line_cqid,
  output logic [511:0] line_data,
  output logic         line_poison,
  output logic         line_goerr
);

  // ================================================================ D2H
  logic       main_req_valid;
  logic       main_rsp_valid;
  logic       main_data_valid;
  logic [5:0] main_data_row;

  heron_skid #(
    .WIDTH (5 + 34 + 12)
  ) u_d2h_req (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (req_push),
    .in_ready  (req_push_ready),
    .in_data   ({req_opcode, req_addr, req_cqid}),
    .out_valid (main_req_valid),
    .out_ready (d2h_req_ready & port_open),
    .out_data  ({d2h_req_opcode, d2h_req_addr, d2h_req_cqid})
  );

  heron_skid #(
    .WIDTH (5 + 12)
  ) u_d2h_rsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rsp_push),
    .in_ready  (rsp_push_ready),
    .in_data   ({rsp_opcode, rsp_uqid}),
    .out_valid (main_rsp_valid),
    .out_ready (d2h_rsp_ready & port_open),
    .out_data  ({d2h_rsp_opcode, d2h_rsp_uqid})
  );

  heron_skid #(
    .WIDTH (12 + 512 + 2 + 6)
  ) u_d2h_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (data_push),
    .in_ready  (data_push_ready),
    .in_data   ({data_uqid, data_data, data_poison, data_bogus, data_row}),
    .out_valid (main_data_valid),
    .out_ready (d2h_data_ready & port_open),
    .out_data  ({d2h_data_uqid, d2h_data_data, d2h_data_poison, d2h_data_bogus, main_data_row})
  );

  // A taken line frees its writeback row one cycle later. The handshake is
  // registered here because d2h_data_ready arrives late from its pin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_taken     <= 1'b0;
      data_taken_row <= '0;
    end else begin
      data_taken     <= main_data_valid & d2h_data_ready & port_open;
      data_taken_row <= main_data_row;
    end
  end

  assign d2h_req_valid  = main_req_valid & port_open;
  assign d2h_rsp_valid  = main_rsp_valid & port_open;
  assign d2h_data_valid = main_data_valid & port_open;
  assign d2h_req_nt     = 1'b0;

  // ================================================================ H2D
  // Responses and data always move on in the next cycle, so their ready is
  // the port state.
  assign h2d_rsp_ready  = port_open;
  assign h2d_data_ready = port_open;

  // ---------------------------------------------------------------- snoop register
  // A snoop is taken only when this register and the snoop stage are both
  // empty. Its lookup then runs in the cycle after it is taken, before any
  // GO that the host sent later can reach the tracker.
  logic snoop_open_q;
  logic snoop_load;
  logic snoop_gclk;

  assign h2d_req_ready = snoop_open_q & port_open;
  assign snoop_load    = h2d_req_valid & h2d_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_open_q <= 1'b0;
      snoop_valid  <= 1'b0;
    end else begin
      snoop_open_q <= ~snoop_load & ~(snoop_valid & ~snoop_taken) & ~snoop_busy_next;
      snoop_valid  <= snoop_load | (snoop_valid & ~snoop_taken);
    end
  end

  // The gates of the H2D registers open on the registered terms alone. The
  // valids arrive late from their ports, and a gate's enable is timed
  // against the gate's own clock, which runs ahead of the registers.
  heron_clock_gate u_snoop_gate (
    .clk         (clk),
    .enable      (h2d_req_ready | ~rst_n),
    .test_enable (scan_en),
    .gclk        (snoop_gclk)
  );

  always_ff @(posedge snoop_gclk) begin
    if (!rst_n) begin
      snoop_opcode <= '0;
      snoop_addr   <= '0;
      snoop_uqid   <= '0;
    end else if (snoop_load) begin
      snoop_opcode <= h2d_req_opcode;
      snoop_addr   <= h2d_req_addr;
      snoop_uqid   <= h2d_req_uqid;
    end
  end

  // ---------------------------------------------------------------- response and data registers
  logic grant_load;
  logic line_load;
  logic grant_gclk;
  logic line_gclk;

  assign grant_load = h2d_rsp_valid & port_open;
  assign line_load  = h2d_data_valid & port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      line_valid  <= 1'b0;
    end else begin
      grant_valid <= grant_load;
      line_valid  <= line_load;
    end
  end

  heron_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (port_open | ~rst_n),
    .test_enable (scan_en),
    .gclk        (grant_gclk)
  );

  heron_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (port_open | ~rst_n),
    .test_enable (scan_en),
    .gclk        (line_gclk)
  );

  always_ff @(posedge grant_gclk) begin
    if (!rst_n) begin
      grant_opcode  <= '0;
      grant_rspdata <= '0;
      grant_cqid    <= '0;
    end else if (grant_load) begin
      grant_opcode  <= h2d_rsp_opcode;
      grant_rspdata <= h2d_rsp_rspdata;
      grant_cqid    <= h2d_rsp_cqid;
    end
  end

  always_ff @(posedge line_gclk) begin
    if (!rst_n) begin
      line_cqid   <= '0;
      line_data   <= '0;
      line_poison <= 1'b0;
      line_goerr  <= 1'b0;
    end else if (line_load) begin
      line_cqid   <= h2d_data_cqid;
      line_data   <= h2d_data_data;
      line_poison <= h2d_data_poison;
      line_goerr  <= h2d_data_goerr;
    end
  end

endmodule
