// ============================================================================
// heron_tb_engine.sv
// Engine port driver and response monitor
// ============================================================================

module heron_tb_engine
  import heron_pkg::*;
  import heron_ref_model::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           port,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [39:0]  req_addr,
  output logic [3:0]   req_op,
  output logic [63:0]  req_opa,
  output logic [63:0]  req_opb,
  output logic [11:0]  req_tag,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [63:0]  rsp_data,
  input  logic [11:0]  rsp_tag,
  input  logic [1:0]   rsp_status
);

  // ==========================================================================
  // Settings, written by the tests
  // ==========================================================================

  int          ready_pct    = 100;
  bit          ready_hold   = 0;
  bit          trace;

  // ==========================================================================
  // State
  // ==========================================================================

  stimulus_queue queue;
  stimulus_t   current;
  bit          presenting;
  int          idle_cycles;
  logic [11:0] next_tag;
  longint      cycle;
  int          errors;

  longint      accepted;
  longint      responded;
  longint      first_response;
  longint      last_response;
  longint      last_accept;
  longint      last_latency;
  longint      max_latency;
  longint      accept_cycle[logic [11:0]];
  int          status_count[4];

  bit          rsp_stalled;
  logic [89:0] rsp_held;

  initial begin
    queue       = new();
    trace       = $test$plusargs("trace");
    presenting  = 0;
    idle_cycles = 0;
    next_tag    = 12'h000;
    cycle       = 0;
    errors      = 0;
    clear_counters();
  end

  function automatic void fail(string text);
    errors++;
    bench_error($sformatf("engine %0d: cycle %0d: %s", port, cycle, text));
  endfunction

  function automatic void clear_counters();
    accepted       = 0;
    responded      = 0;
    first_response = -1;
    last_response  = -1;
    max_latency    = 0;
    foreach (status_count[i]) status_count[i] = 0;
  endfunction

  function automatic bit busy();
    return presenting || queue.size() != 0;
  endfunction

  // Core reset: requests not yet accepted are dropped too
  function automatic void reset_port();
    queue.clear();
    presenting = 0;
    accept_cycle.delete();
  endfunction

  // ==========================================================================
  // Transfers, sampled on the edge
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (rsp_stalled && (!rsp_valid || rsp_held != {rsp_data, rsp_tag, rsp_status})) begin
        fail("response changed before it was taken");
      end
      rsp_stalled <= rsp_valid && !rsp_ready;
      rsp_held    <= {rsp_data, rsp_tag, rsp_status};

      if (req_valid && req_ready) begin
        if (trace) begin
          $display("[%0d] eng%0d_req %s addr 0x%010h opa 0x%016h opb 0x%016h tag 0x%03h", cycle, port,
                   op_name(req_op), req_addr, req_opa, req_opb, req_tag);
        end
        model.accept(port, req_tag, req_addr, req_op, req_opa, req_opb, cycle);
        accept_cycle[req_tag] = cycle;
        last_accept           = cycle;
        accepted++;
        presenting = 0;
      end

      if (rsp_valid && rsp_ready) begin
        if (accept_cycle.exists(rsp_tag)) begin
          last_latency = cycle - accept_cycle[rsp_tag] - 1;
          if (last_latency > max_latency) max_latency = last_latency;
          accept_cycle.delete(rsp_tag);
        end
        if (trace) $display("[%0d] eng%0d_rsp tag 0x%03h data 0x%016h status %0d", cycle, port, rsp_tag, rsp_data, rsp_status);
        model.respond(port, rsp_tag, rsp_data, rsp_status, cycle);
        if (first_response < 0) first_response = cycle;
        last_response = cycle;
        status_count[rsp_status]++;
        responded++;
      end
    end else begin
      rsp_stalled <= 0;
    end
  end

  // ==========================================================================
  // Drive on the falling edge
  // ==========================================================================

  function automatic logic [11:0] free_tag();
    while (model.outstanding(port, next_tag)) next_tag++;
    return next_tag++;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      req_valid  <= 0;
      rsp_ready  <= 0;
      presenting  = 0;
    end else begin
      if (!presenting && queue.size() != 0) begin
        if (idle_cycles >= queue.items[0].gap) begin
          current     = queue.items.pop_front();
          presenting  = 1;
          idle_cycles = 0;
          req_tag    <= free_tag();
        end else begin
          idle_cycles++;
        end
      end else if (!presenting) begin
        idle_cycles++;
      end
      req_valid <= presenting;
      req_addr  <= current.addr;
      req_op    <= current.op;
      req_opa   <= current.opa;
      req_opb   <= current.opb;
      rsp_ready <= !ready_hold && int'($urandom_range(99)) < ready_pct;
    end
  end

endmodule
