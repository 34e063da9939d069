// ============================================================================
// heron_host.sv
// CXL.cache host model with protocol checks
// ============================================================================

module heron_host
  import heron_pkg::*;
  import heron_ref_model::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          d2h_req_valid,
  output logic          d2h_req_ready,
  input  logic [4:0]    d2h_req_opcode,
  input  logic [39:6]   d2h_req_addr,
  input  logic [11:0]   d2h_req_cqid,
  input  logic          d2h_req_nt,

  input  logic          d2h_rsp_valid,
  output logic          d2h_rsp_ready,
  input  logic [4:0]    d2h_rsp_opcode,
  input  logic [11:0]   d2h_rsp_uqid,

  input  logic          d2h_data_valid,
  output logic          d2h_data_ready,
  input  logic [11:0]   d2h_data_uqid,
  input  logic [511:0]  d2h_data_data,
  input  logic          d2h_data_poison,
  input  logic          d2h_data_bogus,

  output logic          h2d_req_valid,
  input  logic          h2d_req_ready,
  output logic [2:0]    h2d_req_opcode,
  output logic [39:6]   h2d_req_addr,
  output logic [11:0]   h2d_req_uqid,

  output logic          h2d_rsp_valid,
  input  logic          h2d_rsp_ready,
  output logic [3:0]    h2d_rsp_opcode,
  output logic [11:0]   h2d_rsp_rspdata,
  output logic [1:0]    h2d_rsp_rsppre,
  output logic [11:0]   h2d_rsp_cqid,

  output logic          h2d_data_valid,
  input  logic          h2d_data_ready,
  output logic [11:0]   h2d_data_cqid,
  output logic [511:0]  h2d_data_data,
  output logic          h2d_data_poison,
  output logic          h2d_data_goerr
);

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    logic [3:0]   opcode;
    logic [11:0]  rspdata;
    logic [11:0]  id;
    logic [33:0]  line;
    logic [511:0] data;
    bit           poison;
    bit           goerr;
    longint       not_before;
    bit           held;
    bit           raw;
  } message_t;

  typedef struct {
    bit           active;
    logic [33:0]  line;
    int           answer;
    bit           go_sent;
    bit           data_sent;
    bit           poison;
    bit           refused;
    longint       received;
  } rdown_t;

  typedef struct {
    bit           active;
    logic [33:0]  line;
    bit           snooped;
    bit           undecided;
    logic [11:0]  snoop_uqid;
    bit           answered;
    bit           dropped;
    bit           deliberate;
    logic [11:0]  cqid;
    logic [11:0]  uqid;
    longint       pulled_at;
  } evict_t;

  typedef struct {
    logic [33:0]  line;
    logic [2:0]   opcode;
    logic [4:0]   expected;
    bit           either;
    bit           revert;
    bit           answered;
    bit           data_done;
    longint       issued;
  } snoop_t;

  // ==========================================================================
  // Settings, written by the tests
  // ==========================================================================

  int           go_delay_min        = 0;
  int           go_delay_max        = 0;
  int           data_delay_min      = 0;
  int           data_delay_max      = 0;
  int           pull_delay_min      = 0;
  int           pull_delay_max      = 0;
  int           exclusive_pct       = 0;
  int           drop_snooped_pct    = 0;
  int           d2h_ready_pct       = 100;
  bit           d2h_block           = 0;
  bit           d2h_data_block      = 0;
  bit           h2d_stall           = 0;
  bit           hold_rdown          = 0;
  bit           hold_evict          = 0;
  int           snoop_gap           = 0;
  bit           drop_next           = 0;
  bit           check_unsent_pulls  = 0;

  answer_t      line_answer[logic [33:0]];
  bit           line_hold_go[logic [33:0]];
  bit           line_hold_data[logic [33:0]];
  bit           line_hold_pull[logic [33:0]];
  bit           line_drop[logic [33:0]];
  int           snoop_after_fill[logic [33:0]];

  // ==========================================================================
  // State
  // ==========================================================================

  longint       cycle;
  int           errors;

  rdown_t       rdown[16];
  evict_t       evict[64];
  snoop_t       snoops[logic [11:0]];
  evict_t       pulls[logic [11:0]];
  bit           trace;
  int           deferred[$];

  bit           block_owns[logic [33:0]];
  bit           evict_race[logic [33:0]];
  bit           other_owns[logic [33:0]];

  message_t     rsp_queue[$];
  message_t     data_queue[$];
  message_t     snoop_queue[$];
  message_t     rsp_current;
  message_t     data_current;
  message_t     snoop_current;
  bit           rsp_presenting;
  bit           data_presenting;
  bit           snoop_presenting;

  logic [11:0]  next_snoop_uqid;
  logic [11:0]  next_pull_uqid;

  // Counters read by the tests
  longint       count_rdown;
  longint       count_evict;
  longint       count_snoop;
  longint       count_pull;
  longint       count_drop;
  longint       count_bogus;
  longint       count_poisoned;
  longint       count_h2d_data;
  longint       count_d2h_data;
  longint       count_d2h_req;
  longint       count_h2d_rsp;
  longint       count_hiti;
  longint       count_fwdm;
  longint       count_drop_behind_snoop;
  longint       count_drop_first;
  longint       last_snoop_latency;
  longint       last_pull_latency;
  logic [33:0]  last_evict_line;
  logic [33:0]  evict_log[$];
  logic [4:0]   last_snoop_answer[logic [33:0]];
  longint       fill_sent_at[logic [33:0]];
  longint       rdown_seen[logic [33:0]];
  longint       go_seen[logic [33:0]];

  initial begin
    errors          = 0;
    cycle           = 0;
    next_snoop_uqid = 12'h100;
    next_pull_uqid  = 12'h800;
    trace           = $test$plusargs("trace");
    clear_counters();
  end

  function automatic void fail(string text);
    errors++;
    bench_error($sformatf("host: cycle %0d: %s", cycle, text));
  endfunction

  function automatic void clear_counters();
    count_rdown             = 0;
    count_evict             = 0;
    count_snoop             = 0;
    count_pull              = 0;
    count_drop              = 0;
    count_bogus             = 0;
    count_poisoned          = 0;
    count_h2d_data          = 0;
    count_d2h_data          = 0;
    count_d2h_req           = 0;
    count_h2d_rsp           = 0;
    count_hiti              = 0;
    count_fwdm              = 0;
    count_drop_behind_snoop = 0;
    count_drop_first        = 0;
  endfunction

  function automatic int random_between(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  // ==========================================================================
  // Requests from the tests
  // ==========================================================================

  function automatic void snoop(logic [33:0] line, logic [2:0] opcode, int delay = 0);
    message_t item;
    item            = '{default: '0};
    item.opcode     = {1'b0, opcode};
    item.line       = line;
    item.not_before = cycle + delay;
    snoop_queue.push_back(item);
  endfunction

  function automatic void inject_rsp(logic [3:0] opcode, logic [11:0] rspdata, logic [11:0] cqid);
    message_t item;
    item         = '{default: '0};
    item.opcode  = opcode;
    item.rspdata = rspdata;
    item.id      = cqid;
    item.raw     = 1;
    rsp_queue.push_back(item);
  endfunction

  function automatic void inject_data(logic [11:0] cqid);
    message_t item;
    item      = '{default: '0};
    item.id   = cqid;
    item.raw  = 1;
    data_queue.push_back(item);
  endfunction

  // Release held answers of one line, or of every line
  function automatic void release_line(logic [33:0] line, bit every = 0);
    foreach (rsp_queue[i]) begin
      if (every || rsp_queue[i].line == line) begin
        rsp_queue[i].held       = 0;
        rsp_queue[i].not_before = cycle;
      end
    end
    foreach (data_queue[i]) begin
      if (every || data_queue[i].line == line) begin
        data_queue[i].held       = 0;
        data_queue[i].not_before = cycle;
      end
    end
    if (every) begin
      line_hold_go.delete();
      line_hold_data.delete();
      line_hold_pull.delete();
    end else begin
      line_hold_go.delete(line);
      line_hold_data.delete(line);
      line_hold_pull.delete(line);
    end
  endfunction

  function automatic void release_all();
    hold_rdown = 0;
    hold_evict = 0;
    release_line('0, 1);
  endfunction

  // An open snoop, tested for its key first so that the read adds none
  function automatic bit snoop_open(logic [11:0] uqid);
    if (!snoops.exists(uqid)) return 0;
    return !snoops[uqid].answered && !snoops[uqid].data_done;
  endfunction

  function automatic bit snoop_busy(logic [33:0] line);
    foreach (snoops[u]) if (snoops[u].line == line) return 1;
    return 0;
  endfunction

  function automatic bit evict_busy(logic [33:0] line);
    for (int c = EVICT_ROW_FIRST; c <= EVICT_ROW_LAST; c++) begin
      if (evict[c].active && evict[c].line == line) return 1;
    end
    foreach (pulls[u]) if (pulls[u].line == line) return 1;
    return 0;
  endfunction

  function automatic bit idle();
    if (rsp_queue.size() != 0 || data_queue.size() != 0 || snoop_queue.size() != 0) return 0;
    if (rsp_presenting || data_presenting || snoop_presenting) return 0;
    if (snoops.num() != 0 || deferred.size() != 0 || pulls.num() != 0) return 0;
    foreach (rdown[c]) if (rdown[c].active) return 0;
    foreach (evict[c]) if (evict[c].active) return 0;
    return 1;
  endfunction

  function automatic int rdown_in_use();
    int total = 0;
    foreach (rdown[c]) if (rdown[c].active) total++;
    return total;
  endfunction

  function automatic int evict_in_use();
    int total = 0;
    foreach (evict[c]) if (evict[c].active) total++;
    return total;
  endfunction

  function automatic void owned_lines(ref logic [33:0] lines[$]);
    lines.delete();
    foreach (block_owns[line]) if (block_owns[line]) lines.push_back(line);
  endfunction

  function automatic void report_open();
    foreach (rdown[c]) begin
      if (rdown[c].active) begin
        fail($sformatf("RdOwn cqid %0d for line 0x%09h never completed (go %0d, data %0d)", c,
                       rdown[c].line, rdown[c].go_sent, rdown[c].data_sent));
      end
    end
    foreach (evict[c]) begin
      if (evict[c].active) begin
        fail($sformatf("DirtyEvict cqid %0d for line 0x%09h never completed (answered %0d)", c,
                       evict[c].line, evict[c].answered));
      end
    end
    foreach (snoops[u]) begin
      fail($sformatf("snoop uqid 0x%03h of line 0x%09h never completed (response %0d, data %0d)", u,
                     snoops[u].line, snoops[u].answered, snoops[u].data_done));
    end
    foreach (pulls[u]) fail($sformatf("no D2H data for the pull uqid 0x%03h of line 0x%09h", u, pulls[u].line));
    if (deferred.size() != 0) fail($sformatf("%0d RdOwn still deferred", deferred.size()));
    if (rsp_queue.size() + data_queue.size() + snoop_queue.size() != 0) begin
      fail("messages still queued for the block");
    end
  endfunction

  // Core reset: the link partner drops its state for the block
  function automatic void reset_block();
    foreach (rdown[c]) rdown[c] = '{default: '0};
    foreach (evict[c]) evict[c] = '{default: '0};
    snoops.delete();
    pulls.delete();
    deferred.delete();
    block_owns.delete();
    evict_race.delete();
    rsp_queue.delete();
    data_queue.delete();
    snoop_queue.delete();
    rsp_presenting   = 0;
    data_presenting  = 0;
    snoop_presenting = 0;
  endfunction

  // ==========================================================================
  // RdOwn answers
  // ==========================================================================

  function automatic void answer_rdown(int cqid);
    message_t    go;
    message_t    data;
    logic [33:0] line;
    int          answer;
    line   = rdown[cqid].line;
    answer = rdown[cqid].answer;

    go            = '{default: '0};
    go.opcode     = H2D_GO;
    go.id         = cqid[11:0];
    go.line       = line;
    go.not_before = cycle + random_between(go_delay_min, go_delay_max);
    go.held       = hold_rdown || line_hold_go.exists(line);
    case (answer)
      ANSWER_GO_I:   go.rspdata = {8'd0, GO_STATE_I};
      ANSWER_GO_ERR: go.rspdata = {8'd0, GO_STATE_ERR};
      default: begin
        if (int'($urandom_range(99)) < exclusive_pct) go.rspdata = {8'd0, GO_STATE_E};
        else go.rspdata = {8'd0, GO_STATE_M};
      end
    endcase

    data            = '{default: '0};
    data.id         = cqid[11:0];
    data.line       = line;
    data.data       = model.read_line(line);
    data.poison     = model.line_poisoned(line) || answer == ANSWER_POISON;
    data.goerr      = answer == ANSWER_GOERR_DATA;
    data.not_before = cycle + random_between(data_delay_min, data_delay_max);
    data.held       = hold_rdown || line_hold_data.exists(line);

    rdown[cqid].poison = data.poison;
    other_owns[line]   = 0;
    rsp_queue.push_back(go);
    data_queue.push_back(data);
  endfunction

  function automatic void rdown_done(int cqid);
    logic [33:0] line;
    line = rdown[cqid].line;
    if (!rdown[cqid].refused) begin
      model.fill(line, rdown[cqid].poison);
      if (snoop_after_fill.exists(line) && snoop_after_fill[line] > 0) begin
        snoop_after_fill[line]--;
        snoop(line, H2D_SNPINV, snoop_gap);
      end
    end
    fill_sent_at[line] = cycle;
    rdown[cqid]        = '{default: '0};
  endfunction

  function automatic void refuse(int cqid);
    if (!rdown[cqid].refused) model.refuse(rdown[cqid].line);
    rdown[cqid].refused = 1;
  endfunction

  // ==========================================================================
  // H2D transfers
  // ==========================================================================

  function automatic void sent_rsp(message_t item);
    int cqid;
    cqid = int'(item.id);
    if (item.raw) return;
    if (item.opcode == H2D_GO) begin
      rdown[cqid].go_sent = 1;
      go_seen[item.line]  = cycle;
      if (item.rspdata[3:0] == GO_STATE_I || item.rspdata[3:0] == GO_STATE_ERR) begin
        refuse(cqid);
      end else if (rdown[cqid].answer != ANSWER_GOERR_DATA) begin
        block_owns[item.line] = 1;
        evict_race.delete(item.line);
      end
      if (rdown[cqid].data_sent) rdown_done(cqid);
    end else begin
      evict[cqid].answered = 1;
      if (item.opcode == H2D_GO_WRITEPULL_DROP) begin
        logic [11:0] uqid;
        count_drop++;
        uqid = evict[cqid].snoop_uqid;
        // A drop sent behind a snoop of the evicting line may free the way
        // before the snoop reads it. The snoop then finds no line, and the
        // line is lost as the drop says. A snoop that has already answered
        // RspIFwdM took the line, although its data may still be on the way.
        if (evict[cqid].snooped && snoop_open(uqid)) begin
          count_drop_behind_snoop++;
          snoops[uqid].either = 1;
          snoops[uqid].revert = evict[cqid].deliberate;
        end else if (evict[cqid].deliberate && !(evict[cqid].snooped && snoops.exists(uqid))) begin
          model.revert_line(item.line);
        end
        evict[cqid] = '{default: '0};
      end else begin
        count_pull++;
        evict[cqid].uqid      = item.rspdata;
        evict[cqid].pulled_at = cycle;
        pulls[item.rspdata]   = evict[cqid];
        evict[cqid]           = '{default: '0};
      end
    end
  endfunction

  function automatic void sent_data(message_t item);
    int cqid;
    cqid = int'(item.id);
    count_h2d_data++;
    if (item.raw) return;
    rdown[cqid].data_sent = 1;
    if (item.goerr) refuse(cqid);
    if (rdown[cqid].go_sent) rdown_done(cqid);
  endfunction

  function automatic void sent_snoop(message_t item);
    snoop_t entry;
    int     found;
    entry          = '{default: '0};
    entry.line     = item.line;
    entry.opcode   = item.opcode[2:0];
    entry.issued   = cycle;
    entry.expected = D2H_RSPIHITI;
    found          = -1;
    for (int c = EVICT_ROW_FIRST; c <= EVICT_ROW_LAST; c++) begin
      if (evict[c].active && evict[c].line == item.line && !evict[c].answered && !evict[c].snooped) found = c;
    end
    if (block_owns.exists(item.line) && block_owns[item.line]) begin
      entry.expected = D2H_RSPIFWDM;
      block_owns.delete(item.line);
      evict_race[item.line] = 1;
    end else if (found >= 0) begin
      entry.expected          = D2H_RSPIFWDM;
      evict[found].snooped    = 1;
      evict[found].snoop_uqid = item.id;
    end
    snoops[item.id] = entry;
    count_snoop++;
  endfunction

  // ==========================================================================
  // D2H messages
  // ==========================================================================

  function automatic void got_request(logic [4:0] opcode, logic [33:0] line, logic [11:0] cqid, logic nt);
    int index;
    index = int'(cqid);
    if (nt !== 1'b0) fail($sformatf("D2H request with nt %b", nt));
    if (opcode == D2H_RDOWN) begin
      count_rdown++;
      if (cqid >= 12'(TRACKER_ENTRIES)) begin
        fail($sformatf("RdOwn with cqid %0d outside the tracker range", cqid));
        return;
      end
      if (rdown[index].active) begin
        fail($sformatf("RdOwn reuses cqid %0d of line 0x%09h still outstanding", cqid, rdown[index].line));
        return;
      end
      foreach (rdown[c]) begin
        if (rdown[c].active && rdown[c].line == line) fail($sformatf("second RdOwn for line 0x%09h", line));
      end
      if (block_owns.exists(line) && block_owns[line]) fail($sformatf("RdOwn for line 0x%09h that the block owns", line));
      for (int c = EVICT_ROW_FIRST; c <= EVICT_ROW_LAST; c++) begin
        if (evict[c].active && evict[c].line == line && !evict[c].answered) begin
          fail($sformatf("RdOwn for line 0x%09h while its DirtyEvict (cqid %0d) is unanswered", line, c));
        end
      end
      if (check_unsent_pulls) begin
        foreach (pulls[u]) begin
          if (pulls[u].line == line) begin
            fail($sformatf("RdOwn for line 0x%09h while the pulled data of its DirtyEvict (uqid 0x%03h) is unsent", line, u));
          end
        end
      end
      if (model.outstanding_on_line(line) == 0) fail($sformatf("RdOwn for line 0x%09h that no request waits for", line));
      rdown_seen[line]      = cycle;
      rdown[index]          = '{default: '0};
      rdown[index].active   = 1;
      rdown[index].line     = line;
      rdown[index].received = cycle;
      rdown[index].answer   = ANSWER_GOOD;
      if (line_answer.exists(line)) begin
        rdown[index].answer = line_answer[line];
        line_answer.delete(line);
      end
      if (snoop_busy(line) || evict_busy(line)) deferred.push_back(index);
      else answer_rdown(index);
    end else if (opcode == D2H_DIRTYEVICT) begin
      message_t item;
      count_evict++;
      if (cqid < 12'(EVICT_ROW_FIRST) || cqid > 12'(EVICT_ROW_LAST)) begin
        fail($sformatf("DirtyEvict with cqid %0d outside the writeback rows", cqid));
        return;
      end
      if (evict[index].active) begin
        fail($sformatf("DirtyEvict reuses cqid %0d still outstanding", cqid));
        return;
      end
      if (check_unsent_pulls) begin
        foreach (pulls[u]) begin
          if (pulls[u].cqid == cqid) begin
            fail($sformatf("DirtyEvict reuses cqid %0d, whose pulled data (uqid 0x%03h) is unsent", cqid, u));
          end
        end
      end
      evict[index]        = '{default: '0};
      evict[index].active = 1;
      evict[index].line   = line;
      evict[index].cqid   = cqid;
      last_evict_line     = line;
      evict_log.push_back(line);
      if (block_owns.exists(line) && block_owns[line]) begin
        block_owns.delete(line);
      end else if (evict_race.exists(line)) begin
        logic [11:0] open_snoop;
        bit          found;
        found = 0;
        foreach (snoops[u]) begin
          if (snoops[u].line == line && !snoops[u].answered && !snoops[u].data_done) begin
            open_snoop = u;
            found      = 1;
          end
        end
        // A held snoop may still find the line or lose it to this eviction.
        if (found) begin
          evict[index].undecided   = 1;
          evict[index].snoop_uqid  = open_snoop;
          snoops[open_snoop].either = 1;
        end else begin
          evict[index].snooped = 1;
        end
        evict_race.delete(line);
      end else begin
        fail($sformatf("DirtyEvict for line 0x%09h that the block does not own", line));
      end

      item            = '{default: '0};
      item.id         = cqid;
      item.line       = line;
      item.not_before = cycle + random_between(pull_delay_min, pull_delay_max);
      item.held       = hold_evict || line_hold_pull.exists(line);
      if (line_drop.exists(line) || drop_next) begin
        item.opcode               = H2D_GO_WRITEPULL_DROP;
        evict[index].deliberate   = !evict[index].snooped;
        line_drop.delete(line);
        drop_next                 = 0;
      end else if (evict[index].snooped && !evict[index].undecided && int'($urandom_range(99)) < drop_snooped_pct) begin
        item.opcode = H2D_GO_WRITEPULL_DROP;
      end else begin
        item.opcode  = H2D_GO_WRITEPULL;
        while (pulls.exists(next_pull_uqid)) next_pull_uqid = (next_pull_uqid == 12'hFFF) ? 12'h800 : next_pull_uqid + 1;
        item.rspdata   = next_pull_uqid;
        next_pull_uqid = (next_pull_uqid == 12'hFFF) ? 12'h800 : next_pull_uqid + 1;
      end
      rsp_queue.push_back(item);
    end else begin
      fail($sformatf("D2H request with opcode 0x%02h", opcode));
    end
  endfunction

  // Settle a held snoop and an eviction of its line: found means the snoop
  // took the line and the pull carries bogus data.
  function automatic void settle(logic [11:0] uqid, bit found);
    if (snoops.exists(uqid) && snoops[uqid].either) begin
      snoops[uqid].either   = 0;
      snoops[uqid].expected = found ? D2H_RSPIFWDM : D2H_RSPIHITI;
      if (snoops[uqid].revert && !found) begin
        model.revert_line(snoops[uqid].line);
        count_drop_first++;
      end
    end
    foreach (evict[c]) begin
      if (evict[c].active && evict[c].undecided && evict[c].snoop_uqid == uqid) begin
        evict[c].undecided = 0;
        evict[c].snooped   = found;
      end
    end
    foreach (pulls[u]) begin
      if (pulls[u].undecided && pulls[u].snoop_uqid == uqid) begin
        pulls[u].undecided = 0;
        pulls[u].snooped   = found;
      end
    end
  endfunction

  function automatic void snoop_complete(logic [11:0] uqid);
    if (snoops[uqid].answered && (snoops[uqid].expected == D2H_RSPIHITI || snoops[uqid].data_done)) begin
      last_snoop_latency             = cycle - snoops[uqid].issued;
      last_snoop_answer[snoops[uqid].line] = snoops[uqid].expected;
      other_owns[snoops[uqid].line]  = 1;
      snoops.delete(uqid);
    end
  endfunction

  function automatic void got_response(logic [4:0] opcode, logic [11:0] uqid);
    if (opcode != D2H_RSPIHITI && opcode != D2H_RSPIFWDM) begin
      fail($sformatf("D2H response with opcode 0x%02h", opcode));
      return;
    end
    if (!snoops.exists(uqid) || snoops[uqid].answered) begin
      fail($sformatf("D2H response 0x%02h with uqid 0x%03h that no snoop waits for", opcode, uqid));
      return;
    end
    if (opcode == D2H_RSPIHITI) count_hiti++;
    else count_fwdm++;
    if (snoops[uqid].either) settle(uqid, opcode == D2H_RSPIFWDM);
    if (opcode != snoops[uqid].expected) begin
      fail($sformatf("snoop of line 0x%09h answered 0x%02h, expected 0x%02h", snoops[uqid].line, opcode,
                     snoops[uqid].expected));
    end
    snoops[uqid].answered = 1;
    if (opcode == D2H_RSPIHITI && snoops[uqid].data_done) fail("snoop data sent with RspIHitI");
    snoop_complete(uqid);
  endfunction

  function automatic void got_data(logic [11:0] uqid, logic [511:0] data, logic poison, logic bogus);
    count_d2h_data++;
    if (snoops.exists(uqid)) begin
      if (snoops[uqid].data_done) fail($sformatf("second D2H data for snoop uqid 0x%03h", uqid));
      if (snoops[uqid].either) settle(uqid, 1);
      if (snoops[uqid].expected != D2H_RSPIFWDM) fail($sformatf("D2H data for snoop uqid 0x%03h of line 0x%09h, which the block does not hold", uqid, snoops[uqid].line));
      if (bogus) fail($sformatf("snoop data of line 0x%09h has bogus set", snoops[uqid].line));
      if (poison) count_poisoned++;
      snoops[uqid].data_done = 1;
      model.writeback(snoops[uqid].line, data, poison, "snoop data");
      snoop_complete(uqid);
    end else if (pulls.exists(uqid)) begin
      evict_t pull;
      if (pulls[uqid].undecided) settle(pulls[uqid].snoop_uqid, bogus);
      pull = pulls[uqid];
      pulls.delete(uqid);
      last_pull_latency = cycle - pull.pulled_at;
      if (pull.snooped) begin
        count_bogus++;
        if (!bogus) fail($sformatf("pull of line 0x%09h after a snoop took it has bogus clear", pull.line));
      end else begin
        if (bogus) fail($sformatf("pull of line 0x%09h has bogus set", pull.line));
        if (poison) count_poisoned++;
        model.writeback(pull.line, data, poison, "pull data");
      end
    end else begin
      fail($sformatf("D2H data with uqid 0x%03h that nothing waits for", uqid));
    end
  endfunction

  function automatic void show_transfers();
    if (d2h_req_valid && d2h_req_ready) begin
      $display("[%0d] d2h_req  opcode 0x%02h line 0x%09h cqid %0d", cycle, d2h_req_opcode, d2h_req_addr, d2h_req_cqid);
    end
    if (d2h_rsp_valid && d2h_rsp_ready) $display("[%0d] d2h_rsp  opcode 0x%02h uqid 0x%03h", cycle, d2h_rsp_opcode, d2h_rsp_uqid);
    if (d2h_data_valid && d2h_data_ready) begin
      $display("[%0d] d2h_data uqid 0x%03h poison %0d bogus %0d word0 0x%016h", cycle, d2h_data_uqid, d2h_data_poison,
               d2h_data_bogus, d2h_data_data[63:0]);
    end
    if (h2d_req_valid && h2d_req_ready) begin
      $display("[%0d] h2d_req  opcode %0d line 0x%09h uqid 0x%03h", cycle, h2d_req_opcode, h2d_req_addr, h2d_req_uqid);
    end
    if (h2d_rsp_valid && h2d_rsp_ready) begin
      $display("[%0d] h2d_rsp  opcode 0x%01h rspdata 0x%03h cqid %0d", cycle, h2d_rsp_opcode, h2d_rsp_rspdata, h2d_rsp_cqid);
    end
    if (h2d_data_valid && h2d_data_ready) begin
      $display("[%0d] h2d_data cqid %0d poison %0d goerr %0d word0 0x%016h", cycle, h2d_data_cqid, h2d_data_poison,
               h2d_data_goerr, h2d_data_data[63:0]);
    end
  endfunction

  // ==========================================================================
  // Clocked behaviour
  // ==========================================================================

  logic         req_stalled;
  logic         rsp_stalled;
  logic         data_stalled;
  logic [52:0]  req_held;
  logic [16:0]  rsp_held;
  logic [525:0] data_held;

  // Transfers, sampled on the edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin

      // D2H stability while not ready
      if (req_stalled && (!d2h_req_valid || req_held != {d2h_req_opcode, d2h_req_addr, d2h_req_cqid, d2h_req_nt})) begin
        fail("D2H request changed before it was taken");
      end
      if (rsp_stalled && (!d2h_rsp_valid || rsp_held != {d2h_rsp_opcode, d2h_rsp_uqid})) begin
        fail("D2H response changed before it was taken");
      end
      if (data_stalled && (!d2h_data_valid || data_held != {d2h_data_uqid, d2h_data_data, d2h_data_poison, d2h_data_bogus})) begin
        fail("D2H data changed before it was taken");
      end
      req_stalled  <= d2h_req_valid && !d2h_req_ready;
      rsp_stalled  <= d2h_rsp_valid && !d2h_rsp_ready;
      data_stalled <= d2h_data_valid && !d2h_data_ready;
      req_held     <= {d2h_req_opcode, d2h_req_addr, d2h_req_cqid, d2h_req_nt};
      rsp_held     <= {d2h_rsp_opcode, d2h_rsp_uqid};
      data_held    <= {d2h_data_uqid, d2h_data_data, d2h_data_poison, d2h_data_bogus};

      if (trace) show_transfers();

      // D2H messages
      if (d2h_req_valid && d2h_req_ready) begin
        count_d2h_req++;
        got_request(d2h_req_opcode, d2h_req_addr, d2h_req_cqid, d2h_req_nt);
      end
      if (d2h_rsp_valid && d2h_rsp_ready) got_response(d2h_rsp_opcode, d2h_rsp_uqid);
      if (d2h_data_valid && d2h_data_ready) got_data(d2h_data_uqid, d2h_data_data, d2h_data_poison, d2h_data_bogus);

      // H2D messages
      if (h2d_rsp_valid && h2d_rsp_ready) begin
        count_h2d_rsp++;
        rsp_presenting = 0;
        sent_rsp(rsp_current);
      end
      if (h2d_data_valid && h2d_data_ready) begin
        data_presenting = 0;
        sent_data(data_current);
      end
      if (h2d_req_valid && h2d_req_ready) begin
        snoop_presenting = 0;
        sent_snoop(snoop_current);
      end

      // Deferred RdOwn
      for (int i = 0; i < deferred.size(); i++) begin
        if (!snoop_busy(rdown[deferred[i]].line) && !evict_busy(rdown[deferred[i]].line)) begin
          answer_rdown(deferred[i]);
          deferred.delete(i);
          i--;
        end
      end
    end else begin
      req_stalled  <= 0;
      rsp_stalled  <= 0;
      data_stalled <= 0;
    end
  end

  // A snoop and a GO or pull of the same line never meet on one edge, so
  // that the answer that the block owes follows from the order on the pins.
  function automatic int first_ready(ref message_t queue[$], input bit is_snoop);
    foreach (queue[i]) begin
      bit blocked;
      if (queue[i].held || queue[i].not_before > cycle) continue;
      blocked = 0;
      if (is_snoop) begin
        if (snoop_busy(queue[i].line)) blocked = 1;
        foreach (rsp_queue[j]) begin
          if (rsp_queue[j].line == queue[i].line && !rsp_queue[j].raw && !rsp_queue[j].held) blocked = 1;
        end
        if (rsp_presenting && rsp_current.line == queue[i].line && !rsp_current.raw) blocked = 1;
      end else if (!queue[i].raw) begin
        if (snoop_presenting && snoop_current.line == queue[i].line) blocked = 1;
      end
      if (blocked) continue;
      return i;
    end
    return -1;
  endfunction

  // Drive on the falling edge, away from the block's sampling edge
  always @(negedge clk) begin
    int index;
    if (!rst_n) begin
      h2d_req_valid  <= 0;
      h2d_rsp_valid  <= 0;
      h2d_data_valid <= 0;
    end else begin
      if (!rsp_presenting && !h2d_stall) begin
        index = first_ready(rsp_queue, 0);
        if (index >= 0) begin
          rsp_current = rsp_queue[index];
          rsp_queue.delete(index);
          rsp_presenting = 1;
        end
      end
      if (!data_presenting && !h2d_stall) begin
        index = first_ready(data_queue, 0);
        if (index >= 0) begin
          data_current = data_queue[index];
          data_queue.delete(index);
          data_presenting = 1;
        end
      end
      if (!snoop_presenting && !h2d_stall) begin
        index = first_ready(snoop_queue, 1);
        if (index >= 0) begin
          snoop_current = snoop_queue[index];
          snoop_queue.delete(index);
          while (snoops.exists(next_snoop_uqid)) next_snoop_uqid = (next_snoop_uqid == 12'h7FF) ? 12'h100 : next_snoop_uqid + 1;
          snoop_current.id = next_snoop_uqid;
          next_snoop_uqid  = (next_snoop_uqid == 12'h7FF) ? 12'h100 : next_snoop_uqid + 1;
          snoop_presenting = 1;
        end
      end
      h2d_rsp_valid   <= rsp_presenting;
      h2d_rsp_opcode  <= rsp_current.opcode;
      h2d_rsp_rspdata <= rsp_current.rspdata;
      h2d_rsp_rsppre  <= 2'b00;
      h2d_rsp_cqid    <= rsp_current.id;
      h2d_data_valid  <= data_presenting;
      h2d_data_cqid   <= data_current.id;
      h2d_data_data   <= data_current.data;
      h2d_data_poison <= data_current.poison;
      h2d_data_goerr  <= data_current.goerr;
      h2d_req_valid   <= snoop_presenting;
      h2d_req_opcode  <= snoop_current.opcode[2:0];
      h2d_req_addr    <= snoop_current.line;
      h2d_req_uqid    <= snoop_current.id;
    end
    d2h_req_ready  <= !d2h_block && int'($urandom_range(99)) < d2h_ready_pct;
    d2h_rsp_ready  <= !d2h_block && int'($urandom_range(99)) < d2h_ready_pct;
    d2h_data_ready <= !d2h_block && !d2h_data_block && int'($urandom_range(99)) < d2h_ready_pct;
  end

endmodule
