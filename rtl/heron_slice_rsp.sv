// ============================================================================
// heron_slice_rsp.sv
// Response FIFO, output register and response credits
// ============================================================================

module heron_slice_rsp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        launch,
  output logic        room,

  input  logic        in_valid,
  input  logic        in_port,
  input  logic [63:0] in_data,
  input  logic [11:0] in_tag,
  input  logic [1:0]  in_status,

  input  logic        credit_return,

  output logic        rsp_valid,
  output logic        rsp_port,
  output logic [63:0] rsp_data,
  output logic [11:0] rsp_tag,
  output logic [1:0]  rsp_status,
  output logic        busy
);

  localparam int FIFO_DEPTH = 8;
  localparam int CREDITS    = 4;

  // ---------------------------------------------------------------- FIFO
  logic [78:0] in_entry;
  logic [78:0] head;
  logic        empty;
  logic        full;
  logic [3:0]  count;
  logic        push;
  logic        pop;
  logic        send;
  logic        direct;
  logic [2:0]  credits;

  assign in_entry = {in_port, in_data, in_tag, in_status};
  assign send     = (credits != 3'd0) & (~empty | in_valid);
  assign pop      = send & ~empty;
  assign direct   = send & empty;
  assign push     = in_valid & ~direct;

  logic fifo_clk;

  heron_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (push | pop | !rst_n),
    .test_enable (scan_en),
    .gclk        (fifo_clk)
  );

  heron_fifo #(
    .WIDTH (79),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk       (fifo_clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (in_entry),
    .pop       (pop),
    .head      (head),
    .empty     (empty),
    .full      (full),
    .count     (count)
  );

  // ---------------------------------------------------------------- output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      rsp_port   <= 1'b0;
      rsp_data   <= '0;
      rsp_tag    <= '0;
      rsp_status <= '0;
    end else begin
      rsp_valid <= send;
      if (send) begin
        {rsp_port, rsp_data, rsp_tag, rsp_status} <= direct ? in_entry : head;
      end
    end
  end

  // ---------------------------------------------------------------- credits and room
  // Every op from its launch until its response is sent is counted, so the
  // FIFO can never overflow while ops past S2 do not stall.
  logic [3:0] committed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= 3'(CREDITS);
      committed <= '0;
    end else begin
      credits   <= credits - 3'(send) + 3'(credit_return);
      committed <= committed + 4'(launch) - 4'(send);
    end
  end

  assign room = committed < 4'(FIFO_DEPTH);
  assign busy = ~empty | rsp_valid | credit_return;

  // The checks start once the reset has acted. From a random or all-ones
  // start, the slice's retimed reset holds its start value at the first
  // edge while the state it guards is still unset, and a start value can
  // also show one low edge before the real reset, so two are required.
  logic reset_low_q = 1'b0;
  logic reset_seen  = 1'b0;

  always_ff @(posedge clk) begin
    reset_low_q <= !rst_n;
    if (!rst_n && reset_low_q) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && full))
        else $error("response FIFO overflow");
      assert (credits <= 3'(CREDITS))
        else $error("more response credits returned than sent");
      assert (count <= committed)
        else $error("response FIFO holds an op that was not launched");
    end
  end

endmodule
