// ============================================================================
// heron_evict_rows.sv
// DirtyEvict and snoop rows, writeback path
// ============================================================================

module heron_evict_rows
  import heron_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // allocation by the tracker
  output logic                  row_free_any,
  output logic [5:0]            row_free_index,
  input  logic                  row_alloc,
  input  logic [39:6]           row_alloc_addr,
  input  logic [1:0]            row_alloc_slice,
  input  logic [1:0]            row_alloc_way,
  input  logic [3:0]            row_alloc_entry,
  input  logic                  row_alloc_snooped,
  input  logic                  row_alloc_snoop_match,

  // H2D response register
  input  logic                  h2d_rsp_valid,
  input  logic [3:0]            h2d_rsp_opcode,
  input  logic [11:0]           h2d_rsp_rspdata,
  input  logic [11:0]           h2d_rsp_cqid,
  output logic                  protocol_error,

  // snoop dispatch
  input  logic [39:0]           row_snoop_set,
  input  logic [39:0]           row_snoop_hold,
  input  logic [3:0]            slice_done,
  input  logic [3:0]            slice_done_hit,
  output logic                  snoop_free_any,
  output logic [2:0]            snoop_free_index,
  input  logic                  snoop_alloc,
  input  logic [2:0]            snoop_alloc_index,
  input  logic [11:0]           snoop_alloc_uqid,
  input  logic                  snoop_alloc_to_slice,
  input  logic [7:0]            snoop_done,
  input  logic [7:0]            snoop_done_hit,

  // lookup view for snoops
  output logic [39:0]           row_valid,
  output logic [39:0]           row_pulled,
  output logic [39:0][39:6]     row_addr,

  // pull and drop towards the slices
  output logic [3:0]            own_valid,
  output logic [1:0]            own_kind,
  output logic [39:6]           own_addr,
  output logic [1:0]            own_way,
  output logic [5:0]            own_id,
  output logic [1:0]            release_valid,
  output logic [1:0][3:0]       release_entry,

  // lines from the slices
  input  logic [3:0]            wb_valid,
  input  logic [3:0][1:0]       wb_kind,
  input  logic [3:0][5:0]       wb_id,
  input  logic [3:0][511:0]     wb_data,
  input  logic [3:0][63:0]      wb_check,
  output logic [3:0]            wb_ack,

  // line buffer
  output logic                  buffer_write_request,
  input  logic                  buffer_write_grant,
  output logic [5:0]            buffer_write_row,
  output logic [511:0]          buffer_write_data,
  output logic                  buffer_read_request,
  input  logic                  buffer_read_grant,
  output logic [5:0]            buffer_read_row,
  input  logic [511:0]          buffer_rdata,

  // D2H data and response
  output logic                  d2h_data_push,
  input  logic                  d2h_data_ready,
  output logic [11:0]           d2h_data_uqid,
  output logic [511:0]          d2h_data_data,
  output logic                  d2h_data_poison,
  output logic                  d2h_data_bogus,
  output logic [5:0]            d2h_data_row,
  input  logic                  d2h_data_taken,
  input  logic [5:0]            d2h_data_taken_row,
  output logic                  d2h_rsp_push,
  input  logic                  d2h_rsp_ready,
  output logic [4:0]            d2h_rsp_opcode,
  output logic [11:0]           d2h_rsp_uqid,

  output logic [7:0]            ecc_uncorr,
  output logic [3:0]            wake_next
);

  localparam int ROWS       = EVICT_ROW_LAST - EVICT_ROW_FIRST + 1;
  localparam int SNOOP_ROWS = SNOOP_ROW_LAST - SNOOP_ROW_FIRST + 1;
  localparam int GROUPS     = ROWS / 8;

  // Lowest set bit of a row vector, one-hot. It is found in groups of eight
  // rows, so that each bit waits for two short OR trees and not for a
  // forty-row priority chain.
  function automatic logic [ROWS-1:0] lowest_row(input logic [ROWS-1:0] rows);
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] groups_below;
    logic [7:0]        rows_below;

    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |rows[8*g +: 8];
    end
    for (int i = 0; i < ROWS; i++) begin
      groups_below  = group_any & ((GROUPS'(1) << (i / 8)) - GROUPS'(1));
      rows_below    = rows[8*(i/8) +: 8] & ((8'd1 << (i % 8)) - 8'd1);
      lowest_row[i] = rows[i] & ~|groups_below & ~|rows_below;
    end
  endfunction

  // ================================================================ writeback merge
  // One line a cycle is taken from the slices into the merge register. The
  // slice is picked one cycle ahead, so that the select of the 576-bit
  // multiplexer comes from flops and not from the far slices' wb_valid. A
  // slice keeps wb_valid high for two cycles after its ack, so it is skipped
  // while it is picked and for those two cycles.
  //
  // The merge register only takes the line, because the wires from the four
  // slices fill most of a cycle. The line is checked and corrected in the
  // next cycle, and the route register sends it on with its flags.
  logic [3:0]   ack_q;
  logic [3:0]   ack_late_q;
  logic [3:0]   eligible;
  logic [1:0]   pick_slice;
  logic [1:0]   pick_last_q;
  logic [3:0]   pick_next;
  logic [3:0]   pick_q;
  logic         pick_load;
  logic         merge_accept;
  logic         merge_load;
  logic         merge_valid_q;
  logic [1:0]   merge_kind_q;
  logic [5:0]   merge_id_q;
  logic [511:0] merge_data_q;
  logic [63:0]  merge_check_q;
  logic         merge_gclk;
  logic         route_load;
  logic         route_valid_q;
  logic         route_to_d2h;
  logic         route_to_buffer;
  logic         route_done;
  logic         read_pending_q;

  for (genvar s = 0; s < 4; s++) begin : g_eligible
    assign eligible[s] = wb_valid[s] & ~pick_q[s] & ~ack_q[s] & ~ack_late_q[s];
  end

  // round robin, starting after the last pick
  always_comb begin
    pick_slice = pick_last_q;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(pick_last_q + 2'(step))]) begin
        pick_slice = 2'(pick_last_q + 2'(step));
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_pick_next
    assign pick_next[s] = (eligible != 4'b0) & (pick_slice == 2'(s));
  end

  assign route_load   = merge_valid_q & (~route_valid_q | route_to_d2h);
  assign merge_accept = ~merge_valid_q | route_load;
  assign merge_load   = merge_accept & (pick_q != 4'b0);
  assign pick_load    = (pick_q == 4'b0) | merge_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q         <= 4'b0;
      ack_late_q    <= 4'b0;
      pick_last_q   <= 2'd3;
      pick_q        <= 4'b0;
      merge_valid_q <= 1'b0;
      route_valid_q <= 1'b0;
    end else begin
      ack_q      <= merge_load ? pick_q : 4'b0;
      ack_late_q <= ack_q;

      if (pick_load) begin
        pick_q <= pick_next;
        if (eligible != 4'b0) begin
          pick_last_q <= pick_slice;
        end
      end

      if (merge_load) begin
        merge_valid_q <= 1'b1;
      end else if (route_load) begin
        merge_valid_q <= 1'b0;
      end

      if (route_load) begin
        route_valid_q <= 1'b1;
      end else if (route_done) begin
        route_valid_q <= 1'b0;
      end
    end
  end

  assign wb_ack = ack_q;

  heron_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (merge_gclk)
  );

  // one-hot select of the picked slice
  logic [1:0]   picked_kind;
  logic [5:0]   picked_id;
  logic [511:0] picked_data;
  logic [63:0]  picked_check;

  always_comb begin
    picked_kind = '0;
    picked_id   = '0;
    for (int s = 0; s < 4; s++) begin
      picked_kind = picked_kind | (pick_q[s] ? wb_kind[s] : 2'd0);
      picked_id   = picked_id | (pick_q[s] ? wb_id[s] : 6'd0);
    end
  end

  // Each word's lanes take their select from a copy of the pick of their
  // own, because one register cannot reach 576 multiplexers spread over the
  // strip in time. The copies are kept, or synthesis would merge them.
  for (genvar w = 0; w < 8; w++) begin : g_word
    logic [3:0]  pick_word_q;
    logic [63:0] word_data;
    logic [7:0]  word_check;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_word_q <= 4'b0;
      end else if (pick_load) begin
        pick_word_q <= pick_next;
      end
    end

    always_comb begin
      word_data  = '0;
      word_check = '0;
      for (int s = 0; s < 4; s++) begin
        word_data  = word_data | (pick_word_q[s] ? wb_data[s][64*w +: 64] : 64'd0);
        word_check = word_check | (pick_word_q[s] ? wb_check[s][8*w +: 8] : 8'd0);
      end
    end

    assign picked_data[64*w +: 64] = word_data;
    assign picked_check[8*w +: 8]  = word_check;
  end

  always_ff @(posedge merge_gclk) begin
    if (!rst_n) begin
      merge_kind_q  <= '0;
      merge_id_q    <= '0;
      merge_data_q  <= '0;
      merge_check_q <= '0;
    end else begin
      merge_kind_q  <= picked_kind;
      merge_id_q    <= picked_id;
      merge_data_q  <= picked_data;
      merge_check_q <= picked_check;
    end
  end

  // ---------------------------------------------------------------- check
  logic [63:0]  merge_syndrome;
  logic [511:0] checked;
  logic [7:0]   checked_nonzero;
  logic [39:0]  checked_matched;

  for (genvar w = 0; w < 8; w++) begin : g_syndrome
    logic [7:0] parity;

    heron_ecc_enc u_parity (
      .data  (merge_data_q[64*w +: 64]),
      .check (parity)
    );

    assign merge_syndrome[8*w +: 8] = merge_check_q[8*w +: 8] ^ parity;
  end

  heron_wb_check u_wb_check (
    .data      (merge_data_q),
    .syndrome  (merge_syndrome),
    .corrected (checked),
    .nonzero   (checked_nonzero),
    .matched   (checked_matched)
  );

  // ---------------------------------------------------------------- route register
  // The word flags are split across the register, which holds the partial
  // column matches of each word.
  logic                  route_gclk;
  logic [1:0]            route_kind_q;
  logic [5:0]            route_id_q;
  logic [511:0]          route_data_q;
  logic [7:0]            route_nonzero_q;
  logic [39:0]           route_matched_q;
  logic [7:0]            route_uncorr;
  logic                  route_poison;
  logic                  route_pull;
  logic [2:0]            route_snoop;
  logic [ROWS-1:0]       route_select;
  logic [3:0]            route_row_entry;

  heron_clock_gate u_route_gate (
    .clk         (clk),
    .enable      (route_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (route_gclk)
  );

  always_ff @(posedge route_gclk) begin
    if (!rst_n) begin
      route_kind_q    <= '0;
      route_id_q      <= '0;
      route_data_q    <= '0;
      route_nonzero_q <= '0;
      route_matched_q <= '0;
    end else begin
      route_kind_q    <= merge_kind_q;
      route_id_q      <= merge_id_q;
      route_data_q    <= checked;
      route_nonzero_q <= checked_nonzero;
      route_matched_q <= checked_matched;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_uncorr
    assign route_uncorr[w] = route_nonzero_q[w] & ~|route_matched_q[5*w +: 5];
  end

  assign route_poison = |route_uncorr;
  assign route_pull   = (route_kind_q == WB_PULL);
  assign route_snoop  = route_id_q[2:0];

  // The line goes to D2H data when the output buffer can take it and no
  // line read from the buffer is due there. Otherwise it is written to its row.
  assign route_to_d2h         = route_valid_q & d2h_data_ready & ~read_pending_q;
  assign buffer_write_request = route_valid_q & ~route_to_d2h;
  assign route_to_buffer      = buffer_write_request & buffer_write_grant;
  assign route_done           = route_to_d2h | route_to_buffer;
  assign buffer_write_row     = route_pull ? route_id_q : 6'(SNOOP_ROW_FIRST + int'(route_snoop));
  assign buffer_write_data    = route_data_q;
  assign ecc_uncorr           = route_done ? route_uncorr : 8'd0;

  // ---------------------------------------------------------------- line done
  // A line that has left the route register updates its row one cycle
  // later. The line's poison flag then loads a few flops here instead of
  // all 48 rows, and a buffered row becomes readable one cycle later.
  logic       line_done_q;
  logic       line_pull_q;
  logic       line_buffered_q;
  logic       line_poison_q;
  logic [5:0] line_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_done_q     <= 1'b0;
      line_pull_q     <= 1'b0;
      line_buffered_q <= 1'b0;
      line_poison_q   <= 1'b0;
      line_id_q       <= '0;
    end else begin
      line_done_q <= route_done;
      if (route_done) begin
        line_pull_q     <= route_pull;
        line_buffered_q <= ~route_to_d2h;
        line_poison_q   <= route_poison;
        line_id_q       <= route_id_q;
      end
    end
  end

  // ================================================================ DirtyEvict rows
  logic [ROWS-1:0]        valid_q;
  logic [ROWS-1:0]        pulled_q;
  logic [ROWS-1:0]        snoop_wait_q;
  logic [ROWS-1:0]        snooped_q;
  logic [ROWS-1:0]        defer_q;
  logic [ROWS-1:0]        own_pending_q;
  logic [ROWS-1:0]        own_drop_q;
  logic [ROWS-1:0]        line_wait_q;
  logic [ROWS-1:0]        buffered_q;
  logic [ROWS-1:0]        poison_q;
  logic [ROWS-1:0]        bogus_q;
  logic [ROWS-1:0]        sending_q;
  logic [ROWS-1:0][33:0]  addr_q;
  logic [ROWS-1:0][1:0]   slice_q;
  logic [ROWS-1:0][1:0]   way_q;
  logic [ROWS-1:0][3:0]   entry_q;
  logic [ROWS-1:0][11:0]  uqid_q;

  assign row_valid  = valid_q;
  assign row_pulled = pulled_q;
  assign row_addr   = addr_q;

  // ---------------------------------------------------------------- free row
  // The tracker allocates the lowest free row in the same cycle. Rows decode
  // their allocation from the one-hot vector, and the binary index is only
  // used for the CQID.
  logic [ROWS-1:0] free_first;
  logic            free_seen;

  always_comb begin
    free_first     = lowest_row(~valid_q);
    free_seen      = ~&valid_q;
    row_free_index = 6'd0;
    for (int i = 0; i < ROWS; i++) begin
      row_free_index = row_free_index | (free_first[i] ? 6'(i) : 6'd0);
    end
  end

  assign row_free_any = free_seen;

  // ---------------------------------------------------------------- pull and drop messages
  logic            rsp_in_range;
  logic [5:0]      rsp_row;
  logic [ROWS-1:0] rsp_select;
  logic [ROWS-1:0] rsp_open;
  logic            rsp_known;
  logic            rsp_pull;
  logic            rsp_drop;

  assign rsp_in_range = (h2d_rsp_cqid >= 12'(EVICT_ROW_FIRST)) & (h2d_rsp_cqid <= 12'(EVICT_ROW_LAST));
  assign rsp_row      = 6'(h2d_rsp_cqid - 12'(EVICT_ROW_FIRST));

  for (genvar i = 0; i < ROWS; i++) begin : g_rsp_select
    assign rsp_select[i] = rsp_in_range & (rsp_row == 6'(i));
  end

  assign rsp_open  = rsp_select & valid_q & ~pulled_q;
  assign rsp_known = h2d_rsp_valid & (rsp_open != '0);
  assign rsp_pull  = rsp_known & (h2d_rsp_opcode == H2D_GO_WRITEPULL);
  assign rsp_drop  = rsp_known & (h2d_rsp_opcode == H2D_GO_WRITEPULL_DROP);

  assign protocol_error = h2d_rsp_valid & rsp_in_range & ~rsp_known
                        & ((h2d_rsp_opcode == H2D_GO_WRITEPULL) | (h2d_rsp_opcode == H2D_GO_WRITEPULL_DROP));

  // ---------------------------------------------------------------- own scheduling
  // The lowest pending row is picked one cycle ahead of its message, so the
  // priority search and the read of the row's fields take a cycle each.
  logic [ROWS-1:0] own_first;
  logic [ROWS-1:0] own_pick_q;
  logic            own_any;
  logic [5:0]      own_row;
  logic [33:0]     own_row_addr;
  logic [1:0]      own_row_slice;
  logic [1:0]      own_row_way;
  logic [3:0]      own_row_entry;
  logic            own_row_drop;
  logic [3:0]      own_valid_q;
  logic            own_gclk;

  assign own_first = lowest_row(own_pending_q & ~own_pick_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_pick_q <= '0;
    end else begin
      own_pick_q <= own_first;
    end
  end

  always_comb begin
    own_any       = |own_pick_q;
    own_row       = 6'd0;
    own_row_addr  = '0;
    own_row_slice = '0;
    own_row_way   = '0;
    own_row_entry = '0;
    own_row_drop  = 1'b0;
    for (int i = 0; i < ROWS; i++) begin
      own_row       = own_row | (own_pick_q[i] ? 6'(i) : 6'd0);
      own_row_addr  = own_row_addr | (own_pick_q[i] ? addr_q[i] : 34'd0);
      own_row_slice = own_row_slice | (own_pick_q[i] ? slice_q[i] : 2'd0);
      own_row_way   = own_row_way | (own_pick_q[i] ? way_q[i] : 2'd0);
      own_row_entry = own_row_entry | (own_pick_q[i] ? entry_q[i] : 4'd0);
      own_row_drop  = own_row_drop | (own_pick_q[i] & own_drop_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid_q <= 4'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        own_valid_q[s] <= own_any & (own_row_slice == 2'(s));
      end
    end
  end

  heron_clock_gate u_own_gate (
    .clk         (clk),
    .enable      (own_any | ~rst_n),
    .test_enable (scan_en),
    .gclk        (own_gclk)
  );

  always_ff @(posedge own_gclk) begin
    if (!rst_n) begin
      own_kind <= '0;
      own_addr <= '0;
      own_way  <= '0;
      own_id   <= '0;
    end else begin
      own_kind <= own_row_drop ? OWN_DROP : OWN_PULL;
      own_addr <= own_row_addr;
      own_way  <= own_row_way;
      own_id   <= own_row + 6'(EVICT_ROW_FIRST);
    end
  end

  assign own_valid = own_valid_q;

  // A dropped victim frees its way when the drop is sent, a pulled one when
  // its line has left the slice.
  assign release_valid[0] = own_any & own_row_drop;
  assign release_entry[0] = own_row_entry;
  assign release_valid[1] = route_done & route_pull;
  assign release_entry[1] = route_row_entry;

  // ---------------------------------------------------------------- D2H data sources
  // Priority: line read from the buffer last cycle, route register, bogus
  // data, then a new buffer read, which is issued only in a cycle with no
  // other push so that the output buffer is sure to take its data.
  logic [ROWS-1:0]       bogus_first;
  logic                  bogus_any;
  logic                  bogus_push;
  logic [ROWS-1:0]       read_first_row;
  logic [SNOOP_ROWS-1:0] read_first_snoop;
  logic                  read_any_row;
  logic                  read_any;
  logic [5:0]            read_row;
  logic                  read_issue;
  logic [5:0]            read_row_q;
  logic [11:0]           read_uqid_q;
  logic                  read_poison_q;
  logic                  read_poison;
  logic [11:0]           lookup_uqid;

  assign bogus_first = lowest_row(bogus_q);
  assign bogus_any   = |bogus_q;

  assign bogus_push = bogus_any & d2h_data_ready & ~read_pending_q & ~merge_valid_q & ~route_valid_q;

  // ---------------------------------------------------------------- snoop row state
  logic [SNOOP_ROWS-1:0]       snoop_valid_q;
  logic [SNOOP_ROWS-1:0]       snoop_wait_done_q;
  logic [SNOOP_ROWS-1:0]       snoop_rsp_pending_q;
  logic [SNOOP_ROWS-1:0]       snoop_hit_q;
  logic [SNOOP_ROWS-1:0]       snoop_data_sent_q;
  logic [SNOOP_ROWS-1:0]       snoop_buffered_q;
  logic [SNOOP_ROWS-1:0]       snoop_poison_q;
  logic [SNOOP_ROWS-1:0][11:0] snoop_uqid_q;

  // ---------------------------------------------------------------- buffer reads for D2H data
  // DirtyEvict rows go ahead of snoop rows, lowest first.
  logic snoop_read_seen;

  always_comb begin
    read_first_row = lowest_row(buffered_q);
    read_any_row   = |buffered_q;
    read_row       = 6'd0;
    read_poison    = 1'b0;
    for (int i = 0; i < ROWS; i++) begin
      read_row    = read_row | (read_first_row[i] ? 6'(EVICT_ROW_FIRST + i) : 6'd0);
      read_poison = read_poison | (read_first_row[i] & poison_q[i]);
    end

    snoop_read_seen = read_any_row;
    for (int r = 0; r < SNOOP_ROWS; r++) begin
      read_first_snoop[r] = snoop_buffered_q[r] & ~snoop_read_seen;
      snoop_read_seen     = snoop_read_seen | snoop_buffered_q[r];
      read_row            = read_row | (read_first_snoop[r] ? 6'(SNOOP_ROW_FIRST + r) : 6'd0);
      read_poison         = read_poison | (read_first_snoop[r] & snoop_poison_q[r]);
    end

    read_any = snoop_read_seen;
  end

  assign buffer_read_request = read_any & d2h_data_ready & ~read_pending_q & ~merge_valid_q & ~route_valid_q
                             & ~bogus_any;
  assign buffer_read_row     = read_row;
  assign read_issue          = buffer_read_request & buffer_read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_row_q     <= '0;
      read_uqid_q    <= '0;
      read_poison_q  <= 1'b0;
    end else begin
      read_pending_q <= read_issue;
      if (read_issue) begin
        read_row_q    <= read_row;
        read_uqid_q   <= lookup_uqid;
        read_poison_q <= read_poison;
      end
    end
  end

  // ---------------------------------------------------------------- route register row
  always_comb begin
    route_row_entry = '0;
    for (int i = 0; i < ROWS; i++) begin
      route_select[i] = (route_id_q == 6'(EVICT_ROW_FIRST + i));
      route_row_entry = route_row_entry | (route_select[i] ? entry_q[i] : 4'd0);
    end
  end

  // ---------------------------------------------------------------- UQID lookup
  // The merge register, bogus data and a new buffer read share one row
  // select, because no cycle needs the UQID of more than one of them. The
  // merge register goes first while it holds a line, then bogus data. Its
  // line takes the UQID along into the route register.
  logic                  merge_pull;
  logic [ROWS-1:0]       merge_select;
  logic [SNOOP_ROWS-1:0] merge_snoop_select;
  logic [ROWS-1:0]       uqid_row_select;
  logic [SNOOP_ROWS-1:0] uqid_snoop_select;
  logic [11:0]           route_uqid_q;

  assign merge_pull = (merge_kind_q == WB_PULL);

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      merge_select[i] = (merge_id_q == 6'(EVICT_ROW_FIRST + i));
    end
    for (int r = 0; r < SNOOP_ROWS; r++) begin
      merge_snoop_select[r] = (merge_id_q[2:0] == 3'(r));
    end
  end

  always_comb begin
    lookup_uqid = '0;
    for (int i = 0; i < ROWS; i++) begin
      uqid_row_select[i] = merge_valid_q ? merge_select[i] : (bogus_any ? bogus_first[i] : read_first_row[i]);
      lookup_uqid        = lookup_uqid | (uqid_row_select[i] ? uqid_q[i] : 12'd0);
    end
    for (int r = 0; r < SNOOP_ROWS; r++) begin
      uqid_snoop_select[r] = merge_valid_q ? (~merge_pull & merge_snoop_select[r])
                                           : (~bogus_any & read_first_snoop[r]);
      lookup_uqid          = lookup_uqid | (uqid_snoop_select[r] ? snoop_uqid_q[r] : 12'd0);
    end
  end

  always_ff @(posedge route_gclk) begin
    if (!rst_n) begin
      route_uqid_q <= '0;
    end else begin
      route_uqid_q <= lookup_uqid;
    end
  end

  // ---------------------------------------------------------------- D2H data push
  assign d2h_data_push   = read_pending_q | route_to_d2h | bogus_push;
  assign d2h_data_uqid   = read_pending_q ? read_uqid_q : (route_valid_q ? route_uqid_q : lookup_uqid);
  assign d2h_data_data   = read_pending_q ? buffer_rdata : (route_to_d2h ? route_data_q : 512'd0);
  // Poison is gated by the registered route valid, which is enough, because
  // bogus data is pushed only while the route register is empty.
  assign d2h_data_poison = read_pending_q ? read_poison_q : (route_valid_q & route_poison);
  assign d2h_data_bogus  = ~read_pending_q & ~route_to_d2h;

  // The buffer row goes along with the line through the link's output
  // buffer, so that a DirtyEvict row stays in use until its line is taken
  // at the pins. Snoop lines carry a row outside the DirtyEvict range.
  logic [5:0] bogus_row;

  always_comb begin
    bogus_row = 6'd0;
    for (int i = 0; i < ROWS; i++) begin
      bogus_row = bogus_row | (bogus_first[i] ? 6'(EVICT_ROW_FIRST + i) : 6'd0);
    end
  end

  assign d2h_data_row = read_pending_q ? read_row_q : (route_valid_q ? route_id_q : bogus_row);

  // ---------------------------------------------------------------- row updates
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic        alloc_here;
    logic        pull_here;
    logic        drop_here;
    logic        done_here;
    logic        done_hit_here;
    logic        own_here;
    logic        line_here;
    logic        bogus_here;
    logic        read_here;
    logic        taken_here;
    logic        state_gclk;
    logic        static_gclk;
    logic        uqid_gclk;
    logic [33:0] row_addr_q;
    logic [1:0]  row_slice_q;
    logic [1:0]  row_way_q;
    logic [3:0]  row_entry_q;
    logic [11:0] row_uqid_q;

    logic [11:0] state_q;
    logic        valid_next;
    logic        pulled_next;
    logic        snoop_wait_next;
    logic        snooped_next;
    logic        defer_next;
    logic        own_pending_next;
    logic        own_drop_next;
    logic        line_wait_next;
    logic        buffered_next;
    logic        poison_next;
    logic        bogus_next;
    logic        sending_next;

    assign alloc_here    = row_alloc & free_first[i];
    assign pull_here     = rsp_pull & rsp_select[i];
    assign drop_here     = rsp_drop & rsp_select[i];
    assign done_here     = slice_done[slice_q[i]];
    assign done_hit_here = slice_done_hit[slice_q[i]];
    assign own_here      = own_pick_q[i];
    assign line_here     = line_done_q & line_pull_q & (line_id_q == 6'(EVICT_ROW_FIRST + i));
    assign bogus_here    = bogus_push & bogus_first[i];
    assign read_here     = read_pending_q & (read_row_q == 6'(EVICT_ROW_FIRST + i));
    assign taken_here    = d2h_data_taken & (d2h_data_taken_row == 6'(EVICT_ROW_FIRST + i));

    // The events of one cycle are applied in this order, each seeing the
    // result of the ones before.
    always_comb begin
      pulled_next      = pulled_q[i];
      snoop_wait_next  = snoop_wait_q[i] | row_snoop_set[i];
      snooped_next     = snooped_q[i];
      defer_next       = defer_q[i];
      own_pending_next = own_pending_q[i] & ~own_here;
      own_drop_next    = own_drop_q[i];
      line_wait_next   = line_wait_q[i];
      buffered_next    = buffered_q[i];
      poison_next      = poison_q[i];
      bogus_next       = bogus_q[i] & ~bogus_here;
      sending_next     = (sending_q[i] & ~taken_here) | bogus_here;

      // A pull of a line that a snoop took gets bogus data and a drop. It
      // waits while a snoop of the slice is outstanding.
      if (pull_here) begin
        pulled_next = 1'b1;
        if (snooped_next) begin
          own_pending_next = 1'b1;
          own_drop_next    = 1'b1;
          bogus_next       = 1'b1;
        end else if (snoop_wait_next || row_snoop_hold[i]) begin
          defer_next = 1'b1;
        end else begin
          own_pending_next = 1'b1;
          own_drop_next    = 1'b0;
          line_wait_next   = 1'b1;
        end
      end

      if (drop_here) begin
        pulled_next      = 1'b1;
        own_pending_next = 1'b1;
        own_drop_next    = 1'b1;
      end

      // snoop answered by the slice
      if (done_here && snoop_wait_next) begin
        snoop_wait_next = 1'b0;
        if (done_hit_here) begin
          snooped_next = 1'b1;
        end
        if (defer_next) begin
          defer_next       = 1'b0;
          own_pending_next = 1'b1;
          own_drop_next    = done_hit_here;
          bogus_next       = done_hit_here;
          line_wait_next   = ~done_hit_here;
        end
      end

      if (line_here) begin
        line_wait_next = 1'b0;
        buffered_next  = line_buffered_q;
        poison_next    = line_poison_q;
        sending_next   = ~line_buffered_q;
      end

      if (read_here) begin
        buffered_next = 1'b0;
        sending_next  = 1'b1;
      end

      valid_next = ~(pulled_next & ~defer_next & ~own_pending_next & ~line_wait_next
                     & ~buffered_next & ~bogus_next & ~sending_next);
    end

    // row state, clocked only while the row is allocated
    heron_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (alloc_here | valid_q[i] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (state_gclk)
    );

    always_ff @(posedge state_gclk) begin
      if (!rst_n) begin
        state_q <= '0;
      end else if (alloc_here) begin
        state_q <= {1'b1, 1'b0, row_alloc_snoop_match & ~slice_done[row_alloc_slice], row_alloc_snooped, 8'd0};
      end else begin
        state_q <= {valid_next, pulled_next, snoop_wait_next, snooped_next, defer_next, own_pending_next,
                    own_drop_next, line_wait_next, buffered_next, poison_next, bogus_next, sending_next};
      end
    end

    assign {valid_q[i], pulled_q[i], snoop_wait_q[i], snooped_q[i], defer_q[i], own_pending_q[i],
            own_drop_q[i], line_wait_q[i], buffered_q[i], poison_q[i], bogus_q[i], sending_q[i]} = state_q;

    // victim address, slice, way and tracker entry
    heron_clock_gate u_static_gate (
      .clk         (clk),
      .enable      (alloc_here | ~rst_n),
      .test_enable (scan_en),
      .gclk        (static_gclk)
    );

    always_ff @(posedge static_gclk) begin
      if (!rst_n) begin
        row_addr_q  <= '0;
        row_slice_q <= '0;
        row_way_q   <= '0;
        row_entry_q <= '0;
      end else begin
        row_addr_q  <= row_alloc_addr;
        row_slice_q <= row_alloc_slice;
        row_way_q   <= row_alloc_way;
        row_entry_q <= row_alloc_entry;
      end
    end

    assign addr_q[i]  = row_addr_q;
    assign slice_q[i] = row_slice_q;
    assign way_q[i]   = row_way_q;
    assign entry_q[i] = row_entry_q;

    heron_clock_gate u_uqid_gate (
      .clk         (clk),
      .enable      (pull_here | ~rst_n),
      .test_enable (scan_en),
      .gclk        (uqid_gclk)
    );

    always_ff @(posedge uqid_gclk) begin
      if (!rst_n) begin
        row_uqid_q <= '0;
      end else begin
        row_uqid_q <= h2d_rsp_rspdata;
      end
    end

    assign uqid_q[i] = row_uqid_q;
  end

  // ---------------------------------------------------------------- snoop row updates
  logic [SNOOP_ROWS-1:0] snoop_rsp_first;
  logic                  snoop_rsp_any;
  logic                  snoop_rsp_hit;
  logic [11:0]           snoop_rsp_uqid;
  logic                  snoop_rsp_push;

  always_comb begin
    snoop_free_any   = 1'b0;
    snoop_free_index = 3'd0;
    for (int r = SNOOP_ROWS - 1; r >= 0; r--) begin
      if (!snoop_valid_q[r]) begin
        snoop_free_any   = 1'b1;
        snoop_free_index = 3'(r);
      end
    end
  end

  always_comb begin
    snoop_rsp_any  = 1'b0;
    snoop_rsp_hit  = 1'b0;
    snoop_rsp_uqid = '0;
    for (int r = 0; r < SNOOP_ROWS; r++) begin
      snoop_rsp_first[r] = snoop_rsp_pending_q[r] & ~snoop_rsp_any;
      snoop_rsp_any      = snoop_rsp_any | snoop_rsp_pending_q[r];
      snoop_rsp_hit      = snoop_rsp_hit | (snoop_rsp_first[r] & snoop_hit_q[r]);
      snoop_rsp_uqid     = snoop_rsp_uqid | (snoop_rsp_first[r] ? snoop_uqid_q[r] : 12'd0);
    end
  end

  assign snoop_rsp_push = snoop_rsp_any & d2h_rsp_ready;
  assign d2h_rsp_push   = snoop_rsp_push;
  assign d2h_rsp_opcode = snoop_rsp_hit ? D2H_RSPIFWDM : D2H_RSPIHITI;
  assign d2h_rsp_uqid   = snoop_rsp_uqid;

  for (genvar r = 0; r < SNOOP_ROWS; r++) begin : g_snoop_row
    logic        alloc_here;
    logic        line_here;
    logic        read_here;
    logic        rsp_here;
    logic        uqid_gclk;
    logic [11:0] row_uqid_q;
    logic        wait_done_next;
    logic        rsp_pending_next;
    logic        hit_next;
    logic        data_sent_next;
    logic        buffered_next;

    assign alloc_here = snoop_alloc & (snoop_alloc_index == 3'(r));
    assign line_here  = line_done_q & ~line_pull_q & (line_id_q[2:0] == 3'(r));
    assign read_here  = read_pending_q & (read_row_q == 6'(SNOOP_ROW_FIRST + r));
    assign rsp_here   = snoop_rsp_push & snoop_rsp_first[r];

    always_comb begin
      wait_done_next   = snoop_wait_done_q[r] & ~snoop_done[r];
      rsp_pending_next = (snoop_rsp_pending_q[r] & ~rsp_here) | snoop_done[r];
      hit_next         = snoop_done[r] ? snoop_done_hit[r] : snoop_hit_q[r];
      data_sent_next   = snoop_data_sent_q[r] | (line_here & ~line_buffered_q) | read_here;
      buffered_next    = (snoop_buffered_q[r] & ~read_here) | (line_here & line_buffered_q);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        snoop_valid_q[r]       <= 1'b0;
        snoop_wait_done_q[r]   <= 1'b0;
        snoop_rsp_pending_q[r] <= 1'b0;
        snoop_hit_q[r]         <= 1'b0;
        snoop_data_sent_q[r]   <= 1'b0;
        snoop_buffered_q[r]    <= 1'b0;
        snoop_poison_q[r]      <= 1'b0;
      end else if (alloc_here) begin
        snoop_valid_q[r]       <= 1'b1;
        snoop_wait_done_q[r]   <= snoop_alloc_to_slice;
        snoop_rsp_pending_q[r] <= ~snoop_alloc_to_slice;
        snoop_hit_q[r]         <= 1'b0;
        snoop_data_sent_q[r]   <= 1'b0;
        snoop_buffered_q[r]    <= 1'b0;
        snoop_poison_q[r]      <= 1'b0;
      end else if (snoop_valid_q[r]) begin
        snoop_valid_q[r]       <= wait_done_next | rsp_pending_next | buffered_next
                                | (hit_next & ~data_sent_next);
        snoop_wait_done_q[r]   <= wait_done_next;
        snoop_rsp_pending_q[r] <= rsp_pending_next;
        snoop_hit_q[r]         <= hit_next;
        snoop_data_sent_q[r]   <= data_sent_next;
        snoop_buffered_q[r]    <= buffered_next;
        if (line_here) begin
          snoop_poison_q[r] <= line_poison_q;
        end
      end
    end

    heron_clock_gate u_uqid_gate (
      .clk         (clk),
      .enable      (alloc_here | ~rst_n),
      .test_enable (scan_en),
      .gclk        (uqid_gclk)
    );

    always_ff @(posedge uqid_gclk) begin
      if (!rst_n) begin
        row_uqid_q <= '0;
      end else begin
        row_uqid_q <= snoop_alloc_uqid;
      end
    end

    assign snoop_uqid_q[r] = row_uqid_q;
  end

  // ---------------------------------------------------------------- slice wake
  for (genvar s = 0; s < 4; s++) begin : g_wake
    assign wake_next[s] = (own_any & (own_row_slice == 2'(s))) | (merge_load & pick_q[s]);
  end

endmodule
