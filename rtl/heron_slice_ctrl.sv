// ============================================================================
// heron_slice_ctrl.sv
// S1 and S2, launch rule, bypass and SRAM reservations
// ============================================================================

module heron_slice_ctrl
  import heron_pkg::*;
#(
  parameter int PENDING_DEPTH = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // request pins
  input  logic                             req_valid,
  input  logic                             req_port,
  input  logic [3:0]                       req_op,
  input  logic [36:0]                      req_addr,
  input  logic [63:0]                      req_opa,
  input  logic [63:0]                      req_opb,
  input  logic [11:0]                      req_tag,
  output logic                             req_credit,

  // pending queue
  output logic [33:0]                      s1_line,
  input  logic [PENDING_DEPTH-1:0]         s1_match,
  output logic                             s2_new,
  output logic [181:0]                     s2_request,
  input  logic [$clog2(PENDING_DEPTH)-1:0] alloc_index,
  input  logic [PENDING_DEPTH-1:0]         entry_valid,
  output logic                             leave_valid,
  output logic                             queue_valid,
  output logic                             queue_new,
  output logic [$clog2(PENDING_DEPTH)-1:0] queue_index,
  output logic [2:0]                       queue_reason,
  output logic [PENDING_DEPTH-1:0]         queue_same,
  output logic                             take,
  input  logic                             replay_valid,
  input  logic [$clog2(PENDING_DEPTH)-1:0] replay_index,
  input  logic [181:0]                     replay_request,
  input  logic                             replay_error,
  input  logic [PENDING_DEPTH-1:0]         replay_mask,
  input  logic [3:0]                       protect_ways,

  // tag SRAMs
  output logic                             s1_read,
  output logic [5:0]                       s1_set,
  output logic                             s2_first,
  output logic [5:0]                       s2_set,
  output logic [25:0]                      s2_tag,
  input  logic [3:0]                       s2_match,
  input  logic [7:0]                       s2_state,
  input  logic [103:0]                     s2_tags,
  input  logic                             tag_write_pending,
  input  logic                             sweep_active,
  output logic                             victim_write,
  output logic [1:0]                       victim_way,
  output logic [27:0]                      victim_data,

  // fill, pull, drop and snoop
  input  logic                             stop,
  input  logic                             snoop_read,
  input  logic                             snoop_active,
  input  logic [33:0]                      snoop_line,
  input  logic                             table_hit,
  input  logic [3:0]                       reserved_ways,
  input  logic [3:0]                       snoop_ways,
  input  logic                             credit_ok,
  output logic                             miss_go,
  output logic [33:0]                      s2_line,
  output logic [1:0]                       miss_way_next,
  input  logic                             touch_valid,
  input  logic [5:0]                       touch_set,
  input  logic [1:0]                       touch_way,
  output logic                             slots_free,

  // launched ops
  input  logic [4:0]                       hazard_hit,
  input  logic [135:0]                     hazard_line,
  input  logic [11:0]                      hazard_word,
  input  logic [5:0]                       busy_hit,
  input  logic [47:0]                      busy_row,
  output logic                             s2_valid,
  output logic                             launch,
  output logic                             launch_hit,
  output logic [1:0]                       s2_way,
  output logic                             s2_read,
  output logic [1:0]                       s2_bypass_word,
  output logic [1:0]                       s2_bypass_row,
  input  logic                             room,

  // miss and counters
  output logic                             miss_valid,
  output logic [33:0]                      miss_addr,
  output logic [1:0]                       miss_way,
  output logic                             miss_victim,
  output logic [33:0]                      miss_victim_addr,
  output logic                             stat_hit,
  output logic                             stat_miss,
  output logic                             stat_evict,

  output logic                             busy
);

  localparam int N       = PENDING_DEPTH;
  localparam int INDEX_W = $clog2(PENDING_DEPTH);

  localparam logic [2:0] REASON_FILL        = 3'd0;
  localparam logic [2:0] REASON_EVICT_SNOOP = 3'd1;
  localparam logic [2:0] REASON_OLDER       = 3'd2;
  localparam logic [2:0] REASON_WAY         = 3'd3;
  localparam logic [2:0] REASON_CREDIT      = 3'd4;

  logic s2_hold;
  logic s1_advance;

  // ---------------------------------------------------------------- input buffer
  // Every arriving request is written at the write pointer, whether it is
  // kept or goes straight to S1, so the storage never waits for the S2
  // decision. Only the pointers and the count follow that decision.
  localparam int COUNT_W = $clog2(PENDING_DEPTH + 1);

  localparam logic [INDEX_W-1:0] LAST_SLOT  = INDEX_W'(N - 1);
  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(N);

  logic [181:0]       pin_request;
  logic [181:0]       buffer_entry [N];
  logic [181:0]       buffer_head;
  logic [INDEX_W-1:0] buffer_read;
  logic [INDEX_W-1:0] buffer_write;
  logic [COUNT_W-1:0] buffer_count;
  logic               buffer_empty;
  logic               buffer_full;
  logic               buffer_push;
  logic               buffer_pop;

  assign pin_request = {req_port, req_op, req_addr, req_opa, req_opb, req_tag};

  for (genvar slot = 0; slot < N; slot++) begin : g_buffer
    logic         slot_clk;
    logic [181:0] stored;

    heron_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((req_valid & (buffer_write == INDEX_W'(slot))) | !rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= pin_request;
      end
    end

    assign buffer_entry[slot] = stored;
  end

  assign buffer_head  = buffer_entry[buffer_read];
  assign buffer_empty = (buffer_count == '0);
  assign buffer_full  = (buffer_count == FULL_COUNT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read  <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_pop) begin
        buffer_read <= (buffer_read == LAST_SLOT) ? '0 : buffer_read + 1'b1;
      end

      if (buffer_push) begin
        buffer_write <= (buffer_write == LAST_SLOT) ? '0 : buffer_write + 1'b1;
      end

      if (buffer_push && !buffer_pop) begin
        buffer_count <= buffer_count + 1'b1;
      end else if (buffer_pop && !buffer_push) begin
        buffer_count <= buffer_count - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- S1 input register
  // Replays first, then the buffer, then the pins, so requests keep their
  // arrival order.
  logic               s1_valid;
  logic [181:0]       s1_request;
  logic               s1_replay;
  logic [INDEX_W-1:0] s1_index;
  logic               s1_error;
  logic [N-1:0]       s1_mask;
  logic               s1_free;
  logic               s1_load;
  logic               s1_direct;
  logic               s1_clk;

  assign s1_free     = ~s1_valid | s1_advance;
  assign s1_load     = s1_free & (replay_valid | ~buffer_empty | req_valid);
  assign take        = s1_free & replay_valid;
  assign buffer_pop  = s1_free & ~replay_valid & ~buffer_empty;
  assign s1_direct   = s1_free & ~replay_valid & buffer_empty & req_valid;
  assign buffer_push = req_valid & ~s1_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_replay <= 1'b0;
      s1_index  <= '0;
      s1_error  <= 1'b0;
    end else if (s1_free) begin
      s1_valid  <= s1_load;
      s1_replay <= replay_valid;
      s1_index  <= replay_index;
      s1_error  <= replay_valid & replay_error;
    end
  end

  heron_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load | !rst_n),
    .test_enable (scan_en),
    .gclk        (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (!rst_n) begin
      s1_request <= '0;
      s1_mask    <= '0;
    end else begin
      s1_mask <= replay_mask;
      if (replay_valid) begin
        s1_request <= replay_request;
      end else if (!buffer_empty) begin
        s1_request <= buffer_head;
      end else begin
        s1_request <= pin_request;
      end
    end
  end

  assign s1_line = s1_request[176:143];
  assign s1_set  = s1_line[7:2];

  // ---------------------------------------------------------------- tag port
  logic tag_port_busy;

  assign tag_port_busy = tag_write_pending | snoop_read | sweep_active;
  assign s1_advance    = s1_valid & ~tag_port_busy & (~s2_valid | ~s2_hold);
  assign s1_read       = s1_advance;

  // ---------------------------------------------------------------- replacement state
  // A touch is applied one edge after its launch or fill, from registers.
  // The lookup in S1 sees a registered touch of its set through the bypass,
  // so S2 gets the state that an immediate update would have given.
  logic [2:0] plru [64];
  logic [2:0] s1_plru;
  logic       hit;
  logic [1:0] hit_way;
  logic       touch_hit;
  logic [5:0] touch_hit_set;
  logic [1:0] touch_hit_way;
  logic       touch_fill;
  logic [5:0] touch_fill_set;
  logic [1:0] touch_fill_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_hit      <= 1'b0;
      touch_hit_set  <= '0;
      touch_hit_way  <= '0;
      touch_fill     <= 1'b0;
      touch_fill_set <= '0;
      touch_fill_way <= '0;
    end else begin
      touch_hit      <= launch & launch_hit;
      touch_hit_set  <= s2_set;
      touch_hit_way  <= hit_way;
      touch_fill     <= touch_valid;
      touch_fill_set <= touch_set;
      touch_fill_way <= touch_way;
    end
  end

  for (genvar set = 0; set < 64; set++) begin : g_plru
    logic       hit_here;
    logic       touch_now;
    logic [1:0] touch_now_way;

    assign hit_here      = touch_hit & (touch_hit_set == 6'(set));
    assign touch_now     = hit_here | (touch_fill & (touch_fill_set == 6'(set)));
    assign touch_now_way = hit_here ? touch_hit_way : touch_fill_way;

    // each bit points away from the way used last
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        plru[set] <= '0;
      end else if (touch_now) begin
        plru[set][0] <= ~touch_now_way[1];
        if (touch_now_way[1]) begin
          plru[set][2] <= ~touch_now_way[0];
        end else begin
          plru[set][1] <= ~touch_now_way[0];
        end
      end
    end
  end

  // S1 bypass
  logic [2:0] s1_plru_stored;
  logic       s1_hit_here;
  logic       s1_touch;
  logic [1:0] s1_touch_way;

  assign s1_plru_stored = plru[s1_set];

  assign s1_hit_here  = touch_hit & (touch_hit_set == s1_set);
  assign s1_touch     = s1_hit_here | (touch_fill & (touch_fill_set == s1_set));
  assign s1_touch_way = s1_hit_here ? touch_hit_way : touch_fill_way;

  always_comb begin
    s1_plru = s1_plru_stored;
    if (s1_touch) begin
      s1_plru[0] = ~s1_touch_way[1];
      if (s1_touch_way[1]) begin
        s1_plru[2] = ~s1_touch_way[0];
      end else begin
        s1_plru[1] = ~s1_touch_way[0];
      end
    end
  end

  // ---------------------------------------------------------------- S2 register
  logic [2:0]         s1_word;
  logic [4:0]         s1_same_line;
  logic [4:0]         s1_same_word;
  logic [4:0]         s2_same_line;
  logic [4:0]         s2_same_word;
  logic [INDEX_W-1:0] s2_index;
  logic               s2_replay;
  logic               s2_error;
  logic [N-1:0]       s2_mask;
  logic [N-1:0]       s2_line_match;
  logic               s2_match_prev;
  logic               s2_prev_alloc;
  logic [INDEX_W-1:0] s2_prev_index;
  logic [2:0]         s2_plru;
  logic               s2_leave;
  logic               queue;
  logic               s2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      s2_first      <= 1'b0;
      s2_replay     <= 1'b0;
      s2_index      <= '0;
      s2_error      <= 1'b0;
      s2_prev_alloc <= 1'b0;
      s2_prev_index <= '0;
    end else begin
      s2_valid <= s1_advance | (s2_valid & s2_hold);
      s2_first <= s1_advance;
      if (s1_advance) begin
        s2_replay     <= s1_replay;
        s2_index      <= s1_index;
        s2_error      <= s1_error;
        s2_prev_alloc <= queue & ~s2_replay;
        s2_prev_index <= alloc_index;
      end
    end
  end

  heron_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_advance | !rst_n),
    .test_enable (scan_en),
    .gclk        (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (!rst_n) begin
      s2_request    <= '0;
      s2_mask       <= '0;
      s2_line_match <= '0;
      s2_match_prev <= 1'b0;
      s2_plru       <= '0;
    end else begin
      s2_request    <= s1_request;
      s2_mask       <= s1_mask;
      s2_line_match <= s1_match;
      s2_match_prev <= s1_same_line[0];
      s2_plru       <= s1_plru;
    end
  end

  logic [2:0] s2_word;

  assign s2_line = s2_request[176:143];
  assign s2_word = s2_request[142:140];
  assign s2_set  = s2_line[7:2];
  assign s2_tag  = s2_line[33:8];
  assign s2_new  = s2_valid & ~s2_replay;

  // ---------------------------------------------------------------- hazards and bypass
  // Ops one and two ahead serve a younger op of their line through the
  // bypasses. Ops three to five ahead can serve it only through a younger
  // op of the line that is one or two ahead.
  logic [4:0] same_line;
  logic [4:0] same_word;
  logic       bypassed;
  logic       hazard;

  // The line and word compares are made in S1 against the ops that will be
  // one to five ahead once it reaches S2, and shifted along while it waits
  // there, so S2 only qualifies them with the stage valids.
  assign s1_word = s1_request[142:140];

  assign s1_same_line[0] = (s1_line == s2_line);
  assign s1_same_word[0] = s1_same_line[0] & (s1_word == s2_word);

  for (genvar ahead = 1; ahead < 5; ahead++) begin : g_s1_ahead
    assign s1_same_line[ahead] = (s1_line == hazard_line[34*(ahead-1) +: 34]);
    assign s1_same_word[ahead] = s1_same_line[ahead] & (s1_word == hazard_word[3*(ahead-1) +: 3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_same_line <= '0;
      s2_same_word <= '0;
    end else if (s1_advance) begin
      s2_same_line <= s1_same_line;
      s2_same_word <= s1_same_word;
    end else begin
      s2_same_line <= {s2_same_line[3:0], 1'b0};
      s2_same_word <= {s2_same_word[3:0], 1'b0};
    end
  end

  assign same_line = hazard_hit & s2_same_line;
  assign same_word = hazard_hit & s2_same_word;

  assign bypassed       = same_word[0] | same_word[1];
  assign s2_bypass_word = {~same_word[0] & same_word[1], same_word[0]};
  assign s2_bypass_row  = {~same_line[0] & same_line[1], same_line[0]};
  assign hazard         = (|same_word[4:2] & ~bypassed) | (|same_line[4:2] & ~(same_line[0] | same_line[1]));

  // ---------------------------------------------------------------- SRAM reservations
  // Bit d of a row marks the edge d+1 edges ahead. A launch reads one edge
  // after S3 is loaded and writes six edges after it.
  logic [5:0] reserve_word [8];
  logic [5:0] reserve_check;
  logic       read_busy;

  assign read_busy = ~bypassed & (reserve_word[s2_word][1] | reserve_check[1]);

  always_comb begin
    slots_free = ~reserve_check[0];
    for (int word = 0; word < 8; word++) begin
      slots_free = slots_free & ~reserve_word[word][0];
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_reserve
    logic mine;

    assign mine = launch & launch_hit & (s2_word == 3'(word));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserve_word[word] <= '0;
      end else begin
        reserve_word[word] <= {mine, reserve_word[word][5:2], reserve_word[word][1] | (mine & s2_read)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_check <= '0;
    end else begin
      reserve_check <= {launch & launch_hit, reserve_check[5:2], reserve_check[1] | (launch & launch_hit & s2_read)};
    end
  end

  // ---------------------------------------------------------------- tag compare
  logic [3:0] state_invalid;
  logic [3:0] state_modified;
  logic [3:0] state_evicting;
  logic [3:0] hit_ways;
  logic       evicting;

  for (genvar way = 0; way < 4; way++) begin : g_state
    assign state_invalid[way]  = s2_state[2*way +: 2] == TAG_INVALID;
    assign state_modified[way] = s2_state[2*way +: 2] == TAG_MODIFIED;
    assign state_evicting[way] = s2_state[2*way +: 2] == TAG_EVICTING;
  end

  assign hit_ways = s2_match & state_modified;
  assign hit      = |hit_ways;
  assign evicting = |(s2_match & state_evicting);
  assign hit_way  = {hit_ways[2] | hit_ways[3], hit_ways[1] | hit_ways[3]};

  // ---------------------------------------------------------------- victim choice
  logic [3:0] stage_ways;
  logic [3:0] eligible;
  logic [3:0] free_ways;
  logic [3:0] victim_ways;
  logic       any_eligible;
  logic       free_found;
  logic [1:0] free_way;
  logic [1:0] plru_way;
  logic [1:0] chosen_way;
  logic       go_right;

  always_comb begin
    stage_ways = '0;
    for (int stage = 0; stage < 6; stage++) begin
      if (busy_hit[stage] && busy_row[8*stage +: 6] == s2_set) begin
        stage_ways[busy_row[8*stage+6 +: 2]] = 1'b1;
      end
    end
  end

  assign eligible     = ~state_evicting & ~reserved_ways & ~stage_ways & ~protect_ways & ~snoop_ways;
  assign free_ways    = eligible & state_invalid;
  assign victim_ways  = eligible & state_modified;
  assign any_eligible = |free_ways | |victim_ways;
  assign free_found   = |free_ways;

  always_comb begin
    free_way = '0;
    for (int way = 3; way >= 0; way--) begin
      if (free_ways[way]) begin
        free_way = 2'(way);
      end
    end
  end

  // tree pseudo-LRU among the eligible Modified ways
  assign go_right = (victim_ways[2] | victim_ways[3]) & (s2_plru[0] | ~(victim_ways[0] | victim_ways[1]));

  always_comb begin
    if (go_right) begin
      plru_way = (victim_ways[3] && (s2_plru[2] || !victim_ways[2])) ? 2'd3 : 2'd2;
    end else begin
      plru_way = (victim_ways[1] && (s2_plru[1] || !victim_ways[0])) ? 2'd1 : 2'd0;
    end
  end

  assign chosen_way    = free_found ? free_way : plru_way;
  assign miss_way_next = chosen_way;

  // The victim line address is rebuilt from its tag, the set and the slice,
  // whose hash bits follow from the line in S2.
  logic [25:0] victim_tag;
  logic [1:0]  s2_fold;
  logic [1:0]  victim_fold;
  logic [33:0] victim_line;

  assign victim_tag  = s2_tags[26*plru_way +: 26];
  assign s2_fold     = s2_tag[1:0] ^ s2_tag[9:8] ^ s2_tag[17:16] ^ s2_tag[25:24];
  assign victim_fold = victim_tag[1:0] ^ victim_tag[9:8] ^ victim_tag[17:16] ^ victim_tag[25:24];
  assign victim_line = {victim_tag, s2_set, s2_line[1:0] ^ s2_fold ^ victim_fold};

  // ---------------------------------------------------------------- launch decision
  logic [N-1:0] line_match;
  logic         older;
  logic         snooped;
  logic         blocked;

  for (genvar entry = 0; entry < N; entry++) begin : g_line_match
    assign line_match[entry] = (s2_prev_alloc && s2_prev_index == INDEX_W'(entry)) ? s2_match_prev : s2_line_match[entry];
  end

  assign older   = s2_replay ? |(s2_mask & entry_valid) : |(line_match & entry_valid);
  assign snooped = snoop_active & (snoop_line == s2_line);
  assign blocked = older | snooped | evicting;

  assign s2_hold  = s2_valid & (stop | ~room | (~s2_error & (hazard | read_busy)));
  assign s2_leave = s2_valid & ~s2_hold;
  assign launch   = s2_leave & (s2_error | (~blocked & hit));
  assign queue    = s2_leave & ~launch;
  assign miss_go  = queue & ~blocked & ~table_hit & any_eligible & credit_ok;

  assign launch_hit = ~s2_error;
  assign s2_way     = hit_way;
  assign s2_read    = ~bypassed;

  always_comb begin
    if (older) begin
      queue_reason = REASON_OLDER;
    end else if (snooped || evicting) begin
      queue_reason = REASON_EVICT_SNOOP;
    end else if (table_hit) begin
      queue_reason = REASON_FILL;
    end else if (!any_eligible) begin
      queue_reason = REASON_WAY;
    end else if (!credit_ok) begin
      queue_reason = REASON_CREDIT;
    end else begin
      queue_reason = REASON_FILL;
    end
  end

  assign leave_valid = s2_leave;
  assign queue_valid = queue;
  assign queue_new   = ~s2_replay;
  assign queue_index = s2_index;
  assign queue_same  = line_match & entry_valid;

  // evicting mark on the victim
  assign victim_write = miss_go & ~free_found;
  assign victim_way   = plru_way;
  assign victim_data  = {TAG_EVICTING, victim_tag};

  // ---------------------------------------------------------------- output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit       <= 1'b0;
      miss_valid       <= 1'b0;
      miss_addr        <= '0;
      miss_way         <= '0;
      miss_victim      <= 1'b0;
      miss_victim_addr <= '0;
      stat_hit         <= 1'b0;
      stat_miss        <= 1'b0;
      stat_evict       <= 1'b0;
    end else begin
      req_credit <= launch;
      miss_valid <= miss_go;
      stat_hit   <= launch & ~s2_error;
      stat_miss  <= miss_go;
      stat_evict <= miss_go & ~free_found;
      // Loaded for every op in S2, so the fields do not wait for the miss
      // decision. They are read only with miss_valid.
      if (s2_valid) begin
        miss_addr        <= s2_line;
        miss_way         <= chosen_way;
        miss_victim      <= ~free_found;
        miss_victim_addr <= victim_line;
      end
    end
  end

  assign busy = s1_valid | s2_valid | ~buffer_empty | req_credit | miss_valid | stat_hit;

  // ---------------------------------------------------------------- checks
  int entries_held;

  always_comb begin
    entries_held = 0;
    for (int entry = 0; entry < N; entry++) begin
      entries_held = entries_held + int'(entry_valid[entry]);
    end
  end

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
      assert (!(buffer_push && buffer_full))
        else $error("input buffer overflow");
      assert (32'(buffer_count) + entries_held <= N)
        else $error("more requests held than request credits");
      assert ((hit_ways & (hit_ways - 1'b1)) == '0 || !s2_valid)
        else $error("line hits in two ways");
      assert (!(launch && !room))
        else $error("launch without response room");
      assert (!(s1_load && sweep_active))
        else $error("request during the tag sweep");
    end
  end

endmodule
