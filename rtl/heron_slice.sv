// ============================================================================
// heron_slice.sv
// Cache slice partition: tags, data, ALU, pending queue
// ============================================================================

module heron_slice
  import heron_pkg::*;
#(
  parameter int PENDING_DEPTH = SLICE_PENDING_DEPTH,
  parameter int SCAN_CHAINS   = SLICE_SCAN_CHAINS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  input  logic                    wake,

  // request from the crossbar
  input  logic                    req_valid,
  input  logic                    req_port,
  input  logic [3:0]              req_op,
  input  logic [39:3]             req_addr,
  input  logic [63:0]             req_opa,
  input  logic [63:0]             req_opb,
  input  logic [11:0]             req_tag,
  output logic                    req_credit,

  // response to the merge
  output logic                    rsp_valid,
  output logic                    rsp_port,
  output logic [63:0]             rsp_data,
  output logic [11:0]             rsp_tag,
  output logic [1:0]              rsp_status,
  input  logic                    rsp_credit,

  // fill bus
  input  logic                    fill_valid,
  input  logic [1:0]              fill_slice,
  input  logic [3:0]              fill_id,
  input  logic [39:6]             fill_addr,
  input  logic [1:0]              fill_way,
  input  logic                    fill_error,
  input  logic [511:0]            fill_data,
  input  logic [63:0]             fill_check,
  output logic                    fill_done,
  output logic [3:0]              fill_done_id,

  // ownership and eviction requests
  output logic                    miss_valid,
  output logic [39:6]             miss_addr,
  output logic [1:0]              miss_way,
  output logic                    miss_victim,
  output logic [39:6]             miss_victim_addr,
  input  logic                    miss_credit,

  // pull or drop of a victim
  input  logic                    own_valid,
  input  logic [1:0]              own_kind,
  input  logic [39:6]             own_addr,
  input  logic [1:0]              own_way,
  input  logic [5:0]              own_id,

  // line out
  output logic                    wb_valid,
  output logic [1:0]              wb_kind,
  output logic [5:0]              wb_id,
  output logic [39:6]             wb_addr,
  output logic [511:0]            wb_data,
  output logic [63:0]             wb_check,
  input  logic                    wb_ack,

  // snoop
  input  logic                    snp_valid,
  input  logic [39:6]             snp_addr,
  input  logic [2:0]              snp_id,
  output logic                    snp_done,
  output logic [2:0]              snp_done_id,
  output logic                    snp_done_hit,

  // control and status
  input  logic                    cfg_ecc_correct,
  output logic                    stat_init_done,
  output logic                    stat_hit,
  output logic                    stat_miss,
  output logic                    stat_evict,
  output logic                    stat_ecc_corr,
  output logic                    stat_ecc_uncorr
);

  localparam int INDEX_W = $clog2(PENDING_DEPTH);

  // ---------------------------------------------------------------- reset and root clock gate
  // rst_n is retimed once on the free-running clock and is the synchronous
  // reset of every other flop, all of which sit behind the root gate.
  logic rst_q;
  logic gclk;
  logic root_enable;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  heron_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  assign scan_out = '0;

  // ---------------------------------------------------------------- pin capture
  logic rsp_credit_q;
  logic cfg_ecc_correct_q;

  always_ff @(posedge gclk) begin
    if (!rst_q) begin
      rsp_credit_q      <= 1'b0;
      cfg_ecc_correct_q <= 1'b1;
    end else begin
      rsp_credit_q      <= rsp_credit;
      cfg_ecc_correct_q <= cfg_ecc_correct;
    end
  end

  // The fill bus is taken by matching the outstanding misses, so the slice
  // needs no slice number. Scan is inserted later in the flow.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, test_mode, fill_slice};

  // ---------------------------------------------------------------- interconnect
  logic [33:0]              s1_line;
  logic [PENDING_DEPTH-1:0] s1_match;
  logic                     s2_new;
  logic [181:0]             s2_request;
  logic [INDEX_W-1:0]       alloc_index;
  logic [PENDING_DEPTH-1:0] entry_valid;
  logic                     leave_valid;
  logic                     queue_valid;
  logic                     queue_new;
  logic [INDEX_W-1:0]       queue_index;
  logic [2:0]               queue_reason;
  logic [PENDING_DEPTH-1:0] queue_same;
  logic                     take;
  logic                     replay_valid;
  logic [INDEX_W-1:0]       replay_index;
  logic [181:0]             replay_request;
  logic                     replay_error;
  logic [PENDING_DEPTH-1:0] replay_mask;
  logic [3:0]               protect_ways;
  logic                     snoop_protect;

  logic         s1_read;
  logic [5:0]   s1_set;
  logic         s2_first;
  logic [5:0]   s2_set;
  logic [25:0]  s2_tag;
  logic [3:0]   s2_match;
  logic [7:0]   s2_state;
  logic [103:0] s2_tags;
  logic         tag_write_pending;
  logic         sweep_active;
  logic         victim_write;
  logic [1:0]   victim_way;
  logic [27:0]  victim_data;
  logic         lineop_tag_write;
  logic [1:0]   lineop_tag_way;
  logic [5:0]   lineop_tag_set;
  logic [27:0]  lineop_tag_data;
  logic         snoop_read;
  logic [3:0]   snoop_match;
  logic [7:0]   snoop_state;

  logic        stop;
  logic        snoop_active;
  logic [33:0] snoop_line;
  logic        table_hit;
  logic [3:0]  reserved_ways;
  logic [3:0]  snoop_ways;
  logic        credit_ok;
  logic        miss_go;
  logic [33:0] s2_line;
  logic [1:0]  miss_way_next;
  logic        touch_valid;
  logic [5:0]  touch_set;
  logic [1:0]  touch_way;
  logic        slots_free;

  logic [4:0]   hazard_hit;
  logic [135:0] hazard_line;
  logic [11:0]  hazard_word;
  logic [5:0]   busy_hit;
  logic [47:0]  busy_row;
  logic         set_free_valid;
  logic [5:0]   set_free_set;
  logic         s2_valid;
  logic         launch;
  logic         launch_hit;
  logic [1:0]   s2_way;
  logic         s2_read;
  logic [1:0]   s2_bypass_word;
  logic [1:0]   s2_bypass_row;
  logic         room;

  logic         read_valid;
  logic [2:0]   read_word;
  logic [7:0]   read_row;
  logic         write_valid;
  logic [2:0]   write_word;
  logic [7:0]   write_row;
  logic [63:0]  write_data;
  logic [63:0]  write_check;
  logic         slot_write;
  logic         slot_read;
  logic [7:0]   slot_row;
  logic [511:0] slot_data;
  logic [63:0]  slot_check;
  logic [511:0] word_data;
  logic [63:0]  check_data;

  logic        response_valid;
  logic        response_port;
  logic [63:0] response_data;
  logic [11:0] response_tag;
  logic [1:0]  response_status;

  logic        line_event_valid;
  logic [33:0] line_event_line;
  logic        line_event_fill;
  logic        line_event_error;
  logic [1:0]  line_event_way;
  logic        credit_event;

  logic ctrl_busy;
  logic exec_busy;
  logic pending_busy;
  logic lineop_busy;
  logic rsp_busy;

  // ---------------------------------------------------------------- root gate enable
  // wake arrives half a period after the leaf clock and meets the root gate,
  // which is clocked a whole subtree earlier. It therefore enters the enable
  // in the last gate, and synthesis keeps the internal terms apart.
  (* keep *) logic work_any;

  assign work_any    = ~rst_q | ctrl_busy | exec_busy | pending_busy | lineop_busy | rsp_busy
                     | sweep_active | tag_write_pending | rsp_credit_q;
  assign root_enable = wake | work_any;

  // ---------------------------------------------------------------- S1, S2 and launch
  heron_slice_ctrl #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) u_ctrl (
    .clk               (gclk),
    .rst_n             (rst_q),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_port          (req_port),
    .req_op            (req_op),
    .req_addr          (req_addr),
    .req_opa           (req_opa),
    .req_opb           (req_opb),
    .req_tag           (req_tag),
    .req_credit        (req_credit),
    .s1_line           (s1_line),
    .s1_match          (s1_match),
    .s2_new            (s2_new),
    .s2_request        (s2_request),
    .alloc_index       (alloc_index),
    .entry_valid       (entry_valid),
    .leave_valid       (leave_valid),
    .queue_valid       (queue_valid),
    .queue_new         (queue_new),
    .queue_index       (queue_index),
    .queue_reason      (queue_reason),
    .queue_same        (queue_same),
    .take              (take),
    .replay_valid      (replay_valid),
    .replay_index      (replay_index),
    .replay_request    (replay_request),
    .replay_error      (replay_error),
    .replay_mask       (replay_mask),
    .protect_ways      (protect_ways),
    .s1_read           (s1_read),
    .s1_set            (s1_set),
    .s2_first          (s2_first),
    .s2_set            (s2_set),
    .s2_tag            (s2_tag),
    .s2_match          (s2_match),
    .s2_state          (s2_state),
    .s2_tags           (s2_tags),
    .tag_write_pending (tag_write_pending),
    .sweep_active      (sweep_active),
    .victim_write      (victim_write),
    .victim_way        (victim_way),
    .victim_data       (victim_data),
    .stop              (stop),
    .snoop_read        (snoop_read),
    .snoop_active      (snoop_active),
    .snoop_line        (snoop_line),
    .table_hit         (table_hit),
    .reserved_ways     (reserved_ways),
    .snoop_ways        (snoop_ways),
    .credit_ok         (credit_ok),
    .miss_go           (miss_go),
    .s2_line           (s2_line),
    .miss_way_next     (miss_way_next),
    .touch_valid       (touch_valid),
    .touch_set         (touch_set),
    .touch_way         (touch_way),
    .slots_free        (slots_free),
    .hazard_hit        (hazard_hit),
    .hazard_line       (hazard_line),
    .hazard_word       (hazard_word),
    .busy_hit          (busy_hit),
    .busy_row          (busy_row),
    .s2_valid          (s2_valid),
    .launch            (launch),
    .launch_hit        (launch_hit),
    .s2_way            (s2_way),
    .s2_read           (s2_read),
    .s2_bypass_word    (s2_bypass_word),
    .s2_bypass_row     (s2_bypass_row),
    .room              (room),
    .miss_valid        (miss_valid),
    .miss_addr         (miss_addr),
    .miss_way          (miss_way),
    .miss_victim       (miss_victim),
    .miss_victim_addr  (miss_victim_addr),
    .stat_hit          (stat_hit),
    .stat_miss         (stat_miss),
    .stat_evict        (stat_evict),
    .busy              (ctrl_busy)
  );

  // ---------------------------------------------------------------- tags
  heron_slice_tags u_tags (
    .clk           (gclk),
    .rst_n         (rst_q),
    .s1_read       (s1_read),
    .s1_set        (s1_set),
    .snoop_read    (snoop_read),
    .snoop_set     (snoop_line[7:2]),
    .write_load    (victim_write | lineop_tag_write),
    .write_way     (lineop_tag_write ? lineop_tag_way : victim_way),
    .write_set     (lineop_tag_write ? lineop_tag_set : s2_set),
    .write_data    (lineop_tag_write ? lineop_tag_data : victim_data),
    .write_pending (tag_write_pending),
    .s2_first      (s2_first),
    .s2_set        (s2_set),
    .s2_tag        (s2_tag),
    .s2_match      (s2_match),
    .s2_state      (s2_state),
    .s2_tags       (s2_tags),
    .snoop_tag     (snoop_line[33:8]),
    .snoop_match   (snoop_match),
    .snoop_state   (snoop_state),
    .sweep_active  (sweep_active),
    .init_done     (stat_init_done)
  );

  // ---------------------------------------------------------------- pending queue
  heron_slice_pending #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk              (gclk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .s1_line          (s1_line),
    .s1_match         (s1_match),
    .s2_new           (s2_new),
    .s2_request       (s2_request),
    .alloc_index      (alloc_index),
    .entry_valid      (entry_valid),
    .leave_valid      (leave_valid),
    .queue_valid      (queue_valid),
    .queue_new        (queue_new),
    .queue_index      (queue_index),
    .queue_reason     (queue_reason),
    .queue_same       (queue_same),
    .take             (take),
    .replay_valid     (replay_valid),
    .replay_index     (replay_index),
    .replay_request   (replay_request),
    .replay_error     (replay_error),
    .replay_mask      (replay_mask),
    .line_event_valid (line_event_valid),
    .line_event_line  (line_event_line),
    .line_event_fill  (line_event_fill),
    .line_event_error (line_event_error),
    .line_event_way   (line_event_way),
    .set_event_valid  (set_free_valid),
    .set_event_set    (set_free_set),
    .credit_event     (credit_event),
    .s2_set           (s2_set),
    .protect_ways     (protect_ways),
    .snoop_line       (snoop_line),
    .snoop_protect    (snoop_protect),
    .busy             (pending_busy)
  );

  // ---------------------------------------------------------------- fill, pull, drop and snoop
  heron_slice_lineop #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) u_lineop (
    .clk               (gclk),
    .rst_n             (rst_q),
    .scan_en           (scan_en),
    .fill_valid        (fill_valid),
    .fill_id           (fill_id),
    .fill_addr         (fill_addr),
    .fill_way          (fill_way),
    .fill_error        (fill_error),
    .fill_data         (fill_data),
    .fill_check        (fill_check),
    .fill_done         (fill_done),
    .fill_done_id      (fill_done_id),
    .own_valid         (own_valid),
    .own_kind          (own_kind),
    .own_addr          (own_addr),
    .own_way           (own_way),
    .own_id            (own_id),
    .wb_valid          (wb_valid),
    .wb_kind           (wb_kind),
    .wb_id             (wb_id),
    .wb_addr           (wb_addr),
    .wb_data           (wb_data),
    .wb_check          (wb_check),
    .wb_ack            (wb_ack),
    .snp_valid         (snp_valid),
    .snp_addr          (snp_addr),
    .snp_id            (snp_id),
    .snp_done          (snp_done),
    .snp_done_id       (snp_done_id),
    .snp_done_hit      (snp_done_hit),
    .miss_go           (miss_go),
    .miss_line         (s2_line),
    .miss_way          (miss_way_next),
    .miss_credit       (miss_credit),
    .credit_ok         (credit_ok),
    .s2_line           (s2_line),
    .table_hit         (table_hit),
    .reserved_ways     (reserved_ways),
    .snoop_ways        (snoop_ways),
    .snoop_active      (snoop_active),
    .snoop_line        (snoop_line),
    .snoop_protect     (snoop_protect),
    .slots_free        (slots_free),
    .stop              (stop),
    .slot_write        (slot_write),
    .slot_read         (slot_read),
    .slot_row          (slot_row),
    .slot_data         (slot_data),
    .slot_check        (slot_check),
    .word_data         (word_data),
    .check_data        (check_data),
    .tag_write_pending (tag_write_pending),
    .tag_write_load    (lineop_tag_write),
    .tag_write_way     (lineop_tag_way),
    .tag_write_set     (lineop_tag_set),
    .tag_write_data    (lineop_tag_data),
    .snoop_read        (snoop_read),
    .snoop_match       (snoop_match),
    .snoop_state       (snoop_state),
    .busy_hit          (busy_hit),
    .busy_row          (busy_row),
    .line_event_valid  (line_event_valid),
    .line_event_line   (line_event_line),
    .line_event_fill   (line_event_fill),
    .line_event_error  (line_event_error),
    .line_event_way    (line_event_way),
    .credit_event      (credit_event),
    .touch_valid       (touch_valid),
    .touch_set         (touch_set),
    .touch_way         (touch_way),
    .busy              (lineop_busy)
  );

  // ---------------------------------------------------------------- S3 to S8
  heron_slice_exec u_exec (
    .clk             (gclk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .cfg_ecc_correct (cfg_ecc_correct_q),
    .s2_valid        (s2_valid),
    .launch          (launch),
    .launch_hit      (launch_hit),
    .s2_request      (s2_request),
    .s2_way          (s2_way),
    .s2_read         (s2_read),
    .s2_bypass_word  (s2_bypass_word),
    .s2_bypass_row   (s2_bypass_row),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_row        (read_row),
    .write_valid     (write_valid),
    .write_word      (write_word),
    .write_row       (write_row),
    .write_data      (write_data),
    .write_check     (write_check),
    .word_data       (word_data),
    .check_data      (check_data),
    .hazard_hit      (hazard_hit),
    .hazard_line     (hazard_line),
    .hazard_word     (hazard_word),
    .busy_hit        (busy_hit),
    .busy_row        (busy_row),
    .set_free_valid  (set_free_valid),
    .set_free_set    (set_free_set),
    .response_valid  (response_valid),
    .response_port   (response_port),
    .response_data   (response_data),
    .response_tag    (response_tag),
    .response_status (response_status),
    .stat_ecc_corr   (stat_ecc_corr),
    .stat_ecc_uncorr (stat_ecc_uncorr),
    .busy            (exec_busy)
  );

  // ---------------------------------------------------------------- data SRAMs
  heron_slice_data u_data (
    .clk         (gclk),
    .rst_n       (rst_q),
    .work        (exec_busy | lineop_busy),
    .read_valid  (read_valid),
    .read_word   (read_word),
    .read_row    (read_row),
    .write_valid (write_valid),
    .write_word  (write_word),
    .write_row   (write_row),
    .write_data  (write_data),
    .write_check (write_check),
    .slot_write  (slot_write),
    .slot_read   (slot_read),
    .slot_row    (slot_row),
    .slot_data   (slot_data),
    .slot_check  (slot_check),
    .word_data   (word_data),
    .check_data  (check_data)
  );

  // ---------------------------------------------------------------- responses
  heron_slice_rsp u_rsp (
    .clk           (gclk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .launch        (launch),
    .room          (room),
    .in_valid      (response_valid),
    .in_port       (response_port),
    .in_data       (response_data),
    .in_tag        (response_tag),
    .in_status     (response_status),
    .credit_return (rsp_credit_q),
    .rsp_valid     (rsp_valid),
    .rsp_port      (rsp_port),
    .rsp_data      (rsp_data),
    .rsp_tag       (rsp_tag),
    .rsp_status    (rsp_status),
    .busy          (rsp_busy)
  );

endmodule
