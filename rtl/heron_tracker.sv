// ============================================================================
// heron_tracker.sv
// Ownership tracker, miss allocation and fill bus
// ============================================================================

module heron_tracker
  import heron_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // miss queue heads
  input  logic [3:0]            miss_valid,
  input  logic [3:0][39:6]      miss_addr,
  input  logic [3:0][1:0]       miss_way,
  input  logic [3:0]            miss_victim,
  input  logic [3:0][39:6]      miss_victim_addr,
  input  logic [3:0]            miss_snooped,
  input  logic [3:0]            miss_snoop_match,
  output logic [3:0]            miss_pop,
  input  logic [3:0]            alloc_block,

  // open DirtyEvict row check, run on the snoop lookup
  output logic [39:6]           check_addr,
  input  logic                  check_served,
  input  logic                  check_row_open,

  // writeback row allocation
  input  logic                  row_free_any,
  input  logic [5:0]            row_free_index,
  output logic                  row_alloc,
  output logic [39:6]           row_alloc_addr,
  output logic [1:0]            row_alloc_slice,
  output logic [1:0]            row_alloc_way,
  output logic [3:0]            row_alloc_entry,
  output logic                  row_alloc_snooped,
  output logic                  row_alloc_snoop_match,

  // D2H request
  output logic                  d2h_req_push,
  input  logic                  d2h_req_ready,
  output logic [4:0]            d2h_req_opcode,
  output logic [39:6]           d2h_req_addr,
  output logic [11:0]           d2h_req_cqid,

  // H2D response and data registers
  input  logic                  h2d_rsp_valid,
  input  logic [3:0]            h2d_rsp_opcode,
  input  logic [11:0]           h2d_rsp_rspdata,
  input  logic [11:0]           h2d_rsp_cqid,
  input  logic                  h2d_data_valid,
  input  logic [11:0]           h2d_data_cqid,
  input  logic [511:0]          h2d_data_data,
  input  logic                  h2d_data_poison,
  input  logic                  h2d_data_goerr,

  // victim claims released by the writeback rows
  input  logic [1:0]            release_valid,
  input  logic [1:0][3:0]       release_entry,

  // line buffer
  output logic                  buffer_write,
  output logic [5:0]            buffer_write_row,
  output logic                  buffer_read_request,
  output logic [5:0]            buffer_read_row,
  input  logic                  buffer_read_grant,
  input  logic [511:0]          buffer_rdata,

  // error injection
  input  logic [7:0]            inject_mask,
  input  logic                  inject_arm,
  output logic                  inject_used,

  // fill bus
  output logic [3:0]            fill_valid,
  output logic [1:0]            fill_slice,
  output logic [3:0]            fill_id,
  output logic [39:6]           fill_addr,
  output logic [1:0]            fill_way,
  output logic                  fill_error,
  output logic [511:0]          fill_data,
  output logic [63:0]           fill_check,
  input  logic [3:0]            fill_done,
  input  logic [3:0][3:0]       fill_done_id,

  // lookup view for snoops
  output logic [15:0]           entry_valid,
  output logic [15:0]           entry_go,
  output logic [15:0][1:0]      entry_slice,
  output logic [15:0][39:6]     entry_addr,

  output logic                  protocol_error,
  output logic [1:0]            go_errors,
  output logic [3:0]            miss_credit,
  output logic [3:0]            wake_next
);

  localparam int ENTRIES = TRACKER_ENTRIES;

  // ---------------------------------------------------------------- entry state
  logic [ENTRIES-1:0]       valid_q;
  logic [ENTRIES-1:0][33:0] addr_q;
  logic [ENTRIES-1:0][1:0]  slice_q;
  logic [ENTRIES-1:0][1:0]  way_q;
  logic [ENTRIES-1:0]       go_q;
  logic [ENTRIES-1:0]       go_err_q;
  logic [ENTRIES-1:0]       data_q;
  logic [ENTRIES-1:0]       data_err_q;
  logic [ENTRIES-1:0]       poison_q;
  logic [ENTRIES-1:0]       victim_q;
  logic [ENTRIES-1:0]       sent_q;

  // Only granted GOs reach the snoop lookup. A snoop after GO-I or GO-Err
  // is then answered at once, while the entry waits for its data.
  assign entry_valid = valid_q;
  assign entry_go    = go_q & ~go_err_q;
  assign entry_slice = slice_q;
  assign entry_addr  = addr_q;

  // ---------------------------------------------------------------- allocation
  // A miss takes a tracker entry and, with a victim, a writeback row. RdOwn
  // leaves at once and DirtyEvict on a following cycle, so D2H requests go
  // one a cycle.
  logic                  entry_free_any;
  logic [3:0]            entry_free_index;
  logic                  evict_pending_q;
  logic [33:0]           evict_addr_q;
  logic [5:0]            evict_row_q;
  logic [3:0]            miss_credit_q;

  always_comb begin
    entry_free_any   = 1'b0;
    entry_free_index = 4'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid_q[e]) begin
        entry_free_any   = 1'b1;
        entry_free_index = 4'(e);
      end
    end
  end

  // No RdOwn may leave while a DirtyEvict of its line is open. A queue head
  // is selected, checked against the 40 rows on the snoop lookup in a cycle
  // without a snoop, then allocated. A row added during the check cannot
  // match it, because rows are allocated only here and a line belongs to
  // one slice.
  logic [3:0]  select_candidate;
  logic [1:0]  select_last_q;
  logic [1:0]  select_slice;
  logic        select_any;
  logic        select_load;
  logic        check_valid_q;
  logic [1:0]  check_slice_q;
  logic        checked_q;
  logic        check_request;
  logic        row_open_q;
  logic        check_gclk;
  logic        check_pass;
  logic        check_drop;
  logic        check_free;
  logic        alloc_valid_q;
  logic [1:0]  alloc_slice_q;
  logic [1:0]  alloc_slice;
  logic        alloc_ready;
  logic        alloc;
  logic        alloc_drop;
  logic        alloc_free;

  // select
  for (genvar s = 0; s < 4; s++) begin : g_candidate
    assign select_candidate[s] = miss_valid[s] & ~alloc_block[s] & (~miss_victim[s] | row_free_any)
                               & ~(check_valid_q & (check_slice_q == 2'(s)))
                               & ~(alloc_valid_q & (alloc_slice == 2'(s)));
  end

  always_comb begin
    select_slice = select_last_q;
    for (int step = 4; step >= 1; step--) begin
      if (select_candidate[2'(select_last_q + 2'(step))]) begin
        select_slice = 2'(select_last_q + 2'(step));
      end
    end
  end

  assign select_any  = select_candidate != 4'b0;
  assign select_load = check_free & select_any;

  // check
  assign check_request = check_valid_q & ~checked_q;
  assign check_pass    = checked_q & ~row_open_q & alloc_free;
  assign check_drop    = checked_q & row_open_q;
  assign check_free    = ~check_valid_q | check_pass | check_drop;

  // allocate
  assign alloc_slice = alloc_slice_q;
  assign alloc_ready = ~alloc_block[alloc_slice] & (~miss_victim[alloc_slice] | row_free_any);
  assign alloc       = alloc_valid_q & alloc_ready & entry_free_any & d2h_req_ready & ~evict_pending_q;
  assign alloc_drop  = alloc_valid_q & ~alloc_ready;
  assign alloc_free  = ~alloc_valid_q | alloc | alloc_drop;

  for (genvar s = 0; s < 4; s++) begin : g_pop
    assign miss_pop[s] = alloc & (alloc_slice == 2'(s));
  end

  assign row_alloc             = alloc & miss_victim[alloc_slice];
  assign row_alloc_addr        = miss_victim_addr[alloc_slice];
  assign row_alloc_slice       = alloc_slice;
  assign row_alloc_way         = miss_way[alloc_slice];
  assign row_alloc_entry       = entry_free_index;
  assign row_alloc_snooped     = miss_snooped[alloc_slice];
  assign row_alloc_snoop_match = miss_snoop_match[alloc_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_last_q   <= 2'd3;
      check_valid_q   <= 1'b0;
      check_slice_q   <= 2'd0;
      checked_q       <= 1'b0;
      row_open_q      <= 1'b0;
      alloc_valid_q   <= 1'b0;
      alloc_slice_q   <= 2'd0;
      evict_pending_q <= 1'b0;
      evict_addr_q    <= '0;
      evict_row_q     <= '0;
      miss_credit_q   <= 4'b0;
    end else begin
      if (check_free) begin
        check_valid_q <= select_any;
        check_slice_q <= select_slice;
        checked_q     <= 1'b0;
      end else if (check_request && check_served) begin
        checked_q <= 1'b1;
      end

      if (check_request && check_served) begin
        row_open_q <= check_row_open;
      end

      if (select_load) begin
        select_last_q <= select_slice;
      end

      if (alloc_free) begin
        alloc_valid_q <= check_pass;
        alloc_slice_q <= check_slice_q;
      end

      if (row_alloc) begin
        evict_pending_q <= 1'b1;
        evict_addr_q    <= miss_victim_addr[alloc_slice];
        evict_row_q     <= row_free_index;
      end else if (d2h_req_ready) begin
        evict_pending_q <= 1'b0;
      end

      miss_credit_q <= miss_pop;
    end
  end

  assign miss_credit = miss_credit_q;

  // The checked line address is held in a register to keep the queue mux
  // out of the lookup path.
  heron_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (select_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (check_gclk)
  );

  always_ff @(posedge check_gclk) begin
    if (!rst_n) begin
      check_addr <= '0;
    end else begin
      check_addr <= miss_addr[select_slice];
    end
  end

  // ---------------------------------------------------------------- D2H request
  assign d2h_req_push   = alloc | (evict_pending_q & d2h_req_ready);
  assign d2h_req_opcode = evict_pending_q ? D2H_DIRTYEVICT : D2H_RDOWN;
  assign d2h_req_addr   = evict_pending_q ? evict_addr_q : miss_addr[alloc_slice];
  assign d2h_req_cqid   = evict_pending_q ? 12'(evict_row_q + 6'(EVICT_ROW_FIRST)) : 12'(entry_free_index);

  // ---------------------------------------------------------------- GO
  logic       go_event;
  logic [3:0] go_index;
  logic       go_granted;
  logic       rsp_opcode_known;
  logic       rsp_pull_range;

  assign go_index   = h2d_rsp_cqid[3:0];
  assign go_event   = h2d_rsp_valid & (h2d_rsp_opcode == H2D_GO) & (h2d_rsp_cqid < 12'(ENTRIES))
                    & valid_q[go_index] & ~go_q[go_index];
  assign go_granted = (h2d_rsp_rspdata[3:0] == GO_STATE_M) | (h2d_rsp_rspdata[3:0] == GO_STATE_E);

  assign rsp_opcode_known = (h2d_rsp_opcode == H2D_GO_WRITEPULL) | (h2d_rsp_opcode == H2D_GO_WRITEPULL_DROP);
  assign rsp_pull_range   = (h2d_rsp_cqid >= 12'(EVICT_ROW_FIRST)) & (h2d_rsp_cqid <= 12'(EVICT_ROW_LAST));

  // ---------------------------------------------------------------- H2D data
  // Data goes straight to the fill bus when its GO is in, the victim has
  // left the way and the slice has no fill outstanding. Otherwise it is
  // written to the fill row of its entry, unless an error already makes
  // the data useless.
  logic        data_event;
  logic [3:0]  data_index;
  logic        straight;
  logic [1:0]  straight_slice;
  logic        store;
  logic [3:0]  fill_busy_q;
  logic        read_pending_q;
  logic [3:0]  read_entry_q;
  logic        pick_live;
  logic [1:0]  pick_slice;

  assign data_index = h2d_data_cqid[3:0];
  assign data_event = h2d_data_valid & (h2d_data_cqid < 12'(ENTRIES))
                    & valid_q[data_index] & ~data_q[data_index];

  // The state of each entry is combined ahead of the CQID lookup. The
  // scheduled fill of the same slice is checked after it, because its own
  // lookup by pick_q runs in parallel.
  logic [ENTRIES-1:0] straight_ready;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_straight_ready
    assign straight_ready[e] = valid_q[e] & ~data_q[e] & go_q[e] & ~go_err_q[e] & ~victim_q[e]
                             & ~fill_busy_q[slice_q[e]];
  end

  assign straight_slice = slice_q[data_index];
  assign straight       = h2d_data_valid & (h2d_data_cqid < 12'(ENTRIES)) & straight_ready[data_index]
                        & ~h2d_data_goerr & ~read_pending_q & ~(pick_live & (pick_slice == straight_slice));
  assign store          = data_event & ~straight & ~h2d_data_goerr & ~(go_q[data_index] & go_err_q[data_index]);

  assign buffer_write     = store;
  assign buffer_write_row = 6'(data_index);

  // ---------------------------------------------------------------- protocol errors
  assign protocol_error = (h2d_rsp_valid & ~go_event & ~(rsp_opcode_known & rsp_pull_range))
                        | (h2d_data_valid & ~data_event);

  logic go_refused;
  logic data_refused;

  assign go_refused   = go_event & ~go_granted;
  assign data_refused = data_event & h2d_data_goerr;
  assign go_errors    = {go_refused & data_refused, go_refused ^ data_refused};

  // ---------------------------------------------------------------- fill scheduling
  // An entry with GO and data in is picked in one cycle and started in the
  // next, which keeps the priority encoder out of the line buffer address
  // path. An error fill needs no data. The others read their fill row one
  // cycle ahead of the fill register.
  logic [ENTRIES-1:0] fill_ready;
  logic               pick_any;
  logic [3:0]         pick;
  logic               pick_valid_q;
  logic [3:0]         pick_q;
  logic               pick_error_q;
  logic               fill_register_free;
  logic               error_fill;
  logic               read_issue;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_fill_ready
    assign fill_ready[e] = valid_q[e] & go_q[e] & data_q[e] & ~sent_q[e] & ~victim_q[e]
                         & ~fill_busy_q[slice_q[e]];
  end

  always_comb begin
    pick_any = 1'b0;
    pick     = 4'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (fill_ready[e]) begin
        pick_any = 1'b1;
        pick     = 4'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_q       <= 4'd0;
      pick_error_q <= 1'b0;
    end else begin
      pick_valid_q <= pick_any;
      pick_q       <= pick;
      pick_error_q <= go_err_q[pick] | data_err_q[pick];
    end
  end

  assign pick_slice = slice_q[pick_q];
  assign pick_live  = pick_valid_q & ~sent_q[pick_q] & ~fill_busy_q[pick_slice];

  assign fill_register_free  = ~read_pending_q & ~straight;
  assign error_fill          = pick_live & pick_error_q & fill_register_free;
  assign buffer_read_request = pick_live & ~pick_error_q;
  assign buffer_read_row     = 6'(pick_q);
  assign read_issue          = buffer_read_request & buffer_read_grant;

  // ---------------------------------------------------------------- entry updates
  logic [ENTRIES-1:0] alloc_hit;
  logic [ENTRIES-1:0] release_hit;
  logic [ENTRIES-1:0] done_hit;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_gclk;
    logic [33:0] entry_addr_q;
    logic [1:0]  entry_slice_q;
    logic [1:0]  entry_way_q;

    assign alloc_hit[e]   = alloc & (entry_free_index == 4'(e));
    assign release_hit[e] = (release_valid[0] & (release_entry[0] == 4'(e)))
                          | (release_valid[1] & (release_entry[1] == 4'(e)));
    assign done_hit[e]    = (fill_done[0] & (fill_done_id[0] == 4'(e)) & (slice_q[e] == 2'd0))
                          | (fill_done[1] & (fill_done_id[1] == 4'(e)) & (slice_q[e] == 2'd1))
                          | (fill_done[2] & (fill_done_id[2] == 4'(e)) & (slice_q[e] == 2'd2))
                          | (fill_done[3] & (fill_done_id[3] == 4'(e)) & (slice_q[e] == 2'd3));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[e]    <= 1'b0;
        go_q[e]       <= 1'b0;
        go_err_q[e]   <= 1'b0;
        data_q[e]     <= 1'b0;
        data_err_q[e] <= 1'b0;
        poison_q[e]   <= 1'b0;
        victim_q[e]   <= 1'b0;
        sent_q[e]     <= 1'b0;
      end else if (alloc_hit[e]) begin
        valid_q[e]    <= 1'b1;
        go_q[e]       <= 1'b0;
        go_err_q[e]   <= 1'b0;
        data_q[e]     <= 1'b0;
        data_err_q[e] <= 1'b0;
        poison_q[e]   <= 1'b0;
        victim_q[e]   <= miss_victim[alloc_slice];
        sent_q[e]     <= 1'b0;
      end else begin
        if (done_hit[e] && sent_q[e]) begin
          valid_q[e] <= 1'b0;
        end

        if (go_event && go_index == 4'(e)) begin
          go_q[e]     <= 1'b1;
          go_err_q[e] <= ~go_granted;
        end

        if (data_event && data_index == 4'(e)) begin
          data_q[e]     <= 1'b1;
          data_err_q[e] <= h2d_data_goerr;
          poison_q[e]   <= h2d_data_poison;
        end

        if (release_hit[e]) begin
          victim_q[e] <= 1'b0;
        end

        if ((straight && data_index == 4'(e)) || ((error_fill || read_issue) && pick_q == 4'(e))) begin
          sent_q[e] <= 1'b1;
        end
      end
    end

    // line address, slice and way, loaded once per miss
    heron_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (alloc_hit[e] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      if (!rst_n) begin
        entry_addr_q  <= '0;
        entry_slice_q <= '0;
        entry_way_q   <= '0;
      end else begin
        entry_addr_q  <= miss_addr[alloc_slice];
        entry_slice_q <= alloc_slice;
        entry_way_q   <= miss_way[alloc_slice];
      end
    end

    assign addr_q[e]  = entry_addr_q;
    assign slice_q[e] = entry_slice_q;
    assign way_q[e]   = entry_way_q;
  end

  // ---------------------------------------------------------------- fill busy per slice
  // Straight data and a scheduled fill of another slice can both start in
  // one cycle, so each marks its own slice.
  logic scheduled;

  assign scheduled = error_fill | read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy_q    <= 4'b0;
      read_pending_q <= 1'b0;
      read_entry_q   <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if ((straight && straight_slice == 2'(s)) || (scheduled && pick_slice == 2'(s))) begin
          fill_busy_q[s] <= 1'b1;
        end else if (fill_done[s]) begin
          fill_busy_q[s] <= 1'b0;
        end
      end

      read_pending_q <= read_issue;
      if (read_issue) begin
        read_entry_q <= pick_q;
      end
    end
  end

  // ---------------------------------------------------------------- fill register
  // Read data arrives one cycle after its read and always has the register;
  // straight data and error fills give way to it.
  logic         fill_load;
  logic         fill_data_load;
  logic [3:0]   fill_entry;
  logic [511:0] line;
  logic         line_poison;
  logic [7:0]   mask;
  logic [63:0]  line_check;
  logic [3:0]   fill_valid_q;
  logic [15:0]  fill_select;
  logic [39:6]  fill_entry_addr;
  logic [1:0]   fill_entry_slice;
  logic [1:0]   fill_entry_way;
  logic         stored_load;
  logic [1:0]   stored_slice;
  logic [3:0]   fill_to_slice;
  logic         meta_gclk;
  logic         data_gclk;

  assign fill_data_load = read_pending_q | straight;
  assign fill_load      = fill_data_load | error_fill;
  assign fill_entry     = read_pending_q ? read_entry_q : (straight ? data_index : pick_q);
  assign line           = read_pending_q ? buffer_rdata : h2d_data_data;
  assign line_poison    = read_pending_q ? poison_q[read_entry_q] : h2d_data_poison;
  assign mask           = inject_arm ? inject_mask : 8'h00;

  // The slice of a fill from the buffer or of an error fill comes from
  // registers, so the late straight decision only picks between two slices.
  assign stored_load      = read_pending_q | (pick_live & pick_error_q);
  assign stored_slice     = read_pending_q ? slice_q[read_entry_q] : pick_slice;
  assign fill_entry_slice = straight ? straight_slice : stored_slice;

  for (genvar s = 0; s < 4; s++) begin : g_fill_to_slice
    assign fill_to_slice[s] = straight ? (straight_slice == 2'(s)) : (stored_load & (stored_slice == 2'(s)));
  end

  // Fields of the filled entry, read through a one-hot select. The three
  // candidate entries are decoded from their registers, so that the late
  // straight decision only steers the one-hot select.
  always_comb begin
    fill_entry_addr = '0;
    fill_entry_way  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      fill_select[e]  = read_pending_q ? (read_entry_q == 4'(e))
                                       : (straight ? (data_index == 4'(e)) : (pick_q == 4'(e)));
      fill_entry_addr = fill_entry_addr | (fill_select[e] ? addr_q[e] : 34'd0);
      fill_entry_way  = fill_entry_way | (fill_select[e] ? way_q[e] : 2'd0);
    end
  end
  assign inject_used    = fill_data_load & inject_arm;

  heron_fill_enc u_fill_enc (
    .data        (line),
    .poison      (line_poison),
    .inject_mask (mask),
    .check       (line_check)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 4'b0;
    end else begin
      fill_valid_q <= fill_to_slice;
    end
  end

  heron_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (fill_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (meta_gclk)
  );

  heron_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fill_data_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (data_gclk)
  );

  always_ff @(posedge meta_gclk) begin
    if (!rst_n) begin
      fill_slice <= '0;
      fill_id    <= '0;
      fill_addr  <= '0;
      fill_way   <= '0;
      fill_error <= 1'b0;
    end else begin
      fill_slice <= fill_entry_slice;
      fill_id    <= fill_entry;
      fill_addr  <= fill_entry_addr;
      fill_way   <= fill_entry_way;
      fill_error <= ~fill_data_load;
    end
  end

  always_ff @(posedge data_gclk) begin
    if (!rst_n) begin
      fill_data  <= '0;
      fill_check <= '0;
    end else begin
      fill_data  <= line;
      fill_check <= line_check;
    end
  end

  assign fill_valid = fill_valid_q;

  // ---------------------------------------------------------------- slice wake
  for (genvar s = 0; s < 4; s++) begin : g_wake
    assign wake_next[s] = miss_pop[s] | fill_to_slice[s];
  end

endmodule
