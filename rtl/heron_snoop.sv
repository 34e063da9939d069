// ============================================================================
// heron_snoop.sv
// Snoop lookup and dispatch to the slices
// ============================================================================

module heron_snoop
  import heron_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // H2D request register
  input  logic                  request_valid,
  output logic                  request_taken,
  input  logic [2:0]            request_opcode,
  input  logic [39:6]           request_addr,
  input  logic [11:0]           request_uqid,
  output logic                  busy_next,

  // open DirtyEvict row check of a miss
  input  logic [39:6]           check_addr,
  output logic                  check_served,
  output logic                  check_row_open,

  // tracker and writeback rows
  input  logic [15:0]           entry_valid,
  input  logic [15:0]           entry_go,
  input  logic [15:0][1:0]      entry_slice,
  input  logic [15:0][39:6]     entry_addr,
  input  logic [39:0]           row_valid,
  input  logic [39:0]           row_pulled,
  input  logic [39:0][39:6]     row_addr,
  output logic [39:0]           row_snoop_set,
  output logic [39:0]           row_snoop_hold,
  output logic [3:0]            alloc_block,

  // snoop rows
  input  logic                  snoop_free_any,
  input  logic [2:0]            snoop_free_index,
  output logic                  snoop_alloc,
  output logic [2:0]            snoop_alloc_index,
  output logic [11:0]           snoop_alloc_uqid,
  output logic                  snoop_alloc_to_slice,
  output logic [7:0]            snoop_done,
  output logic [7:0]            snoop_done_hit,

  // slices
  output logic [3:0]            snp_valid,
  output logic [39:6]           snp_addr,
  output logic [2:0]            snp_id,
  input  logic [3:0]            snp_done,
  input  logic [3:0][2:0]       snp_done_id,
  input  logic [3:0]            snp_done_hit,

  // snoop outstanding per slice
  output logic [3:0]            slice_active,
  output logic [3:0][39:6]      slice_addr,
  output logic [3:0]            slice_done,
  output logic [3:0]            slice_done_hit,

  output logic                  protocol_error,
  output logic [3:0]            wake_next
);

  // ---------------------------------------------------------------- lookup
  // The compare of the registered snoop address against 56 lines takes the
  // whole cycle, so its result is registered with the snoop. A snoop held
  // for a fill repeats the lookup with its own address every other cycle
  // and decides on the newest, so a line pulled meanwhile is seen. Cycles
  // without a snoop lookup serve the miss check of the tracker.
  logic [1:0]  request_slice;
  logic [33:0] lookup_addr;
  logic [15:0] entry_match;
  logic [39:0] row_match;
  logic        relook_q;
  logic [33:0] held_addr_q;

  assign request_slice = request_addr[7:6] ^ request_addr[15:14] ^ request_addr[23:22]
                       ^ request_addr[31:30] ^ request_addr[39:38];

  assign check_served = ~relook_q & ~request_valid;
  assign lookup_addr  = relook_q ? held_addr_q : (request_valid ? request_addr : check_addr);

  for (genvar e = 0; e < 16; e++) begin : g_entry_match
    assign entry_match[e] = entry_valid[e] & (entry_addr[e] == lookup_addr);
  end

  for (genvar i = 0; i < 40; i++) begin : g_row_match
    assign row_match[i] = row_valid[i] & (row_addr[i] == lookup_addr);
  end

  assign check_row_open = row_match != 40'b0;

  // ---------------------------------------------------------------- dispatch stage
  logic        held_valid_q;
  logic        held_known_q;
  logic [11:0] held_uqid_q;
  logic [1:0]  held_slice_q;
  logic [15:0] held_entry_q;
  logic [15:0] held_go_q;
  logic [39:0] held_row_q;
  logic [39:0] held_pulled_q;
  logic        held_gclk;
  logic        match_gclk;
  logic        row_gclk;
  logic        held_load;
  logic        held_accept;
  logic        held_done;
  logic        held_wait;

  logic [15:0] entry_live;
  logic [39:0] row_live;
  logic        entry_hit;
  logic        entry_granted;
  logic        entry_no_go;
  logic        row_hit_pulled;
  logic        answer_now;
  logic        to_slice;
  logic        drop;
  logic [3:0]  active_q;

  // An entry match is still good if the entry is valid and in the snoop's
  // slice, because no miss of that slice is allocated while the snoop is
  // here. A row match is dropped when its row is freed, so a row that is
  // still matched is the one that the lookup found.
  for (genvar e = 0; e < 16; e++) begin : g_entry_live
    assign entry_live[e] = held_entry_q[e] & entry_valid[e] & (entry_slice[e] == held_slice_q);
  end

  assign row_live = held_row_q & row_valid;

  // GO state is taken at the lookup, so that a GO which the host sent after
  // the snoop does not change the answer while the snoop waits for a row.
  // An entry without a granted GO then is answered RspIHitI even if it has
  // since been granted.
  assign entry_hit      = |entry_live;
  assign entry_granted  = |(entry_live & held_go_q);
  assign entry_no_go    = |(held_entry_q & ~held_go_q);
  assign row_hit_pulled = |(row_live & held_pulled_q);

  // A snoop decides only on a lookup made after its hold ended.
  assign held_wait  = held_valid_q & held_known_q & entry_granted;
  assign drop       = held_valid_q & ~held_known_q;
  assign answer_now = held_valid_q & held_known_q & ~relook_q & ~entry_granted & (entry_no_go | row_hit_pulled)
                    & snoop_free_any;
  assign to_slice   = held_valid_q & held_known_q & ~relook_q & ~entry_hit & ~entry_no_go & ~row_hit_pulled
                    & snoop_free_any & ~active_q[held_slice_q];
  assign held_done  = drop | answer_now | to_slice;

  assign held_accept   = ~held_valid_q | held_done;
  assign held_load     = request_valid & held_accept;
  assign request_taken = held_load;
  assign busy_next     = held_accept ? request_valid : held_valid_q;

  assign protocol_error = drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
      relook_q     <= 1'b0;
    end else begin
      if (held_accept) begin
        held_valid_q <= request_valid;
      end

      relook_q <= held_wait & ~relook_q;
    end
  end

  heron_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    if (!rst_n) begin
      held_known_q <= 1'b0;
      held_addr_q  <= '0;
      held_uqid_q  <= '0;
      held_slice_q <= '0;
    end else begin
      held_known_q <= (request_opcode == H2D_SNPDATA) | (request_opcode == H2D_SNPINV)
                    | (request_opcode == H2D_SNPCUR);
      held_addr_q  <= request_addr;
      held_uqid_q  <= request_uqid;
      held_slice_q <= request_slice;
    end
  end

  // lookup result, reloaded on every repeat
  heron_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (held_load | relook_q | ~rst_n),
    .test_enable (scan_en),
    .gclk        (match_gclk)
  );

  always_ff @(posedge match_gclk) begin
    if (!rst_n) begin
      held_entry_q  <= '0;
      held_go_q     <= '0;
      held_pulled_q <= '0;
    end else begin
      held_entry_q  <= entry_match;
      held_go_q     <= entry_go;
      held_pulled_q <= row_match & row_pulled;
    end
  end

  heron_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (held_load | relook_q | held_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gclk        (row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    if (!rst_n) begin
      held_row_q <= '0;
    end else if (held_load || relook_q) begin
      held_row_q <= row_match;
    end else begin
      held_row_q <= held_row_q & row_valid;
    end
  end

  // Misses of a slice wait while its snoop is being looked up or dispatched.
  for (genvar s = 0; s < 4; s++) begin : g_block
    assign alloc_block[s] = (request_valid & (request_slice == 2'(s)))
                          | (held_valid_q & (held_slice_q == 2'(s)));
  end

  // ---------------------------------------------------------------- snoop rows
  assign snoop_alloc          = answer_now | to_slice;
  assign snoop_alloc_index    = snoop_free_index;
  assign snoop_alloc_uqid     = held_uqid_q;
  assign snoop_alloc_to_slice = to_slice;
  assign row_snoop_set        = to_slice ? (row_live & ~held_pulled_q) : 40'd0;

  // A snoop that found a row not yet pulled is bound for the slice. A pull
  // of that row arriving before the snoop is dispatched waits for the
  // snoop's answer, so the answer follows the state at the lookup.
  assign row_snoop_hold = (held_valid_q & held_known_q & ~entry_hit & ~entry_no_go)
                        ? (held_row_q & ~held_pulled_q) : 40'd0;

  // ---------------------------------------------------------------- snoop bus
  logic [3:0] snp_valid_q;
  logic       bus_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid_q <= 4'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        snp_valid_q[s] <= to_slice & (held_slice_q == 2'(s));
      end
    end
  end

  heron_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (to_slice | ~rst_n),
    .test_enable (scan_en),
    .gclk        (bus_gclk)
  );

  always_ff @(posedge bus_gclk) begin
    if (!rst_n) begin
      snp_addr <= '0;
      snp_id   <= '0;
    end else begin
      snp_addr <= held_addr_q;
      snp_id   <= snoop_free_index;
    end
  end

  assign snp_valid = snp_valid_q;

  // ---------------------------------------------------------------- outstanding snoop per slice
  logic [3:0]      done_q;
  logic [3:0][2:0] done_id_q;
  logic [3:0]      done_hit_q;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic       slice_gclk;
    logic       dispatch_here;
    logic [33:0] addr_q;

    assign dispatch_here = to_slice & (held_slice_q == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_q[s]   <= 1'b0;
        done_q[s]     <= 1'b0;
        done_id_q[s]  <= '0;
        done_hit_q[s] <= 1'b0;
      end else begin
        if (dispatch_here) begin
          active_q[s] <= 1'b1;
        end else if (done_q[s]) begin
          active_q[s] <= 1'b0;
        end

        done_q[s]     <= snp_done[s];
        done_id_q[s]  <= snp_done_id[s];
        done_hit_q[s] <= snp_done_hit[s];
      end
    end

    heron_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (dispatch_here | ~rst_n),
      .test_enable (scan_en),
      .gclk        (slice_gclk)
    );

    always_ff @(posedge slice_gclk) begin
      if (!rst_n) begin
        addr_q <= '0;
      end else begin
        addr_q <= held_addr_q;
      end
    end

    assign slice_addr[s]     = addr_q;
    assign slice_active[s]   = active_q[s];
    assign slice_done[s]     = done_q[s] & active_q[s];
    assign slice_done_hit[s] = done_q[s] & active_q[s] & done_hit_q[s];
    assign wake_next[s]      = dispatch_here;
  end

  for (genvar r = 0; r < 8; r++) begin : g_done
    logic [3:0] named;

    for (genvar s = 0; s < 4; s++) begin : g_named
      assign named[s] = slice_done[s] & (done_id_q[s] == 3'(r));
    end

    assign snoop_done[r]     = |named;
    assign snoop_done_hit[r] = |(named & done_hit_q);
  end

endmodule
