// ============================================================================
// heron_fill_error_s2_tb.sv
// Slice testbench for a fill error meeting S2
// ============================================================================

module heron_fill_error_s2_tb;

  import heron_pkg::*;

  // ==========================================================================
  // Clock, reset and slice
  // ==========================================================================

  logic   clk;
  logic   rst_n;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // The testbench samples and drives the slice pins at the falling edge, so
  // no input can race the slice's gated clocks.
  logic                          req_valid;
  logic                          req_port;
  logic [3:0]                    req_op;
  logic [39:3]                   req_addr;
  logic [63:0]                   req_opa;
  logic [63:0]                   req_opb;
  logic [11:0]                   req_tag;
  logic                          req_credit;
  logic                          rsp_valid;
  logic                          rsp_port;
  logic [63:0]                   rsp_data;
  logic [11:0]                   rsp_tag;
  logic [1:0]                    rsp_status;
  logic                          rsp_credit;
  logic                          fill_valid;
  logic [3:0]                    fill_id;
  logic [39:6]                   fill_addr;
  logic [1:0]                    fill_way;
  logic                          fill_error;
  logic                          fill_done;
  logic [3:0]                    fill_done_id;
  logic                          miss_valid;
  logic [39:6]                   miss_addr;
  logic [1:0]                    miss_way;
  logic                          miss_victim;
  logic [39:6]                   miss_victim_addr;
  logic                          miss_credit;
  logic                          wb_valid;
  logic                          snp_done;
  logic                          stat_init_done;
  logic [SLICE_SCAN_CHAINS-1:0]  scan_out;
  logic                          wake;

  // The top raises wake with every input strobe and during reset.
  assign wake = ~rst_n | req_valid | rsp_credit | fill_valid | miss_credit;

  heron_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .wake             (wake),
    .req_valid        (req_valid),
    .req_port         (req_port),
    .req_op           (req_op),
    .req_addr         (req_addr),
    .req_opa          (req_opa),
    .req_opb          (req_opb),
    .req_tag          (req_tag),
    .req_credit       (req_credit),
    .rsp_valid        (rsp_valid),
    .rsp_port         (rsp_port),
    .rsp_data         (rsp_data),
    .rsp_tag          (rsp_tag),
    .rsp_status       (rsp_status),
    .rsp_credit       (rsp_credit),
    .fill_valid       (fill_valid),
    .fill_slice       (2'd0),
    .fill_id          (fill_id),
    .fill_addr        (fill_addr),
    .fill_way         (fill_way),
    .fill_error       (fill_error),
    .fill_data        ('0),
    .fill_check       ('0),
    .fill_done        (fill_done),
    .fill_done_id     (fill_done_id),
    .miss_valid       (miss_valid),
    .miss_addr        (miss_addr),
    .miss_way         (miss_way),
    .miss_victim      (miss_victim),
    .miss_victim_addr (miss_victim_addr),
    .miss_credit      (miss_credit),
    .own_valid        (1'b0),
    .own_kind         (2'd0),
    .own_addr         ('0),
    .own_way          (2'd0),
    .own_id           (6'd0),
    .wb_valid         (wb_valid),
    .wb_kind          (),
    .wb_id            (),
    .wb_addr          (),
    .wb_data          (),
    .wb_check         (),
    .wb_ack           (1'b0),
    .snp_valid        (1'b0),
    .snp_addr         ('0),
    .snp_id           (3'd0),
    .snp_done         (snp_done),
    .snp_done_id      (),
    .snp_done_hit     (),
    .cfg_ecc_correct  (1'b1),
    .stat_init_done   (stat_init_done),
    .stat_hit         (),
    .stat_miss        (),
    .stat_evict       (),
    .stat_ecc_corr    (),
    .stat_ecc_uncorr  ()
  );

  // ==========================================================================
  // Requests and checks
  // ==========================================================================

  // The line has tag 4 and slice bits 0, which the top's hash sends to
  // slice 0, and its set is empty, so the miss needs no victim. Zero data
  // has a zero check byte, so the refill carries both as zero.
  localparam int          ERROR_SET  = 3;
  localparam logic [33:0] ERROR_LINE = {26'h4, 6'(ERROR_SET), 2'd0};
  localparam logic [11:0] TAG_A      = 12'h010;
  localparam logic [11:0] TAG_B      = 12'h011;

  int current_run;
  int failures;

  task automatic fail(input string message);
    $display("FAIL  run %0d: %s", current_run, message);
    failures++;
  endtask

  function automatic string status_name(input logic [1:0] status);
    case (status)
      ST_OK:       return "OK";
      ST_CAS_FAIL: return "CAS_FAIL";
      ST_DATA_ERR: return "DATA_ERR";
      default:     return "ILLEGAL";
    endcase
  endfunction

  // ==========================================================================
  // Top model
  // ==========================================================================

  int          response_count  [4096];
  logic [1:0]  response_status [4096];
  logic [63:0] response_data   [4096];
  logic        response_port   [4096];
  longint      response_cycle  [4096];

  always @(negedge clk) begin
    rsp_credit <= 1'b0;
    if (rst_n && rsp_valid) begin
      rsp_credit <= 1'b1;
      response_count[rsp_tag]++;
      response_status[rsp_tag] = rsp_status;
      response_data[rsp_tag]   = rsp_data;
      response_port[rsp_tag]   = rsp_port;
      response_cycle[rsp_tag]  = cycle;
    end
  end

  task automatic send(input logic port, input logic [11:0] tag);
    logic [39:0] address;

    address   = {ERROR_LINE, 6'd0};
    req_valid <= 1'b1;
    req_port  <= port;
    req_op    <= OP_FADD;
    req_addr  <= address[39:3];
    req_opa   <= 64'd1;
    req_opb   <= 64'd0;
    req_tag   <= tag;
    @(negedge clk);
    req_valid <= 1'b0;
  endtask

  // The failing fill is sent at the cycle that the run sets. Every later
  // RdOwn gets a clean fill after REFILL_DELAY cycles.
  localparam int REFILL_DELAY = 4;

  longint     error_fill_cycle;
  bit         error_sent;
  logic [1:0] first_way;
  int         misses_before;
  int         misses_after;
  bit         refill_owed;
  longint     refill_due;
  logic [1:0] refill_way;
  bit         fill_busy;
  int         credits_owed;

  always @(negedge clk) begin
    fill_valid  <= 1'b0;
    miss_credit <= 1'b0;
    if (!rst_n) begin
      error_sent    = 1'b0;
      misses_before = 0;
      misses_after  = 0;
      refill_owed   = 1'b0;
      fill_busy     = 1'b0;
      credits_owed  = 0;
    end else begin
      // miss credit one cycle after each RdOwn
      if (credits_owed > 0) begin
        miss_credit <= 1'b1;
        credits_owed--;
      end

      // RdOwn
      if (miss_valid) begin
        credits_owed++;
        if (miss_victim) begin
          fail($sformatf("cycle %0d: miss to line 0x%09h evicts line 0x%09h", cycle, miss_addr, miss_victim_addr));
        end
        if (miss_addr != ERROR_LINE) begin
          fail($sformatf("cycle %0d: RdOwn for line 0x%09h, which no request uses", cycle, miss_addr));
        end else if (!error_sent) begin
          misses_before++;
          first_way = miss_way;
        end else begin
          misses_after++;
          refill_owed = 1'b1;
          refill_due  = cycle + 1 + REFILL_DELAY;
          refill_way  = miss_way;
        end
      end

      // failing fill, then the refill
      if (!error_sent && cycle == error_fill_cycle) begin
        fill_valid <= 1'b1;
        fill_id    <= 4'd1;
        fill_addr  <= ERROR_LINE;
        fill_way   <= first_way;
        fill_error <= 1'b1;
        error_sent = 1'b1;
        fill_busy  = 1'b1;
      end else if (refill_owed && !fill_busy && cycle >= refill_due) begin
        fill_valid  <= 1'b1;
        fill_id     <= 4'd2;
        fill_addr   <= ERROR_LINE;
        fill_way    <= refill_way;
        fill_error  <= 1'b0;
        refill_owed = 1'b0;
        fill_busy   = 1'b1;
      end
      if (fill_done) begin
        if (!fill_busy) begin
          fail($sformatf("cycle %0d: fill_done with no fill outstanding", cycle));
        end
        fill_busy = 1'b0;
      end

      if (wb_valid || snp_done) begin
        fail($sformatf("cycle %0d: line out or snoop answer with no pull or snoop sent", cycle));
      end
    end
  end

  // ==========================================================================
  // Place of B at the fill-error event
  // ==========================================================================

  typedef enum int {
    PLACE_NONE,
    PLACE_QUEUED,
    PLACE_S2,
    PLACE_S1,
    PLACE_PINS
  } place_t;

  function automatic string place_name(input place_t place);
    case (place)
      PLACE_QUEUED: return "in the pending queue";
      PLACE_S2:     return "held in S2";
      PLACE_S1:     return "in S1";
      PLACE_PINS:   return "not yet in S1";
      default:      return "not seen";
    endcase
  endfunction

  // The pending queue applies a registered line event at the next edge, so
  // B's place is read in the cycle before it, which is what the event meets.
  bit     event_seen;
  place_t place_b;
  bit     sent_b;

  always @(negedge clk) begin
    if (rst_n && dut.u_pending.event_error && dut.u_pending.event_line == ERROR_LINE) begin
      event_seen = 1'b1;
      place_b    = PLACE_PINS;
      if (dut.u_ctrl.s1_valid && !dut.u_ctrl.s1_replay && dut.u_ctrl.s1_request[11:0] == TAG_B) begin
        place_b = PLACE_S1;
      end
      if (dut.u_ctrl.s2_valid && !dut.u_ctrl.s2_replay && dut.u_ctrl.s2_request[11:0] == TAG_B) begin
        place_b = PLACE_S2;
      end
      for (int i = 0; i < SLICE_PENDING_DEPTH; i++) begin
        if (dut.u_pending.valid[i] && dut.u_pending.request[i][11:0] == TAG_B) begin
          place_b = PLACE_QUEUED;
        end
      end
      if (!sent_b) begin
        place_b = PLACE_NONE;
      end
      $display("cycle %0d: fill-error event of line 0x%09h applied, B %s", cycle, ERROR_LINE, place_name(place_b));
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  // B is sent from two cycles before the failing fill to three after it, on
  // each port. An offset of 0 or 1 holds B in S2 behind the fill's slot
  // across the event, and the others are its neighbours on either side.
  localparam int RUNS = 12;

  int     run_offsets [RUNS];
  bit     run_ports   [RUNS];
  place_t run_places  [RUNS];
  int     runs_failed;

  initial begin
    run_offsets = '{-2, -1, 0, 1, 2, 3, -2, -1, 0, 1, 2, 3};
    run_ports   = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
    run_places  = '{PLACE_QUEUED, PLACE_QUEUED, PLACE_S2, PLACE_S2, PLACE_S1, PLACE_PINS,
                    PLACE_QUEUED, PLACE_QUEUED, PLACE_S2, PLACE_S2, PLACE_S1, PLACE_PINS};
  end

  // A request that has reached S2 or the pending queue when the event is
  // applied waits on the failed fill and returns DATA_ERR. A later one
  // misses again and sends a new RdOwn.
  function automatic bit waits_on_fill(input place_t place);
    return place == PLACE_QUEUED || place == PLACE_S2;
  endfunction

  function automatic string offset_name(input int offset);
    if (offset == -1) begin
      return "1 cycle before";
    end else if (offset < 0) begin
      return $sformatf("%0d cycles before", -offset);
    end else if (offset == 0) begin
      return "with";
    end else if (offset == 1) begin
      return "1 cycle after";
    end
    return $sformatf("%0d cycles after", offset);
  endfunction

  task automatic check_answer(input string name, input logic [11:0] tag, input logic port,
                              input logic [1:0] expected);
    if (response_count[tag] == 0) begin
      fail($sformatf("%s (tag 0x%03h) got no response", name, tag));
    end else if (response_count[tag] != 1) begin
      fail($sformatf("%s (tag 0x%03h) got %0d responses", name, tag, response_count[tag]));
    end else if (response_status[tag] != expected) begin
      fail($sformatf("%s (tag 0x%03h, line 0x%09h) got status %s, expected %s", name, tag, ERROR_LINE,
                     status_name(response_status[tag]), status_name(expected)));
    end else if (response_port[tag] != port) begin
      fail($sformatf("%s (tag 0x%03h) answered on port %0d, sent on port %0d", name, tag,
                     response_port[tag], port));
    end else if (expected == ST_DATA_ERR && response_data[tag] != 64'd0) begin
      fail($sformatf("%s (tag 0x%03h) got DATA_ERR with data 0x%016h", name, tag, response_data[tag]));
    end
  endtask

  task automatic run_case(input int run);
    int     failures_before;
    longint start;
    longint base;
    bit     waits;
    string  verdict;

    current_run     = run;
    failures_before = failures;

    // reset and tag sweep
    rst_n            <= 1'b0;
    req_valid        <= 1'b0;
    event_seen       = 1'b0;
    sent_b           = 1'b0;
    place_b          = PLACE_NONE;
    error_fill_cycle = -1;
    response_count[TAG_A] = 0;
    response_count[TAG_B] = 0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;

    start = cycle;
    while (!stat_init_done) begin
      if (cycle - start > 200) begin
        fail("NOT REACHED: the tag sweep did not end");
        return;
      end
      @(negedge clk);
    end

    // A misses, sends RdOwn and waits in the pending queue.
    send(1'b0, TAG_A);
    start = cycle;
    while (!(misses_before == 1 && dut.u_pending.valid != '0 && !dut.u_ctrl.s1_valid && !dut.u_ctrl.s2_valid)) begin
      if (cycle - start > 100) begin
        fail("NOT REACHED: A never waited in the pending queue after its RdOwn");
        return;
      end
      @(negedge clk);
    end
    repeat (4) @(negedge clk);

    // The failing fill and B, at the run's offset from each other
    base             = cycle + 4;
    error_fill_cycle = base;
    while (cycle < base + run_offsets[run]) begin
      @(negedge clk);
    end
    sent_b = 1'b1;
    send(run_ports[run], TAG_B);

    start = cycle;
    while ((response_count[TAG_A] == 0 || response_count[TAG_B] == 0) && cycle - start < 500) begin
      @(negedge clk);
    end
    repeat (50) @(negedge clk);

    // state reached
    if (!event_seen) begin
      fail("NOT REACHED: no fill-error event of the line reached the pending queue");
    end else if (place_b != run_places[run]) begin
      fail($sformatf("NOT REACHED: B was %s at the fill-error event, not %s", place_name(place_b),
                     place_name(run_places[run])));
    end

    // answers
    waits = waits_on_fill(place_b);
    check_answer("A", TAG_A, 1'b0, ST_DATA_ERR);
    check_answer("B", TAG_B, run_ports[run], waits ? ST_DATA_ERR : ST_OK);
    if (run_ports[run] == 1'b0 && response_count[TAG_A] == 1 && response_count[TAG_B] == 1
        && response_cycle[TAG_B] <= response_cycle[TAG_A]) begin
      fail("B, on A's port and word, was answered before A");
    end
    if (misses_before != 1) begin
      fail($sformatf("%0d RdOwn for the line before its fill error", misses_before));
    end
    if (waits && misses_after != 0) begin
      fail($sformatf("%0d RdOwn for the line after its fill error, with B waiting on it", misses_after));
    end else if (!waits && misses_after != 1) begin
      fail($sformatf("%0d RdOwn for the line after its fill error, with B arriving after it", misses_after));
    end

    verdict = "PASS";
    if (failures != failures_before) begin
      verdict = "FAIL";
    end
    $display("%s  run %0d: B on port %0d, sent %s the failing fill, %s at the event, status %s",
             verdict, run, run_ports[run], offset_name(run_offsets[run]), place_name(place_b),
             (response_count[TAG_B] == 1) ? status_name(response_status[TAG_B]) : "none");
  endtask

  initial begin
    rst_n       = 1'b0;
    req_valid   = 1'b0;
    req_port    = 1'b0;
    req_op      = '0;
    req_addr    = '0;
    req_opa     = '0;
    req_opb     = '0;
    req_tag     = '0;
    rsp_credit  = 1'b0;
    fill_valid  = 1'b0;
    fill_id     = '0;
    fill_addr   = '0;
    fill_way    = '0;
    fill_error  = 1'b0;
    miss_credit = 1'b0;

    // The failure count is left at its initial zero and never written here,
    // because Verilator carried such a write past the calls of run_case and
    // lost the increments made in the tasks.
    for (int run = 0; run < RUNS; run++) begin
      int failures_before;

      failures_before = failures;
      run_case(run);
      if (failures != failures_before) begin
        runs_failed++;
      end
    end

    $display("fill_error_s2: %0d passed, %0d failed", RUNS - runs_failed, runs_failed);
    if (failures != 0) begin
      $display("FILL-ERROR-S2 FAIL  failures: %0d", failures);
      $fatal(1, "required answer to the fill error not seen");
    end
    $display("FILL-ERROR-S2 PASS");
    $finish;
  end

  initial begin
    #50000;
    $display("FILL-ERROR-S2 FAIL  time-out at cycle %0d", cycle);
    $fatal(1, "time-out");
  end

endmodule
