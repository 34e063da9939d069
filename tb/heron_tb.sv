// ============================================================================
// heron_tb.sv
// Self-checking top-level testbench of Heron-PXC
// ============================================================================

module heron_tb;

  import heron_pkg::*;
  import heron_ref_model::*;

  // ==========================================================================
  // Clocks, resets and plusargs
  // ==========================================================================

  real          period_ns;
  string        test_name;
  int           seed;
  longint       cycle;
  longint       cycle_limit;

  logic         clk;
  logic         clk_csr;
  logic         rst_n;
  logic         rst_csr_n;

  initial begin
    period_ns = 1.0;
    test_name = "basic";
    seed      = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // clk_csr is started off the clk grid to keep the two domains apart
  initial begin
    clk_csr = 0;
    #3.3;
    forever #5.0 clk_csr = ~clk_csr;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design and bench units
  // ==========================================================================

  logic          scan_en;
  logic          test_mode;
  logic [TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS - 1:0] scan_in;
  logic [TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS - 1:0] scan_out;

  logic          eng0_req_valid;
  logic          eng0_req_ready;
  logic [39:0]   eng0_req_addr;
  logic [3:0]    eng0_req_op;
  logic [63:0]   eng0_req_opa;
  logic [63:0]   eng0_req_opb;
  logic [11:0]   eng0_req_tag;
  logic          eng0_rsp_valid;
  logic          eng0_rsp_ready;
  logic [63:0]   eng0_rsp_data;
  logic [11:0]   eng0_rsp_tag;
  logic [1:0]    eng0_rsp_status;

  logic          eng1_req_valid;
  logic          eng1_req_ready;
  logic [39:0]   eng1_req_addr;
  logic [3:0]    eng1_req_op;
  logic [63:0]   eng1_req_opa;
  logic [63:0]   eng1_req_opb;
  logic [11:0]   eng1_req_tag;
  logic          eng1_rsp_valid;
  logic          eng1_rsp_ready;
  logic [63:0]   eng1_rsp_data;
  logic [11:0]   eng1_rsp_tag;
  logic [1:0]    eng1_rsp_status;

  logic          d2h_req_valid;
  logic          d2h_req_ready;
  logic [4:0]    d2h_req_opcode;
  logic [39:6]   d2h_req_addr;
  logic [11:0]   d2h_req_cqid;
  logic          d2h_req_nt;
  logic          d2h_rsp_valid;
  logic          d2h_rsp_ready;
  logic [4:0]    d2h_rsp_opcode;
  logic [11:0]   d2h_rsp_uqid;
  logic          d2h_data_valid;
  logic          d2h_data_ready;
  logic [11:0]   d2h_data_uqid;
  logic [511:0]  d2h_data_data;
  logic          d2h_data_poison;
  logic          d2h_data_bogus;

  logic          h2d_req_valid;
  logic          h2d_req_ready;
  logic [2:0]    h2d_req_opcode;
  logic [39:6]   h2d_req_addr;
  logic [11:0]   h2d_req_uqid;
  logic          h2d_rsp_valid;
  logic          h2d_rsp_ready;
  logic [3:0]    h2d_rsp_opcode;
  logic [11:0]   h2d_rsp_rspdata;
  logic [1:0]    h2d_rsp_rsppre;
  logic [11:0]   h2d_rsp_cqid;
  logic          h2d_data_valid;
  logic          h2d_data_ready;
  logic [11:0]   h2d_data_cqid;
  logic [511:0]  h2d_data_data;
  logic          h2d_data_poison;
  logic          h2d_data_goerr;

  logic          csr_req;
  logic          csr_ack;
  logic          csr_write;
  logic [11:0]   csr_addr;
  logic [31:0]   csr_wdata;
  logic [31:0]   csr_rdata;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  initial test_mode = 1'b0;

  heron_pxc dut (.*);

  heron_host host (.*);

  heron_tb_engine eng0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .port       (0),
    .req_valid  (eng0_req_valid),
    .req_ready  (eng0_req_ready),
    .req_addr   (eng0_req_addr),
    .req_op     (eng0_req_op),
    .req_opa    (eng0_req_opa),
    .req_opb    (eng0_req_opb),
    .req_tag    (eng0_req_tag),
    .rsp_valid  (eng0_rsp_valid),
    .rsp_ready  (eng0_rsp_ready),
    .rsp_data   (eng0_rsp_data),
    .rsp_tag    (eng0_rsp_tag),
    .rsp_status (eng0_rsp_status)
  );

  heron_tb_engine eng1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .port       (1),
    .req_valid  (eng1_req_valid),
    .req_ready  (eng1_req_ready),
    .req_addr   (eng1_req_addr),
    .req_op     (eng1_req_op),
    .req_opa    (eng1_req_opa),
    .req_opb    (eng1_req_opb),
    .req_tag    (eng1_req_tag),
    .rsp_valid  (eng1_rsp_valid),
    .rsp_ready  (eng1_rsp_ready),
    .rsp_data   (eng1_rsp_data),
    .rsp_tag    (eng1_rsp_tag),
    .rsp_status (eng1_rsp_status)
  );

  heron_tb_csr csr (.*);

  // ==========================================================================
  // Reset behaviour at the ports
  // ==========================================================================

  localparam int OPEN_EDGES = 69;

  longint       release_cycle;
  bit           watch_release;
  longint       release_edges;
  longint       open_edges;

  function automatic bit ports_quiet();
    return !eng0_req_ready && !eng1_req_ready && !eng0_rsp_valid && !eng1_rsp_valid &&
           !d2h_req_valid && !d2h_rsp_valid && !d2h_data_valid &&
           !h2d_req_ready && !h2d_rsp_ready && !h2d_data_ready;
  endfunction

  function automatic string port_levels();
    return $sformatf("eng ready %b%b, eng rsp valid %b%b, d2h valid %b%b%b, h2d ready %b%b%b",
                     eng0_req_ready, eng1_req_ready, eng0_rsp_valid, eng1_rsp_valid,
                     d2h_req_valid, d2h_rsp_valid, d2h_data_valid,
                     h2d_req_ready, h2d_rsp_ready, h2d_data_ready);
  endfunction

  // The tag sweep needs 64 cycles after the synchronizer releases, so no
  // port may open in the first 64 edges after rst_n rises.
  always @(posedge clk) begin
    if (!rst_n && !ports_quiet()) begin
      bench_error($sformatf("cycle %0d: a port is open while rst_n is low (%s)", cycle, port_levels()));
    end
    if (rst_n && watch_release && cycle - release_cycle < 64 && !ports_quiet()) begin
      bench_error($sformatf("cycle %0d: a port opened %0d cycles after rst_n rose (%s)", cycle,
                            cycle - release_cycle, port_levels()));
    end
  end

  always @(posedge rst_n) begin
    release_cycle = cycle;
    watch_release = 1;
    release_edges = 0;
    open_edges    = -1;
  end

  // Request ready of both ports, sampled between edges
  always @(posedge clk) begin
    if (rst_n) release_edges <= release_edges + 1;
  end

  always @(negedge clk) begin
    if (rst_n && open_edges < 0 && eng0_req_ready && eng1_req_ready) open_edges = release_edges;
  end

  task automatic expect_open(string what, int edges = OPEN_EDGES);
    int waited = 0;
    while (open_edges < 0) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        bench_error($sformatf("%s: request ready never rose", what));
        bench_fail_now();
      end
    end
    if (open_edges != edges) begin
      bench_error($sformatf("%s: request ready rose %0d clk cycles after rst_n, expected exactly %0d", what,
                            open_edges, edges));
    end
  endtask

  // Every valid and ready output falls with rst_n, without a clock edge
  always @(negedge rst_n) begin
    #0.001;
    if (!ports_quiet()) bench_error($sformatf("ports still open 1 ps after rst_n fell (%s)", port_levels()));
  end

  always @(negedge rst_csr_n) begin
    #0.001;
    if (csr_ack) bench_error("csr_ack high 1 ps after rst_csr_n fell");
  end

  always @(posedge clk_csr) begin
    if (!rst_csr_n && csr_ack) bench_error("csr_ack high while rst_csr_n is low");
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      bench_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      bench_fail_now();
    end
  end

  // ==========================================================================
  // Shared tasks
  // ==========================================================================

  function automatic logic [39:0] addr_of(int slice, int set, int tag, int word = 0);
    return line_address(slice[1:0], set[5:0], tag[25:0]) + 40'(word * 8);
  endfunction

  function automatic logic [33:0] line_at(int slice, int set, int tag);
    return line_of(addr_of(slice, set, tag));
  endfunction

  // Host memory of a line before its first fill: word w holds base + w
  function automatic void preset_line(logic [39:0] addr, logic [63:0] base);
    logic [511:0] data;
    for (int w = 0; w < 8; w++) data[64*w +: 64] = base + 64'(w);
    model.write_line(line_of(addr), data, 0);
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  string        stuck_step;
  event         stuck;

  always @(stuck) begin
    bench_error($sformatf("%s: not idle, %0d requests outstanding", stuck_step, model.outstanding_total()));
    host.report_open();
    model.report_missing();
    bench_fail_now();
  end

  task automatic wait_idle(string what, int limit = 20000);
    int waited = 0;
    while (eng0.busy() || eng1.busy() || model.outstanding_total() != 0 || !host.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        stuck_step = what;
        -> stuck;
      end
    end
    @(posedge clk);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic register_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit completed);
    int ticket;
    ticket = csr.request(write, addr, wdata);
    wait (csr.finished >= ticket);
    rdata     = csr.last_rdata;
    completed = csr.last_completed;
  endtask

  task automatic register_read(input logic [11:0] addr, output logic [31:0] value);
    int ticket;
    ticket = csr.request(0, addr, '0, 1, '0, '0);
    wait (csr.finished >= ticket);
    value = csr.last_rdata;
  endtask

  task automatic register_write(input logic [11:0] addr, input logic [31:0] value);
    int ticket;
    ticket = csr.request(1, addr, value, 1);
    wait (csr.finished >= ticket);
  endtask

  task automatic register_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    int ticket;
    ticket = csr.request(0, addr, '0, 1, expected, mask);
    wait (csr.finished >= ticket);
  endtask

  task automatic wait_ready(string what);
    int waited = 0;
    while (!eng0_req_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        bench_error($sformatf("%s: eng0_req_ready never rose", what));
        bench_fail_now();
      end
    end
  endtask

  task automatic push(int port, logic [39:0] addr, logic [3:0] op, logic [63:0] opa,
                      logic [63:0] opb = 64'd0, int gap = 0);
    if (port == 0) eng0.queue.add(addr, op, opa, opb, gap);
    else eng1.queue.add(addr, op, opa, opb, gap);
  endtask

  // Wait until the host has seen a RdOwn of a fresh line, or granted it
  task automatic wait_rdown(logic [33:0] line, bit granted = 0);
    int waited = 0;
    while (granted ? !host.go_seen.exists(line) : !host.rdown_seen.exists(line)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        bench_error($sformatf("no RdOwn of line 0x%09h", line));
        bench_fail_now();
      end
    end
  endtask

  // Wait until the host has sent both the GO and the data of a line
  task automatic wait_fill(logic [33:0] line);
    int waited = 0;
    while (!host.fill_sent_at.exists(line)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        bench_error($sformatf("no fill of line 0x%09h", line));
        bench_fail_now();
      end
    end
  endtask

  // Wait for a DirtyEvict and return its line
  task automatic wait_evict(longint count_before, output logic [33:0] line);
    int waited = 0;
    while (host.count_evict == count_before) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        bench_error("no DirtyEvict");
        bench_fail_now();
      end
    end
    line = host.last_evict_line;
  endtask

  task automatic wait_snoops(int limit = 2000);
    int waited = 0;
    while (host.snoops.num() != 0 || host.snoop_queue.size() != 0 || host.snoop_presenting) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_error("snoops not answered");
        bench_fail_now();
      end
    end
  endtask

  function automatic void expect_snoop_answer(logic [33:0] line, logic [4:0] answer, string row);
    if (!host.last_snoop_answer.exists(line) || host.last_snoop_answer[line] != answer) begin
      bench_error($sformatf("snoop row '%s': line 0x%09h answer 0x%02h, expected 0x%02h", row, line,
                            host.last_snoop_answer.exists(line) ? host.last_snoop_answer[line] : 5'h1F,
                            answer));
    end
  endfunction

  // Warm lines with a write from alternating ports
  task automatic warm(logic [39:0] lines[$]);
    foreach (lines[i]) push(i % 2, lines[i], OP_FADD, 64'(i + 1));
    wait_idle("warm");
  endtask

  task automatic warm_one(logic [39:0] addr);
    push(0, addr, OP_FADD, 64'd1);
    wait_idle("warm");
  endtask

  // Snoop every line the block may hold, then compare host memory
  task automatic flush();
    logic [33:0] lines[$];
    wait_idle("flush start");
    host.owned_lines(lines);
    foreach (lines[i]) host.snoop(lines[i], H2D_SNPINV);
    wait_idle("flush", 20000 + 4 * lines.size());
    host.owned_lines(lines);
    if (lines.size() != 0) bench_error($sformatf("%0d lines still owned after the flush", lines.size()));
    model.compare_memory();
  endtask

  task automatic finish_run();
    wait_idle("end of run");
    host.report_open();
    model.report_missing();
    $display("requests: port 0 %0d accepted %0d answered, port 1 %0d accepted %0d answered",
             model.accepted_count[0], model.responded_count[0],
             model.accepted_count[1], model.responded_count[1]);
    $display("host: %0d RdOwn, %0d DirtyEvict, %0d snoops, %0d pulls, %0d drops, %0d bogus, %0d poisoned",
             host.count_rdown, host.count_evict, host.count_snoop, host.count_pull, host.count_drop,
             host.count_bogus, host.count_poisoned);
    if (model.accepted_count[0] != model.responded_count[0] ||
        model.accepted_count[1] != model.responded_count[1]) begin
      bench_error("accepted and answered request counts differ");
    end
    if (bench_log::errors != 0) bench_fail_now();
    $display("BENCH PASS");
    $finish;
  endtask

  // Reset both domains and wait for the block to open
  task automatic power_on();
    rst_n         = 0;
    rst_csr_n     = 0;
    watch_release = 0;
    run_cycles(10);
    @(negedge clk);
    rst_csr_n = 1;
    rst_n     = 1;
    wait_ready("power-on");
    expect_open("power-on");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    model       = new();
    cycle_limit = 40000;
    if (test_name == "workload" || test_name == "errors" || test_name == "registers") cycle_limit = 60000;
    if (test_name == "evict") cycle_limit = 80000;
    // Both resets fall 1 ps in, so that the asynchronous resets act from
    // whatever value the simulator gave the registers at the start.
    watch_release = 0;
    rst_n         = 1;
    rst_csr_n     = 1;
    #0.001;
    rst_n     = 0;
    rst_csr_n = 0;
    if (test_name == "random") void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    power_on();
    case (test_name)
      "workload":     test_workload();
      "basic":        test_basic();
      "order":        test_order();
      "backpressure": test_backpressure();
      "snoop":        test_snoop();
      "evict":        test_evict();
      "errors":       test_errors();
      "pending":      test_pending();
      "reset_core":   test_reset_core();
      "reset_csr":    test_reset_csr();
      "registers":    test_registers();
      "random":       test_random();
      default: begin
        bench_error($sformatf("unknown test %s", test_name));
        bench_fail_now();
      end
    endcase
    finish_run();
  end

  // ==========================================================================
  // workload
  // ==========================================================================

  // Line i of the first 1,024 is line address i. Its slice is i[1:0] ^ i[9:8]
  // and its set i[7:2], so these lines fill every way of every set once.
  function automatic logic [39:0] workload_line(int index, int word = 0);
    return 40'(index) * 40'd64 + 40'(word * 8);
  endfunction

  function automatic int warm_index(int slice, int set);
    return (set << 2) | slice;
  endfunction

  task automatic test_workload();
    longint start;
    longint responses;
    longint latency;
    longint h2d_start;
    longint d2h_start;
    longint full_start_ns;
    longint full_end_ns;
    longint quarter_start_ns;
    longint quarter_end_ns;
    longint idle_start_ns;
    longint idle_end_ns;
    longint h2d_lines;
    longint d2h_lines;
    longint full_cycles;
    longint full_accepted;
    longint request_start;
    longint response_start;
    longint rdown_start;
    longint evict_start;
    longint drop_start;
    longint requests;
    longint responses_h2d;
    longint misses;
    longint evicts;
    int     quarter_gap;
    int     next_line;

    // Warm every way of the cache
    for (int i = 0; i < 1024; i++) push(i % 2, workload_line(i), OP_FADD, 64'd1);
    wait_idle("workload warm", 30000);

    // Uncontended hit, one per slice, each after the slice has gone idle
    latency = 0;
    for (int slice = 0; slice < 4; slice++) begin
      run_cycles(100);
      push(0, workload_line(warm_index(slice, 9 + slice), 3), OP_FADD, 64'd5);
      wait_idle("hit latency");
      if (eng0.last_latency > latency) latency = eng0.last_latency;
    end
    figure("hit_latency_cycles", latency);

    // Spread hits: port 0 on slices 0 and 1, port 1 on slices 2 and 3
    for (int n = 0; n < 1600; n++) begin
      int step = n / 2;
      push(0, workload_line(warm_index(n % 2, step % 32), step % 8), OP_FADD, 64'd1);
      push(1, workload_line(warm_index(2 + n % 2, step % 32), step % 8), OP_XOR, 64'h11);
    end
    run_cycles(300);
    start     = cycle;
    responses = eng0.responded + eng1.responded;
    run_cycles(1000);
    figure("spread_hits_per_kcycle", (eng0.responded + eng1.responded - responses) * 1000 / (cycle - start));
    wait_idle("spread");

    // Back to back to one word from port 0
    for (int n = 0; n < 1500; n++) push(0, workload_line(warm_index(1, 40), 2), OP_FADD, 64'd3);
    run_cycles(300);
    start     = cycle;
    responses = eng0.responded;
    run_cycles(1000);
    figure("word_hits_per_kcycle", (eng0.responded - responses) * 1000 / (cycle - start));
    wait_idle("word run");

    // Full load: a miss to a new line on each port every cycle, with the
    // host answering each request on the edge after it takes it
    host.go_delay_min   = 0;
    host.go_delay_max   = 0;
    host.data_delay_min = 0;
    host.data_delay_max = 0;
    host.pull_delay_min = 0;
    host.pull_delay_max = 0;
    next_line = 1024;
    for (int n = 0; n < 4000; n++) begin
      push(0, workload_line(next_line, n % 8), OP_FADD, 64'd1);
      push(1, workload_line(next_line + 1, n % 8), OP_FADD, 64'd1);
      next_line += 2;
    end
    @(negedge clk);
    full_start_ns  = longint'($time);
    h2d_start      = host.count_h2d_data;
    d2h_start      = host.count_d2h_data;
    request_start  = host.count_d2h_req;
    response_start = host.count_h2d_rsp;
    rdown_start    = host.count_rdown;
    evict_start    = host.count_evict;
    drop_start     = host.count_drop;
    full_accepted  = eng0.accepted + eng1.accepted;
    start          = cycle;
    run_cycles(4000);
    full_cycles    = cycle - start;
    full_accepted  = eng0.accepted + eng1.accepted - full_accepted;
    h2d_lines      = host.count_h2d_data - h2d_start;
    d2h_lines      = host.count_d2h_data - d2h_start;
    requests       = host.count_d2h_req - request_start;
    responses_h2d  = host.count_h2d_rsp - response_start;
    misses         = host.count_rdown - rdown_start;
    evicts         = host.count_evict - evict_start;
    eng0.queue.clear();
    eng1.queue.clear();
    @(negedge clk);
    full_end_ns    = longint'($time);

    // Every miss of the phase must evict a Modified victim. A DirtyEvict
    // may leave on either side of its RdOwn, so the pair at the end of the
    // window may be split.
    $display("full load: %0d D2H requests (%0d RdOwn, %0d DirtyEvict), %0d H2D responses, %0d H2D and %0d D2H data lines in %0d cycles",
             requests, misses, evicts, responses_h2d, h2d_lines, d2h_lines, full_cycles);
    if (evicts < misses - 1 || evicts > misses + 1 || host.count_drop != drop_start) begin
      bench_error($sformatf("full load: %0d RdOwn against %0d DirtyEvict and %0d drops, so not every miss evicted a Modified victim",
                            misses, evicts, host.count_drop - drop_start));
    end

    // Quarter load: the same pattern at a quarter of the rate that full
    // load carried. The block takes fewer misses than one a cycle, so a
    // quarter of the offered rate would still saturate it. The misses of
    // the full-load phase drain first, so that the window holds none.
    wait_idle("full load");
    quarter_gap = int'((8 * full_cycles + full_accepted - 1) / (full_accepted > 0 ? full_accepted : 1)) - 1;
    $display("full load: %0d requests in %0d cycles, quarter load offers one every %0d cycles on each port",
             full_accepted, full_cycles, quarter_gap + 1);
    for (int n = 0; n < 4000 / (quarter_gap + 1) + 1; n++) begin
      push(0, workload_line(next_line, n % 8), OP_FADD, 64'd1, 64'd0, quarter_gap);
      push(1, workload_line(next_line + 1, n % 8), OP_FADD, 64'd1, 64'd0, quarter_gap);
      next_line += 2;
    end
    @(negedge clk);
    quarter_start_ns = longint'($time);
    run_cycles(4000);
    eng0.queue.clear();
    eng1.queue.clear();
    @(negedge clk);
    quarter_end_ns = longint'($time);
    wait_idle("quarter load");

    // Idle: clock running, no traffic
    @(negedge clk);
    idle_start_ns = longint'($time);
    run_cycles(4000);
    @(negedge clk);
    idle_end_ns = longint'($time);

    figure("full_start_ns", full_start_ns);
    figure("full_end_ns", full_end_ns);
    figure("quarter_start_ns", quarter_start_ns);
    figure("quarter_end_ns", quarter_end_ns);
    figure("idle_start_ns", idle_start_ns);
    figure("idle_end_ns", idle_end_ns);
    figure("h2d_lines_per_kcycle", h2d_lines * 1000 / full_cycles);
    figure("d2h_lines_per_kcycle", d2h_lines * 1000 / full_cycles);

    flush();
  endtask

  // ==========================================================================
  // basic
  // ==========================================================================

  task automatic test_basic();
    logic [63:0] bounds[$];
    logic [39:0] word_addr;
    int          word;

    bounds = '{64'd0, 64'd1, 64'd2, 64'h7FFF_FFFF_FFFF_FFFE, 64'h7FFF_FFFF_FFFF_FFFF,
               64'h8000_0000_0000_0000, 64'h8000_0000_0000_0001, 64'hFFFF_FFFF_FFFF_FFFE,
               64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0001_0000_0000, 64'h1234_5678_9ABC_DEF0};

    // First touch of each line is a miss, the rest hit
    for (int op = 0; op < 16; op++) push(op % 2, addr_of(op % 4, 3, 1, op % 8), op[3:0], 64'h5A5A_0000_0000_0001 * 64'(op + 1), 64'd7);
    wait_idle("miss per opcode");

    // Every opcode over boundary pairs, old value set by a swap
    word = 0;
    for (int op = 0; op < 16; op++) begin
      foreach (bounds[i]) begin
        foreach (bounds[j]) begin
          if (op > 9 && j > 2) continue;
          word_addr = addr_of(word % 4, 3, 1, (word / 4) % 8);
          push(word % 2, word_addr, OP_SWAP, bounds[i]);
          if (op == OP_CAS) begin
            push(word % 2, word_addr, OP_CAS, bounds[j], ~bounds[i]);
            push(word % 2, word_addr, OP_CAS, bounds[i], bounds[j]);
          end else begin
            push(word % 2, word_addr, op[3:0], bounds[j], bounds[i] ^ 64'hFF);
          end
          push(word % 2, word_addr, OP_OR, 64'd0);
          word++;
        end
      end
    end
    wait_idle("boundaries", 30000);

    // Carry across all 64 bits
    push(0, addr_of(1, 4, 2, 5), OP_SWAP, 64'hFFFF_FFFF_FFFF_FFFF);
    push(0, addr_of(1, 4, 2, 5), OP_FADD, 64'd1);
    push(0, addr_of(1, 4, 2, 5), OP_FADD, 64'hFFFF_FFFF_FFFF_FFFF);
    push(0, addr_of(1, 4, 2, 5), OP_FADD, 64'h8000_0000_0000_0000);
    push(0, addr_of(1, 4, 2, 5), OP_FADD, 64'h7FFF_FFFF_FFFF_FFFF);
    wait_idle("carry");

    // Response tags across the whole range, including wrap-around
    eng0.next_tag = 12'hFFC;
    eng1.next_tag = 12'h7FE;
    for (int n = 0; n < 24; n++) begin
      push(0, addr_of(2, 5, 3, n % 8), OP_FADD, 64'(n));
      push(1, addr_of(3, 5, 3, n % 8), OP_XOR, 64'(n));
    end
    wait_idle("tags");

    // Misses and hits interleaved over both ports and all slices
    for (int n = 0; n < 200; n++) begin
      push(n % 2, addr_of(n % 4, 6 + (n / 8) % 4, 4 + (n / 32), n % 8),
           (n % 5 == 4) ? OP_CAS : OP_FADD, 64'(n), 64'(n * 3), n % 3);
    end
    wait_idle("hit and miss");

    // DATA_ERR from a poisoned fill
    host.line_answer[line_at(0, 9, 99)] = ANSWER_POISON;
    push(0, addr_of(0, 9, 99, 1), OP_FADD, 64'd1);
    push(1, addr_of(0, 9, 99, 2), OP_SWAP, 64'd1);
    wait_idle("data error");
    if (eng0.status_count[ST_DATA_ERR] + eng1.status_count[ST_DATA_ERR] != 2) begin
      bench_error("poisoned line did not give DATA_ERR");
    end
    if (eng0.status_count[ST_CAS_FAIL] + eng1.status_count[ST_CAS_FAIL] == 0) bench_error("no CAS_FAIL seen");
    if (eng0.status_count[ST_ILLEGAL] + eng1.status_count[ST_ILLEGAL] == 0) bench_error("no ILLEGAL seen");

    flush();
  endtask

  // ==========================================================================
  // order
  // ==========================================================================

  task automatic test_order();
    logic [39:0] hot;
    logic [39:0] shared;
    logic [39:0] cold;
    logic [3:0]  ops[$];
    longint      first;
    longint      responded;

    hot    = addr_of(1, 12, 5, 3);
    shared = addr_of(2, 13, 5, 6);
    warm_one(hot);
    warm_one(shared);
    ops = '{OP_FADD, OP_XOR, OP_SWAP, OP_CAS, OP_SMIN, OP_UMAX, OP_AND, OP_OR, OP_SMAX, OP_UMIN};

    // One port, one word, back to back: order kept and one a cycle
    eng0.clear_counters();
    for (int n = 0; n < 64; n++) push(0, hot, ops[n % ops.size()], 64'(n * 37), 64'(n));
    wait_idle("same word run");
    if (eng0.last_response - eng0.first_response != 63) begin
      bench_error($sformatf("64 back-to-back ops to one word took %0d cycles from first to last response",
                            eng0.last_response - eng0.first_response + 1));
    end

    // Two ports, one word, same cycle: each atomic, any order
    for (int n = 0; n < 48; n++) begin
      push(0, shared, ops[n % ops.size()], 64'(n % 4), 64'(n % 3));
      push(1, shared, ops[(n + 3) % ops.size()], 64'(n % 3), 64'(n % 4));
    end
    wait_idle("two ports one word");
    for (int n = 0; n < 48; n++) begin
      push(0, shared, OP_FADD, 64'd1);
      push(1, shared, OP_FADD, 64'd2);
    end
    wait_idle("two ports fetch-add");

    // A first request that misses, then the same word
    cold = addr_of(3, 14, 6, 1);
    for (int n = 0; n < 12; n++) push(0, cold, ops[n % ops.size()], 64'(n), 64'(n + 1));
    wait_idle("miss then same word");
    cold = addr_of(0, 15, 6, 4);
    for (int n = 0; n < 12; n++) begin
      push(0, cold, OP_FADD, 64'(n + 1));
      push(1, cold, OP_SWAP, 64'(n * 5));
    end
    wait_idle("miss then both ports");

    // A miss, then same-word requests while the fill is held
    cold = addr_of(1, 16, 6, 2);
    host.line_hold_data[line_of(cold)] = 1;
    for (int n = 0; n < 10; n++) push(0, cold, OP_FADD, 64'(1 << n), 0, n % 2);
    wait_rdown(line_of(cold));
    run_cycles(60);
    host.release_line(line_of(cold));
    wait_idle("held miss then same word");

    // Alternating words of one line, back to back
    for (int n = 0; n < 40; n++) push(0, (n % 2) ? hot : hot + 40'd8, OP_FADD, 64'(n));
    wait_idle("alternating words");

    // Same word from both ports, one a miss
    cold = addr_of(2, 17, 6, 0);
    push(1, cold, OP_SWAP, 64'hAAAA);
    for (int n = 0; n < 8; n++) push(0, cold, OP_CAS, 64'hAAAA + 64'(n), 64'hAAAA + 64'(n + 1));
    wait_idle("cas chain");

    // Two ops of one line two cycles apart, with a request to another slice
    // between them, then every word of the line read. The second op merges
    // its check byte into the row that the first one wrote, so any other
    // check byte it disturbs shows up as a corrected word.
    push(0, addr_of(1, 12, 5, 0), OP_FADD, 64'd3);
    push(0, shared, OP_FADD, 64'd1);
    push(0, addr_of(1, 12, 5, 1), OP_FADD, 64'd5);
    wait_idle("two ops apart");
    for (int word = 0; word < 8; word++) push(0, addr_of(1, 12, 5, word), OP_OR, 64'd0);
    wait_idle("line read back");
    register_expect(REG_ECC_CORR, 32'd0);
    register_expect(REG_ECC_UNCORR, 32'd0);

    flush();
  endtask

  // ==========================================================================
  // backpressure
  // ==========================================================================

  task automatic test_backpressure();
    logic [39:0] lines[$];
    longint      accepted;
    int          next_tag;

    for (int slice = 0; slice < 4; slice++) begin
      for (int set = 0; set < 8; set++) lines.push_back(addr_of(slice, set, 1));
    end
    warm(lines);

    // Engines hold rsp_ready low for 1,000 cycles under full load
    next_tag = 100;
    eng0.ready_hold = 1;
    eng1.ready_hold = 1;
    for (int n = 0; n < 600; n++) begin
      if (n % 3 == 0) begin
        push(0, addr_of(n % 4, 20 + n % 8, next_tag, n % 8), OP_FADD, 64'(n));
        push(1, addr_of((n + 1) % 4, 30 + n % 8, next_tag, n % 8), OP_FADD, 64'(n));
        next_tag++;
      end else begin
        push(0, lines[n % lines.size()] + 40'(8 * (n % 8)), OP_FADD, 64'(n));
        push(1, lines[(n * 7) % lines.size()] + 40'(8 * (n % 8)), OP_XOR, 64'(n));
      end
    end
    run_cycles(200);
    accepted = eng0.accepted + eng1.accepted;
    run_cycles(800);
    if (eng0.accepted + eng1.accepted != accepted) begin
      bench_error($sformatf("%0d requests accepted while no response could leave for 800 cycles",
                            eng0.accepted + eng1.accepted - accepted));
    end
    eng0.ready_hold = 0;
    eng1.ready_hold = 0;
    wait_idle("response back-pressure");

    // Slices answering one port on the same edge, with random ready
    eng0.ready_pct = 60;
    eng1.ready_pct = 60;
    for (int n = 0; n < 800; n++) begin
      push(0, lines[(n * 8 + n / 4) % lines.size()] + 40'(8 * (n % 8)), OP_FADD, 64'(n));
      push(1, lines[(n * 8 + 3 + n / 4) % lines.size()] + 40'(8 * ((n + 3) % 8)), OP_FADD, 64'(n));
    end
    wait_idle("merge");
    eng0.ready_pct = 100;
    eng1.ready_pct = 100;

    // D2H held not ready during misses, evictions and snoops
    host.d2h_block = 1;
    for (int n = 0; n < 120; n++) begin
      push(n % 2, addr_of(n % 4, n % 8, 200 + n / 32, n % 8), OP_FADD, 64'(n));
      if (n % 10 == 0) host.snoop(line_of(lines[n % lines.size()]), H2D_SNPDATA, n);
    end
    run_cycles(800);
    host.d2h_block = 0;
    wait_idle("d2h back-pressure");

    // H2D stalled by the host
    host.h2d_stall = 1;
    for (int n = 0; n < 80; n++) push(n % 2, addr_of(n % 4, 8 + n % 8, 300 + n / 32, n % 8), OP_SWAP, 64'(n));
    run_cycles(600);
    host.h2d_stall = 0;
    wait_idle("h2d stall");

    // Both stalls at once with random readiness
    host.d2h_ready_pct = 30;
    eng0.ready_pct     = 30;
    eng1.ready_pct     = 30;
    for (int n = 0; n < 200; n++) begin
      push(n % 2, addr_of(n % 4, n % 16, 400 + n / 64, n % 8), OP_FADD, 64'(n), 0, n % 2);
      if (n % 16 == 0) host.snoop(line_at(n % 4, n % 16, 400), H2D_SNPINV, n);
    end
    wait_idle("random readiness");
    host.d2h_ready_pct = 100;
    eng0.ready_pct     = 100;
    eng1.ready_pct     = 100;

    flush();
  endtask

  // ==========================================================================
  // snoop
  // ==========================================================================

  task automatic test_snoop();
    logic [33:0] line;
    logic [33:0] victim;
    logic [39:0] set_lines[$];
    longint      evicts;
    longint      rdowns;

    // Row: not held, no RdOwn outstanding
    host.snoop(line_at(0, 1, 77), H2D_SNPINV);
    wait_snoops();
    expect_snoop_answer(line_at(0, 1, 77), D2H_RSPIHITI, "not held");

    // Row: RdOwn sent, no GO yet
    line = line_at(1, 2, 7);
    host.line_hold_go[line]   = 1;
    host.line_hold_data[line] = 1;
    push(0, addr_of(1, 2, 7, 1), OP_FADD, 64'd9);
    wait_rdown(line);
    host.snoop(line, H2D_SNPDATA);
    wait_snoops();
    expect_snoop_answer(line, D2H_RSPIHITI, "RdOwn sent, no GO");
    host.release_line(line);
    wait_idle("row RdOwn sent");

    // Row: GO received, fill not yet written (model_snoop_behind_go.txt)
    line = line_at(2, 3, 7);
    preset_line(addr_of(2, 3, 7), 64'd10);
    host.line_hold_data[line] = 1;
    push(1, addr_of(2, 3, 7, 0), OP_FADD, 64'd1);
    push(1, addr_of(2, 3, 7, 2), OP_FADD, 64'd12);
    wait_rdown(line, 1);
    run_cycles(2);
    host.snoop(line, H2D_SNPCUR);
    run_cycles(60);
    if (host.snoops.num() == 0) bench_error("snoop of a granted line answered before its fill was written");
    host.release_line(line);
    wait_idle("row GO received");
    expect_snoop_answer(line, D2H_RSPIFWDM, "GO received, fill not written");

    // Row: GO-I or GO-Err received, data not yet sent
    for (int refusal = 0; refusal < 2; refusal++) begin
      longint data_errors;
      int     waited;

      line = line_at(refusal, 11, 7);
      host.line_answer[line]    = (refusal == 0) ? ANSWER_GO_I : ANSWER_GO_ERR;
      host.line_hold_data[line] = 1;
      data_errors = eng0.status_count[ST_DATA_ERR] + eng1.status_count[ST_DATA_ERR];
      push(0, addr_of(refusal, 11, 7, 4), OP_FADD, 64'd3);
      wait_rdown(line, 1);
      run_cycles(2);
      host.snoop(line, H2D_SNPINV);

      // The data is sent only after the answer, as a host may do
      waited = 0;
      while ((host.snoops.num() != 0 || host.snoop_queue.size() != 0 || host.snoop_presenting) && waited < 40) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 40) begin
        bench_error($sformatf("snoop of line 0x%09h refused by GO state 0x%0h not answered within 40 cycles", line,
                              (refusal == 0) ? GO_STATE_I : GO_STATE_ERR));
      end else begin
        register_expect(REG_STATUS, 32'h0000_0101, 32'h0000_1F01);
      end
      host.release_line(line);
      wait_idle("row GO refused");
      expect_snoop_answer(line, D2H_RSPIHITI, "GO-I or GO-Err received");
      if (eng0.status_count[ST_DATA_ERR] + eng1.status_count[ST_DATA_ERR] - data_errors != 1) begin
        bench_error($sformatf("fetch-add behind a refused grant of line 0x%09h did not return DATA_ERR", line));
      end
    end

    // Row: Modified
    warm_one(addr_of(3, 4, 7));
    host.snoop(line_at(3, 4, 7), H2D_SNPINV);
    wait_snoops();
    expect_snoop_answer(line_at(3, 4, 7), D2H_RSPIFWDM, "Modified");

    // Fill one set of slice 0, then evict from it
    for (int tag = 20; tag < 24; tag++) set_lines.push_back(addr_of(0, 5, tag, tag % 8));
    warm(set_lines);

    // Row: DirtyEvict sent, no GO_WritePull yet
    host.hold_evict = 1;
    evicts = host.count_evict;
    push(0, addr_of(0, 5, 30, 0), OP_FADD, 64'd1);
    wait_evict(evicts, victim);
    host.snoop(victim, H2D_SNPDATA);
    wait_snoops();
    expect_snoop_answer(victim, D2H_RSPIFWDM, "DirtyEvict sent, not pulled");
    host.release_all();
    wait_idle("row evicting");
    if (host.count_bogus == 0) bench_error("pull after a snoop took the line did not carry bogus data");

    // Row: DirtyEvict pulled
    host.line_hold_go[line_at(0, 5, 31)] = 1;
    evicts = host.count_evict;
    push(0, addr_of(0, 5, 31, 0), OP_FADD, 64'd1);
    wait_evict(evicts, victim);
    while (host.pulls.num() == 0 && host.evict_busy(victim)) @(posedge clk);
    host.snoop(victim, H2D_SNPCUR);
    wait_snoops();
    expect_snoop_answer(victim, D2H_RSPIHITI, "DirtyEvict pulled");
    host.release_line(line_at(0, 5, 31));
    wait_idle("row pulled");

    // A same-line run of atomics interrupted by a snoop
    warm_one(addr_of(1, 6, 7));
    for (int n = 0; n < 40; n++) push(0, addr_of(1, 6, 7, 2), OP_FADD, 64'd1);
    for (int n = 0; n < 20; n++) push(1, addr_of(1, 6, 7, 5), OP_XOR, 64'(n));
    host.snoop(line_at(1, 6, 7), H2D_SNPINV, 12);
    wait_idle("run with snoop");

    // Four fetch-adds with a snoop in the middle, no later traffic
    warm_one(addr_of(2, 7, 7));
    for (int n = 0; n < 4; n++) push(0, addr_of(2, 7, 7, 0), OP_FADD, 64'd1);
    host.snoop(line_at(2, 7, 7), H2D_SNPINV, 2);
    wait_idle("four fetch-adds");

    // Two fetch-adds wait for a fill, the snoop follows the GO, then two
    // more arrive before the data (model_dr6_snoop_replay.txt)
    line = line_at(2, 7, 8);
    preset_line(addr_of(2, 7, 8), 64'd0);
    host.line_hold_data[line] = 1;
    push(0, addr_of(2, 7, 8, 0), OP_FADD, 64'd1);
    push(0, addr_of(2, 7, 8, 0), OP_FADD, 64'd1);
    wait_rdown(line, 1);
    host.snoop(line, H2D_SNPINV);
    while (host.snoops.num() == 0) @(posedge clk);
    push(0, addr_of(2, 7, 8, 0), OP_FADD, 64'd1);
    push(0, addr_of(2, 7, 8, 0), OP_FADD, 64'd1);
    run_cycles(8);
    host.release_line(line);
    wait_idle("fetch-adds around a held snoop");

    // A snoop close behind each fill of a contended line
    line   = line_at(3, 8, 7);
    rdowns = host.count_rdown;
    host.snoop_after_fill[line] = 40;
    for (int n = 0; n < 24; n++) begin
      push(0, addr_of(3, 8, 7, 0), OP_FADD, 64'd1);
      push(1, addr_of(3, 8, 7, 1), OP_FADD, 64'd1);
    end
    wait_idle("contended line");
    if (host.count_rdown - rdowns > 48) begin
      bench_error($sformatf("%0d grants for 48 atomics on a contended line", host.count_rdown - rdowns));
    end
    host.snoop_after_fill.delete();
    for (int gap = 0; gap < 4; gap++) begin
      line = line_at(3, 9, 7 + gap);
      host.snoop_gap = gap;
      host.snoop_after_fill[line] = 12;
      for (int n = 0; n < 12; n++) push(n % 2, addr_of(3, 9, 7 + gap, n % 2), OP_FADD, 64'd1);
      wait_idle("snoop behind fill");
    end
    host.snoop_gap = 0;
    host.snoop_after_fill.delete();

    // Snoop while the fill waits for its way
    set_lines.delete();
    for (int tag = 40; tag < 44; tag++) set_lines.push_back(addr_of(1, 10, tag));
    warm(set_lines);
    host.hold_evict = 1;
    line = line_at(1, 10, 50);
    push(0, addr_of(1, 10, 50, 3), OP_FADD, 64'd4);
    push(0, addr_of(1, 10, 50, 3), OP_FADD, 64'd5);
    wait_rdown(line, 1);
    while (host.fill_sent_at.exists(line) == 0) @(posedge clk);
    host.snoop(line, H2D_SNPINV);
    run_cycles(60);
    if (host.snoops.num() == 0) bench_error("snoop of a line whose fill waits for its way answered early");
    host.release_all();
    wait_idle("snoop while fill waits");
    expect_snoop_answer(line, D2H_RSPIFWDM, "fill waiting for its way");

    // Snoops of every opcode on random held and free lines
    for (int n = 0; n < 60; n++) begin
      push(n % 2, addr_of(n % 4, 20 + n % 4, 60 + n % 6, n % 8), OP_FADD, 64'(n), 0, n % 3);
      if (n % 3 == 0) host.snoop(line_at(n % 4, 20 + n % 4, 60 + (n + 2) % 6), 3'(1 + n % 3), n);
    end
    wait_idle("mixed snoops");

    flush();
  endtask

  // ==========================================================================
  // evict
  // ==========================================================================

  task automatic fill_set(int slice, int set, int first_tag);
    logic [39:0] lines[$];
    for (int tag = first_tag; tag < first_tag + 4; tag++) lines.push_back(addr_of(slice, set, tag, tag % 8));
    warm(lines);
  endtask

  task automatic test_evict();
    logic [33:0] line;
    logic [33:0] victim;
    longint      evicts;

    host.check_unsent_pulls = 1;
    pull_held_at_pins();

    four_ways();

    fill_set(1, 5, 10);

    // Pull before fill
    line = line_at(1, 5, 20);
    host.line_hold_go[line]   = 1;
    host.line_hold_data[line] = 1;
    evicts = host.count_evict;
    push(0, addr_of(1, 5, 20, 2), OP_FADD, 64'd3);
    push(0, addr_of(1, 5, 20, 2), OP_FADD, 64'd4);
    wait_evict(evicts, victim);
    while (host.evict_busy(victim)) @(posedge clk);
    host.release_line(line);
    wait_idle("pull before fill");

    // Fill before pull
    host.hold_evict = 1;
    evicts = host.count_evict;
    line = line_at(1, 5, 21);
    push(1, addr_of(1, 5, 21, 5), OP_SWAP, 64'd77);
    wait_evict(evicts, victim);
    while (!host.fill_sent_at.exists(line)) @(posedge clk);
    run_cycles(50);
    host.release_all();
    wait_idle("fill before pull");

    // Data before GO, then GO before data
    host.go_delay_min   = 20;
    host.go_delay_max   = 20;
    push(0, addr_of(1, 5, 22, 0), OP_FADD, 64'd5);
    wait_idle("data before GO");
    host.go_delay_min   = 0;
    host.go_delay_max   = 0;
    host.data_delay_min = 20;
    host.data_delay_max = 20;
    push(0, addr_of(1, 5, 23, 0), OP_FADD, 64'd6);
    wait_idle("GO before data");
    host.data_delay_min = 0;
    host.data_delay_max = 0;

    // Pull and fill on the same edge, with both answer orders mixed
    host.go_delay_max   = 6;
    host.data_delay_max = 6;
    host.pull_delay_max = 6;
    for (int n = 0; n < 24; n++) push(n % 2, addr_of(1, 5, 24 + n, n % 8), OP_FADD, 64'(n));
    wait_idle("mixed answer orders");
    host.go_delay_max   = 0;
    host.data_delay_max = 0;
    host.pull_delay_max = 0;

    // GO_WritePull_Drop of a Modified line: its updates are lost
    host.drop_next = 1;
    evicts = host.count_evict;
    push(0, addr_of(1, 5, 60, 1), OP_FADD, 64'd8);
    wait_idle("deliberate drop");
    if (host.count_drop == 0) bench_error("no GO_WritePull_Drop was sent");

    // GO_WritePull_Drop after a snoop took the line
    host.hold_evict       = 1;
    host.drop_snooped_pct = 100;
    evicts = host.count_evict;
    push(0, addr_of(1, 5, 61, 1), OP_FADD, 64'd9);
    wait_evict(evicts, victim);
    host.snoop(victim, H2D_SNPINV);
    wait_snoops();
    host.release_all();
    wait_idle("drop after snoop");
    host.drop_snooped_pct = 0;

    drop_behind_snoop();

    // Three hits and a miss in one set: the hits' updates survive
    fill_set(2, 9, 10);
    for (int round = 0; round < 4; round++) begin
      for (int tag = 10; tag < 13; tag++) push(0, addr_of(2, 9, tag, tag % 8), OP_FADD, 64'h100);
      push(0, addr_of(2, 9, 20 + round, 0), OP_FADD, 64'd1);
      for (int tag = 10; tag < 13; tag++) push(1, addr_of(2, 9, tag, tag % 8), OP_XOR, 64'h3);
      wait_idle("hits and a miss");
      fill_set(2, 9, 10);
    end
    for (int tag = 10; tag < 14; tag++) push(0, addr_of(2, 9, tag, tag % 8), OP_OR, 64'd0);
    wait_idle("hits survive");

    // Five misses to one set: no eligible way for the fifth
    fill_set(3, 11, 10);
    host.go_delay_max   = 30;
    host.pull_delay_max = 30;
    for (int tag = 30; tag < 35; tag++) push(tag % 2, addr_of(3, 11, tag, 1), OP_FADD, 64'(tag));
    wait_idle("five misses");
    for (int tag = 40; tag < 48; tag++) push(0, addr_of(3, 11, tag, tag % 8), OP_FADD, 64'(tag));
    wait_idle("eight misses");
    host.go_delay_max   = 0;
    host.pull_delay_max = 0;

    four_pulls();

    evict_cases();

    // Every set empty again for the replacement order
    flush();
    replacement_order();
    snooped_rows();
    writeback_rows();
    hit_on_chosen_victim();

    flush();
  endtask

  // The host takes GO_WritePull of the first victim and then holds D2H data
  // not ready, while victims of two other slices are pulled behind it. Each
  // row stays in use until its line is taken at the pins, so the victims'
  // CQIDs differ, STATUS counts the rows, and a request to a victim sends no
  // RdOwn until its line has been taken. The host then takes one line at a
  // time. Bogus data of a snooped victim holds its row in the same way.
  task automatic pull_held_at_pins();
    logic [33:0] victims[3];
    logic [33:0] victim;
    logic [31:0] value;
    longint      evicts;
    longint      pulls;
    int          open_rows;

    for (int k = 0; k < 3; k++) fill_set(k + 1, 20 + k, 900);

    for (int k = 0; k < 3; k++) begin
      evicts = host.count_evict;
      pulls  = host.count_pull;
      push(k % 2, addr_of(k + 1, 20 + k, 904, k), OP_FADD, 64'd1);
      wait_evict(evicts, victims[k]);
      while (host.count_pull == pulls) @(posedge clk);
      host.d2h_data_block = 1;
    end
    run_cycles(100);

    register_read(REG_STATUS, value);
    open_rows = host.evict_in_use() + host.pulls.num();
    $display("pull held at the pins: STATUS rows in use %0d, %0d DirtyEvict open at the host", value[21:16],
             open_rows);
    if (int'(value[21:16]) != open_rows) begin
      bench_error($sformatf("STATUS 0x%08h with pulled data held: %0d writeback rows in use, expected %0d", value,
                            value[21:16], open_rows));
    end

    // victims requested again, then one line taken at a time
    for (int k = 0; k < 3; k++) push(1 - k % 2, {victims[k], 6'(8 * k + 8)}, OP_FADD, 64'd1);
    run_cycles(40);
    for (int k = 0; k < 3; k++) begin
      host.d2h_data_block = 0;
      run_cycles(1);
      host.d2h_data_block = 1;
      run_cycles(30);
    end
    host.d2h_data_block = 0;
    wait_idle("pull held at the pins");

    // The hold starts at each distance behind the pull, so that one round
    // stops the line in the output buffer after it has left its row.
    for (int delay = 0; delay < 16; delay++) begin
      evicts = host.count_evict;
      pulls  = host.count_pull;
      push(delay % 2, addr_of(1, 20, 910 + delay, 3), OP_FADD, 64'd1);
      wait_evict(evicts, victim);
      while (host.count_pull == pulls) @(posedge clk);
      run_cycles(delay);
      host.d2h_data_block = 1;
      push(1, {victim, 6'd24}, OP_FADD, 64'd1);
      run_cycles(40);
      host.d2h_data_block = 0;
      wait_idle("pull held at each distance");
    end

    // bogus data of a snooped victim, held at the pins
    host.hold_evict = 1;
    evicts = host.count_evict;
    push(0, addr_of(1, 20, 930, 4), OP_FADD, 64'd1);
    wait_evict(evicts, victim);
    host.snoop(victim, H2D_SNPINV);
    wait_snoops();
    pulls = host.count_pull;
    host.release_all();
    while (host.count_pull == pulls) @(posedge clk);
    host.d2h_data_block = 1;
    push(1, {victim, 6'd32}, OP_FADD, 64'd1);
    run_cycles(40);
    host.d2h_data_block = 0;
    wait_idle("bogus data held at the pins");
  endtask

  // Four misses of a slice evict the four lines of a full set, and the host
  // holds the four GO_WritePull and then sends them back to back. The
  // slice's pull and drop queue then holds three pulls while the first line
  // is still in its writeback register.
  task automatic four_pulls();
    longint evicts;
    longint pulls;
    int     waited;

    for (int slice = 0; slice < 4; slice++) begin
      fill_set(slice, 48, 60);
      host.hold_evict = 1;
      evicts = host.count_evict;
      pulls  = host.count_pull;
      for (int tag = 64; tag < 68; tag++) push(tag % 2, addr_of(slice, 48, tag, tag % 8), OP_FADD, 64'(tag));
      waited = 0;
      while (host.count_evict < evicts + 4) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          bench_error($sformatf("slice %0d: %0d DirtyEvict for four misses into a full set", slice,
                                host.count_evict - evicts));
          bench_fail_now();
        end
      end
      host.release_all();
      wait_idle("four pulls of one slice");
      if (host.count_pull - pulls != 4) begin
        bench_error($sformatf("slice %0d: %0d GO_WritePull for four DirtyEvict", slice, host.count_pull - pulls));
      end
    end
  endtask

  // A miss chooses the line of a hit that follows it at once. The hit must
  // wait for the eviction and not miss, because a RdOwn of a line whose
  // DirtyEvict is still open holds back the slice's later misses in the
  // top. Each set takes its four lines in order and is then hit so that a
  // different way is the pseudo-LRU victim in each.
  task automatic hit_on_chosen_victim();
    int          touch[4][2];
    logic [33:0] victim;
    logic [39:0] other;

    touch = '{'{1, 3}, '{0, 3}, '{3, 0}, '{2, 0}};
    for (int way = 0; way < 4; way++) begin
      clear_set(1, 60 + way);
      for (int tag = 0; tag < 4; tag++) warm_one(addr_of(1, 60 + way, 800 + tag, tag));
      for (int k = 0; k < 2; k++) push(0, addr_of(1, 60 + way, 800 + touch[way][k], 1), OP_FADD, 64'd1);
      wait_idle("victim candidates");

      victim = line_at(1, 60 + way, 800 + way);
      other  = addr_of(1, 59, 810 + way, 2);
      host.line_hold_pull[victim] = 1;
      push(0, addr_of(1, 60 + way, 804, 0), OP_FADD, 64'd1);
      push(0, addr_of(1, 60 + way, 800 + way, 5), OP_FADD, 64'd1);
      run_cycles(20);
      push(1, other, OP_FADD, 64'd1);
      wait_rdown(line_of(other));
      host.release_line(victim);
      wait_idle("hit on a chosen victim");
    end
  endtask

  // Order number index, 0 to 23, of four lines
  function automatic void permutation(int index, output int rank[4]);
    int pool[$];
    int radix;
    pool  = '{0, 1, 2, 3};
    radix = 6;
    for (int k = 0; k < 4; k++) begin
      int digit;
      digit   = (index / radix) % (4 - k);
      rank[k] = pool[digit];
      pool.delete(digit);
      if (k < 3) radix /= (3 - k);
    end
  endfunction

  // Wait until the engines have sent everything and only the given number
  // of requests is still unanswered
  task automatic wait_responses(int left, string what);
    int waited = 0;
    while (eng0.busy() || eng1.busy() || model.outstanding_total() != left) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        bench_error($sformatf("%s: %0d requests unanswered, expected %0d", what, model.outstanding_total(), left));
        bench_fail_now();
      end
    end
  endtask

  // Snoop every line held in one set, so that the set is empty again
  task automatic clear_set(int slice, int set);
    logic [33:0] owned[$];
    host.owned_lines(owned);
    foreach (owned[i]) begin
      if (slice_of({owned[i], 6'd0}) == 2'(slice) && set_of({owned[i], 6'd0}) == 6'(set)) host.snoop(owned[i], H2D_SNPINV);
    end
    wait_idle("clear a set");
  endtask

  // Tree pseudo-LRU never evicts either of the two lines touched last in a
  // full set. Every set of every slice gets four lines, hit in one of the 24
  // orders, and then a miss, one set after another, so that the fills of
  // other sets fall between the hits of a set and its miss. A hit on one of
  // the two victim candidates follows the miss at once, and must wait if its
  // line has just been chosen. Sets 0 to 23 and 24 to 47 each take every
  // order once, the first with the hit on the older candidate.
  task automatic replacement_order();
    int          rank[4];
    logic [33:0] victim;
    longint      evicts;

    evicts = host.count_evict;
    for (int tag = 0; tag < 4; tag++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int set = 0; set < 64; set++) push((slice + set) % 2, addr_of(slice, set, 700 + tag), OP_FADD, 64'd1);
      end
    end
    wait_idle("four lines in every set", 30000);
    if (host.count_evict != evicts) bench_error("four lines in each empty set sent DirtyEvict");

    for (int slice = 0; slice < 4; slice++) begin
      for (int set = 0; set < 64; set++) begin
        permutation((slice * 64 + set) % 24, rank);
        for (int k = 0; k < 4; k++) push(set % 2, addr_of(slice, set, 700 + rank[k], k), OP_FADD, 64'd1);
      end
    end
    wait_idle("hits in every set");

    for (int slice = 0; slice < 4; slice++) begin
      for (int set = 0; set < 64; set++) begin
        permutation((slice * 64 + set) % 24, rank);
        evicts = host.count_evict;
        push(0, addr_of(slice, set, 704), OP_FADD, 64'd1);
        push(0, addr_of(slice, set, 700 + rank[(set / 24) % 2], 5), OP_FADD, 64'd1);
        wait_evict(evicts, victim);
        if (victim != line_at(slice, set, 700 + rank[0]) && victim != line_at(slice, set, 700 + rank[1])) begin
          bench_error($sformatf("slice %0d set %0d: evicted line 0x%09h, one of the two lines touched last", slice, set,
                                victim));
        end
        wait_idle("miss into a full set");
      end
    end
  endtask

  // Sixteen victims held at once, each snooped before its pull, so every
  // pull must send bogus data
  task automatic snooped_rows();
    int     logged;
    int     waited;
    longint bogus;

    host.hold_evict = 1;
    logged = host.evict_log.size();
    bogus  = host.count_bogus;
    for (int n = 0; n < 16; n++) push(n % 2, addr_of(n % 4, 16 + n / 4, 720), OP_FADD, 64'(n));
    waited = 0;
    while (host.evict_log.size() < logged + 16) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        bench_error($sformatf("%0d DirtyEvict for 16 misses into full sets", host.evict_log.size() - logged));
        bench_fail_now();
      end
    end
    for (int n = 0; n < 16; n++) host.snoop(host.evict_log[logged + n], H2D_SNPINV);
    wait_snoops();
    host.release_all();
    wait_idle("snooped rows");
    if (host.count_bogus - bogus != 16) begin
      bench_error($sformatf("%0d of 16 pulls after a snoop sent bogus data", host.count_bogus - bogus));
    end
  endtask

  localparam int WRITEBACK_ROWS = EVICT_ROW_LAST - EVICT_ROW_FIRST + 1;

  // With D2H data held, pulled lines stay in their writeback rows until
  // every row is taken, while more victims wait than there are rows.
  task automatic writeback_rows();
    logic [31:0] value;
    longint      evicts;
    int          waited;

    host.d2h_data_block = 1;
    for (int n = 0; n < 64; n++) push(n % 2, addr_of(n % 4, n / 4, 710, n % 8), OP_FADD, 64'(n));
    waited = 0;
    while (waited < 200) begin
      evicts = host.count_evict;
      @(posedge clk);
      waited = (host.count_evict == evicts) ? waited + 1 : 0;
    end
    register_read(REG_STATUS, value);
    $display("%0d writeback rows in use with D2H data held, %0d DirtyEvict unanswered and %0d pulled lines unsent",
             value[21:16], host.evict_in_use(), host.pulls.num());
    if (value[21:16] != 6'(WRITEBACK_ROWS) || host.evict_in_use() + host.pulls.num() < WRITEBACK_ROWS) begin
      bench_error($sformatf("STATUS 0x%08h with D2H data held: not every writeback row in use", value));
    end
    host.d2h_data_block = 0;
    wait_idle("writeback rows drained");
  endtask

  // Two ways of a set are evicting and a third has a hit in flight, so a
  // miss must evict the fourth line. The hit line is also the one touched
  // last, so pseudo-LRU prefers the fourth line whatever the timing.
  task automatic victim_beside_hit();
    logic [39:0] lines[$];
    logic [39:0] left[$];
    logic [33:0] victim;
    logic [33:0] first;
    longint      evicts;
    int          order[$];

    for (int gap = 0; gap < 9; gap++) begin
      lines.delete();
      for (int tag = 0; tag < 4; tag++) begin
        lines.push_back(addr_of(0, 45, 720 + 8 * gap + tag));
        warm_one(lines[tag]);
      end
      host.hold_evict = 1;

      // first victim, held
      order = '{1, 3, 0, 2};
      foreach (order[k]) push(0, lines[order[k]] + 40'(8 * k), OP_FADD, 64'd1);
      wait_responses(0, "hits before the first miss");
      evicts = host.count_evict;
      push(0, addr_of(0, 45, 720 + 8 * gap + 4), OP_FADD, 64'd1);
      wait_evict(evicts, first);

      // second victim, held
      left.delete();
      foreach (lines[i]) if (line_of(lines[i]) != first) left.push_back(lines[i]);
      if (first == line_of(lines[1])) begin
        order = '{3, 2, 0};
        foreach (order[k]) push(0, lines[order[k]] + 40'(8 * k), OP_FADD, 64'd1);
      end else begin
        for (int k = 0; k < 3; k++) push(0, left[2 - k] + 40'(8 * k), OP_FADD, 64'd1);
      end
      wait_responses(1, "hits before the second miss");
      evicts = host.count_evict;
      push(0, addr_of(0, 45, 720 + 8 * gap + 5), OP_FADD, 64'd1);
      wait_evict(evicts, victim);
      left.delete();
      foreach (lines[i]) if (line_of(lines[i]) != first && line_of(lines[i]) != victim) left.push_back(lines[i]);

      // a hit on one of the two left, then a miss
      evicts = host.count_evict;
      push(0, left[1] + 40'd16, OP_FADD, 64'd1);
      push(0, addr_of(0, 45, 720 + 8 * gap + 6), OP_FADD, 64'd1, 0, gap);
      wait_evict(evicts, victim);
      if (victim != line_of(left[0])) begin
        bench_error($sformatf("gap %0d: miss evicted line 0x%09h, expected 0x%09h, the only line with no hit in flight",
                              gap, victim, line_of(left[0])));
      end
      host.release_all();
      wait_idle("victim beside a hit");
      clear_set(0, 45);
    end
  endtask

  // The set holds one Modified line, two ways wait for held GOs and a fill
  // of the fourth has just been written. The filled line keeps its waiting
  // request, so a miss at any moment around the fill evicts the Modified
  // line. The waiting request is moved over the pending entries by queueing
  // more requests on a held line ahead of it.
  task automatic victim_beside_fill();
    logic [39:0] modified;
    logic [39:0] held[2];
    logic [39:0] filled;
    logic [33:0] victim;
    logic [39:0] queued[$];
    longint      evicts;
    int          base;

    base = 800;
    for (int position = 0; position < 5; position++) begin
      for (int gap = 1; gap < 5; gap++) begin
        modified = addr_of(1, 46, base);
        held[0]  = addr_of(1, 46, base + 1);
        held[1]  = addr_of(1, 46, base + 2);
        filled   = addr_of(1, 46, base + 3);
        warm_one(modified);
        host.line_hold_go[line_of(held[0])] = 1;
        host.line_hold_go[line_of(held[1])] = 1;
        host.line_hold_data[line_of(filled)] = 1;
        queued = '{held[0], held[1]};
        for (int n = 2; n < position; n++) queued.push_front(held[0] + 40'(8 * n));
        queued.insert(position, filled);
        foreach (queued[i]) push(0, queued[i], OP_FADD, 64'(i + 1));
        wait_rdown(line_of(held[0]));
        wait_rdown(line_of(held[1]));
        wait_rdown(line_of(filled), 1);
        run_cycles(4);
        evicts = host.count_evict;
        host.release_line(line_of(filled));
        run_cycles(gap);
        push(1, addr_of(1, 46, base + 4), OP_FADD, 64'd1);
        wait_evict(evicts, victim);
        if (victim != line_of(modified)) begin
          bench_error($sformatf("entry %0d, gap %0d: miss evicted line 0x%09h, expected 0x%09h, not the line just filled",
                                position, gap, victim, line_of(modified)));
        end
        host.release_all();
        wait_idle("victim beside a fill");
        clear_set(1, 46);
        base += 8;
      end
    end
  endtask

  // A snoop of an evicting line, then a deliberate GO_WritePull_Drop of it
  // at each distance. The snoop either takes the line or finds the way that
  // the drop freed, and both outcomes must occur over the sweep.
  task automatic drop_behind_snoop();
    logic [33:0] victim;
    longint      evicts;
    longint      races;
    longint      lost;

    fill_set(0, 44, 1);
    races = host.count_drop_behind_snoop;
    lost  = host.count_drop_first;
    for (int delay = 0; delay < 12; delay++) begin
      host.hold_evict = 1;
      host.drop_next  = 1;
      evicts = host.count_evict;
      push(delay % 2, addr_of(0, 44, 10 + delay, delay % 8), OP_FADD, 64'(delay + 1));
      wait_evict(evicts, victim);
      host.snoop(victim, H2D_SNPINV);
      while (host.snoops.num() == 0) @(posedge clk);
      run_cycles(delay);
      host.release_all();
      wait_idle("drop behind a snoop");
    end
    races = host.count_drop_behind_snoop - races;
    lost  = host.count_drop_first - lost;
    $display("drop behind a snoop: %0d of %0d drops reached the block before the snoop's answer, %0d took the way first",
             races, 12, lost);
    if (lost == 0 || lost == races) bench_error("the drop never, or always, took the way ahead of the snoop");
  endtask

  task automatic four_ways();
    logic [39:0] lines[$];
    logic [39:0] held;
    logic [39:0] fresh;
    logic [33:0] victim;
    logic [33:0] owned[$];
    longint      evicts;
    longint      rdowns;

    // Four lines in one set of every slice, then a hit on each
    evicts = host.count_evict;
    for (int slice = 0; slice < 4; slice++) begin
      for (int tag = 1; tag < 5; tag++) warm_one(addr_of(slice, 60, tag, tag));
    end
    if (host.count_evict != evicts) bench_error("four lines of one set sent DirtyEvict");
    rdowns = host.count_rdown;
    for (int slice = 0; slice < 4; slice++) begin
      for (int tag = 1; tag < 5; tag++) push(tag % 2, addr_of(slice, 60, tag, 0), OP_FADD, 64'd2);
    end
    wait_idle("four lines hit");
    if (host.count_rdown != rdowns) bench_error("a hit on one of four lines held in a set sent RdOwn");

    // A run on each of the four lines, cut by a snoop, then refilled
    for (int slice = 0; slice < 4; slice++) begin
      for (int tag = 1; tag < 5; tag++) begin
        for (int delay = 0; delay < 6; delay++) begin
          for (int n = 0; n < 12; n++) push(n % 2, addr_of(slice, 60, tag, 3 * (n % 2)), OP_FADD, 64'd1);
          host.snoop(line_at(slice, 60, tag), H2D_SNPINV, delay);
          wait_idle("run cut by a snoop");
        end
      end
    end

    // One request to each of the four lines at each distance behind a snoop
    // of that line, so that some request reaches the tag compare just as the
    // snoop invalidates the way
    for (int slice = 0; slice < 4; slice++) begin
      for (int tag = 1; tag < 5; tag++) begin
        for (int gap = 0; gap < 16; gap++) begin
          host.snoop(line_at(slice, 60, tag), H2D_SNPINV);
          run_cycles(gap);
          push(gap % 2, addr_of(slice, 60, tag, 1), OP_FADD, 64'd1);
          wait_idle("request behind a snoop");
        end
      end
    end

    // Hits on all four lines of a set, and a miss into it at each offset
    for (int slice = 0; slice < 4; slice++) begin
      lines.delete();
      for (int tag = 1; tag < 5; tag++) begin
        warm_one(addr_of(slice, 61, tag));
        lines.push_back(addr_of(slice, 61, tag));
      end
      for (int offset = 0; offset < 12; offset++) begin
        evicts = host.count_evict;
        fresh  = addr_of(slice, 61, 10 + offset);
        for (int n = 0; n < 24; n++) push(0, lines[n % 4] + 40'(8 * ((n / 4) % 8)), OP_FADD, 64'(n + 1));
        run_cycles(offset);
        push(1, fresh, OP_FADD, 64'd1);
        wait_idle("miss among hits");
        foreach (lines[i]) if (host.count_evict != evicts && line_of(lines[i]) == host.last_evict_line) lines[i] = fresh;
      end
    end

    // Three hits in flight and a miss beside a held fill, at several offsets
    for (int slice = 0; slice < 4; slice++) begin
      lines.delete();
      for (int tag = 1; tag < 5; tag++) begin
        warm_one(addr_of(slice, 62, tag));
        lines.push_back(addr_of(slice, 62, tag));
      end
      for (int round = 0; round < 15; round++) begin
        held  = addr_of(slice, 62, 20 + 2 * round);
        fresh = addr_of(slice, 62, 21 + 2 * round);
        host.line_hold_go[line_of(held)] = 1;
        evicts = host.count_evict;
        push(1, held, OP_FADD, 64'd1);
        wait_evict(evicts, victim);
        for (int i = 0; i < lines.size(); i++) if (line_of(lines[i]) == victim) lines.delete(i);
        for (int k = 0; k < 3; k++) push(0, lines[(round / 5 + k) % 3] + 40'(8 * (round % 8)), OP_FADD, 64'(k + 1));
        run_cycles(round % 5);
        push(1, fresh, OP_FADD, 64'd1);
        run_cycles(40);
        host.release_line(line_of(held));
        wait_idle("three hits and a miss beside a held fill");
        host.owned_lines(owned);
        lines.delete();
        foreach (owned[i]) begin
          if (slice_of({owned[i], 6'd0}) == 2'(slice) && set_of({owned[i], 6'd0}) == 6'd62) lines.push_back({owned[i], 6'd0});
        end
        if (lines.size() != 4) bench_error($sformatf("a full set holds %0d lines after misses into it", lines.size()));
      end
    end
  endtask

  task automatic evict_cases();
    logic [39:0] line_a;
    logic [39:0] line_b;
    logic [39:0] line_f;
    longint      evicts;
    longint      responded;
    logic [33:0] victim;

    // Hits in flight on the LRU line, then a miss in its set
    // (model_dr5_victim_behind_hits.txt)
    line_a = addr_of(0, 40, 1);
    line_f = addr_of(0, 40, 5);
    preset_line(line_a, 64'h10);
    warm_one(line_a + 40'd56);
    for (int tag = 2; tag < 5; tag++) warm_one(addr_of(0, 40, tag, 7));
    push(0, line_a, OP_FADD, 64'd1);
    push(0, line_a + 40'd8, OP_FADD, 64'd1);
    push(0, line_a, OP_FADD, 64'd1);
    push(0, line_f, OP_FADD, 64'd1);
    wait_idle("hits ahead of a victim");
    host.snoop(line_of(line_a), H2D_SNPINV);
    wait_idle("snoop of the hit line");

    // A miss into the way that a snooped fill left, with no eviction
    // (model_fill_last_row.txt)
    line_a = addr_of(1, 41, 1);
    line_b = addr_of(1, 41, 2);
    for (int tag = 3; tag < 6; tag++) warm_one(addr_of(1, 41, tag, 7));
    preset_line(line_b, 64'h100);
    preset_line(line_a, 64'h200);
    register_write(REG_CNT_CLEAR, 32'd0);
    warm_one(line_b);
    host.snoop(line_of(line_b), H2D_SNPINV);
    wait_idle("snoop of the filled line");
    evicts = host.count_evict;
    warm_one(line_a);
    if (host.count_evict != evicts) bench_error("a miss into the way that a snoop emptied sent DirtyEvict");
    warm_one(line_a + 40'd24);
    host.snoop(line_of(line_a), H2D_SNPINV);
    wait_idle("snoop of the refilled line");
    register_expect(REG_ECC_CORR, 32'd0);
    register_expect(REG_ECC_UNCORR, 32'd0);

    // A held snoop meets a pull of the line that it waits for
    // (model_held_snoop_pull.txt)
    line_a = addr_of(2, 42, 1);
    line_b = addr_of(2, 42, 2);
    for (int tag = 3; tag < 6; tag++) warm_one(addr_of(2, 42, tag, 7));
    preset_line(line_a, 64'd5);
    host.line_hold_data[line_of(line_a)] = 1;
    push(0, line_a, OP_FADD, 64'd1);
    wait_rdown(line_of(line_a), 1);
    host.snoop(line_of(line_a), H2D_SNPINV);
    while (host.snoops.num() == 0) @(posedge clk);
    responded = eng0.responded;
    host.release_line(line_of(line_a));
    while (eng0.responded == responded) @(posedge clk);
    push(0, line_b, OP_FADD, 64'd1);
    wait_idle("held snoop and pull");

    // No RdOwn of a line while its DirtyEvict is unanswered
    // (model_rdown_behind_dirtyevict.txt)
    line_a = addr_of(3, 43, 1);
    line_b = addr_of(3, 43, 2);
    preset_line(line_b, 64'd3);
    warm_one(line_b + 40'd8);
    for (int tag = 3; tag < 6; tag++) warm_one(addr_of(3, 43, tag, 7));
    preset_line(line_a, 64'd10);
    host.hold_evict = 1;
    host.line_hold_go[line_of(line_a)]   = 1;
    host.line_hold_data[line_of(line_a)] = 1;
    evicts = host.count_evict;
    push(0, line_a, OP_FADD, 64'd1);
    wait_evict(evicts, victim);
    push(1, line_b, OP_FADD, 64'd1);
    run_cycles(4);
    host.snoop(victim, H2D_SNPINV);
    wait_snoops();
    host.release_line(line_of(line_a));
    run_cycles(60);
    host.release_all();
    wait_idle("RdOwn behind DirtyEvict");

    victim_beside_hit();
    victim_beside_fill();
  endtask

  // ==========================================================================
  // errors
  // ==========================================================================

  // Every one- and two-bit data word, so that any fixed check byte of weight
  // one or two (such as 8'h03) is the true encoding of some stored word.
  function automatic void poison_values(ref logic [63:0] values[$]);
    values.delete();
    values.push_back(64'd0);
    values.push_back(64'hFFFF_FFFF_FFFF_FFFF);
    for (int i = 0; i < 64; i++) values.push_back(64'd1 << i);
    for (int i = 0; i < 64; i++) begin
      for (int j = i + 1; j < 64; j++) values.push_back((64'd1 << i) | (64'd1 << j));
    end
    while (values.size() % 8 != 0) values.push_back({$urandom(), $urandom()});
  endfunction

  task automatic test_errors();
    logic [63:0]  values[$];
    logic [511:0] data;
    logic [33:0]  line;
    logic [31:0]  value;
    int           lines;
    longint       data_errors;

    // Poisoned fills over many stored values; lines share sets, so some
    // leave by pull and the rest by the final snoops.
    poison_values(values);
    lines = values.size() / 8;
    for (int i = 0; i < lines; i++) begin
      line = line_at(i % 4, 32 + (i / 4) % 8, 100 + i / 32);
      for (int w = 0; w < 8; w++) data[64*w +: 64] = values[8*i + w];
      model.write_line(line, data, 0);
      host.line_answer[line] = ANSWER_POISON;
    end
    data_errors = eng0.status_count[ST_DATA_ERR] + eng1.status_count[ST_DATA_ERR];
    for (int i = 0; i < lines; i++) begin
      for (int w = 0; w < 8; w++) begin
        push(i % 2, addr_of(i % 4, 32 + (i / 4) % 8, 100 + i / 32, w), (w == 3) ? OP_CAS : OP_FADD,
             values[8*i + w], 64'd1);
      end
    end
    wait_idle("poisoned fills", 30000);
    data_errors = eng0.status_count[ST_DATA_ERR] + eng1.status_count[ST_DATA_ERR] - data_errors;
    if (data_errors != longint'(values.size())) begin
      bench_error($sformatf("%0d of %0d requests on poisoned lines returned DATA_ERR", data_errors, values.size()));
    end
    $display("poisoned fills: %0d lines, %0d words, %0d poisoned writebacks so far", lines, values.size(),
             host.count_poisoned);

    // One check bit flipped, corrected
    register_write(REG_CNT_CLEAR, 32'd0);
    register_write(REG_ERR_INJECT, 32'h101);
    model.inject_armed = 1;
    model.inject_mask  = 8'h01;
    push(0, addr_of(0, 50, 1, 0), OP_FADD, 64'd1);
    wait_idle("single error");
    register_expect(REG_ERR_INJECT, 32'h000, 32'h100);
    push(0, addr_of(0, 50, 1, 0), OP_FADD, 64'd1, 0, 20);
    push(0, addr_of(0, 50, 1, 1), OP_CAS, 64'd0, 64'd1, 20);
    push(0, addr_of(0, 50, 1, 1), OP_OR, 64'd0, 0, 20);
    push(0, addr_of(0, 50, 1, 2), OP_UMAX, 64'd0, 0, 20);
    wait_idle("single error corrected");
    register_expect(REG_ECC_CORR, 32'd4);

    // One check bit flipped, correction off
    register_write(REG_CONTROL, 32'h3);
    model.ecc_correct = 0;
    register_write(REG_ERR_INJECT, 32'h104);
    model.inject_armed = 1;
    model.inject_mask  = 8'h04;
    push(1, addr_of(1, 50, 1, 0), OP_FADD, 64'd1);
    push(1, addr_of(1, 50, 1, 4), OP_SWAP, 64'd1, 0, 20);
    wait_idle("single error not corrected");
    register_expect(REG_ECC_CORR, 32'd4);
    push(1, addr_of(0, 50, 1, 5), OP_SWAP, 64'd1, 0, 20);
    wait_idle("single error not corrected, second line");
    register_write(REG_CONTROL, 32'h7);
    model.ecc_correct = 1;

    // Two check bits flipped
    register_write(REG_CNT_CLEAR, 32'd0);
    register_write(REG_ERR_INJECT, 32'h130);
    model.inject_armed = 1;
    model.inject_mask  = 8'h30;
    push(0, addr_of(2, 50, 1, 6), OP_FADD, 64'd1);
    push(0, addr_of(2, 50, 1, 7), OP_FADD, 64'd1, 0, 20);
    wait_idle("double error");
    register_expect(REG_ECC_UNCORR, 32'd2);
    host.snoop(line_at(2, 50, 1), H2D_SNPINV);
    host.snoop(line_at(0, 50, 1), H2D_SNPINV);
    host.snoop(line_at(1, 50, 1), H2D_SNPINV);
    wait_idle("error writebacks");

    // A mask equal to a data column: that bit is corrected, on every slice
    register_write(REG_CNT_CLEAR, 32'd0);
    for (int slice = 0; slice < 4; slice++) begin
      for (int i = 0; i < 64; i++) begin
        line = line_at(slice, 16 + i % 16, 300 + i / 16);
        register_write(REG_ERR_INJECT, 32'h100 | 32'(DATA_COLUMNS[i]));
        model.inject_armed = 1;
        model.inject_mask  = DATA_COLUMNS[i];
        push(i % 2, addr_of(slice, 16 + i % 16, 300 + i / 16, i % 8), OP_OR, 64'd0);
        wait_fill(line);
      end
    end
    wait_idle("data columns");
    register_expect(REG_ECC_CORR, 32'd256);
    register_expect(REG_ECC_UNCORR, 32'd0);

    // GO-I, GO-Err and goerr data with requests waiting
    register_write(REG_CNT_CLEAR, 32'd0);
    host.line_answer[line_at(0, 51, 1)] = ANSWER_GO_I;
    host.line_answer[line_at(1, 51, 1)] = ANSWER_GO_ERR;
    host.line_answer[line_at(2, 51, 1)] = ANSWER_GOERR_DATA;
    for (int slice = 0; slice < 3; slice++) begin
      line = line_at(slice, 51, 1);
      host.line_hold_go[line]   = 1;
      host.line_hold_data[line] = 1;
      for (int n = 0; n < 3; n++) push(n % 2, addr_of(slice, 51, 1, n), OP_FADD, 64'd1);
    end
    for (int slice = 0; slice < 3; slice++) wait_rdown(line_at(slice, 51, 1));
    run_cycles(30);
    host.release_all();
    wait_idle("GO errors");
    register_expect(REG_GO_ERRORS, 32'd3);

    // The same lines, granted afterwards
    for (int slice = 0; slice < 3; slice++) push(slice % 2, addr_of(slice, 51, 1, 0), OP_FADD, 64'd2);
    wait_idle("after GO errors");

    // GO error to a slice whose only work is a waiting atomic
    line = line_at(3, 52, 1);
    host.line_answer[line]    = ANSWER_GO_ERR;
    host.line_hold_go[line]   = 1;
    host.line_hold_data[line] = 1;
    push(0, addr_of(3, 52, 1, 2), OP_SWAP, 64'd5);
    wait_rdown(line);
    run_cycles(300);
    host.release_line(line);
    wait_idle("GO error to an idle slice");

    // Poisoned data with data before GO, and poison on a pull
    host.go_delay_min = 10;
    host.go_delay_max = 10;
    host.line_answer[line_at(3, 53, 1)] = ANSWER_POISON;
    push(1, addr_of(3, 53, 1, 0), OP_FADD, 64'd1);
    wait_idle("poison with data first");
    host.go_delay_min = 0;
    host.go_delay_max = 0;
    for (int tag = 2; tag < 7; tag++) push(0, addr_of(3, 53, tag, 0), OP_FADD, 64'd1);
    wait_idle("poisoned line evicted");

    flush();
  endtask

  // ==========================================================================
  // pending
  // ==========================================================================

  task automatic measure_events(bit with_run, output longint fill_delay, output longint pull_delay,
                                output longint snoop_delay, input int round);
    logic [39:0] target;
    logic [33:0] victim;
    longint      evicts;
    longint      sent;
    longint      responded;

    if (with_run) begin
      for (int n = 0; n < 400; n++) push(0, addr_of(0, 10, 1, 0), OP_FADD, 64'd1);
      run_cycles(40);
    end

    // Fill: from the H2D data transfer to the waiting request's response
    target = addr_of(0, 40 + round, 1, 1);
    host.line_hold_data[line_of(target)] = 1;
    push(1, target, OP_FADD, 64'd7);
    wait_rdown(line_of(target), 1);
    run_cycles(5);
    responded = eng1.responded;
    host.release_line(line_of(target));
    while (!host.fill_sent_at.exists(line_of(target))) @(posedge clk);
    sent = host.fill_sent_at[line_of(target)];
    while (eng1.responded == responded) @(posedge clk);
    fill_delay = eng1.last_response - sent;

    // Pull: from GO_WritePull to its D2H data
    host.hold_evict = 1;
    evicts = host.count_evict;
    push(1, addr_of(0, 20, 10 + round, 0), OP_FADD, 64'd1);
    wait_evict(evicts, victim);
    run_cycles(5);
    host.release_all();
    while (host.evict_busy(victim)) @(posedge clk);
    pull_delay = host.last_pull_latency;

    // Snoop: from the snoop to its response
    host.snoop(line_at(0, 30, 1), H2D_SNPINV);
    wait_snoops();
    snoop_delay = host.last_snoop_latency;
    if (with_run && !eng0.busy()) bench_error("the same-word run ended before the fill, pull and snoop");
    wait_idle("events");
    warm_one(addr_of(0, 30, 1));
  endtask

  // A request that found no eligible way replays only when a way of its set
  // becomes eligible, so two hits to other sets of the slice keep the
  // uncontended latency while it waits.
  task automatic way_wait_latency();
    logic [39:0] first;
    logic [39:0] second;
    logic [33:0] refused;
    longint      first_alone;
    longint      second_alone;

    first  = addr_of(3, 49, 1, 2);
    second = addr_of(3, 50, 1, 6);
    warm_one(first);
    warm_one(second);
    push(0, first, OP_FADD, 64'd1);
    wait_idle("way wait, first hit alone");
    first_alone = eng0.last_latency;
    push(1, second, OP_FADD, 64'd1);
    wait_idle("way wait, second hit alone");
    second_alone = eng1.last_latency;

    // Four misses take every way of set 48, the third is refused, and a
    // fifth waits for a way
    refused = line_at(3, 48, 3);
    for (int tag = 1; tag < 7; tag++) host.line_hold_data[line_at(3, 48, tag)] = 1;
    host.line_answer[refused]  = ANSWER_GO_I;
    host.line_hold_go[refused] = 1;
    for (int tag = 1; tag < 6; tag++) push(0, addr_of(3, 48, tag, tag), OP_FADD, 64'(tag), 0, 4);
    for (int tag = 1; tag < 5; tag++) wait_rdown(line_at(3, 48, tag));
    run_cycles(20);

    // The refused line frees its way for the fifth, and a sixth miss then
    // finds no eligible way
    host.release_line(refused);
    wait_responses(4, "refused miss");
    wait_rdown(line_at(3, 48, 5));
    push(0, addr_of(3, 48, 6, 6), OP_FADD, 64'd6);
    run_cycles(30);

    // Two hits at spacings from 6 to 12 cycles. The waiting requests hold
    // all but one request credit of the slice, and the first hit has
    // launched and returned it by the sixth cycle.
    for (int spacing = 6; spacing < 13; spacing++) begin
      push(0, first, OP_FADD, 64'd1);
      run_cycles(spacing);
      push(1, second, OP_FADD, 64'd1);
      wait_responses(5, "hits beside a request waiting for a way");
      if (eng0.last_latency != first_alone || eng1.last_latency != second_alone) begin
        bench_error($sformatf("hits %0d cycles apart took %0d and %0d cycles while a request waits for a way, %0d and %0d alone",
                              spacing, eng0.last_latency, eng1.last_latency, first_alone, second_alone));
      end
    end

    host.release_all();
    wait_idle("way wait");
  endtask

  task automatic test_pending();
    logic [39:0] lines[$];
    longint      fill_base;
    longint      pull_base;
    longint      snoop_base;
    longint      fill_run;
    longint      pull_run;
    longint      snoop_run;
    bit          stalled;

    // More misses to one slice than its pending queue holds
    host.go_delay_min   = 150;
    host.go_delay_max   = 150;
    host.data_delay_min = 150;
    host.data_delay_max = 160;
    stalled = 0;
    for (int n = 0; n < 16; n++) push(n % 2, addr_of(2, n, 1, n % 8), OP_FADD, 64'(n));
    for (int n = 0; n < 8; n++) push(n % 2, addr_of(2, n, 1, (n + 1) % 8), OP_XOR, 64'(n));
    while (eng0.busy() || eng1.busy()) begin
      @(posedge clk);
      if ((eng0_req_valid && !eng0_req_ready) || (eng1_req_valid && !eng1_req_ready)) stalled = 1;
    end
    if (!stalled) bench_error("request ready never fell with 24 misses waiting on one slice");
    wait_idle("pending queue full");
    host.go_delay_min   = 0;
    host.go_delay_max   = 0;
    host.data_delay_min = 0;
    host.data_delay_max = 0;

    // The same again with hits to other slices mixed in
    host.go_delay_min = 80;
    host.go_delay_max = 120;
    for (int n = 0; n < 20; n++) begin
      push(0, addr_of(1, 16 + n, 1, 0), OP_FADD, 64'(n));
      push(1, addr_of(3, n, 1, 0), OP_FADD, 64'(n));
      push(1, addr_of(2, n, 1, 2), OP_FADD, 64'(n));
    end
    wait_idle("three slices waiting");
    host.go_delay_min = 0;
    host.go_delay_max = 0;

    // Fill, pull and snoop to slice 0, alone and during a same-word run
    warm_one(addr_of(0, 10, 1));
    warm_one(addr_of(0, 30, 1));
    for (int tag = 1; tag < 5; tag++) warm_one(addr_of(0, 20, tag));
    measure_events(0, fill_base, pull_base, snoop_base, 0);
    measure_events(1, fill_run, pull_run, snoop_run, 1);
    $display("slice 0 alone: fill to response %0d, pull %0d, snoop %0d cycles", fill_base, pull_base, snoop_base);
    $display("slice 0 in a same-word run: fill to response %0d, pull %0d, snoop %0d cycles", fill_run,
             pull_run, snoop_run);
    if (fill_run - fill_base > 16 || pull_run - pull_base > 16 || snoop_run - snoop_base > 16) begin
      bench_error("a fill, pull or snoop waited more than 16 cycles behind a same-word run");
    end

    way_wait_latency();

    flush();
  endtask

  // ==========================================================================
  // reset_core
  // ==========================================================================

  task automatic start_traffic(int count, int first_tag);
    host.go_delay_max   = 12;
    host.data_delay_max = 12;
    host.pull_delay_max = 8;
    for (int n = 0; n < count; n++) begin
      push(n % 2, addr_of(n % 4, n % 8, first_tag + (n / 8) % 6, n % 8), OP_FADD, 64'(n), 0, n % 2);
      if (n % 20 == 0) host.snoop(line_at(n % 4, n % 8, first_tag), H2D_SNPINV, n / 2);
    end
  endtask

  task automatic core_reset_during(bit write, logic [11:0] addr, logic [31:0] wdata,
                                   output logic [31:0] rdata, output bit completed);
    fork
      register_access(write, addr, wdata, rdata, completed);
      begin
        @(posedge csr_req);
        #0.37;
        rst_n = 0;
        #0.001;
        host.reset_block();
        model.reset_core();
        eng0.reset_port();
        eng1.reset_port();
        run_cycles(20);
        @(posedge clk);
        #0.3;
        rst_n = 1;
        push(0, addr_of(1, 3, 9, 4), OP_SWAP, 64'h1234);
      end
    join
  endtask

  // Rising edges of csr_ack while rst_n is low
  longint acks_in_core_reset;

  initial acks_in_core_reset = 0;

  always @(posedge csr_ack) begin
    if (!rst_n) acks_in_core_reset++;
  end

  // A register access with rst_n falling delay_ns after csr_req rises and
  // held low for low_ns. early is set when csr_ack rose while rst_n was low.
  task automatic core_reset_in_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                      input real delay_ns, input real low_ns, output logic [31:0] rdata,
                                      output bit completed, output bit early);
    longint acks_before;
    acks_before = acks_in_core_reset;
    fork
      register_access(write, addr, wdata, rdata, completed);
      begin
        @(posedge csr_req);
        #(delay_ns);
        rst_n = 0;
        #0.001;
        host.reset_block();
        model.reset_core();
        eng0.reset_port();
        eng1.reset_port();
        #(low_ns - 0.001);
        rst_n = 1;
      end
    join
    early = acks_in_core_reset != acks_before;
  endtask

  // The access runs into a core reset after the core has carried it out.
  // A read must return expected, and after a write the register must read
  // expected.
  task automatic core_reset_after_access(bit write, logic [11:0] addr, logic [31:0] wdata, int delay_cycles,
                                         int low_cycles, logic [31:0] expected);
    logic [31:0] rdata;
    bit          completed;
    bit          early;
    string       kind;
    string       faults;

    core_reset_in_access(write, addr, wdata, delay_cycles * period_ns, low_cycles * period_ns, rdata, completed,
                         early);
    if (write) register_read(addr, rdata);

    kind   = write ? "write" : "read";
    faults = "";
    if (!completed) faults = {faults, ", not completed"};
    if (early) faults = {faults, ", csr_ack rose while rst_n was low"};
    if (rdata !== expected) faults = {faults, $sformatf(", reads 0x%08h, expected 0x%08h", rdata, expected)};
    if (faults != "") begin
      bench_error($sformatf("%s of 0x%03h with rst_n low from %0d to %0d cycles after csr_req rose%s", kind, addr,
                            delay_cycles, delay_cycles + low_cycles, faults));
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] rdata;
    logic [31:0] value;
    bit          completed;
    longint      opened;
    bit          early;
    int          sweep_steps;
    int          sweep_wrong;
    int          sweep_early;
    string       summary;

    // Mid-traffic, with a register read in flight
    register_write(REG_ERR_INJECT, 32'h0AB);
    for (int slice = 0; slice < 4; slice++) warm_one(addr_of(slice, 1, 1));
    start_traffic(400, 2);
    run_cycles(150);
    core_reset_during(0, REG_ERR_INJECT, '0, rdata, completed);
    expect_open("core reset during a register read");
    if (!completed) bench_error("register read cut by the core reset did not complete");
    if (rdata != 32'h0) bench_error($sformatf("register read across the core reset returned 0x%08h, expected the reset value 0", rdata));

    // The request offered in the first cycle after the reset ends
    wait_idle("first request after core reset");
    opened = eng0.last_accept - release_cycle;
    $display("first request after the core reset accepted %0d cycles after rst_n rose", opened);
    if (opened > 80) bench_error($sformatf("first request accepted %0d cycles after rst_n rose", opened));
    register_expect(REG_STATUS, 32'h1, 32'h1);
    register_expect(REG_ID, HERON_ID);
    host.go_delay_max   = 0;
    host.data_delay_max = 0;
    host.pull_delay_max = 0;

    // Lines owned before the reset are gone: they miss again
    for (int slice = 0; slice < 4; slice++) push(slice % 2, addr_of(slice, 1, 1, 2), OP_FADD, 64'd1);
    wait_idle("after core reset");

    // Mid-traffic, with a register write in flight
    start_traffic(300, 20);
    run_cycles(120);
    core_reset_during(1, REG_ERR_INJECT, 32'h055, rdata, completed);
    expect_open("core reset during a register write");
    if (!completed) bench_error("register write cut by the core reset did not complete");
    wait_idle("second core reset");
    register_expect(REG_ERR_INJECT, 32'h055);
    register_expect(REG_CONTROL, 32'h7);
    host.go_delay_max   = 0;
    host.data_delay_max = 0;
    host.pull_delay_max = 0;

    // A register access offered in the first clk_csr cycle after the reset
    rst_n = 0;
    #0.001;
    host.reset_block();
    model.reset_core();
    run_cycles(10);
    #0.2;
    rst_n = 1;
    fork
      register_read(REG_STATUS, value);
      push(1, addr_of(2, 4, 9, 0), OP_FADD, 64'd3);
    join
    do register_read(REG_STATUS, value); while (!value[0]);
    expect_open("core reset between register accesses");
    wait_idle("third core reset");
    for (int n = 0; n < 40; n++) push(n % 2, addr_of(n % 4, 4, 9, n % 8), OP_FADD, 64'(n));
    wait_idle("traffic after reset");

    // Register accesses that the core has carried out, and whose
    // acknowledge is on its way to clk_csr, when rst_n falls
    for (int low = 10; low <= 20; low += 10) begin
      core_reset_after_access(0, REG_ID, '0, 28, low, HERON_ID);
      register_write(REG_CONTROL, 32'h4);
      core_reset_after_access(0, REG_CONTROL, '0, 28, low, 32'h7);
      register_write(REG_ERR_INJECT, 32'h05A);
      core_reset_after_access(1, REG_ERR_INJECT, 32'h0C3, 30, low, 32'h0C3);
    end

    // A 10 ns core reset swept over an ID read in 0.5 ns steps, then again
    // in 1 ns steps with test_mode high, where the synchronizers release
    // with rst_n. The offsets keep rst_n off both clock grids.
    for (int mode = 0; mode < 2; mode++) begin
      test_mode   = mode[0];
      sweep_steps = mode ? 60 : 120;
      sweep_wrong = 0;
      sweep_early = 0;
      for (int step = 0; step < sweep_steps; step++) begin
        core_reset_in_access(0, REG_ID, '0, 0.25 + (mode ? 1.0 : 0.5) * step, 10.0, rdata, completed, early);
        if (!completed || rdata !== HERON_ID) sweep_wrong++;
        if (early) sweep_early++;
        run_cycles(20);
      end
      summary = $sformatf("core reset sweep, test_mode %0d: %0d of %0d ID reads wrong, %0d acknowledged while rst_n was low",
                          mode, sweep_wrong, sweep_steps, sweep_early);
      $display("%s", summary);
      if (sweep_wrong != 0 || sweep_early != 0) bench_error(summary);
    end
    test_mode = 1'b0;

    // With test_mode high the synchronizers pass rst_n straight through,
    // so the ports open two edges sooner than in functional mode.
    @(negedge clk);
    test_mode = 1'b1;
    rst_n     = 0;
    #0.001;
    host.reset_block();
    model.reset_core();
    run_cycles(10);
    #0.2;
    rst_n = 1;
    wait_ready("core reset in test mode");
    expect_open("core reset in test mode", OPEN_EDGES - 2);
    test_mode = 1'b0;
    register_expect(REG_STATUS, 32'h1, 32'h1);
    for (int n = 0; n < 40; n++) push(n % 2, addr_of(n % 4, 5, 9, n % 8), OP_FADD, 64'(n));
    wait_idle("traffic after a reset in test mode");

    flush();
  endtask

  // ==========================================================================
  // reset_csr
  // ==========================================================================

  task automatic csr_reset_during(bit write, logic [11:0] addr, logic [31:0] wdata, int delay_csr_cycles);
    logic [31:0] rdata;
    bit          completed;
    fork
      register_access(write, addr, wdata, rdata, completed);
      begin
        @(posedge csr_req);
        repeat (delay_csr_cycles) @(posedge clk_csr);
        #2.1;
        rst_csr_n = 0;
        repeat (3) @(posedge clk_csr);
        #1.0;
        rst_csr_n = 1;
      end
    join
  endtask

  task automatic test_reset_csr();
    logic [39:0] lines[$];
    logic [31:0] value;

    for (int n = 0; n < 16; n++) lines.push_back(addr_of(n % 4, 2 + n / 4, 1));
    warm(lines);
    register_write(REG_ERR_INJECT, 32'h012);

    // Engine traffic through all of it
    for (int n = 0; n < 3000; n++) begin
      push(n % 2, lines[(n * 5) % lines.size()] + 40'(8 * (n % 8)), OP_FADD, 64'(n), 0, n % 3);
      if (n % 50 == 0) push(n % 2, addr_of(n % 4, 20 + n % 8, 5 + n / 400, 1), OP_SWAP, 64'(n));
    end

    // Write cut at several points: it takes effect once or not at all
    for (int delay = 0; delay < 4; delay++) begin
      csr_reset_during(1, REG_ERR_INJECT, 32'h0C0 + 32'(delay), delay);
      register_read(REG_ID, value);
      if (value != HERON_ID) bench_error($sformatf("ID read in the first cycle after rst_csr_n reads 0x%08h", value));
      register_read(REG_ERR_INJECT, value);
      if (value != 32'h012 && value != 32'h0C0 + 32'(delay)) begin
        bench_error($sformatf("ERR_INJECT is 0x%08h after a cut write of 0x%03h", value, 32'h0C0 + 32'(delay)));
      end
      register_write(REG_ERR_INJECT, 32'h012);
    end

    // Read cut at several points
    for (int delay = 0; delay < 4; delay++) begin
      csr_reset_during(0, REG_CONTROL, '0, delay);
      register_write(REG_ERR_INJECT, 32'h034);
      register_expect(REG_ERR_INJECT, 32'h034);
    end

    // Core registers kept
    register_expect(REG_CONTROL, 32'h7);
    register_expect(REG_STATUS, 32'h1, 32'h3);
    if (!eng0.busy() && !eng1.busy()) bench_error("engine traffic ended before the register resets");
    wait_idle("traffic under register resets", 30000);

    flush();
  endtask

  // ==========================================================================
  // registers
  // ==========================================================================

  task automatic test_registers();
    logic [11:0] unmapped[$];
    logic [11:0] counters[$];
    logic [39:0] lines[$];
    logic [39:0] tracked[$];
    logic [31:0] value;
    longint      rdowns;
    longint      evicts;
    longint      snoops;
    longint      accepted;
    longint      data_errors;
    logic [33:0] line;
    int          waited;
    int          count;

    // Reset values
    register_expect(REG_ID, HERON_ID);
    register_expect(REG_STATUS, 32'h1);
    register_expect(REG_CONTROL, 32'h7);
    register_expect(REG_ERR_INJECT, 32'h0);
    register_expect(REG_CNT_CLEAR, 32'h0);
    register_expect(REG_HITS, 32'h0);
    register_expect(REG_MISSES, 32'h0);
    register_expect(REG_SNOOPS, 32'h0);
    register_expect(REG_EVICTS, 32'h0);
    register_expect(REG_ECC_CORR, 32'h0);
    register_expect(REG_ECC_UNCORR, 32'h0);
    register_expect(REG_GO_ERRORS, 32'h0);

    // Read-write fields
    register_write(REG_CONTROL, 32'hFFFF_FFF5);
    register_expect(REG_CONTROL, 32'h5);
    register_write(REG_CONTROL, 32'h7);
    register_write(REG_ERR_INJECT, 32'hFFFF_FEA5);
    register_expect(REG_ERR_INJECT, 32'h0A5);
    register_write(REG_ERR_INJECT, 32'h0);
    register_expect(REG_ERR_INJECT, 32'h0);

    // Read-only and unmapped
    register_write(REG_ID, 32'h0);
    register_expect(REG_ID, HERON_ID);
    register_write(REG_STATUS, 32'hFFFF_FFFC);
    register_expect(REG_STATUS, 32'h1);
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hFFFF_FFFF);
      register_expect(unmapped[i], 32'h0);
    end
    register_expect(REG_CONTROL, 32'h7);
    register_expect(REG_ERR_INJECT, 32'h0);

    // Hits
    for (int n = 0; n < 16; n++) lines.push_back(addr_of(n % 4, n, 1));
    warm(lines);
    register_write(REG_CNT_CLEAR, 32'd0);
    register_expect(REG_HITS, 32'd0);
    for (int n = 0; n < 37; n++) push(n % 2, lines[n % lines.size()] + 40'(8 * (n % 8)), OP_FADD, 64'(n));
    wait_idle("hits");
    register_expect(REG_HITS, 32'd37);
    register_write(REG_HITS, 32'd0);
    register_expect(REG_HITS, 32'd37);

    // Misses and evictions
    register_write(REG_CNT_CLEAR, 32'd0);
    rdowns = host.count_rdown;
    evicts = host.count_evict;
    for (int tag = 2; tag < 7; tag++) push(tag % 2, addr_of(0, 0, tag, 1), OP_FADD, 64'd1);
    for (int n = 0; n < 6; n++) push(1, addr_of(3, 40 + n, 1, 0), OP_FADD, 64'd1);
    wait_idle("misses");
    register_expect(REG_MISSES, 32'(host.count_rdown - rdowns));
    register_expect(REG_EVICTS, 32'(host.count_evict - evicts));
    if (host.count_evict - evicts < 2) bench_error("misses into a full set sent fewer than 2 DirtyEvict");

    // Snoops
    snoops = host.count_snoop;
    for (int n = 0; n < 9; n++) host.snoop(line_of(lines[n]), 3'(1 + n % 3), n);
    host.snoop(line_at(2, 60, 60), H2D_SNPINV);
    wait_idle("snoops");
    register_expect(REG_SNOOPS, 32'(host.count_snoop - snoops));

    // ECC and GO errors
    register_write(REG_ERR_INJECT, 32'h180);
    model.inject_armed = 1;
    model.inject_mask  = 8'h80;
    push(0, addr_of(1, 41, 1, 0), OP_FADD, 64'd1);
    wait_idle("ecc corrected");
    register_write(REG_ERR_INJECT, 32'h1C0);
    model.inject_armed = 1;
    model.inject_mask  = 8'hC0;
    push(0, addr_of(1, 42, 1, 0), OP_FADD, 64'd1);
    wait_idle("ecc uncorrectable");
    host.line_answer[line_at(1, 43, 1)] = ANSWER_GO_ERR;
    push(0, addr_of(1, 43, 1, 0), OP_FADD, 64'd1);
    wait_idle("go error");
    register_expect(REG_ECC_CORR, 32'd1);
    register_expect(REG_ECC_UNCORR, 32'd1);
    register_expect(REG_GO_ERRORS, 32'd1);

    // Counters clear
    register_write(REG_CNT_CLEAR, 32'hFFFF_FFFF);
    counters = '{REG_HITS, REG_MISSES, REG_SNOOPS, REG_EVICTS, REG_ECC_CORR, REG_ECC_UNCORR, REG_GO_ERRORS};
    foreach (counters[i]) register_expect(counters[i], 32'd0);

    // Tracker entries and writeback rows in use
    host.hold_rdown = 1;
    host.hold_evict = 1;
    for (int tag = 10; tag < 13; tag++) push(0, addr_of(0, 0, tag, 0), OP_FADD, 64'd1);
    run_cycles(100);
    register_read(REG_STATUS, value);
    if (value[12:8] != 5'(host.rdown_in_use()) || value[21:16] != 6'(host.evict_in_use())) begin
      bench_error($sformatf("STATUS 0x%08h with %0d RdOwn and %0d DirtyEvict outstanding", value,
                            host.rdown_in_use(), host.evict_in_use()));
    end
    host.release_all();
    wait_idle("held answers");
    register_expect(REG_STATUS, 32'h1);

    // As many RdOwn outstanding as the block sends for 16 misses, then a
    // hit on each line. Half the lines have address bit 31 set.
    for (int n = 0; n < 16; n++) tracked.push_back(addr_of(n % 4, 56 + n / 4, 1 | ((n % 2) << 17)));
    host.hold_rdown = 1;
    foreach (tracked[n]) push(n % 2, tracked[n], OP_FADD, 64'(n + 1));
    waited = 0;
    while (waited < 200) begin
      rdowns = host.count_rdown;
      @(posedge clk);
      waited = (host.count_rdown == rdowns) ? waited + 1 : 0;
    end
    register_read(REG_STATUS, value);
    $display("%0d RdOwn outstanding for 16 misses", host.rdown_in_use());
    if (value[12:8] != 5'(host.rdown_in_use())) begin
      bench_error($sformatf("STATUS 0x%08h with %0d RdOwn outstanding", value, host.rdown_in_use()));
    end
    host.release_all();
    wait_idle("sixteen misses");
    rdowns = host.count_rdown;
    foreach (tracked[n]) push(n % 2, tracked[n] + 40'd8, OP_FADD, 64'(n + 1));
    wait_idle("hits after sixteen misses");
    if (host.count_rdown != rdowns) bench_error("a hit after sixteen outstanding misses sent RdOwn");

    // Port enables: a disabled port takes nothing and still answers
    host.go_delay_min = 200;
    host.go_delay_max = 200;
    for (int n = 0; n < 4; n++) push(0, addr_of(n, 50, 1, 0), OP_FADD, 64'd1);
    run_cycles(20);
    register_write(REG_CONTROL, 32'h6);
    accepted = eng0.accepted;
    for (int n = 0; n < 4; n++) push(0, lines[n], OP_FADD, 64'd1);
    push(1, lines[5], OP_FADD, 64'd1);
    run_cycles(300);
    if (eng0.accepted != accepted) bench_error("port 0 accepted a request while disabled");
    if (model.outstanding_count(0) != 0) bench_error("port 0 responses held back while disabled");
    if (eng1.busy()) bench_error("port 1 stopped while port 0 was disabled");
    register_write(REG_CONTROL, 32'h7);
    wait_idle("port 0 enabled again");
    register_write(REG_CONTROL, 32'h5);
    accepted = eng1.accepted;
    push(1, lines[6], OP_FADD, 64'd1);
    push(0, lines[7], OP_FADD, 64'd1);
    run_cycles(100);
    if (eng1.accepted != accepted) bench_error("port 1 accepted a request while disabled");
    if (eng0.busy()) bench_error("port 0 stopped while port 1 was disabled");
    register_write(REG_CONTROL, 32'h7);
    wait_idle("port 1 enabled again");
    host.go_delay_min = 0;
    host.go_delay_max = 0;

    // protocol_error from unexpected H2D messages
    host.inject_rsp(H2D_GO, {8'd0, GO_STATE_M}, 12'd7);
    run_cycles(40);
    register_expect(REG_STATUS, 32'h3, 32'h3);
    register_write(REG_STATUS, 32'h0);
    register_expect(REG_STATUS, 32'h3, 32'h3);
    register_write(REG_STATUS, 32'h2);
    register_expect(REG_STATUS, 32'h1, 32'h3);
    host.inject_data(12'd3);
    run_cycles(40);
    register_expect(REG_STATUS, 32'h3, 32'h3);
    register_write(REG_STATUS, 32'h2);
    host.inject_rsp(H2D_GO_WRITEPULL, 12'h900, 12'd20);
    run_cycles(40);
    register_expect(REG_STATUS, 32'h3, 32'h3);
    register_write(REG_STATUS, 32'h2);
    host.inject_rsp(H2D_GO, {8'd0, GO_STATE_M}, 12'd200);
    run_cycles(40);
    register_expect(REG_STATUS, 32'h3, 32'h3);
    register_write(REG_STATUS, 32'h2);
    register_expect(REG_STATUS, 32'h1, 32'h3);

    // A repeated GO after a completed RdOwn
    push(0, addr_of(0, 55, 1, 0), OP_FADD, 64'd1);
    wait_idle("before repeated GO");
    host.inject_rsp(H2D_GO, {8'd0, GO_STATE_M}, 12'd0);
    run_cycles(40);
    register_expect(REG_STATUS, 32'h3, 32'h3);
    register_write(REG_STATUS, 32'h2);
    register_expect(REG_STATUS, 32'h1, 32'h3);

    // Every other syndrome of two or more bits is uncorrectable
    register_write(REG_CNT_CLEAR, 32'd0);
    data_errors = eng0.status_count[ST_DATA_ERR] + eng1.status_count[ST_DATA_ERR];
    count       = 0;
    for (int mask = 1; mask < 256; mask++) begin
      if ($countones(mask) == 1 || data_bit_of(8'(mask)) >= 0) continue;
      register_write(REG_ERR_INJECT, 32'h100 | 32'(mask));
      model.inject_armed = 1;
      model.inject_mask  = 8'(mask);
      line = line_at(count % 4, 20 + (count / 4) % 16, 400 + count / 64);
      push(count % 2, addr_of(count % 4, 20 + (count / 4) % 16, 400 + count / 64, count % 8), OP_FADD, 64'd1);
      wait_fill(line);
      count++;
    end
    wait_idle("uncorrectable syndromes");
    data_errors = eng0.status_count[ST_DATA_ERR] + eng1.status_count[ST_DATA_ERR] - data_errors;
    if (data_errors != longint'(count)) begin
      bench_error($sformatf("%0d of %0d uncorrectable syndromes returned DATA_ERR", data_errors, count));
    end
    register_expect(REG_ECC_UNCORR, 32'(count));
    register_expect(REG_ECC_CORR, 32'd0);

    flush();
  endtask

  // ==========================================================================
  // random
  // ==========================================================================

  task automatic test_random();
    logic [39:0] lines[$];
    logic [63:0] operands[$];
    int          requests;
    int          line;
    int          word;
    int          op;

    // 24 lines on two sets of two slices, six tags each
    for (int slice = 0; slice < 4; slice += 3) begin
      for (int set = 7; set < 10; set += 2) begin
        for (int tag = 1; tag < 7; tag++) lines.push_back(addr_of(slice, set, tag));
      end
    end
    operands = '{64'd0, 64'd1, 64'd2, 64'd3, 64'hFFFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000,
                 64'h7FFF_FFFF_FFFF_FFFF};

    host.go_delay_max     = 20;
    host.data_delay_max   = 20;
    host.pull_delay_max   = 15;
    host.exclusive_pct    = 30;
    host.drop_snooped_pct = 50;
    host.d2h_ready_pct    = 85;
    eng0.ready_pct        = 85;
    eng1.ready_pct        = 85;

    requests = 6000;
    for (int n = 0; n < requests; n++) begin
      line = int'($urandom_range(lines.size() - 1));
      word = ($urandom_range(3) == 0) ? int'($urandom_range(7)) : int'($urandom_range(1));
      op   = ($urandom_range(99) < 3) ? int'($urandom_range(15, 10)) : int'($urandom_range(9));
      push(int'($urandom_range(1)), lines[line] + 40'(8 * word), op[3:0],
           ($urandom_range(3) == 0) ? {$urandom(), $urandom()} : operands[$urandom_range(operands.size() - 1)],
           operands[$urandom_range(operands.size() - 1)], ($urandom_range(3) == 0) ? int'($urandom_range(3)) : 0);
    end

    while (eng0.busy() || eng1.busy()) begin
      run_cycles(int'($urandom_range(60, 20)));
      host.snoop(line_of(lines[$urandom_range(lines.size() - 1)]), 3'($urandom_range(3, 1)));
      if ($urandom_range(40) == 0) begin
        host.d2h_block = 1;
        run_cycles(int'($urandom_range(80)));
        host.d2h_block = 0;
      end
      if ($urandom_range(40) == 0) begin
        host.h2d_stall = 1;
        run_cycles(int'($urandom_range(80)));
        host.h2d_stall = 0;
      end
    end
    wait_idle("random traffic", 30000);
    host.d2h_ready_pct = 100;
    eng0.ready_pct     = 100;
    eng1.ready_pct     = 100;

    flush();
  endtask

endmodule
