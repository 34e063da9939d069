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
  input  logic [5:0]            row_alloc_index,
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
  output logic [39:0][1:0]      row_slice,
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
  output logic                  d2h_rsp_push,
  input  logic                  d2h_rsp_ready,
  output logic [4:0]            d2h_rsp_opcode,
  output logic [11:0]           d2h_rsp_uqid,

  output logic [3:0]            ecc_uncorr,
  output logic [3:0]            wake_next
);

  localparam int ROWS       = EVICT_ROW_LAST - EVICT_ROW_FIRST + 1;
  localparam int SNOOP_ROWS = SNOOP_ROW_LAST - SNOOP_ROW_FIRST + 1;

  // ================================================================ writeback merge
  // One line a cycle is taken from the slices into the merge register. A
  // slice keeps wb_valid high for two cycles after its ack, so it is
  // skipped for those two cycles.
  logic [3:0]   ack_q;
  logic [3:0]   ack_late_q;
  logic [3:0]   eligible;
  logic [1:0]   merge_last_q;
  logic [1:0]   merge_slice;
  logic         merge_accept;
  logic         merge_load;
  logic         merge_valid_q;
  logic [1:0]   merge_kind_q;
  logic [5:0]   merge_id_q;
  logic [511:0] merge_data_q;
  logic [63:0]  merge_check_q;
  logic         merge_gclk;
  logic         merge_to_d2h;
  logic         merge_to_buffer;
  logic         merge_done;
  logic         read_pending_q;

  for (genvar s = 0; s < 4; s++) begin : g_eligible
    assign eligible[s] = wb_valid[s] & ~ack_q[s] & ~ack_late_q[s];
  end

  always_comb begin
    merge_slice = merge_last_q;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(merge_last_q + 2'(step))]) begin
        merge_slice = 2'(merge_last_q + 2'(step));
      end
    end
  end

  assign merge_accept = ~merge_valid_q | merge_to_d2h;
  assign merge_load   = merge_accept & (eligible != 4'b0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q         <= 4'b0;
      ack_late_q    <= 4'b0;
      merge_last_q  <= 2'd3;
      merge_valid_q <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        ack_q[s] <= merge_load & (merge_slice == 2'(s));
      end
      ack_late_q <= ack_q;

      if (merge_load) begin
        merge_last_q <= merge_slice;
      end

      if (merge_load) begin
        merge_valid_q <= 1'b1;
      end else if (merge_done) begin
        merge_valid_q <= 1'b0;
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

  always_ff @(posedge merge_gclk) begin
    if (!rst_n) begin
      merge_kind_q  <= '0;
      merge_id_q    <= '0;
      merge_data_q  <= '0;
      merge_check_q <= '0;
    end else begin
      merge_kind_q  <= wb_kind[merge_slice];
      merge_id_q    <= wb_id[merge_slice];
      merge_data_q  <= wb_data[merge_slice];
      merge_check_q <= wb_check[merge_slice];
    end
  end

  // ---------------------------------------------------------------- check and route
  logic [511:0] checked;
  logic         checked_poison;
  logic [3:0]   checked_uncorr;
  logic         merge_pull;
  logic [5:0]   merge_row;
  logic [2:0]   merge_snoop;

  heron_wb_check u_wb_check (
    .data          (merge_data_q),
    .check         (merge_check_q),
    .corrected     (checked),
    .poison        (checked_poison),
    .uncorrectable (checked_uncorr)
  );

  assign merge_pull  = (merge_kind_q == WB_PULL);
  assign merge_row   = merge_id_q - 6'(EVICT_ROW_FIRST);
  assign merge_snoop = merge_id_q[2:0];

  // The line goes to D2H data when the output buffer can take it and no
  // line read from the buffer is due there. Otherwise it is written to its row.
  assign merge_to_d2h         = merge_valid_q & d2h_data_ready & ~read_pending_q;
  assign buffer_write_request = merge_valid_q & ~merge_to_d2h;
  assign merge_to_buffer      = buffer_write_request & buffer_write_grant;
  assign merge_done           = merge_to_d2h | merge_to_buffer;
  assign buffer_write_row     = merge_pull ? merge_id_q : 6'(SNOOP_ROW_FIRST + int'(merge_snoop));
  assign buffer_write_data    = checked;
  assign ecc_uncorr           = merge_done ? checked_uncorr : 4'd0;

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
  logic [ROWS-1:0][33:0]  addr_q;
  logic [ROWS-1:0][1:0]   slice_q;
  logic [ROWS-1:0][1:0]   way_q;
  logic [ROWS-1:0][3:0]   entry_q;
  logic [ROWS-1:0][11:0]  uqid_q;

  assign row_valid  = valid_q;
  assign row_pulled = pulled_q;
  assign row_slice  = slice_q;
  assign row_addr   = addr_q;

  // ---------------------------------------------------------------- free row
  always_comb begin
    row_free_any   = 1'b0;
    row_free_index = 6'd0;
    for (int i = ROWS - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        row_free_any   = 1'b1;
        row_free_index = 6'(i);
      end
    end
  end

  // ---------------------------------------------------------------- pull and drop messages
  logic       rsp_pull;
  logic       rsp_drop;
  logic       rsp_in_range;
  logic [5:0] rsp_row;
  logic       rsp_known;

  assign rsp_in_range = (h2d_rsp_cqid >= 12'(EVICT_ROW_FIRST)) & (h2d_rsp_cqid <= 12'(EVICT_ROW_LAST));
  assign rsp_row      = 6'(h2d_rsp_cqid - 12'(EVICT_ROW_FIRST));
  assign rsp_known    = h2d_rsp_valid & rsp_in_range & valid_q[rsp_row] & ~pulled_q[rsp_row];
  assign rsp_pull     = rsp_known & (h2d_rsp_opcode == H2D_GO_WRITEPULL);
  assign rsp_drop     = rsp_known & (h2d_rsp_opcode == H2D_GO_WRITEPULL_DROP);

  assign protocol_error = h2d_rsp_valid & rsp_in_range & ~rsp_known
                        & ((h2d_rsp_opcode == H2D_GO_WRITEPULL) | (h2d_rsp_opcode == H2D_GO_WRITEPULL_DROP));

  // ---------------------------------------------------------------- own scheduling
  logic       own_any;
  logic [5:0] own_row;
  logic [3:0] own_valid_q;
  logic       own_gclk;

  always_comb begin
    own_any = 1'b0;
    own_row = 6'd0;
    for (int i = ROWS - 1; i >= 0; i--) begin
      if (own_pending_q[i]) begin
        own_any = 1'b1;
        own_row = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid_q <= 4'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        own_valid_q[s] <= own_any & (slice_q[own_row] == 2'(s));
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
      own_kind <= own_drop_q[own_row] ? OWN_DROP : OWN_PULL;
      own_addr <= addr_q[own_row];
      own_way  <= way_q[own_row];
      own_id   <= own_row + 6'(EVICT_ROW_FIRST);
    end
  end

  assign own_valid = own_valid_q;

  // A dropped victim frees its way when the drop is sent, a pulled one when
  // its line has left the slice.
  assign release_valid[0] = own_any & own_drop_q[own_row];
  assign release_entry[0] = entry_q[own_row];
  assign release_valid[1] = merge_done & merge_pull;
  assign release_entry[1] = entry_q[merge_row];

  // ---------------------------------------------------------------- D2H data sources
  // Priority: line read from the buffer last cycle, merge register, bogus
  // data, then a new buffer read, which is issued only in a cycle with no
  // other push so that the output buffer is sure to take its data.
  logic                  bogus_any;
  logic [5:0]            bogus_row;
  logic                  bogus_push;
  logic [ROWS-1:0]       read_candidate_row;
  logic [SNOOP_ROWS-1:0] read_candidate_snoop;
  logic                  read_any;
  logic [5:0]            read_row;
  logic                  read_issue;
  logic [5:0]            read_row_q;
  logic [11:0]           read_uqid_q;
  logic                  read_poison_q;
  logic [11:0]           read_uqid;
  logic                  read_poison;
  logic [11:0]           merge_uqid;

  always_comb begin
    bogus_any = 1'b0;
    bogus_row = 6'd0;
    for (int i = ROWS - 1; i >= 0; i--) begin
      if (bogus_q[i]) begin
        bogus_any = 1'b1;
        bogus_row = 6'(i);
      end
    end
  end

  assign bogus_push = bogus_any & d2h_data_ready & ~read_pending_q & ~merge_valid_q;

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
  assign read_candidate_row   = buffered_q;
  assign read_candidate_snoop = snoop_buffered_q;

  always_comb begin
    read_any = 1'b0;
    read_row = 6'd0;
    for (int r = SNOOP_ROWS - 1; r >= 0; r--) begin
      if (read_candidate_snoop[r]) begin
        read_any = 1'b1;
        read_row = 6'(SNOOP_ROW_FIRST + r);
      end
    end
    for (int i = ROWS - 1; i >= 0; i--) begin
      if (read_candidate_row[i]) begin
        read_any = 1'b1;
        read_row = 6'(EVICT_ROW_FIRST + i);
      end
    end
  end

  assign buffer_read_request = read_any & d2h_data_ready & ~read_pending_q & ~merge_valid_q & ~bogus_any;
  assign buffer_read_row     = read_row;
  assign read_issue          = buffer_read_request & buffer_read_grant;

  always_comb begin
    if (read_row >= 6'(SNOOP_ROW_FIRST)) begin
      read_uqid   = snoop_uqid_q[read_row[2:0]];
      read_poison = snoop_poison_q[read_row[2:0]];
    end else begin
      read_uqid   = uqid_q[read_row - 6'(EVICT_ROW_FIRST)];
      read_poison = poison_q[read_row - 6'(EVICT_ROW_FIRST)];
    end
  end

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
        read_uqid_q   <= read_uqid;
        read_poison_q <= read_poison;
      end
    end
  end

  // ---------------------------------------------------------------- D2H data push
  assign merge_uqid = merge_pull ? uqid_q[merge_row] : snoop_uqid_q[merge_snoop];

  assign d2h_data_push   = read_pending_q | merge_to_d2h | bogus_push;
  assign d2h_data_uqid   = read_pending_q ? read_uqid_q : (merge_to_d2h ? merge_uqid : uqid_q[bogus_row]);
  assign d2h_data_data   = read_pending_q ? buffer_rdata : (merge_to_d2h ? checked : 512'd0);
  assign d2h_data_poison = read_pending_q ? read_poison_q : (merge_to_d2h & checked_poison);
  assign d2h_data_bogus  = ~read_pending_q & ~merge_to_d2h;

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
    logic        static_gclk;
    logic        uqid_gclk;
    logic [33:0] row_addr_q;
    logic [1:0]  row_slice_q;
    logic [1:0]  row_way_q;
    logic [3:0]  row_entry_q;
    logic [11:0] row_uqid_q;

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

    assign alloc_here    = row_alloc & (row_alloc_index == 6'(i));
    assign pull_here     = rsp_pull & (rsp_row == 6'(i));
    assign drop_here     = rsp_drop & (rsp_row == 6'(i));
    assign done_here     = slice_done[slice_q[i]];
    assign done_hit_here = slice_done_hit[slice_q[i]];
    assign own_here      = own_any & (own_row == 6'(i));
    assign line_here     = merge_done & merge_pull & (merge_row == 6'(i));
    assign bogus_here    = bogus_push & (bogus_row == 6'(i));
    assign read_here     = read_pending_q & (read_row_q == 6'(EVICT_ROW_FIRST + i));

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
        buffered_next  = ~merge_to_d2h;
        poison_next    = checked_poison;
      end

      if (read_here) begin
        buffered_next = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[i]       <= 1'b0;
        pulled_q[i]      <= 1'b0;
        snoop_wait_q[i]  <= 1'b0;
        snooped_q[i]     <= 1'b0;
        defer_q[i]       <= 1'b0;
        own_pending_q[i] <= 1'b0;
        own_drop_q[i]    <= 1'b0;
        line_wait_q[i]   <= 1'b0;
        buffered_q[i]    <= 1'b0;
        poison_q[i]      <= 1'b0;
        bogus_q[i]       <= 1'b0;
      end else if (alloc_here) begin
        valid_q[i]       <= 1'b1;
        pulled_q[i]      <= 1'b0;
        snoop_wait_q[i]  <= row_alloc_snoop_match & ~slice_done[row_alloc_slice];
        snooped_q[i]     <= row_alloc_snooped;
        defer_q[i]       <= 1'b0;
        own_pending_q[i] <= 1'b0;
        own_drop_q[i]    <= 1'b0;
        line_wait_q[i]   <= 1'b0;
        buffered_q[i]    <= 1'b0;
        poison_q[i]      <= 1'b0;
        bogus_q[i]       <= 1'b0;
      end else if (valid_q[i]) begin
        valid_q[i]       <= ~(pulled_next & ~defer_next & ~own_pending_next & ~line_wait_next
                              & ~buffered_next & ~bogus_next);
        pulled_q[i]      <= pulled_next;
        snoop_wait_q[i]  <= snoop_wait_next;
        snooped_q[i]     <= snooped_next;
        defer_q[i]       <= defer_next;
        own_pending_q[i] <= own_pending_next;
        own_drop_q[i]    <= own_drop_next;
        line_wait_q[i]   <= line_wait_next;
        buffered_q[i]    <= buffered_next;
        poison_q[i]      <= poison_next;
        bogus_q[i]       <= bogus_next;
      end
    end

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
  logic       snoop_rsp_any;
  logic [2:0] snoop_rsp_row;
  logic       snoop_rsp_push;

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
    snoop_rsp_any = 1'b0;
    snoop_rsp_row = 3'd0;
    for (int r = SNOOP_ROWS - 1; r >= 0; r--) begin
      if (snoop_rsp_pending_q[r]) begin
        snoop_rsp_any = 1'b1;
        snoop_rsp_row = 3'(r);
      end
    end
  end

  assign snoop_rsp_push = snoop_rsp_any & d2h_rsp_ready;
  assign d2h_rsp_push   = snoop_rsp_push;
  assign d2h_rsp_opcode = snoop_hit_q[snoop_rsp_row] ? D2H_RSPIFWDM : D2H_RSPIHITI;
  assign d2h_rsp_uqid   = snoop_uqid_q[snoop_rsp_row];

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
    assign line_here  = merge_done & ~merge_pull & (merge_snoop == 3'(r));
    assign read_here  = read_pending_q & (read_row_q == 6'(SNOOP_ROW_FIRST + r));
    assign rsp_here   = snoop_rsp_push & (snoop_rsp_row == 3'(r));

    always_comb begin
      wait_done_next   = snoop_wait_done_q[r] & ~snoop_done[r];
      rsp_pending_next = (snoop_rsp_pending_q[r] & ~rsp_here) | snoop_done[r];
      hit_next         = snoop_done[r] ? snoop_done_hit[r] : snoop_hit_q[r];
      data_sent_next   = snoop_data_sent_q[r] | (line_here & merge_to_d2h) | read_here;
      buffered_next    = (snoop_buffered_q[r] & ~read_here) | (line_here & ~merge_to_d2h);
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
          snoop_poison_q[r] <= checked_poison;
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
    assign wake_next[s] = (own_any & (slice_q[own_row] == 2'(s)))
                        | (merge_load & (merge_slice == 2'(s)));
  end

endmodule
