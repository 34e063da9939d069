// ============================================================================
// heron_slice_lineop.sv
// Fill, victim pull or drop, snoop and their slots
// ============================================================================

module heron_slice_lineop
  import heron_pkg::*;
#(
  parameter int PENDING_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fill bus
  input  logic         fill_valid,
  input  logic [3:0]   fill_id,
  input  logic [33:0]  fill_addr,
  input  logic [1:0]   fill_way,
  input  logic         fill_error,
  input  logic [511:0] fill_data,
  input  logic [63:0]  fill_check,
  output logic         fill_done,
  output logic [3:0]   fill_done_id,

  // pull or drop
  input  logic         own_valid,
  input  logic [1:0]   own_kind,
  input  logic [33:0]  own_addr,
  input  logic [1:0]   own_way,
  input  logic [5:0]   own_id,

  // line out
  output logic         wb_valid,
  output logic [1:0]   wb_kind,
  output logic [5:0]   wb_id,
  output logic [33:0]  wb_addr,
  output logic [511:0] wb_data,
  output logic [63:0]  wb_check,
  input  logic         wb_ack,

  // snoop
  input  logic         snp_valid,
  input  logic [33:0]  snp_addr,
  input  logic [2:0]   snp_id,
  output logic         snp_done,
  output logic [2:0]   snp_done_id,
  output logic         snp_done_hit,

  // misses sent from S2
  input  logic         miss_go,
  input  logic [33:0]  miss_line,
  input  logic [1:0]   miss_way,
  input  logic         miss_credit,
  output logic         credit_ok,

  // S2 queries
  input  logic [33:0]  s2_line,
  output logic         table_hit,
  output logic [3:0]   reserved_ways,
  output logic [3:0]   snoop_ways,
  output logic         snoop_active,
  output logic [33:0]  snoop_line,
  input  logic         snoop_protect,

  // slots
  input  logic         slots_free,
  output logic         stop,
  output logic         slot_write,
  output logic         slot_read,
  output logic [7:0]   slot_row,
  output logic [511:0] slot_data,
  output logic [63:0]  slot_check,
  input  logic [511:0] word_data,
  input  logic [63:0]  check_data,

  // tag SRAMs
  input  logic         tag_write_pending,
  output logic         tag_write_load,
  output logic [1:0]   tag_write_way,
  output logic [5:0]   tag_write_set,
  output logic [27:0]  tag_write_data,
  output logic         snoop_read,
  input  logic [3:0]   snoop_match,
  input  logic [7:0]   snoop_state,

  // ops between S3 and S8
  input  logic [5:0]   busy_hit,
  input  logic [47:0]  busy_row,

  // wake events and replacement update
  output logic         line_event_valid,
  output logic [33:0]  line_event_line,
  output logic         line_event_fill,
  output logic         line_event_error,
  output logic [1:0]   line_event_way,
  output logic         credit_event,
  output logic         touch_valid,
  output logic [5:0]   touch_set,
  output logic [1:0]   touch_way,

  output logic         busy
);

  // Each slice may hold a quarter of the tracker's RdOwn, as long as its
  // pending queue has an entry for each of them.
  localparam int SHARE        = TRACKER_ENTRIES / 4;
  localparam int MISS_ENTRIES = (PENDING_DEPTH < SHARE) ? PENDING_DEPTH : SHARE;

  // ---------------------------------------------------------------- miss table
  // One entry for each RdOwn in flight, holding the way reserved for its
  // fill. A fill on the bus is taken only if it matches an entry.
  logic [MISS_ENTRIES-1:0] table_valid;
  logic [33:0]             table_line [MISS_ENTRIES];
  logic [1:0]              table_way  [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] table_alloc;
  logic [1:0]              credits;
  logic                    miss_credit_q;
  logic                    grant_fill;
  logic [MISS_ENTRIES-1:0] fill_match;

  logic        fill_raw;
  logic        fill_pending;
  logic [33:0] fill_line;
  logic [1:0]  fill_way_q;
  logic [3:0]  fill_id_q;
  logic        fill_error_q;

  // lowest free entry, one-hot
  assign table_alloc = ~table_valid & (table_valid + 1'b1);

  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_table
    assign fill_match[entry] = table_valid[entry] & (table_line[entry] == fill_line) & (table_way[entry] == fill_way_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        table_valid[entry] <= 1'b0;
        table_line[entry]  <= '0;
        table_way[entry]   <= '0;
      end else begin
        // A free entry takes the line in S2 at every edge and becomes valid
        // only with the miss, so its address does not wait for the decision.
        if (table_alloc[entry]) begin
          table_line[entry] <= miss_line;
          table_way[entry]  <= miss_way;
        end
        if (miss_go && table_alloc[entry]) begin
          table_valid[entry] <= 1'b1;
        end
        if (grant_fill && fill_match[entry]) begin
          table_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // miss credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits       <= 2'd2;
      miss_credit_q <= 1'b0;
    end else begin
      miss_credit_q <= miss_credit;
      credits       <= credits - 2'(miss_go) + 2'(miss_credit_q);
    end
  end

  assign credit_ok    = (credits != 2'd0) & ~&table_valid;
  assign credit_event = miss_credit_q;

  always_comb begin
    table_hit     = 1'b0;
    reserved_ways = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (table_valid[entry] && table_line[entry] == s2_line) begin
        table_hit = 1'b1;
      end
      if (table_valid[entry] && table_line[entry][7:2] == s2_line[7:2]) begin
        reserved_ways[table_way[entry]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- fill capture
  // The register takes the next fill unless it holds one that matches the
  // miss table and waits for its slot, which no later fill may overwrite.
  logic fill_mine;
  logic fill_hold;
  logic fill_capture;
  logic fill_clk;

  assign fill_mine    = fill_raw & |fill_match;
  assign fill_hold    = fill_pending | fill_mine;
  assign fill_capture = fill_valid & ~fill_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_raw     <= 1'b0;
      fill_pending <= 1'b0;
      fill_line    <= '0;
      fill_way_q   <= '0;
      fill_id_q    <= '0;
      fill_error_q <= 1'b0;
    end else begin
      fill_raw     <= fill_capture | (fill_raw & fill_hold & ~grant_fill);
      fill_pending <= (fill_pending & ~grant_fill) | (~fill_pending & fill_mine);
      if (fill_capture) begin
        fill_line    <= fill_addr;
        fill_way_q   <= fill_way;
        fill_id_q    <= fill_id;
        fill_error_q <= fill_error;
      end
    end
  end

  heron_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_capture | !rst_n),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (!rst_n) begin
      slot_data  <= '0;
      slot_check <= '0;
    end else begin
      slot_data  <= fill_data;
      slot_check <= fill_check;
    end
  end

  // ---------------------------------------------------------------- pull and drop queue
  // Every victim in the table can be pulled or dropped back to back, so the
  // queue has one entry for each miss table entry.
  logic [43:0]                       own_head;
  logic                              own_empty;
  logic                              own_full;
  logic [$clog2(MISS_ENTRIES+1)-1:0] own_count;
  logic                              own_pop;
  logic [1:0]                        own_head_kind;
  logic [33:0]                       own_head_line;
  logic [1:0]                        own_head_way;
  logic [5:0]                        own_head_id;

  heron_fifo #(
    .WIDTH (44),
    .DEPTH (MISS_ENTRIES)
  ) u_own_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (own_valid),
    .push_data ({own_kind, own_addr, own_way, own_id}),
    .pop       (own_pop),
    .head      (own_head),
    .empty     (own_empty),
    .full      (own_full),
    .count     (own_count)
  );

  assign {own_head_kind, own_head_line, own_head_way, own_head_id} = own_head;

  // ---------------------------------------------------------------- snoop
  localparam logic [2:0] SNOOP_IDLE  = 3'd0;
  localparam logic [2:0] SNOOP_NEW   = 3'd1;
  localparam logic [2:0] SNOOP_WAIT  = 3'd2;
  localparam logic [2:0] SNOOP_LOOK  = 3'd3;
  localparam logic [2:0] SNOOP_DRAIN = 3'd4;
  localparam logic [2:0] SNOOP_SLOT  = 3'd5;

  logic [2:0]  snoop_phase;
  logic [2:0]  snoop_id;
  logic        snoop_hit;
  logic [1:0]  snoop_way;
  logic        snoop_protect_q;
  logic        recent_fill;
  logic [33:0] recent_line;
  logic        look_hit;
  logic [1:0]  look_way;
  logic        own_cancel;
  logic        drained;
  logic        busy_own;
  logic        busy_snoop;
  logic        busy_read;
  logic [5:0]  drain_match;

  assign snoop_active = snoop_phase != SNOOP_IDLE;
  assign snoop_read   = (snoop_phase == SNOOP_WAIT) & ~tag_write_pending & ~snoop_protect_q;

  // A snoop of a Modified or evicting line takes the line.
  always_comb begin
    look_hit = 1'b0;
    look_way = '0;
    for (int way = 3; way >= 0; way--) begin
      if (snoop_match[way] && snoop_state[2*way +: 2] != TAG_INVALID) begin
        look_hit = 1'b1;
        look_way = 2'(way);
      end
    end
  end

  // A pull or drop that completes on the snooped way has taken the line.
  assign own_cancel = busy_own & (own_head_way == snoop_way) & (own_head_line[7:2] == snoop_line[7:2]);

  for (genvar stage = 0; stage < 6; stage++) begin : g_drain
    assign drain_match[stage] = busy_hit[stage] & (busy_row[8*stage +: 8] == {snoop_way, snoop_line[7:2]});
  end

  assign drained = ~|drain_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_phase     <= SNOOP_IDLE;
      snoop_line      <= '0;
      snoop_id        <= '0;
      snoop_hit       <= 1'b0;
      snoop_way       <= '0;
      snoop_protect_q <= 1'b0;
      recent_fill     <= 1'b0;
      recent_line     <= '0;
    end else begin
      recent_fill     <= grant_fill & ~fill_error_q;
      recent_line     <= fill_line;
      snoop_protect_q <= snoop_protect
                       | (fill_raw & (fill_line == snoop_line))
                       | (recent_fill & (recent_line == snoop_line));

      case (snoop_phase)
        SNOOP_IDLE: begin
          if (snp_valid) begin
            snoop_phase <= SNOOP_NEW;
            snoop_line  <= snp_addr;
            snoop_id    <= snp_id;
            snoop_hit   <= 1'b0;
          end
        end
        SNOOP_NEW: begin
          snoop_phase <= SNOOP_WAIT;
        end
        SNOOP_WAIT: begin
          if (snoop_read) begin
            snoop_phase <= SNOOP_LOOK;
          end
        end
        SNOOP_LOOK: begin
          snoop_hit   <= look_hit & ~(busy_own & (own_head_way == look_way) & (own_head_line[7:2] == snoop_line[7:2]));
          snoop_way   <= look_way;
          snoop_phase <= look_hit ? SNOOP_DRAIN : SNOOP_SLOT;
        end
        SNOOP_DRAIN: begin
          if (own_cancel) begin
            snoop_hit <= 1'b0;
          end
          if (drained || !snoop_hit) begin
            snoop_phase <= SNOOP_SLOT;
          end
        end
        SNOOP_SLOT: begin
          if (own_cancel) begin
            snoop_hit <= 1'b0;
          end
          if (busy_snoop) begin
            snoop_phase <= SNOOP_IDLE;
            snoop_hit   <= 1'b0;
          end
        end
        default: begin
          snoop_phase <= SNOOP_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- queued victim rows
  // The top may send the fill of a way while the pull or drop of its victim
  // still waits in the queue. The fill is held until that entry completes,
  // because the invalidating tag write of the victim would clear the new line.
  logic [MISS_ENTRIES-1:0] queued_valid;
  logic [7:0]              queued_row [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] queued_done;
  logic [MISS_ENTRIES-1:0] queued_clear;
  logic [MISS_ENTRIES-1:0] queued_free;
  logic [MISS_ENTRIES-1:0] queued_alloc;
  logic [MISS_ENTRIES-1:0] queued_fill;
  logic                    fill_wait;

  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_queued
    assign queued_done[entry] = queued_valid[entry] & (queued_row[entry] == {own_head_way, own_head_line[7:2]});
    assign queued_fill[entry] = queued_valid[entry] & (queued_row[entry] == {fill_way_q, fill_line[7:2]});
  end

  // one entry each, lowest first
  assign queued_clear = {MISS_ENTRIES{busy_own}} & queued_done & (~queued_done + 1'b1);
  assign queued_free  = ~queued_valid | queued_clear;
  assign queued_alloc = queued_free & (~queued_free + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= '0;
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        queued_row[entry] <= '0;
      end
      fill_wait <= 1'b0;
    end else begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        if (queued_clear[entry]) begin
          queued_valid[entry] <= 1'b0;
        end
        if (own_valid && queued_alloc[entry]) begin
          queued_valid[entry] <= 1'b1;
          queued_row[entry]   <= {own_way, own_addr[7:2]};
        end
      end

      // Registered so that the wide slot write enable gains no compare. The
      // pull or drop always arrives before its fill, so no push is missed.
      fill_wait <= |(queued_fill & ~queued_clear);
    end
  end

  // ---------------------------------------------------------------- slot arbiter
  // Fill first, then pull or drop, then snoop. Each takes an edge at which
  // all nine data SRAMs are free, and the cycle after it is left empty for
  // its tag write and wake event.
  logic fill_request;
  logic own_request;
  logic snoop_request;
  logic grant;
  logic grant_own;
  logic grant_snoop;
  logic slot_busy;

  assign fill_request  = fill_pending & ~fill_wait;
  assign own_request   = ~own_empty & ((own_head_kind == OWN_DROP) | ~wb_valid);
  assign snoop_request = (snoop_phase == SNOOP_SLOT) & (~snoop_hit | ~wb_valid);

  assign grant       = slots_free & ~slot_busy & (fill_request | own_request | snoop_request);
  assign grant_fill  = grant & fill_request;
  assign grant_own   = grant & ~fill_request & own_request;
  assign grant_snoop = grant & ~fill_request & ~own_request & snoop_request;

  assign slot_write = grant_fill & ~fill_error_q;
  assign slot_read  = (grant_own & (own_head_kind == OWN_PULL)) | (grant_snoop & snoop_hit);

  always_comb begin
    if (grant_fill) begin
      slot_row = {fill_way_q, fill_line[7:2]};
    end else if (grant_own) begin
      slot_row = {own_head_way, own_head_line[7:2]};
    end else begin
      slot_row = {snoop_way, snoop_line[7:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy  <= 1'b0;
      busy_own   <= 1'b0;
      busy_snoop <= 1'b0;
      busy_read  <= 1'b0;
    end else begin
      slot_busy  <= grant;
      busy_own   <= grant_own;
      busy_snoop <= grant_snoop;
      busy_read  <= slot_read;
    end
  end

  // A fill held behind its victim still stops launches, which keeps the
  // victim compare off the S2 decision.
  assign stop    = fill_pending | own_request | snoop_request | slot_busy;
  assign own_pop = busy_own;

  assign snoop_ways = (snoop_hit && snoop_line[7:2] == s2_line[7:2]) ? 4'd1 << snoop_way : 4'd0;

  // ---------------------------------------------------------------- completion
  always_comb begin
    tag_write_load   = 1'b0;
    tag_write_way    = fill_way_q;
    tag_write_set    = fill_line[7:2];
    tag_write_data   = {TAG_MODIFIED, fill_line[33:8]};
    line_event_valid = 1'b0;
    line_event_line  = fill_line;
    line_event_fill  = 1'b0;
    line_event_error = 1'b0;
    line_event_way   = fill_way_q;

    if (grant_fill) begin
      tag_write_load   = ~fill_error_q;
      line_event_valid = 1'b1;
      line_event_fill  = ~fill_error_q;
      line_event_error = fill_error_q;
    end else if (busy_own) begin
      tag_write_load   = 1'b1;
      tag_write_way    = own_head_way;
      tag_write_set    = own_head_line[7:2];
      tag_write_data   = {TAG_INVALID, 26'd0};
      line_event_valid = 1'b1;
      line_event_line  = own_head_line;
    end else if (busy_snoop) begin
      tag_write_load   = snoop_hit;
      tag_write_way    = snoop_way;
      tag_write_set    = snoop_line[7:2];
      tag_write_data   = {TAG_INVALID, 26'd0};
      line_event_valid = 1'b1;
      line_event_line  = snoop_line;
    end
  end

  assign touch_valid = grant_fill & ~fill_error_q;
  assign touch_set   = fill_line[7:2];
  assign touch_way   = fill_way_q;

  // ---------------------------------------------------------------- done strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done    <= 1'b0;
      fill_done_id <= '0;
      snp_done     <= 1'b0;
      snp_done_id  <= '0;
      snp_done_hit <= 1'b0;
    end else begin
      fill_done    <= grant_fill;
      snp_done     <= busy_snoop;
      if (grant_fill) begin
        fill_done_id <= fill_id_q;
      end
      if (busy_snoop) begin
        snp_done_id  <= snoop_id;
        snp_done_hit <= snoop_hit;
      end
    end
  end

  // ---------------------------------------------------------------- line out
  logic wb_ack_q;
  logic wb_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_ack_q <= 1'b0;
      wb_valid <= 1'b0;
      wb_kind  <= '0;
      wb_id    <= '0;
      wb_addr  <= '0;
    end else begin
      wb_ack_q <= wb_ack;
      if (busy_read) begin
        wb_valid <= 1'b1;
        wb_kind  <= busy_own ? WB_PULL : WB_SNOOP;
        wb_id    <= busy_own ? own_head_id : {3'd0, snoop_id};
        wb_addr  <= busy_own ? own_head_line : snoop_line;
      end else if (wb_ack_q) begin
        wb_valid <= 1'b0;
      end
    end
  end

  heron_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (busy_read | !rst_n),
    .test_enable (scan_en),
    .gclk        (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    if (!rst_n) begin
      wb_data  <= '0;
      wb_check <= '0;
    end else begin
      wb_data  <= word_data;
      wb_check <= check_data;
    end
  end

  assign busy = fill_raw | fill_pending | (own_count != '0) | snoop_active | slot_busy | wb_valid | wb_ack_q
              | fill_done | snp_done | miss_credit_q | recent_fill;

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
      assert (!(own_valid && own_full))
        else $error("pull or drop arrives with the queue full");
      assert (!(snp_valid && snoop_active))
        else $error("second snoop before snp_done");
      assert (!(miss_go && !credit_ok))
        else $error("miss sent without a credit and a table entry");
      assert (!(busy_read && wb_valid))
        else $error("line read while the wb register is full");
      assert (!(own_valid && own_kind != OWN_PULL && own_kind != OWN_DROP))
        else $error("unknown pull or drop kind");
      assert (!(grant_fill && |queued_fill))
        else $error("fill written before the pull or drop of its way");
    end
  end

endmodule
