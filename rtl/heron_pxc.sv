// ============================================================================
// heron_pxc.sv
// Coherent atomic proxy cache, top level
// ============================================================================

module heron_pxc
  import heron_pkg::*;
#(
  parameter int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS
) (
  input  logic                    clk,
  input  logic                    clk_csr,
  input  logic                    rst_n,
  input  logic                    rst_csr_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // engine 0
  input  logic                    eng0_req_valid,
  output logic                    eng0_req_ready,
  input  logic [39:0]             eng0_req_addr,
  input  logic [3:0]              eng0_req_op,
  input  logic [63:0]             eng0_req_opa,
  input  logic [63:0]             eng0_req_opb,
  input  logic [11:0]             eng0_req_tag,
  output logic                    eng0_rsp_valid,
  input  logic                    eng0_rsp_ready,
  output logic [63:0]             eng0_rsp_data,
  output logic [11:0]             eng0_rsp_tag,
  output logic [1:0]              eng0_rsp_status,

  // engine 1
  input  logic                    eng1_req_valid,
  output logic                    eng1_req_ready,
  input  logic [39:0]             eng1_req_addr,
  input  logic [3:0]              eng1_req_op,
  input  logic [63:0]             eng1_req_opa,
  input  logic [63:0]             eng1_req_opb,
  input  logic [11:0]             eng1_req_tag,
  output logic                    eng1_rsp_valid,
  input  logic                    eng1_rsp_ready,
  output logic [63:0]             eng1_rsp_data,
  output logic [11:0]             eng1_rsp_tag,
  output logic [1:0]              eng1_rsp_status,

  // D2H request
  output logic                    d2h_req_valid,
  input  logic                    d2h_req_ready,
  output logic [4:0]              d2h_req_opcode,
  output logic [39:6]             d2h_req_addr,
  output logic [11:0]             d2h_req_cqid,
  output logic                    d2h_req_nt,

  // D2H response
  output logic                    d2h_rsp_valid,
  input  logic                    d2h_rsp_ready,
  output logic [4:0]              d2h_rsp_opcode,
  output logic [11:0]             d2h_rsp_uqid,

  // D2H data
  output logic                    d2h_data_valid,
  input  logic                    d2h_data_ready,
  output logic [11:0]             d2h_data_uqid,
  output logic [511:0]            d2h_data_data,
  output logic                    d2h_data_poison,
  output logic                    d2h_data_bogus,

  // H2D request
  input  logic                    h2d_req_valid,
  output logic                    h2d_req_ready,
  input  logic [2:0]              h2d_req_opcode,
  input  logic [39:6]             h2d_req_addr,
  input  logic [11:0]             h2d_req_uqid,

  // H2D response
  input  logic                    h2d_rsp_valid,
  output logic                    h2d_rsp_ready,
  input  logic [3:0]              h2d_rsp_opcode,
  input  logic [11:0]             h2d_rsp_rspdata,
  input  logic [1:0]              h2d_rsp_rsppre,
  input  logic [11:0]             h2d_rsp_cqid,

  // H2D data
  input  logic                    h2d_data_valid,
  output logic                    h2d_data_ready,
  input  logic [11:0]             h2d_data_cqid,
  input  logic [511:0]            h2d_data_data,
  input  logic                    h2d_data_poison,
  input  logic                    h2d_data_goerr,

  // register port
  input  logic                    csr_req,
  output logic                    csr_ack,
  input  logic                    csr_write,
  input  logic [11:0]             csr_addr,
  input  logic [31:0]             csr_wdata,
  output logic [31:0]             csr_rdata
);

  // The slices are a hardened block, placed without parameter overrides,
  // so the crossbar's credits come from the same package value.
  localparam int PENDING_DEPTH = SLICE_PENDING_DEPTH;

  // ================================================================ resets
  // rst_n reaches only synchronizers. The core's output is registered once
  // for the top's own flops and once for the slices. Each port group
  // (engine 0, engine 1, the link) has a synchronizer of its own, which
  // gates its handshakes directly, so they drop with the pin. They drive
  // nothing else, because one gate net cannot reach both ends of the south
  // edge within the 450 ps output budget. One more synchronizer of rst_n,
  // on clk_csr, tells the register block's clk_csr side of a core reset.
  logic       core_rst_sync_n;
  logic [2:0] port_rst_sync_n;
  logic       core_rst_n_q;
  logic       slice_rst_n_q;
  logic       csr_rst_sync_n;
  logic       csr_core_rst_sync_n;

  heron_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_sync_n)
  );

  heron_reset_sync #(
    .STAGES (3)
  ) u_eng0_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (port_rst_sync_n[0])
  );

  heron_reset_sync #(
    .STAGES (3)
  ) u_eng1_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (port_rst_sync_n[1])
  );

  heron_reset_sync #(
    .STAGES (3)
  ) u_link_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (port_rst_sync_n[2])
  );

  heron_reset_sync u_csr_reset (
    .clk         (clk_csr),
    .rst_async_n (rst_csr_n),
    .test_mode   (test_mode),
    .rst_sync_n  (csr_rst_sync_n)
  );

  heron_reset_sync u_csr_core_reset (
    .clk         (clk_csr),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (csr_core_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_sync_n) begin
      core_rst_n_q  <= 1'b0;
      slice_rst_n_q <= 1'b0;
    end else begin
      core_rst_n_q  <= 1'b1;
      slice_rst_n_q <= 1'b1;
    end
  end

  // ================================================================ slice signals
  logic [3:0]            slice_req_valid;
  logic [3:0]            slice_req_port;
  logic [3:0][3:0]       slice_req_op;
  logic [3:0][39:3]      slice_req_addr;
  logic [3:0][63:0]      slice_req_opa;
  logic [3:0][63:0]      slice_req_opb;
  logic [3:0][11:0]      slice_req_tag;
  logic [3:0]            slice_req_credit;
  logic [3:0]            slice_rsp_valid;
  logic [3:0]            slice_rsp_port;
  logic [3:0][63:0]      slice_rsp_data;
  logic [3:0][11:0]      slice_rsp_tag;
  logic [3:0][1:0]       slice_rsp_status;
  logic [3:0]            slice_rsp_credit;
  logic [3:0]            fill_valid;
  logic [1:0]            fill_slice;
  logic [3:0]            fill_id;
  logic [39:6]           fill_addr;
  logic [1:0]            fill_way;
  logic                  fill_error;
  logic [511:0]          fill_data;
  logic [63:0]           fill_check;
  logic [3:0]            slice_fill_done;
  logic [3:0][3:0]       slice_fill_done_id;
  logic [3:0]            slice_miss_valid;
  logic [3:0][39:6]      slice_miss_addr;
  logic [3:0][1:0]       slice_miss_way;
  logic [3:0]            slice_miss_victim;
  logic [3:0][39:6]      slice_miss_victim_addr;
  logic [3:0]            miss_credit;
  logic [3:0]            own_valid;
  logic [1:0]            own_kind;
  logic [39:6]           own_addr;
  logic [1:0]            own_way;
  logic [5:0]            own_id;
  logic [3:0]            slice_wb_valid;
  logic [3:0][1:0]       slice_wb_kind;
  logic [3:0][5:0]       slice_wb_id;
  logic [3:0][39:6]      slice_wb_addr;
  logic [3:0][511:0]     slice_wb_data;
  logic [3:0][63:0]      slice_wb_check;
  logic [3:0]            wb_ack;
  logic [3:0]            snp_valid;
  logic [39:6]           snp_addr;
  logic [2:0]            snp_id;
  logic [3:0]            slice_snp_done;
  logic [3:0][2:0]       slice_snp_done_id;
  logic [3:0]            slice_snp_done_hit;
  logic [3:0]            stat_init_done;
  logic [3:0]            stat_hit;
  logic [3:0]            stat_miss;
  logic [3:0]            stat_evict;
  logic [3:0]            stat_ecc_corr;
  logic [3:0]            stat_ecc_uncorr;

  // ================================================================ port state
  // Every valid and ready at the pins is held low from reset until all four
  // slices have swept their tags. Each port group has its own copy of the
  // init flag for the same reason as its own synchronizer, and the copies
  // are kept, or synthesis would merge them.
  logic [2:0] init_done_q;
  logic [2:0] port_open;
  logic [1:0] port_enable;
  logic       ecc_correct;

  for (genvar g = 0; g < 3; g++) begin : g_port_open
    logic done_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!core_rst_n_q) begin
        done_q <= 1'b0;
      end else begin
        done_q <= &stat_init_done;
      end
    end

    assign init_done_q[g] = done_q;
  end

  assign port_open = port_rst_sync_n & init_done_q;

  // ================================================================ engine ports
  logic [1:0]       head_valid;
  logic [1:0]       head_taken;
  logic [1:0][39:3] head_addr;
  logic [1:0][3:0]  head_op;
  logic [1:0][63:0] head_opa;
  logic [1:0][63:0] head_opb;
  logic [1:0][11:0] head_tag;
  logic [1:0]       merge_valid;
  logic [1:0]       merge_free;
  logic [1:0][63:0] merge_data;
  logic [1:0][11:0] merge_tag;
  logic [1:0][1:0]  merge_status;

  heron_eng_port u_eng0 (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .port_open    (port_open[0]),
    .port_enable  (port_enable[0]),
    .req_valid    (eng0_req_valid),
    .req_ready    (eng0_req_ready),
    .req_addr     (eng0_req_addr),
    .req_op       (eng0_req_op),
    .req_opa      (eng0_req_opa),
    .req_opb      (eng0_req_opb),
    .req_tag      (eng0_req_tag),
    .rsp_valid    (eng0_rsp_valid),
    .rsp_ready    (eng0_rsp_ready),
    .rsp_data     (eng0_rsp_data),
    .rsp_tag      (eng0_rsp_tag),
    .rsp_status   (eng0_rsp_status),
    .head_valid   (head_valid[0]),
    .head_taken   (head_taken[0]),
    .head_addr    (head_addr[0]),
    .head_op      (head_op[0]),
    .head_opa     (head_opa[0]),
    .head_opb     (head_opb[0]),
    .head_tag     (head_tag[0]),
    .merge_valid  (merge_valid[0]),
    .merge_free   (merge_free[0]),
    .merge_data   (merge_data[0]),
    .merge_tag    (merge_tag[0]),
    .merge_status (merge_status[0])
  );

  heron_eng_port u_eng1 (
    .clk          (clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .port_open    (port_open[1]),
    .port_enable  (port_enable[1]),
    .req_valid    (eng1_req_valid),
    .req_ready    (eng1_req_ready),
    .req_addr     (eng1_req_addr),
    .req_op       (eng1_req_op),
    .req_opa      (eng1_req_opa),
    .req_opb      (eng1_req_opb),
    .req_tag      (eng1_req_tag),
    .rsp_valid    (eng1_rsp_valid),
    .rsp_ready    (eng1_rsp_ready),
    .rsp_data     (eng1_rsp_data),
    .rsp_tag      (eng1_rsp_tag),
    .rsp_status   (eng1_rsp_status),
    .head_valid   (head_valid[1]),
    .head_taken   (head_taken[1]),
    .head_addr    (head_addr[1]),
    .head_op      (head_op[1]),
    .head_opa     (head_opa[1]),
    .head_opb     (head_opb[1]),
    .head_tag     (head_tag[1]),
    .merge_valid  (merge_valid[1]),
    .merge_free   (merge_free[1]),
    .merge_data   (merge_data[1]),
    .merge_tag    (merge_tag[1]),
    .merge_status (merge_status[1])
  );

  // ================================================================ crossbar
  logic [3:0] crossbar_wake;

  heron_crossbar #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) u_crossbar (
    .clk              (clk),
    .rst_n            (core_rst_n_q),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_taken       (head_taken),
    .head_addr        (head_addr),
    .head_op          (head_op),
    .head_opa         (head_opa),
    .head_opb         (head_opb),
    .head_tag         (head_tag),
    .slice_req_valid  (slice_req_valid),
    .slice_req_port   (slice_req_port),
    .slice_req_op     (slice_req_op),
    .slice_req_addr   (slice_req_addr),
    .slice_req_opa    (slice_req_opa),
    .slice_req_opb    (slice_req_opb),
    .slice_req_tag    (slice_req_tag),
    .slice_req_credit (slice_req_credit),
    .slice_rsp_valid  (slice_rsp_valid),
    .slice_rsp_port   (slice_rsp_port),
    .slice_rsp_data   (slice_rsp_data),
    .slice_rsp_tag    (slice_rsp_tag),
    .slice_rsp_status (slice_rsp_status),
    .slice_rsp_credit (slice_rsp_credit),
    .merge_valid      (merge_valid),
    .merge_free       (merge_free),
    .merge_data       (merge_data),
    .merge_tag        (merge_tag),
    .merge_status     (merge_status),
    .wake_next        (crossbar_wake)
  );

  // ================================================================ link
  logic         d2h_req_push;
  logic         d2h_req_push_ready;
  logic [4:0]   d2h_req_push_opcode;
  logic [39:6]  d2h_req_push_addr;
  logic [11:0]  d2h_req_push_cqid;
  logic         d2h_rsp_push;
  logic         d2h_rsp_push_ready;
  logic [4:0]   d2h_rsp_push_opcode;
  logic [11:0]  d2h_rsp_push_uqid;
  logic         d2h_data_push;
  logic         d2h_data_push_ready;
  logic [11:0]  d2h_data_push_uqid;
  logic [511:0] d2h_data_push_data;
  logic         d2h_data_push_poison;
  logic         d2h_data_push_bogus;
  logic [5:0]   d2h_data_push_row;
  logic         d2h_data_taken;
  logic [5:0]   d2h_data_taken_row;
  logic         snoop_valid;
  logic         snoop_taken;
  logic         snoop_busy_next;
  logic [2:0]   snoop_opcode;
  logic [39:6]  snoop_addr;
  logic [11:0]  snoop_uqid;
  logic         grant_valid;
  logic [3:0]   grant_opcode;
  logic [11:0]  grant_rspdata;
  logic [11:0]  grant_cqid;
  logic         line_valid;
  logic [11:0]  line_cqid;
  logic [511:0] line_data;
  logic         line_poison;
  logic         line_goerr;

  heron_link u_link (
    .clk             (clk),
    .rst_n           (core_rst_n_q),
    .scan_en         (scan_en),
    .port_open       (port_open[2]),
    .d2h_req_valid   (d2h_req_valid),
    .d2h_req_ready   (d2h_req_ready),
    .d2h_req_opcode  (d2h_req_opcode),
    .d2h_req_addr    (d2h_req_addr),
    .d2h_req_cqid    (d2h_req_cqid),
    .d2h_req_nt      (d2h_req_nt),
    .d2h_rsp_valid   (d2h_rsp_valid),
    .d2h_rsp_ready   (d2h_rsp_ready),
    .d2h_rsp_opcode  (d2h_rsp_opcode),
    .d2h_rsp_uqid    (d2h_rsp_uqid),
    .d2h_data_valid  (d2h_data_valid),
    .d2h_data_ready  (d2h_data_ready),
    .d2h_data_uqid   (d2h_data_uqid),
    .d2h_data_data   (d2h_data_data),
    .d2h_data_poison (d2h_data_poison),
    .d2h_data_bogus  (d2h_data_bogus),
    .h2d_req_valid   (h2d_req_valid),
    .h2d_req_ready   (h2d_req_ready),
    .h2d_req_opcode  (h2d_req_opcode),
    .h2d_req_addr    (h2d_req_addr),
    .h2d_req_uqid    (h2d_req_uqid),
    .h2d_rsp_valid   (h2d_rsp_valid),
    .h2d_rsp_ready   (h2d_rsp_ready),
    .h2d_rsp_opcode  (h2d_rsp_opcode),
    .h2d_rsp_rspdata (h2d_rsp_rspdata),
    .h2d_rsp_cqid    (h2d_rsp_cqid),
    .h2d_data_valid  (h2d_data_valid),
    .h2d_data_ready  (h2d_data_ready),
    .h2d_data_cqid   (h2d_data_cqid),
    .h2d_data_data   (h2d_data_data),
    .h2d_data_poison (h2d_data_poison),
    .h2d_data_goerr  (h2d_data_goerr),
    .req_push        (d2h_req_push),
    .req_push_ready  (d2h_req_push_ready),
    .req_opcode      (d2h_req_push_opcode),
    .req_addr        (d2h_req_push_addr),
    .req_cqid        (d2h_req_push_cqid),
    .rsp_push        (d2h_rsp_push),
    .rsp_push_ready  (d2h_rsp_push_ready),
    .rsp_opcode      (d2h_rsp_push_opcode),
    .rsp_uqid        (d2h_rsp_push_uqid),
    .data_push       (d2h_data_push),
    .data_push_ready (d2h_data_push_ready),
    .data_uqid       (d2h_data_push_uqid),
    .data_data       (d2h_data_push_data),
    .data_poison     (d2h_data_push_poison),
    .data_bogus      (d2h_data_push_bogus),
    .data_row        (d2h_data_push_row),
    .data_taken      (d2h_data_taken),
    .data_taken_row  (d2h_data_taken_row),
    .snoop_valid     (snoop_valid),
    .snoop_taken     (snoop_taken),
    .snoop_busy_next (snoop_busy_next),
    .snoop_opcode    (snoop_opcode),
    .snoop_addr      (snoop_addr),
    .snoop_uqid      (snoop_uqid),
    .grant_valid     (grant_valid),
    .grant_opcode    (grant_opcode),
    .grant_rspdata   (grant_rspdata),
    .grant_cqid      (grant_cqid),
    .line_valid      (line_valid),
    .line_cqid       (line_cqid),
    .line_data       (line_data),
    .line_poison     (line_poison),
    .line_goerr      (line_goerr)
  );

  // ================================================================ miss queues
  logic [3:0]       queue_valid;
  logic [3:0][39:6] queue_addr;
  logic [3:0][1:0]  queue_way;
  logic [3:0]       queue_victim;
  logic [3:0][39:6] queue_victim_addr;
  logic [3:0]       queue_snooped;
  logic [3:0]       queue_snoop_match;
  logic [3:0]       queue_pop;
  logic [3:0]       snoop_slice_active;
  logic [3:0][39:6] snoop_slice_addr;
  logic [3:0]       snoop_slice_done;
  logic [3:0]       snoop_slice_done_hit;

  for (genvar s = 0; s < 4; s++) begin : g_miss
    heron_miss_queue u_queue (
      .clk              (clk),
      .rst_n            (core_rst_n_q),
      .scan_en          (scan_en),
      .push             (slice_miss_valid[s]),
      .push_addr        (slice_miss_addr[s]),
      .push_way         (slice_miss_way[s]),
      .push_victim      (slice_miss_victim[s]),
      .push_victim_addr (slice_miss_victim_addr[s]),
      .head_valid       (queue_valid[s]),
      .head_addr        (queue_addr[s]),
      .head_way         (queue_way[s]),
      .head_victim      (queue_victim[s]),
      .head_victim_addr (queue_victim_addr[s]),
      .head_snooped     (queue_snooped[s]),
      .head_snoop_match (queue_snoop_match[s]),
      .pop              (queue_pop[s]),
      .snoop_active     (snoop_slice_active[s]),
      .snoop_addr       (snoop_slice_addr[s]),
      .snoop_done_hit   (snoop_slice_done_hit[s])
    );
  end

  // ================================================================ slice status and fill done
  logic [3:0]      slice_fill_done_q;
  logic [3:0][3:0] slice_fill_done_id_q;
  logic [3:0]      stat_hit_q;
  logic [3:0]      stat_ecc_corr_q;
  logic [3:0]      stat_ecc_uncorr_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n_q) begin
      slice_fill_done_q    <= '0;
      slice_fill_done_id_q <= '0;
      stat_hit_q           <= '0;
      stat_ecc_corr_q      <= '0;
      stat_ecc_uncorr_q    <= '0;
    end else begin
      slice_fill_done_q    <= slice_fill_done;
      slice_fill_done_id_q <= slice_fill_done_id;
      stat_hit_q           <= stat_hit;
      stat_ecc_corr_q      <= stat_ecc_corr;
      stat_ecc_uncorr_q    <= stat_ecc_uncorr;
    end
  end

  // ================================================================ tracker
  logic                 row_free_any;
  logic [5:0]           row_free_index;
  logic                 row_alloc;
  logic [39:6]          row_alloc_addr;
  logic [1:0]           row_alloc_slice;
  logic [1:0]           row_alloc_way;
  logic [3:0]           row_alloc_entry;
  logic                 row_alloc_snooped;
  logic                 row_alloc_snoop_match;
  logic [3:0]           alloc_block;
  logic [39:6]          check_addr;
  logic                 check_served;
  logic                 check_row_open;
  logic [1:0]           release_valid;
  logic [1:0][3:0]      release_entry;
  logic                 fill_write;
  logic [5:0]           fill_write_row;
  logic                 fill_read_request;
  logic                 fill_read_grant;
  logic [5:0]           fill_read_row;
  logic [511:0]         buffer_rdata;
  logic [7:0]           inject_mask;
  logic                 inject_arm;
  logic                 inject_used;
  logic [15:0]          entry_valid;
  logic [15:0]          entry_go;
  logic [15:0][1:0]     entry_slice;
  logic [15:0][39:6]    entry_addr;
  logic                 tracker_protocol_error;
  logic [1:0]           go_errors;
  logic [3:0]           tracker_wake;

  heron_tracker u_tracker (
    .clk                   (clk),
    .rst_n                 (core_rst_n_q),
    .scan_en               (scan_en),
    .miss_valid            (queue_valid),
    .miss_addr             (queue_addr),
    .miss_way              (queue_way),
    .miss_victim           (queue_victim),
    .miss_victim_addr      (queue_victim_addr),
    .miss_snooped          (queue_snooped),
    .miss_snoop_match      (queue_snoop_match),
    .miss_pop              (queue_pop),
    .alloc_block           (alloc_block),
    .check_addr            (check_addr),
    .check_served          (check_served),
    .check_row_open        (check_row_open),
    .row_free_any          (row_free_any),
    .row_free_index        (row_free_index),
    .row_alloc             (row_alloc),
    .row_alloc_addr        (row_alloc_addr),
    .row_alloc_slice       (row_alloc_slice),
    .row_alloc_way         (row_alloc_way),
    .row_alloc_entry       (row_alloc_entry),
    .row_alloc_snooped     (row_alloc_snooped),
    .row_alloc_snoop_match (row_alloc_snoop_match),
    .d2h_req_push          (d2h_req_push),
    .d2h_req_ready         (d2h_req_push_ready),
    .d2h_req_opcode        (d2h_req_push_opcode),
    .d2h_req_addr          (d2h_req_push_addr),
    .d2h_req_cqid          (d2h_req_push_cqid),
    .h2d_rsp_valid         (grant_valid),
    .h2d_rsp_opcode        (grant_opcode),
    .h2d_rsp_rspdata       (grant_rspdata),
    .h2d_rsp_cqid          (grant_cqid),
    .h2d_data_valid        (line_valid),
    .h2d_data_cqid         (line_cqid),
    .h2d_data_data         (line_data),
    .h2d_data_poison       (line_poison),
    .h2d_data_goerr        (line_goerr),
    .release_valid         (release_valid),
    .release_entry         (release_entry),
    .buffer_write          (fill_write),
    .buffer_write_row      (fill_write_row),
    .buffer_read_request   (fill_read_request),
    .buffer_read_row       (fill_read_row),
    .buffer_read_grant     (fill_read_grant),
    .buffer_rdata          (buffer_rdata),
    .inject_mask           (inject_mask),
    .inject_arm            (inject_arm),
    .inject_used           (inject_used),
    .fill_valid            (fill_valid),
    .fill_slice            (fill_slice),
    .fill_id               (fill_id),
    .fill_addr             (fill_addr),
    .fill_way              (fill_way),
    .fill_error            (fill_error),
    .fill_data             (fill_data),
    .fill_check            (fill_check),
    .fill_done             (slice_fill_done_q),
    .fill_done_id          (slice_fill_done_id_q),
    .entry_valid           (entry_valid),
    .entry_go              (entry_go),
    .entry_slice           (entry_slice),
    .entry_addr            (entry_addr),
    .protocol_error        (tracker_protocol_error),
    .go_errors             (go_errors),
    .miss_credit           (miss_credit),
    .wake_next             (tracker_wake)
  );

  // ================================================================ writeback rows
  logic [39:0]          row_snoop_set;
  logic [39:0]          row_snoop_hold;
  logic                 snoop_free_any;
  logic [2:0]           snoop_free_index;
  logic                 snoop_alloc;
  logic [2:0]           snoop_alloc_index;
  logic [11:0]          snoop_alloc_uqid;
  logic                 snoop_alloc_to_slice;
  logic [7:0]           snoop_done;
  logic [7:0]           snoop_done_hit;
  logic [39:0]          row_valid;
  logic [39:0]          row_pulled;
  logic [39:0][39:6]    row_addr;
  logic                 wb_write_request;
  logic                 wb_write_grant;
  logic [5:0]           wb_write_row;
  logic [511:0]         wb_write_data;
  logic                 wb_read_request;
  logic                 wb_read_grant;
  logic [5:0]           wb_read_row;
  logic                 rows_protocol_error;
  logic [7:0]           wb_uncorr;
  logic [3:0]           rows_wake;

  heron_evict_rows u_evict_rows (
    .clk                   (clk),
    .rst_n                 (core_rst_n_q),
    .scan_en               (scan_en),
    .row_free_any          (row_free_any),
    .row_free_index        (row_free_index),
    .row_alloc             (row_alloc),
    .row_alloc_addr        (row_alloc_addr),
    .row_alloc_slice       (row_alloc_slice),
    .row_alloc_way         (row_alloc_way),
    .row_alloc_entry       (row_alloc_entry),
    .row_alloc_snooped     (row_alloc_snooped),
    .row_alloc_snoop_match (row_alloc_snoop_match),
    .h2d_rsp_valid         (grant_valid),
    .h2d_rsp_opcode        (grant_opcode),
    .h2d_rsp_rspdata       (grant_rspdata),
    .h2d_rsp_cqid          (grant_cqid),
    .protocol_error        (rows_protocol_error),
    .row_snoop_set         (row_snoop_set),
    .row_snoop_hold        (row_snoop_hold),
    .slice_done            (snoop_slice_done),
    .slice_done_hit        (snoop_slice_done_hit),
    .snoop_free_any        (snoop_free_any),
    .snoop_free_index      (snoop_free_index),
    .snoop_alloc           (snoop_alloc),
    .snoop_alloc_index     (snoop_alloc_index),
    .snoop_alloc_uqid      (snoop_alloc_uqid),
    .snoop_alloc_to_slice  (snoop_alloc_to_slice),
    .snoop_done            (snoop_done),
    .snoop_done_hit        (snoop_done_hit),
    .row_valid             (row_valid),
    .row_pulled            (row_pulled),
    .row_addr              (row_addr),
    .own_valid             (own_valid),
    .own_kind              (own_kind),
    .own_addr              (own_addr),
    .own_way               (own_way),
    .own_id                (own_id),
    .release_valid         (release_valid),
    .release_entry         (release_entry),
    .wb_valid              (slice_wb_valid),
    .wb_kind               (slice_wb_kind),
    .wb_id                 (slice_wb_id),
    .wb_data               (slice_wb_data),
    .wb_check              (slice_wb_check),
    .wb_ack                (wb_ack),
    .buffer_write_request  (wb_write_request),
    .buffer_write_grant    (wb_write_grant),
    .buffer_write_row      (wb_write_row),
    .buffer_write_data     (wb_write_data),
    .buffer_read_request   (wb_read_request),
    .buffer_read_grant     (wb_read_grant),
    .buffer_read_row       (wb_read_row),
    .buffer_rdata          (buffer_rdata),
    .d2h_data_push         (d2h_data_push),
    .d2h_data_ready        (d2h_data_push_ready),
    .d2h_data_uqid         (d2h_data_push_uqid),
    .d2h_data_data         (d2h_data_push_data),
    .d2h_data_poison       (d2h_data_push_poison),
    .d2h_data_bogus        (d2h_data_push_bogus),
    .d2h_data_row          (d2h_data_push_row),
    .d2h_data_taken        (d2h_data_taken),
    .d2h_data_taken_row    (d2h_data_taken_row),
    .d2h_rsp_push          (d2h_rsp_push),
    .d2h_rsp_ready         (d2h_rsp_push_ready),
    .d2h_rsp_opcode        (d2h_rsp_push_opcode),
    .d2h_rsp_uqid          (d2h_rsp_push_uqid),
    .ecc_uncorr            (wb_uncorr),
    .wake_next             (rows_wake)
  );

  // ================================================================ snoop dispatch
  logic       snoop_protocol_error;
  logic [3:0] snoop_wake;

  heron_snoop u_snoop (
    .clk                  (clk),
    .rst_n                (core_rst_n_q),
    .scan_en              (scan_en),
    .request_valid        (snoop_valid),
    .request_taken        (snoop_taken),
    .request_opcode       (snoop_opcode),
    .request_addr         (snoop_addr),
    .request_uqid         (snoop_uqid),
    .busy_next            (snoop_busy_next),
    .check_addr           (check_addr),
    .check_served         (check_served),
    .check_row_open       (check_row_open),
    .entry_valid          (entry_valid),
    .entry_go             (entry_go),
    .entry_slice          (entry_slice),
    .entry_addr           (entry_addr),
    .row_valid            (row_valid),
    .row_pulled           (row_pulled),
    .row_addr             (row_addr),
    .row_snoop_set        (row_snoop_set),
    .row_snoop_hold       (row_snoop_hold),
    .alloc_block          (alloc_block),
    .snoop_free_any       (snoop_free_any),
    .snoop_free_index     (snoop_free_index),
    .snoop_alloc          (snoop_alloc),
    .snoop_alloc_index    (snoop_alloc_index),
    .snoop_alloc_uqid     (snoop_alloc_uqid),
    .snoop_alloc_to_slice (snoop_alloc_to_slice),
    .snoop_done           (snoop_done),
    .snoop_done_hit       (snoop_done_hit),
    .snp_valid            (snp_valid),
    .snp_addr             (snp_addr),
    .snp_id               (snp_id),
    .snp_done             (slice_snp_done),
    .snp_done_id          (slice_snp_done_id),
    .snp_done_hit         (slice_snp_done_hit),
    .slice_active         (snoop_slice_active),
    .slice_addr           (snoop_slice_addr),
    .slice_done           (snoop_slice_done),
    .slice_done_hit       (snoop_slice_done_hit),
    .protocol_error       (snoop_protocol_error),
    .wake_next            (snoop_wake)
  );

  // ================================================================ line buffer
  heron_line_buffer u_line_buffer (
    .clk               (clk),
    .fill_write        (fill_write),
    .fill_write_row    (fill_write_row),
    .fill_write_data   (line_data),
    .wb_write_request  (wb_write_request),
    .wb_write_grant    (wb_write_grant),
    .wb_write_row      (wb_write_row),
    .wb_write_data     (wb_write_data),
    .fill_read_request (fill_read_request),
    .fill_read_grant   (fill_read_grant),
    .fill_read_row     (fill_read_row),
    .wb_read_request   (wb_read_request),
    .wb_read_grant     (wb_read_grant),
    .wb_read_row       (wb_read_row),
    .rdata             (buffer_rdata)
  );

  // ================================================================ counters and status
  logic            count_misses_q;
  logic            count_evicts_q;
  logic            count_snoops_q;
  logic            protocol_error_q;
  logic [1:0]      go_errors_q;
  logic [7:0]      wb_uncorr_q;
  logic [4:0]      entries_in_use;
  logic [4:0]      entries_in_use_q;
  logic [4:0][3:0] rows_group;
  logic [4:0][3:0] rows_group_q;
  logic [5:0]      rows_in_use_q;
  logic [2:0]      count_hits;
  logic [2:0]      count_ecc_corr;
  logic [3:0]      count_ecc_uncorr;
  logic [2:0]      count_hits_q;
  logic [2:0]      count_ecc_corr_q;
  logic [3:0]      count_ecc_uncorr_q;

  // The increments are registered ahead of the counters, because the word
  // count of the writeback check and the 32-bit add do not fit in one cycle.
  always_comb begin
    count_hits       = 3'd0;
    count_ecc_corr   = 3'd0;
    count_ecc_uncorr = 4'd0;
    for (int s = 0; s < 4; s++) begin
      count_hits       = count_hits + 3'(stat_hit_q[s]);
      count_ecc_corr   = count_ecc_corr + 3'(stat_ecc_corr_q[s]);
      count_ecc_uncorr = count_ecc_uncorr + 4'(stat_ecc_uncorr_q[s]);
    end
    for (int w = 0; w < 8; w++) begin
      count_ecc_uncorr = count_ecc_uncorr + 4'(wb_uncorr_q[w]);
    end
  end

  // Occupancy is counted over two cycles, eight rows to a group.
  always_comb begin
    entries_in_use = 5'd0;
    for (int e = 0; e < 16; e++) begin
      entries_in_use = entries_in_use + 5'(entry_valid[e]);
    end
    for (int g = 0; g < 5; g++) begin
      rows_group[g] = 4'd0;
      for (int i = 0; i < 8; i++) begin
        rows_group[g] = rows_group[g] + 4'(row_valid[8*g+i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n_q) begin
      count_misses_q     <= 1'b0;
      count_evicts_q     <= 1'b0;
      count_snoops_q     <= 1'b0;
      protocol_error_q   <= 1'b0;
      go_errors_q        <= '0;
      wb_uncorr_q        <= '0;
      count_hits_q       <= '0;
      count_ecc_corr_q   <= '0;
      count_ecc_uncorr_q <= '0;
      entries_in_use_q   <= '0;
      rows_in_use_q      <= '0;
      rows_group_q       <= '0;
    end else begin
      count_misses_q     <= d2h_req_valid & d2h_req_ready & (d2h_req_opcode == D2H_RDOWN);
      count_evicts_q     <= d2h_req_valid & d2h_req_ready & (d2h_req_opcode == D2H_DIRTYEVICT);
      count_snoops_q     <= h2d_req_valid & h2d_req_ready;
      protocol_error_q   <= tracker_protocol_error | rows_protocol_error | snoop_protocol_error;
      go_errors_q        <= go_errors;
      wb_uncorr_q        <= wb_uncorr;

      count_hits_q       <= count_hits;
      count_ecc_corr_q   <= count_ecc_corr;
      count_ecc_uncorr_q <= count_ecc_uncorr;

      entries_in_use_q   <= entries_in_use;
      rows_group_q       <= rows_group;
      rows_in_use_q      <= 6'(rows_group_q[0]) + 6'(rows_group_q[1]) + 6'(rows_group_q[2])
                          + 6'(rows_group_q[3]) + 6'(rows_group_q[4]);
    end
  end

  // ================================================================ register block
  heron_csr u_csr (
    .clk_csr          (clk_csr),
    .csr_rst_n        (csr_rst_sync_n),
    .csr_core_rst_n   (csr_core_rst_sync_n),
    .csr_req          (csr_req),
    .csr_ack          (csr_ack),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .clk              (clk),
    .rst_n            (core_rst_n_q),
    .scan_en          (scan_en),
    .init_done        (init_done_q[2]),
    .entries_in_use   (entries_in_use_q),
    .rows_in_use      (rows_in_use_q),
    .protocol_error   (protocol_error_q),
    .count_hits       (count_hits_q),
    .count_misses     (count_misses_q),
    .count_snoops     (count_snoops_q),
    .count_evicts     (count_evicts_q),
    .count_ecc_corr   (count_ecc_corr_q),
    .count_ecc_uncorr (count_ecc_uncorr_q),
    .count_go_errors  (go_errors_q),
    .port_enable      (port_enable),
    .ecc_correct      (ecc_correct),
    .inject_mask      (inject_mask),
    .inject_arm       (inject_arm),
    .inject_used      (inject_used)
  );

  // ================================================================ slice wake and configuration
  // wake is high in every cycle in which a strobe reaches the slice, so it
  // is loaded from the next values of those strobe registers.
  logic [3:0] wake_q;
  logic       cfg_ecc_correct_q;

  always_ff @(posedge clk) begin
    if (!core_rst_sync_n) begin
      wake_q            <= 4'b1111;
      cfg_ecc_correct_q <= 1'b1;
    end else begin
      wake_q            <= crossbar_wake | tracker_wake | rows_wake | snoop_wake
                         | {4{(ecc_correct != cfg_ecc_correct_q) | ~core_rst_n_q}};
      cfg_ecc_correct_q <= ecc_correct;
    end
  end

  // ================================================================ scan
  // The top's own chains are tied off here and connected by scan
  // insertion. The slices' chains pass through.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // ================================================================ slices

  heron_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n_q),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .wake             (wake_q[0]),
    .req_valid        (slice_req_valid[0]),
    .req_port         (slice_req_port[0]),
    .req_op           (slice_req_op[0]),
    .req_addr         (slice_req_addr[0]),
    .req_opa          (slice_req_opa[0]),
    .req_opb          (slice_req_opb[0]),
    .req_tag          (slice_req_tag[0]),
    .req_credit       (slice_req_credit[0]),
    .rsp_valid        (slice_rsp_valid[0]),
    .rsp_port         (slice_rsp_port[0]),
    .rsp_data         (slice_rsp_data[0]),
    .rsp_tag          (slice_rsp_tag[0]),
    .rsp_status       (slice_rsp_status[0]),
    .rsp_credit       (slice_rsp_credit[0]),
    .fill_valid       (fill_valid[0]),
    .fill_slice       (fill_slice),
    .fill_id          (fill_id),
    .fill_addr        (fill_addr),
    .fill_way         (fill_way),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .fill_check       (fill_check),
    .fill_done        (slice_fill_done[0]),
    .fill_done_id     (slice_fill_done_id[0]),
    .miss_valid       (slice_miss_valid[0]),
    .miss_addr        (slice_miss_addr[0]),
    .miss_way         (slice_miss_way[0]),
    .miss_victim      (slice_miss_victim[0]),
    .miss_victim_addr (slice_miss_victim_addr[0]),
    .miss_credit      (miss_credit[0]),
    .own_valid        (own_valid[0]),
    .own_kind         (own_kind),
    .own_addr         (own_addr),
    .own_way          (own_way),
    .own_id           (own_id),
    .wb_valid         (slice_wb_valid[0]),
    .wb_kind          (slice_wb_kind[0]),
    .wb_id            (slice_wb_id[0]),
    .wb_addr          (slice_wb_addr[0]),
    .wb_data          (slice_wb_data[0]),
    .wb_check         (slice_wb_check[0]),
    .wb_ack           (wb_ack[0]),
    .snp_valid        (snp_valid[0]),
    .snp_addr         (snp_addr),
    .snp_id           (snp_id),
    .snp_done         (slice_snp_done[0]),
    .snp_done_id      (slice_snp_done_id[0]),
    .snp_done_hit     (slice_snp_done_hit[0]),
    .cfg_ecc_correct  (cfg_ecc_correct_q),
    .stat_init_done   (stat_init_done[0]),
    .stat_hit         (stat_hit[0]),
    .stat_miss        (stat_miss[0]),
    .stat_evict       (stat_evict[0]),
    .stat_ecc_corr    (stat_ecc_corr[0]),
    .stat_ecc_uncorr  (stat_ecc_uncorr[0])
  );

  heron_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n_q),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .wake             (wake_q[1]),
    .req_valid        (slice_req_valid[1]),
    .req_port         (slice_req_port[1]),
    .req_op           (slice_req_op[1]),
    .req_addr         (slice_req_addr[1]),
    .req_opa          (slice_req_opa[1]),
    .req_opb          (slice_req_opb[1]),
    .req_tag          (slice_req_tag[1]),
    .req_credit       (slice_req_credit[1]),
    .rsp_valid        (slice_rsp_valid[1]),
    .rsp_port         (slice_rsp_port[1]),
    .rsp_data         (slice_rsp_data[1]),
    .rsp_tag          (slice_rsp_tag[1]),
    .rsp_status       (slice_rsp_status[1]),
    .rsp_credit       (slice_rsp_credit[1]),
    .fill_valid       (fill_valid[1]),
    .fill_slice       (fill_slice),
    .fill_id          (fill_id),
    .fill_addr        (fill_addr),
    .fill_way         (fill_way),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .fill_check       (fill_check),
    .fill_done        (slice_fill_done[1]),
    .fill_done_id     (slice_fill_done_id[1]),
    .miss_valid       (slice_miss_valid[1]),
    .miss_addr        (slice_miss_addr[1]),
    .miss_way         (slice_miss_way[1]),
    .miss_victim      (slice_miss_victim[1]),
    .miss_victim_addr (slice_miss_victim_addr[1]),
    .miss_credit      (miss_credit[1]),
    .own_valid        (own_valid[1]),
    .own_kind         (own_kind),
    .own_addr         (own_addr),
    .own_way          (own_way),
    .own_id           (own_id),
    .wb_valid         (slice_wb_valid[1]),
    .wb_kind          (slice_wb_kind[1]),
    .wb_id            (slice_wb_id[1]),
    .wb_addr          (slice_wb_addr[1]),
    .wb_data          (slice_wb_data[1]),
    .wb_check         (slice_wb_check[1]),
    .wb_ack           (wb_ack[1]),
    .snp_valid        (snp_valid[1]),
    .snp_addr         (snp_addr),
    .snp_id           (snp_id),
    .snp_done         (slice_snp_done[1]),
    .snp_done_id      (slice_snp_done_id[1]),
    .snp_done_hit     (slice_snp_done_hit[1]),
    .cfg_ecc_correct  (cfg_ecc_correct_q),
    .stat_init_done   (stat_init_done[1]),
    .stat_hit         (stat_hit[1]),
    .stat_miss        (stat_miss[1]),
    .stat_evict       (stat_evict[1]),
    .stat_ecc_corr    (stat_ecc_corr[1]),
    .stat_ecc_uncorr  (stat_ecc_uncorr[1])
  );

  heron_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n_q),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .wake             (wake_q[2]),
    .req_valid        (slice_req_valid[2]),
    .req_port         (slice_req_port[2]),
    .req_op           (slice_req_op[2]),
    .req_addr         (slice_req_addr[2]),
    .req_opa          (slice_req_opa[2]),
    .req_opb          (slice_req_opb[2]),
    .req_tag          (slice_req_tag[2]),
    .req_credit       (slice_req_credit[2]),
    .rsp_valid        (slice_rsp_valid[2]),
    .rsp_port         (slice_rsp_port[2]),
    .rsp_data         (slice_rsp_data[2]),
    .rsp_tag          (slice_rsp_tag[2]),
    .rsp_status       (slice_rsp_status[2]),
    .rsp_credit       (slice_rsp_credit[2]),
    .fill_valid       (fill_valid[2]),
    .fill_slice       (fill_slice),
    .fill_id          (fill_id),
    .fill_addr        (fill_addr),
    .fill_way         (fill_way),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .fill_check       (fill_check),
    .fill_done        (slice_fill_done[2]),
    .fill_done_id     (slice_fill_done_id[2]),
    .miss_valid       (slice_miss_valid[2]),
    .miss_addr        (slice_miss_addr[2]),
    .miss_way         (slice_miss_way[2]),
    .miss_victim      (slice_miss_victim[2]),
    .miss_victim_addr (slice_miss_victim_addr[2]),
    .miss_credit      (miss_credit[2]),
    .own_valid        (own_valid[2]),
    .own_kind         (own_kind),
    .own_addr         (own_addr),
    .own_way          (own_way),
    .own_id           (own_id),
    .wb_valid         (slice_wb_valid[2]),
    .wb_kind          (slice_wb_kind[2]),
    .wb_id            (slice_wb_id[2]),
    .wb_addr          (slice_wb_addr[2]),
    .wb_data          (slice_wb_data[2]),
    .wb_check         (slice_wb_check[2]),
    .wb_ack           (wb_ack[2]),
    .snp_valid        (snp_valid[2]),
    .snp_addr         (snp_addr),
    .snp_id           (snp_id),
    .snp_done         (slice_snp_done[2]),
    .snp_done_id      (slice_snp_done_id[2]),
    .snp_done_hit     (slice_snp_done_hit[2]),
    .cfg_ecc_correct  (cfg_ecc_correct_q),
    .stat_init_done   (stat_init_done[2]),
    .stat_hit         (stat_hit[2]),
    .stat_miss        (stat_miss[2]),
    .stat_evict       (stat_evict[2]),
    .stat_ecc_corr    (stat_ecc_corr[2]),
    .stat_ecc_uncorr  (stat_ecc_uncorr[2])
  );

  heron_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n_q),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .wake             (wake_q[3]),
    .req_valid        (slice_req_valid[3]),
    .req_port         (slice_req_port[3]),
    .req_op           (slice_req_op[3]),
    .req_addr         (slice_req_addr[3]),
    .req_opa          (slice_req_opa[3]),
    .req_opb          (slice_req_opb[3]),
    .req_tag          (slice_req_tag[3]),
    .req_credit       (slice_req_credit[3]),
    .rsp_valid        (slice_rsp_valid[3]),
    .rsp_port         (slice_rsp_port[3]),
    .rsp_data         (slice_rsp_data[3]),
    .rsp_tag          (slice_rsp_tag[3]),
    .rsp_status       (slice_rsp_status[3]),
    .rsp_credit       (slice_rsp_credit[3]),
    .fill_valid       (fill_valid[3]),
    .fill_slice       (fill_slice),
    .fill_id          (fill_id),
    .fill_addr        (fill_addr),
    .fill_way         (fill_way),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .fill_check       (fill_check),
    .fill_done        (slice_fill_done[3]),
    .fill_done_id     (slice_fill_done_id[3]),
    .miss_valid       (slice_miss_valid[3]),
    .miss_addr        (slice_miss_addr[3]),
    .miss_way         (slice_miss_way[3]),
    .miss_victim      (slice_miss_victim[3]),
    .miss_victim_addr (slice_miss_victim_addr[3]),
    .miss_credit      (miss_credit[3]),
    .own_valid        (own_valid[3]),
    .own_kind         (own_kind),
    .own_addr         (own_addr),
    .own_way          (own_way),
    .own_id           (own_id),
    .wb_valid         (slice_wb_valid[3]),
    .wb_kind          (slice_wb_kind[3]),
    .wb_id            (slice_wb_id[3]),
    .wb_addr          (slice_wb_addr[3]),
    .wb_data          (slice_wb_data[3]),
    .wb_check         (slice_wb_check[3]),
    .wb_ack           (wb_ack[3]),
    .snp_valid        (snp_valid[3]),
    .snp_addr         (snp_addr),
    .snp_id           (snp_id),
    .snp_done         (slice_snp_done[3]),
    .snp_done_id      (slice_snp_done_id[3]),
    .snp_done_hit     (slice_snp_done_hit[3]),
    .cfg_ecc_correct  (cfg_ecc_correct_q),
    .stat_init_done   (stat_init_done[3]),
    .stat_hit         (stat_hit[3]),
    .stat_miss        (stat_miss[3]),
    .stat_evict       (stat_evict[3]),
    .stat_ecc_corr    (stat_ecc_corr[3]),
    .stat_ecc_uncorr  (stat_ecc_uncorr[3])
  );

endmodule
