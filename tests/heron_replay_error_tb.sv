// ============================================================================
// heron_replay_error_tb.sv
// Slice testbench for a fill error on a replaying entry
// ============================================================================

module heron_replay_error_tb;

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

  // Every line has tag 4 and slice bits 0, which the top's hash sends to
  // slice 0, and a set of its own, so no miss needs a victim. Zero data has
  // a zero check byte, so the fills carry both as zero.
  localparam int          REQUESTS  = 8;
  localparam int          ERROR_SET = 3;
  localparam logic [33:0] ERROR_LINE = {26'h4, 6'(ERROR_SET), 2'd0};
  localparam logic [11:0] TAG_A     = 12'h010;
  localparam logic [11:0] TAG_B     = 12'h011;

  logic [11:0] request_tags  [REQUESTS];
  int          request_sets  [REQUESTS];
  string       request_names [REQUESTS];

  initial begin
    request_tags  = '{12'h001, 12'h002, TAG_A, 12'h021, 12'h022, 12'h023, 12'h024, TAG_B};
    request_sets  = '{1, 2, ERROR_SET, 4, 5, 6, 7, ERROR_SET};
    request_names = '{"M1", "M2", "A", "C1", "C2", "C3", "C4", "B"};
  end

  function automatic logic [39:0] line_address(input int set);
    return {26'h4, 6'(set), 2'd0, 6'd0};
  endfunction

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

  int          requests_sent;
  int          credits_back;
  int          response_count  [4096];
  logic [1:0]  response_status [4096];
  logic [63:0] response_data   [4096];

  always @(negedge clk) begin
    rsp_credit <= 1'b0;
    if (!rst_n) begin
      credits_back = 0;
    end else begin
      if (req_credit) begin
        credits_back++;
      end
      if (rsp_valid) begin
        rsp_credit <= 1'b1;
        response_count[rsp_tag]++;
        response_status[rsp_tag] = rsp_status;
        response_data[rsp_tag]   = rsp_data;
      end
    end
  end

  task automatic send(input int request);
    logic [39:0] address;
    longint      start;

    address = line_address(request_sets[request]);
    start   = cycle;
    while (requests_sent - credits_back >= SLICE_PENDING_DEPTH) begin
      if (cycle - start > 500) begin
        fail($sformatf("no request credit to send %s", request_names[request]));
        return;
      end
      @(negedge clk);
    end
    req_valid <= 1'b1;
    req_port  <= 1'b0;
    req_op    <= OP_FADD;
    req_addr  <= address[39:3];
    req_opa   <= 64'd1;
    req_opb   <= 64'd0;
    req_tag   <= request_tags[request];
    requests_sent++;
    @(negedge clk);
    req_valid <= 1'b0;
  endtask

  // A delay of 0 is the earliest answer of a registered top, with
  // fill_valid in the cycle after miss_valid.
  localparam int FILL_DELAY = 4;

  typedef struct packed {
    logic [33:0] line;
    logic [1:0]  way;
    logic        error;
    logic [63:0] due;
  } fill_t;

  // Queued as plain vectors, because Icarus takes no queue of structs.
  logic [$bits(fill_t)-1:0] fill_queue [$];
  fill_t                    fill_new;
  fill_t                    fill_head;
  bit                       fill_busy;
  logic [3:0]               fill_next_id;
  int                       error_fill_delay;
  bit                       error_sent;
  longint                   error_sent_cycle;
  int                       error_line_misses;
  int                       late_misses;
  int                       misses_owed;
  bit                       credits_held;
  bit                       credit_pulse;

  always @(negedge clk) begin
    fill_valid  <= 1'b0;
    miss_credit <= 1'b0;
    if (!rst_n) begin
      fill_queue.delete();
      fill_busy         = 1'b0;
      fill_next_id      = '0;
      error_sent        = 1'b0;
      error_line_misses = 0;
      late_misses       = 0;
      misses_owed       = 0;
    end else begin
      // Miss credits are held back while the case is set up, which stands
      // for a tracker with no free entry.
      if (misses_owed > 0 && (credit_pulse || !credits_held)) begin
        miss_credit <= 1'b1;
        misses_owed--;
        credit_pulse = 1'b0;
      end

      // RdOwn
      if (miss_valid) begin
        if (miss_victim) begin
          fail($sformatf("cycle %0d: miss to line 0x%09h evicts line 0x%09h", cycle, miss_addr, miss_victim_addr));
        end
        if (miss_addr == ERROR_LINE) begin
          error_line_misses++;
          if (error_sent) begin
            late_misses++;
            fail($sformatf("cycle %0d: second RdOwn for line 0x%09h, %0d cycles after its fill error",
                           cycle, miss_addr, cycle - error_sent_cycle));
          end
        end
        fill_new.line  = miss_addr;
        fill_new.way   = miss_way;
        fill_new.error = (miss_addr == ERROR_LINE) && !error_sent;
        fill_new.due   = cycle + 1 + (fill_new.error ? error_fill_delay : FILL_DELAY);
        fill_queue.push_back(fill_new);
        misses_owed++;
      end

      // fill, one at a time until fill_done
      if (fill_queue.size() != 0) begin
        fill_head = fill_queue[0];
      end
      if (!fill_busy && fill_queue.size() != 0 && fill_head.due <= cycle) begin
        fill_valid <= 1'b1;
        fill_id    <= fill_next_id;
        fill_addr  <= fill_head.line;
        fill_way   <= fill_head.way;
        fill_error <= fill_head.error;
        if (fill_head.error) begin
          error_sent       = 1'b1;
          error_sent_cycle = cycle;
        end
        fill_busy    = 1'b1;
        fill_next_id = fill_next_id + 1'b1;
        void'(fill_queue.pop_front());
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
  // Entry states at the fill-error event
  // ==========================================================================

  // The pending queue applies a registered line event at the next edge, so
  // the entries are read in the cycle before it, which is what the event meets.
  bit    event_seen;
  string state_a;
  string state_b;
  bit    replaying_b;

  task automatic read_entry(input logic [11:0] tag, output string state, output bit replaying);
    replaying = 1'b0;
    state     = "no entry";
    for (int i = 0; i < SLICE_PENDING_DEPTH; i++) begin
      if (dut.u_pending.valid[i] && dut.u_pending.request[i][11:0] == tag) begin
        bit    in_s1;
        bit    in_s2;
        string place;

        in_s1 = dut.u_ctrl.s1_valid && dut.u_ctrl.s1_replay && dut.u_ctrl.s1_index == i[2:0];
        in_s2 = dut.u_ctrl.s2_valid && dut.u_ctrl.s2_replay && dut.u_ctrl.s2_index == i[2:0];
        if (in_s1) begin
          place = "in S1";
        end else if (in_s2) begin
          place = "held in S2";
        end else begin
          place = "woken, not yet in S1";
        end

        if (in_s2 && dut.u_ctrl.s2_leave) begin
          state = $sformatf("entry %0d leaving S2 at that edge", i);
        end else if (dut.u_pending.ready[i] || dut.u_pending.flight[i]) begin
          state     = $sformatf("entry %0d replaying %s", i, place);
          replaying = 1'b1;
        end else begin
          state = $sformatf("entry %0d waiting", i);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && dut.u_pending.event_error && dut.u_pending.event_line == ERROR_LINE) begin
      bit replaying_a;

      event_seen = 1'b1;
      read_entry(TAG_A, state_a, replaying_a);
      read_entry(TAG_B, state_b, replaying_b);
      $display("cycle %0d: fill-error event of line 0x%09h applied, A %s, B %s",
               cycle, ERROR_LINE, state_a, state_b);
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  // The first two delays put the fill-error event on B while it replays, in
  // S1 or held in S2 behind the fill's slot. In the other two B has queued
  // again and waits, which the queue already handles.
  localparam int RUNS = 4;

  int run_delays   [RUNS];
  bit run_directed [RUNS];
  int runs_failed;

  initial begin
    run_delays   = '{0, 1, 2, 3};
    run_directed = '{1'b1, 1'b1, 1'b0, 1'b0};
  end

  function automatic bit all_answered(input int first, input int last);
    for (int r = first; r <= last; r++) begin
      if (response_count[request_tags[r]] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_case(input int run);
    int     failures_before;
    longint start;
    string  verdict;
    string  kind;

    current_run     = run;
    failures_before = failures;

    // reset and tag sweep
    rst_n            <= 1'b0;
    req_valid        <= 1'b0;
    credits_held     = 1'b1;
    credit_pulse     = 1'b0;
    event_seen       = 1'b0;
    replaying_b      = 1'b0;
    state_a          = "not seen";
    state_b          = "not seen";
    requests_sent    = 0;
    error_fill_delay = run_delays[run];
    for (int tag = 0; tag < 4096; tag++) begin
      response_count[tag] = 0;
    end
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

    // M1 and M2 take both miss credits and are filled and answered.
    send(0);
    send(1);
    start = cycle;
    while (!all_answered(0, 1) && cycle - start < 200) begin
      @(negedge clk);
    end

    // A misses on the error line without a credit, C1 to C4 likewise on
    // lines of their own, and B queues behind A.
    for (int r = 2; r < REQUESTS; r++) begin
      send(r);
    end
    start = cycle;
    while (!(dut.u_pending.valid == '1 && !dut.u_ctrl.s1_valid && !dut.u_ctrl.s2_valid)) begin
      if (cycle - start > 200) begin
        fail("NOT REACHED: the six requests never all waited in the pending queue");
        return;
      end
      @(negedge clk);
    end
    repeat (8) @(negedge clk);

    // One credit wakes A, C1 to C4, then B. A sends RdOwn, which the fill
    // answers with fill_error after the run's delay.
    credit_pulse = 1'b1;
    start = cycle;
    while (!event_seen && cycle - start < 200) begin
      @(negedge clk);
    end
    credits_held = 1'b0;

    start = cycle;
    while (!all_answered(0, REQUESTS - 1) && cycle - start < 2000) begin
      @(negedge clk);
    end
    repeat (50) @(negedge clk);

    // state reached
    if (!event_seen) begin
      fail("NOT REACHED: no fill-error event of the error line reached the pending queue");
    end else if (run_directed[run] && !replaying_b) begin
      fail($sformatf("NOT REACHED: B was not replaying when the fill-error event arrived (B %s)", state_b));
    end

    // answers
    for (int r = 0; r < REQUESTS; r++) begin
      logic [39:0] address;
      logic [11:0] tag;
      logic [1:0]  expected;

      address  = line_address(request_sets[r]);
      tag      = request_tags[r];
      expected = (address[39:6] == ERROR_LINE) ? ST_DATA_ERR : ST_OK;
      if (response_count[tag] == 0) begin
        fail($sformatf("%s (tag 0x%03h) got no response", request_names[r], tag));
      end else if (response_count[tag] != 1) begin
        fail($sformatf("%s (tag 0x%03h) got %0d responses", request_names[r], tag, response_count[tag]));
      end else if (response_status[tag] != expected) begin
        fail($sformatf("%s (tag 0x%03h, line 0x%09h) got status %s, expected %s", request_names[r], tag,
                       address[39:6], status_name(response_status[tag]), status_name(expected)));
      end else if (expected == ST_DATA_ERR && response_data[tag] != 64'd0) begin
        fail($sformatf("%s (tag 0x%03h) got DATA_ERR with data 0x%016h", request_names[r], tag,
                       response_data[tag]));
      end
    end
    if (error_line_misses == 0) begin
      fail("the error line sent no RdOwn");
    end
    if (late_misses != 0) begin
      fail($sformatf("%0d RdOwn for the error line after its fill error", late_misses));
    end

    verdict = "PASS";
    kind    = "control";
    if (failures != failures_before) begin
      verdict = "FAIL";
    end
    if (run_directed[run]) begin
      kind = "directed";
    end
    $display("%s  run %0d: %s, fill %0d cycles after RdOwn, A %s, B %s",
             verdict, run, kind, run_delays[run], state_a, state_b);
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

    $display("replay_error: %0d passed, %0d failed", RUNS - runs_failed, runs_failed);
    if (failures != 0) begin
      $display("REPLAY-ERROR FAIL  failures: %0d", failures);
      $fatal(1, "required answer to the fill error not seen");
    end
    $display("REPLAY-ERROR PASS");
    $finish;
  end

  initial begin
    #50000;
    $display("REPLAY-ERROR FAIL  time-out at cycle %0d", cycle);
    $fatal(1, "time-out");
  end

endmodule
