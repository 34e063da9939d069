// ============================================================================
// heron_crossbar.sv
// Slice hash, request arbitration and response merge
// ============================================================================

module heron_crossbar #(
  parameter int PENDING_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // engine port heads
  input  logic [1:0]            head_valid,
  output logic [1:0]            head_taken,
  input  logic [1:0][39:3]      head_addr,
  input  logic [1:0][3:0]       head_op,
  input  logic [1:0][63:0]      head_opa,
  input  logic [1:0][63:0]      head_opb,
  input  logic [1:0][11:0]      head_tag,

  // requests to the slices
  output logic [3:0]            slice_req_valid,
  output logic [3:0]            slice_req_port,
  output logic [3:0][3:0]       slice_req_op,
  output logic [3:0][39:3]      slice_req_addr,
  output logic [3:0][63:0]      slice_req_opa,
  output logic [3:0][63:0]      slice_req_opb,
  output logic [3:0][11:0]      slice_req_tag,
  input  logic [3:0]            slice_req_credit,

  // responses from the slices
  input  logic [3:0]            slice_rsp_valid,
  input  logic [3:0]            slice_rsp_port,
  input  logic [3:0][63:0]      slice_rsp_data,
  input  logic [3:0][11:0]      slice_rsp_tag,
  input  logic [3:0][1:0]       slice_rsp_status,
  output logic [3:0]            slice_rsp_credit,

  // merge registers towards the engine ports
  output logic [1:0]            merge_valid,
  input  logic [1:0]            merge_free,
  output logic [1:0][63:0]      merge_data,
  output logic [1:0][11:0]      merge_tag,
  output logic [1:0][1:0]       merge_status,

  output logic [3:0]            wake_next
);

  localparam int CREDIT_W = $clog2(PENDING_DEPTH + 1);
  localparam int REQ_W    = 1 + 4 + 37 + 64 + 64 + 12;
  localparam int RSP_W    = 1 + 64 + 12 + 2;

  // ---------------------------------------------------------------- slice hash
  logic [1:0][1:0] head_slice;

  for (genvar p = 0; p < 2; p++) begin : g_hash
    assign head_slice[p] = head_addr[p][7:6]
                         ^ head_addr[p][15:14]
                         ^ head_addr[p][23:22]
                         ^ head_addr[p][31:30]
                         ^ head_addr[p][39:38];
  end

  // ---------------------------------------------------------------- request arbitration
  logic [3:0][1:0]          grant;
  logic [3:0]               grant_any;
  logic [3:0]               priority_q;
  logic [3:0][CREDIT_W-1:0] credit_q;
  logic [3:0]               credit_return_q;
  logic [3:0]               req_valid_q;
  logic [3:0][REQ_W-1:0]    req_q;
  logic [1:0][REQ_W-1:0]    head_payload;

  for (genvar p = 0; p < 2; p++) begin : g_payload
    assign head_payload[p] = {1'(p), head_op[p], head_addr[p], head_opa[p], head_opb[p], head_tag[p]};
  end

  for (genvar s = 0; s < 4; s++) begin : g_request
    logic [1:0]       want;
    logic             has_credit;
    logic             req_gclk;
    logic [REQ_W-1:0] payload_q;

    assign want[0]    = head_valid[0] & (head_slice[0] == 2'(s));
    assign want[1]    = head_valid[1] & (head_slice[1] == 2'(s));
    assign has_credit = (credit_q[s] != '0);

    // Port 1 wins a tie while priority_q is set; the loser of a tie wins the next one.
    assign grant[s][0]  = has_credit & want[0] & (~want[1] | ~priority_q[s]);
    assign grant[s][1]  = has_credit & want[1] & (~want[0] | priority_q[s]);
    assign grant_any[s] = grant[s][0] | grant[s][1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_q[s]      <= 1'b0;
        credit_q[s]        <= CREDIT_W'(PENDING_DEPTH);
        credit_return_q[s] <= 1'b0;
        req_valid_q[s]     <= 1'b0;
      end else begin
        if (has_credit && want[0] && want[1]) begin
          priority_q[s] <= grant[s][0];
        end

        credit_q[s]        <= credit_q[s] - CREDIT_W'(grant_any[s]) + CREDIT_W'(credit_return_q[s]);
        credit_return_q[s] <= slice_req_credit[s];
        req_valid_q[s]     <= grant_any[s];
      end
    end

    // crossbar register beside the slice
    heron_clock_gate u_req_gate (
      .clk         (clk),
      .enable      (grant_any[s] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (req_gclk)
    );

    always_ff @(posedge req_gclk) begin
      if (!rst_n) begin
        payload_q <= '0;
      end else begin
        payload_q <= grant[s][1] ? head_payload[1] : head_payload[0];
      end
    end

    assign req_q[s] = payload_q;

    assign slice_req_valid[s] = req_valid_q[s];
    assign {slice_req_port[s], slice_req_op[s], slice_req_addr[s],
            slice_req_opa[s], slice_req_opb[s], slice_req_tag[s]} = req_q[s];
  end

  for (genvar p = 0; p < 2; p++) begin : g_taken
    assign head_taken[p] = grant[0][p] | grant[1][p] | grant[2][p] | grant[3][p];
  end

  // ---------------------------------------------------------------- response buffers
  // Every response is written to its slice's buffer, and one that finds the
  // buffer empty can also win the merge in the cycle it arrives, which keeps
  // the hit latency at 11 cycles. A taken entry leaves the buffer one edge
  // later, so the buffer pointers never wait for the merge of the far port.
  logic [3:0]            rsp_head_valid;
  logic [3:0][RSP_W-1:0] rsp_head;
  logic [3:0]            rsp_taken;
  logic [3:0]            rsp_credit_q;

  for (genvar s = 0; s < 4; s++) begin : g_response
    logic [RSP_W-1:0]      incoming;
    logic                  pop_q;
    logic                  waiting;
    logic [3:0]            read_q;
    logic [3:0]            head_select;
    logic [RSP_W-1:0]      fifo_head;
    logic [1:0]            write_q;
    logic [2:0]            count_q;
    logic [3:0][RSP_W-1:0] slot_q;

    assign incoming = {slice_rsp_port[s], slice_rsp_data[s], slice_rsp_tag[s], slice_rsp_status[s]};

    // entries not yet taken, and the oldest of them
    assign waiting     = count_q > 3'(pop_q);
    assign head_select = pop_q ? {read_q[2:0], read_q[3]} : read_q;

    always_comb begin
      fifo_head = '0;
      for (int k = 0; k < 4; k++) begin
        fifo_head = fifo_head | (head_select[k] ? slot_q[k] : '0);
      end
    end

    assign rsp_head_valid[s] = waiting | slice_rsp_valid[s];
    assign rsp_head[s]       = waiting ? fifo_head : incoming;

    // pointers and count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pop_q   <= 1'b0;
        read_q  <= 4'b0001;
        write_q <= '0;
        count_q <= '0;
      end else begin
        pop_q <= rsp_taken[s];

        if (pop_q) begin
          read_q <= {read_q[2:0], read_q[3]};
        end

        if (slice_rsp_valid[s]) begin
          write_q <= write_q + 2'd1;
        end

        count_q <= count_q + 3'(slice_rsp_valid[s]) - 3'(pop_q);
      end
    end

    // The slice sends only with a credit, so the four slots never overflow.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(slice_rsp_valid[s] && count_q == 3'd4 && !pop_q))
          else $error("response buffer overflow");
      end
    end

    // slots, one clock gate each
    for (genvar k = 0; k < 4; k++) begin : g_slot
      logic             slot_gclk;
      logic [RSP_W-1:0] slot_data_q;

      heron_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      ((slice_rsp_valid[s] & (write_q == 2'(k))) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (slot_gclk)
      );

      always_ff @(posedge slot_gclk) begin
        if (!rst_n) begin
          slot_data_q <= '0;
        end else begin
          slot_data_q <= incoming;
        end
      end

      assign slot_q[k] = slot_data_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_credit_q[s] <= 1'b0;
      end else begin
        rsp_credit_q[s] <= rsp_taken[s];
      end
    end
  end

  assign slice_rsp_credit = rsp_credit_q;

  // ---------------------------------------------------------------- merge per port
  // Round robin from the slice after the last winner. The order masks come
  // from the registered last winner, so only the candidates are late.
  logic [1:0][3:0]       rsp_grant;
  logic [1:0]            merge_load;
  logic [1:0]            merge_valid_q;
  logic [1:0][RSP_W-2:0] merge_q;

  for (genvar p = 0; p < 2; p++) begin : g_merge
    logic [3:0]       candidate;
    logic [1:0]       last_q;
    logic [3:0][3:0]  ahead;
    logic [1:0]       winner;
    logic             merge_gclk;
    logic             merge_open;
    logic [RSP_W-1:0] chosen;
    logic [RSP_W-2:0] payload_q;

    for (genvar s = 0; s < 4; s++) begin : g_candidate
      assign candidate[s] = rsp_head_valid[s] & (rsp_head[s][RSP_W-1] == 1'(p));
    end

    // ahead[s] holds the slices that come before slice s in this cycle's order
    always_comb begin
      for (int s = 0; s < 4; s++) begin
        for (int t = 0; t < 4; t++) begin
          ahead[s][t] = 2'(t - int'(last_q) - 1) < 2'(s - int'(last_q) - 1);
        end
      end
    end

    for (genvar s = 0; s < 4; s++) begin : g_grant
      assign rsp_grant[p][s] = candidate[s] & ~|(candidate & ahead[s]);
    end

    always_comb begin
      winner = '0;
      chosen = '0;
      for (int s = 0; s < 4; s++) begin
        winner = winner | (rsp_grant[p][s] ? 2'(s) : 2'd0);
        chosen = chosen | (rsp_grant[p][s] ? rsp_head[s] : '0);
      end
    end

    assign merge_open    = ~merge_valid_q[p] | merge_free[p];
    assign merge_load[p] = (candidate != 4'b0) & merge_open;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_q           <= 2'd3;
        merge_valid_q[p] <= 1'b0;
      end else begin
        if (merge_load[p]) begin
          last_q <= winner;
        end

        if (merge_open) begin
          merge_valid_q[p] <= merge_load[p];
        end
      end
    end

    // The gate opens on the registered term alone. The candidates follow the
    // slices' late rsp_valid, and a gate's enable is timed against the gate's
    // own clock, which runs ahead of the registers and the slices' leaves.
    heron_clock_gate u_merge_gate (
      .clk         (clk),
      .enable      (merge_open | ~rst_n),
      .test_enable (scan_en),
      .gclk        (merge_gclk)
    );

    always_ff @(posedge merge_gclk) begin
      if (!rst_n) begin
        payload_q <= '0;
      end else if (merge_load[p]) begin
        payload_q <= chosen[RSP_W-2:0];
      end
    end

    assign merge_q[p] = payload_q;

    assign merge_valid[p]                                 = merge_valid_q[p];
    assign {merge_data[p], merge_tag[p], merge_status[p]} = merge_q[p];
  end

  for (genvar s = 0; s < 4; s++) begin : g_rsp_taken
    assign rsp_taken[s] = (merge_load[0] & rsp_grant[0][s]) | (merge_load[1] & rsp_grant[1][s]);
  end

  // ---------------------------------------------------------------- slice wake
  // A slice is woken while any of its responses is here, which covers its
  // credit strobe. The merge grant is kept off the wake register, because
  // it follows the slice's late rsp_valid and takes most of the cycle.
  for (genvar s = 0; s < 4; s++) begin : g_wake
    assign wake_next[s] = grant_any[s] | rsp_head_valid[s];
  end

endmodule
