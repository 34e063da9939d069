// ============================================================================
// heron_slice_pending.sv
// Pending queue of requests waiting to replay
// ============================================================================

module heron_slice_pending #(
  parameter int PENDING_DEPTH = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // line compare for the request in S1
  input  logic [33:0]                      s1_line,
  output logic [PENDING_DEPTH-1:0]         s1_match,

  // entry write from S2
  input  logic                             s2_new,
  input  logic [181:0]                     s2_request,
  output logic [$clog2(PENDING_DEPTH)-1:0] alloc_index,
  output logic [PENDING_DEPTH-1:0]         entry_valid,
  input  logic                             leave_valid,
  input  logic                             queue_valid,
  input  logic                             queue_new,
  input  logic [$clog2(PENDING_DEPTH)-1:0] queue_index,
  input  logic [2:0]                       queue_reason,
  input  logic [PENDING_DEPTH-1:0]         queue_same,

  // replay into S1
  input  logic                             take,
  output logic                             replay_valid,
  output logic [$clog2(PENDING_DEPTH)-1:0] replay_index,
  output logic [181:0]                     replay_request,
  output logic                             replay_error,
  output logic [PENDING_DEPTH-1:0]         replay_mask,

  // wake events
  input  logic                             line_event_valid,
  input  logic [33:0]                      line_event_line,
  input  logic                             line_event_fill,
  input  logic                             line_event_error,
  input  logic [1:0]                       line_event_way,
  input  logic                             set_event_valid,
  input  logic [5:0]                       set_event_set,
  input  logic                             credit_event,

  // lines just filled
  input  logic [5:0]                       s2_set,
  output logic [3:0]                       protect_ways,
  input  logic [33:0]                      snoop_line,
  output logic                             snoop_protect,

  output logic                             busy
);

  localparam int N       = PENDING_DEPTH;
  localparam int INDEX_W = $clog2(PENDING_DEPTH);

  localparam logic [2:0] REASON_OLDER  = 3'd2;
  localparam logic [2:0] REASON_WAY    = 3'd3;
  localparam logic [2:0] REASON_CREDIT = 3'd4;

  // ---------------------------------------------------------------- event registers
  // Events are applied one edge after they are reported, and also to the
  // entry written at that edge, so an op that was deciding in S2 while the
  // event took effect cannot miss it.
  logic        event_line_valid;
  logic [33:0] event_line;
  logic        event_fill;
  logic        event_error;
  logic [1:0]  event_way;
  logic        event_set_valid;
  logic [5:0]  event_set;
  logic        event_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_line_valid <= 1'b0;
      event_line       <= '0;
      event_fill       <= 1'b0;
      event_error      <= 1'b0;
      event_way        <= '0;
      event_set_valid  <= 1'b0;
      event_set        <= '0;
      event_credit     <= 1'b0;
    end else begin
      event_line_valid <= line_event_valid;
      event_line       <= line_event_line;
      event_fill       <= line_event_valid & line_event_fill;
      event_error      <= line_event_valid & line_event_error;
      event_way        <= line_event_way;
      event_set_valid  <= set_event_valid;
      event_set        <= set_event_set;
      event_credit     <= credit_event;
    end
  end

  logic credit_wake;

  assign credit_wake = event_credit | event_fill | event_error;

  // ---------------------------------------------------------------- entry state
  logic [N-1:0] valid;
  logic [N-1:0] ready;
  logic [N-1:0] flight;
  logic [N-1:0] waiting;
  logic [N-1:0] error;
  logic [N-1:0] filled;
  logic [1:0]   filled_way [N];
  logic [2:0]   reason     [N];
  logic [N-1:0] older      [N];
  logic [N-1:0] same       [N];
  logic [181:0] request    [N];
  logic [N-1:0] selected;
  logic [N-1:0] wake;
  logic [N-1:0] older_release;

  assign entry_valid = valid;
  assign waiting     = valid & ~ready & ~flight;

  // ---------------------------------------------------------------- allocation
  always_comb begin
    alloc_index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        alloc_index = INDEX_W'(i);
      end
    end
  end

  // ---------------------------------------------------------------- written entry wake
  logic [33:0] queue_line;
  logic        queue_line_hit;
  logic        queue_set_hit;
  logic        queue_wake;

  assign queue_line     = s2_request[176:143];
  assign queue_line_hit = event_line_valid & (queue_line == event_line);
  assign queue_set_hit  = (event_line_valid & (queue_line[7:2] == event_line[7:2]))
                        | (event_set_valid & (queue_line[7:2] == event_set));
  assign queue_wake     = queue_line_hit
                        | ((queue_reason == REASON_WAY) & queue_set_hit)
                        | ((queue_reason == REASON_CREDIT) & credit_wake);

  // A new request held in S2 across the edge that applies a failed fill of
  // its line has no entry to mark yet, so the flag is kept until it leaves.
  logic held_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_error <= 1'b0;
    end else begin
      held_error <= s2_new & ~leave_valid & (held_error | (queue_line_hit & event_error));
    end
  end

  // ---------------------------------------------------------------- entries
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic [33:0] line;
    logic        line_hit;
    logic        set_hit;
    logic        older_waiting;
    logic        write_new;
    logic        leave_entry;
    logic        request_clk;

    assign line          = request[i][176:143];
    assign line_hit      = event_line_valid & (line == event_line);
    assign set_hit       = (event_line_valid & (line[7:2] == event_line[7:2]))
                         | (event_set_valid & (line[7:2] == event_set));
    assign older_waiting = |(older[i] & same[i] & waiting);
    assign wake[i]       = line_hit
                         | ((reason[i] == REASON_WAY) & set_hit)
                         | ((reason[i] == REASON_CREDIT) & credit_wake)
                         | ((reason[i] == REASON_OLDER) & ~older_waiting);
    assign older_release[i] = waiting[i] & (reason[i] == REASON_OLDER) & ~older_waiting;

    assign write_new     = queue_valid & queue_new & (alloc_index == INDEX_W'(i));
    assign leave_entry   = leave_valid & (queue_new ? (alloc_index == INDEX_W'(i)) : (queue_index == INDEX_W'(i)));

    assign s1_match[i]   = (line == s1_line);

    // request data, written whenever S2 holds a new request and this entry
    // is the one it would take
    heron_clock_gate u_request_gate (
      .clk         (clk),
      .enable      ((s2_new & (alloc_index == INDEX_W'(i))) | !rst_n),
      .test_enable (scan_en),
      .gclk        (request_clk)
    );

    logic [181:0] stored;

    always_ff @(posedge request_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= s2_request;
      end
    end

    assign request[i] = stored;

    // state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i]      <= 1'b0;
        ready[i]      <= 1'b0;
        flight[i]     <= 1'b0;
        error[i]      <= 1'b0;
        filled[i]     <= 1'b0;
        filled_way[i] <= '0;
        reason[i]     <= '0;
      end else if (leave_entry) begin
        // The entry of the op leaving S2 is written whether the op queues or
        // launches, so only the valid and flag bits wait for that decision.
        valid[i]      <= queue_valid;
        ready[i]      <= queue_valid & queue_wake;
        flight[i]     <= 1'b0;
        error[i]      <= queue_valid & ((queue_line_hit & event_error) | (~queue_new & error[i]));
        filled[i]     <= queue_valid & queue_line_hit & event_fill;
        filled_way[i] <= event_way;
        reason[i]     <= queue_reason;
        if (held_error) begin
          error[i] <= queue_valid;
        end
      end else if (take && selected[i]) begin
        ready[i]      <= 1'b0;
        flight[i]     <= 1'b1;
      end else if (waiting[i] && wake[i]) begin
        ready[i]      <= 1'b1;
        if (line_hit) begin
          error[i]  <= event_error;
          filled[i] <= event_fill;
        end
        if (line_hit && event_fill) begin
          filled_way[i] <= event_way;
        end
      end

      // A failed fill also marks the entries of its line that are replaying,
      // and a replay that queues again keeps the mark.
      if (rst_n && !leave_entry && line_hit && event_error) begin
        error[i] <= 1'b1;
      end
    end

    // age and same-line rows, bit j set when entry j is older or on the same line
    logic [N-1:0] valid_others;

    assign valid_others = valid & ~(N'(1) << i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        older[i] <= '0;
        same[i]  <= '0;
      end else if (write_new) begin
        older[i] <= valid_others;
        same[i]  <= queue_same & valid_others;
      end else if (queue_valid && queue_new) begin
        older[i][alloc_index] <= 1'b0;
        same[i][alloc_index]  <= queue_same[i];
      end
    end
  end

  // ---------------------------------------------------------------- oldest ready replay
  logic [N-1:0] ready_valid;

  assign ready_valid = valid & ready;

  for (genvar i = 0; i < N; i++) begin : g_select
    assign selected[i] = ready_valid[i] & ~|(ready_valid & older[i]);
  end

  always_comb begin
    replay_valid   = |ready_valid;
    replay_index   = '0;
    replay_request = '0;
    replay_error   = 1'b0;
    replay_mask    = '0;
    for (int i = 0; i < N; i++) begin
      if (selected[i]) begin
        replay_index   = replay_index | INDEX_W'(i);
        replay_request = replay_request | request[i];
        replay_error   = replay_error | error[i];
        replay_mask    = replay_mask | (older[i] & same[i]);
      end
    end
  end

  // ---------------------------------------------------------------- protection after a fill
  always_comb begin
    protect_ways  = '0;
    snoop_protect = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (valid[i] && filled[i] && request[i][150:145] == s2_set) begin
        protect_ways[filled_way[i]] = 1'b1;
      end
      if (valid[i] && filled[i] && request[i][176:143] == snoop_line) begin
        snoop_protect = 1'b1;
      end
    end
  end

  // Every wake but the older entry's release comes with an event term, so
  // only that release is decoded here. The root gate enable then stays a
  // few gates deep.
  assign busy = |(valid & (ready | flight)) | |older_release | event_line_valid | event_set_valid | credit_wake;

  // ---------------------------------------------------------------- checks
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
      assert (!(queue_valid && queue_new && valid[alloc_index]))
        else $error("pending queue has no free entry for a new request");
      assert (!take || replay_valid)
        else $error("replay taken from an empty queue");
      assert ((selected & (selected - 1'b1)) == '0)
        else $error("more than one oldest replay");
    end
  end

endmodule
