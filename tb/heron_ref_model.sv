// ============================================================================
// heron_ref_model.sv
// Transaction-level reference model of Heron-PXC
// ============================================================================

package heron_ref_model;

  import heron_pkg::*;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef enum int {
    WORD_CLEAN  = 0,
    WORD_SINGLE = 1,
    WORD_DOUBLE = 2
  } word_error_t;

  // How the host answers a RdOwn
  typedef enum int {
    ANSWER_GOOD       = 0,
    ANSWER_GO_I       = 1,
    ANSWER_GO_ERR     = 2,
    ANSWER_GOERR_DATA = 3,
    ANSWER_POISON     = 4
  } answer_t;

  typedef struct {
    int          applied0;
    int          applied1;
    logic [63:0] value;
    word_error_t error;
  } candidate_t;

  class request;
    int          port;
    logic [11:0] tag;
    logic [39:0] addr;
    logic [3:0]  op;
    logic [63:0] opa;
    logic [63:0] opb;
    longint      accepted;
    bit          go_error;
    bit          observed;
    logic [63:0] data;
    logic [1:0]  status;
    longint      responded;
  endclass

  // ==========================================================================
  // Errors
  // ==========================================================================

  // Mismatches are printed here and one $error closes a failing run,
  // because a Verilator run stops at its first $error. Class methods are
  // used because Verilator copies a module task into every caller.
  class bench_log;
    static int errors = 0;

    static function void fail_now();
      $display("BENCH FAIL");
      $error("bench failed with %0d errors", errors);
      $finish;
    endfunction

    static function void error(string text);
      errors++;
      $display("[%0t] ERROR %s", $time, text);
      if (errors >= 10) fail_now();
    endfunction
  endclass

  function automatic void bench_error(string text);
    bench_log::error(text);
  endfunction

  function automatic void bench_fail_now();
    bench_log::fail_now();
  endfunction

  // Requests waiting to be offered on one engine port
  typedef struct {
    logic [39:0] addr;
    logic [3:0]  op;
    logic [63:0] opa;
    logic [63:0] opb;
    int          gap;
  } stimulus_t;

  class stimulus_queue;
    stimulus_t items[$];

    function void add(logic [39:0] addr, logic [3:0] op, logic [63:0] opa, logic [63:0] opb, int gap);
      stimulus_t item;
      item.addr = addr;
      item.op   = op;
      item.opa  = opa;
      item.opb  = opb;
      item.gap  = gap;
      items.push_back(item);
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // ==========================================================================
  // Addressing
  // ==========================================================================

  function automatic logic [1:0] slice_of(logic [39:0] addr);
    return addr[7:6] ^ addr[15:14] ^ addr[23:22] ^ addr[31:30] ^ addr[39:38];
  endfunction

  function automatic logic [5:0] set_of(logic [39:0] addr);
    return addr[13:8];
  endfunction

  function automatic logic [33:0] line_of(logic [39:0] addr);
    return addr[39:6];
  endfunction

  // Byte address of word 0 of the line with this slice, set and tag
  function automatic logic [39:0] line_address(logic [1:0] slice, logic [5:0] set, logic [25:0] tag);
    logic [39:0] addr;
    addr      = {tag, set, 2'b00, 6'b000000};
    addr[7:6] = slice ^ addr[15:14] ^ addr[23:22] ^ addr[31:30] ^ addr[39:38];
    return addr;
  endfunction

  // ==========================================================================
  // Atomic semantics
  // ==========================================================================

  function automatic bit reserved_op(logic [3:0] op);
    return op > OP_UMAX;
  endfunction

  function automatic void execute(input  logic [3:0]  op,
                                  input  logic [63:0] old_value,
                                  input  logic [63:0] opa,
                                  input  logic [63:0] opb,
                                  output logic [63:0] new_value,
                                  output logic [1:0]  status);
    new_value = old_value;
    status    = ST_OK;
    case (op)
      OP_FADD: new_value = old_value + opa;
      OP_AND:  new_value = old_value & opa;
      OP_OR:   new_value = old_value | opa;
      OP_XOR:  new_value = old_value ^ opa;
      OP_SWAP: new_value = opa;
      OP_CAS: begin
        if (old_value == opa) new_value = opb;
        else status = ST_CAS_FAIL;
      end
      OP_SMIN: new_value = ($signed(opa) < $signed(old_value)) ? opa : old_value;
      OP_SMAX: new_value = ($signed(opa) > $signed(old_value)) ? opa : old_value;
      OP_UMIN: new_value = (opa < old_value) ? opa : old_value;
      OP_UMAX: new_value = (opa > old_value) ? opa : old_value;
      default: status = ST_ILLEGAL;
    endcase
  endfunction

  // ==========================================================================
  // Word ECC columns
  // ==========================================================================

  localparam logic [7:0] DATA_COLUMNS [64] = '{
    8'h07, 8'h0B, 8'h13, 8'h23, 8'h43, 8'h83, 8'h0D, 8'h15,
    8'h25, 8'h45, 8'h85, 8'h19, 8'h29, 8'h49, 8'h89, 8'h31,
    8'h51, 8'h91, 8'h61, 8'hA1, 8'hC1, 8'h0E, 8'h16, 8'h26,
    8'h46, 8'h86, 8'h1A, 8'h2A, 8'h4A, 8'h8A, 8'h32, 8'h52,
    8'h92, 8'h62, 8'hA2, 8'hC2, 8'h1C, 8'h2C, 8'h4C, 8'h8C,
    8'h34, 8'h54, 8'h94, 8'h64, 8'hA4, 8'hC4, 8'h38, 8'h58,
    8'h98, 8'h68, 8'hA8, 8'hC8, 8'h70, 8'hB0, 8'hD0, 8'hE0,
    8'h1F, 8'h3E, 8'h7C, 8'hF8, 8'hF1, 8'hE3, 8'hC7, 8'h8F
  };

  // Data bit whose column equals the syndrome, or -1
  function automatic int data_bit_of(logic [7:0] syndrome);
    foreach (DATA_COLUMNS[i]) if (DATA_COLUMNS[i] == syndrome) return i;
    return -1;
  endfunction

  // ==========================================================================
  // Initial memory contents
  // ==========================================================================

  function automatic logic [63:0] initial_word(logic [36:0] word_addr);
    logic [63:0] mixed;
    mixed = {27'd0, word_addr} + 64'h9E37_79B9_7F4A_7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic string op_name(logic [3:0] op);
    case (op)
      OP_FADD: return "FADD";
      OP_AND:  return "AND";
      OP_OR:   return "OR";
      OP_XOR:  return "XOR";
      OP_SWAP: return "SWAP";
      OP_CAS:  return "CAS";
      OP_SMIN: return "SMIN";
      OP_SMAX: return "SMAX";
      OP_UMIN: return "UMIN";
      OP_UMAX: return "UMAX";
      default: return $sformatf("RSV%0d", op);
    endcase
  endfunction

  // ==========================================================================
  // One word: requests of both ports and the orders still possible
  // ==========================================================================

  // A candidate is one serialization of the observed requests so far. A
  // request is placed only once its response is seen, and a candidate that
  // waits for the other port's unseen response is kept, because the two
  // ports' order on one word is free.
  class word_state;
    logic [36:0] word;
    request      ops0[$];
    request      ops1[$];
    candidate_t  states[$];

    function new(logic [36:0] word, logic [63:0] value, word_error_t error);
      candidate_t start;
      this.word      = word;
      start.applied0 = 0;
      start.applied1 = 0;
      start.value    = value;
      start.error    = error;
      states.push_back(start);
    endfunction

    function int count(int port);
      return (port == 0) ? ops0.size() : ops1.size();
    endfunction

    function request op_at(int port, int index);
      return (port == 0) ? ops0[index] : ops1[index];
    endfunction

    function bit quiet();
      return ops0.size() == 0 && ops1.size() == 0;
    endfunction

    // Keep the candidates that hold this value; false when none does
    function bit settle(logic [63:0] value);
      candidate_t matching[$];
      foreach (states[i]) if (states[i].value == value) matching.push_back(states[i]);
      if (matching.size() == 0) return 0;
      states = matching;
      return 1;
    endfunction

    function void add(request item);
      if (item.port == 0) ops0.push_back(item);
      else ops1.push_back(item);
    endfunction

    function void set_error(word_error_t error);
      foreach (states[i]) states[i].error = error;
    endfunction

    function void flip(int data_bit);
      foreach (states[i]) states[i].value[data_bit] = ~states[i].value[data_bit];
    endfunction

    function void set_value(logic [63:0] value, word_error_t error);
      foreach (states[i]) begin
        states[i].value = value;
        states[i].error = error;
      end
    endfunction
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class reference_model;

    bit                 ecc_correct;
    int                 errors;
    longint             accepted_count[2];
    longint             responded_count[2];

    request             pending0[logic [11:0]];
    request             pending1[logic [11:0]];
    word_state          words[logic [36:0]];

    logic [511:0]       memory_data[logic [33:0]];
    bit                 memory_poison[logic [33:0]];

    bit                 inject_armed;
    logic [7:0]         inject_mask;

    function new();
      ecc_correct  = 1;
      errors       = 0;
    endfunction

    function void fail(string text);
      errors++;
      bench_error({"model: ", text});
    endfunction

    // ------------------------------------------------------------------------
    // Memory image
    // ------------------------------------------------------------------------

    function logic [511:0] read_line(logic [33:0] line);
      logic [511:0] data;
      if (memory_data.exists(line)) return memory_data[line];
      for (int w = 0; w < 8; w++) data[64*w +: 64] = initial_word({line, w[2:0]});
      return data;
    endfunction

    function bit line_poisoned(logic [33:0] line);
      return memory_poison.exists(line) && memory_poison[line];
    endfunction

    function void write_line(logic [33:0] line, logic [511:0] data, bit poison);
      memory_data[line]   = data;
      memory_poison[line] = poison;
    endfunction

    function logic [63:0] memory_word(logic [36:0] word_addr);
      logic [511:0] data;
      data = read_line(word_addr[36:3]);
      return data[64*word_addr[2:0] +: 64];
    endfunction

    function word_state word(logic [36:0] word_addr);
      if (!words.exists(word_addr)) begin
        words[word_addr] = new(word_addr, memory_word(word_addr),
                               line_poisoned(word_addr[36:3]) ? WORD_DOUBLE : WORD_CLEAN);
      end
      return words[word_addr];
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    function bit outstanding(int port, logic [11:0] tag);
      return (port == 0) ? pending0.exists(tag) : pending1.exists(tag);
    endfunction

    function int outstanding_count(int port);
      return (port == 0) ? pending0.num() : pending1.num();
    endfunction

    function int outstanding_total();
      return pending0.num() + pending1.num();
    endfunction

    function int outstanding_on_line(logic [33:0] line);
      int total = 0;
      foreach (pending0[t]) if (line_of(pending0[t].addr) == line) total++;
      foreach (pending1[t]) if (line_of(pending1[t].addr) == line) total++;
      return total;
    endfunction

    function void accept(int port, logic [11:0] tag, logic [39:0] addr, logic [3:0] op,
                         logic [63:0] opa, logic [63:0] opb, longint cycle);
      request item;
      if (outstanding(port, tag)) begin
        fail($sformatf("port %0d accepted tag 0x%03h that is still outstanding", port, tag));
        return;
      end
      item          = new();
      item.port     = port;
      item.tag      = tag;
      item.addr     = addr;
      item.op       = op;
      item.opa      = opa;
      item.opb      = opb;
      item.accepted = cycle;
      if (port == 0) pending0[tag] = item;
      else pending1[tag] = item;
      word(addr[39:3]).add(item);
      accepted_count[port]++;
    endfunction

    // Expected outcome of one request on one candidate
    function bit apply(candidate_t from, request item, output candidate_t next);
      logic [63:0] expect_data;
      logic [1:0]  expect_status;
      logic [63:0] new_value;
      logic [1:0]  status;
      bit          unusable;
      next     = from;
      unusable = from.error == WORD_DOUBLE || (from.error == WORD_SINGLE && !ecc_correct);
      if (item.port == 0) next.applied0++;
      else next.applied1++;
      if (item.go_error) begin
        return item.status == ST_DATA_ERR && item.data == 64'd0;
      end
      if (unusable) begin
        // A reserved opcode on an unusable word may be refused either way.
        if (reserved_op(item.op) && item.status == ST_ILLEGAL) return item.data == from.value;
        return item.status == ST_DATA_ERR && item.data == 64'd0;
      end
      execute(item.op, from.value, item.opa, item.opb, new_value, status);
      expect_data   = from.value;
      expect_status = status;
      next.value    = new_value;
      if (status == ST_OK && from.error == WORD_SINGLE) next.error = WORD_CLEAN;
      return item.data == expect_data && item.status == expect_status;
    endfunction

    function bit same_candidate(candidate_t a, candidate_t b);
      return a.applied0 == b.applied0 && a.applied1 == b.applied1 &&
             a.value == b.value && a.error == b.error;
    endfunction

    function void add_unique(ref candidate_t list[$], input candidate_t item);
      foreach (list[i]) if (same_candidate(list[i], item)) return;
      list.push_back(item);
    endfunction

    function void advance(word_state state);
      candidate_t work[$];
      candidate_t kept[$];
      candidate_t seen[$];
      candidate_t current;
      candidate_t next;
      request     item;
      bit         keep;
      int         applied;
      int         low0;
      int         low1;

      work = state.states;
      while (work.size() > 0) begin
        current = work.pop_front();
        keep    = 0;
        for (int port = 0; port < 2; port++) begin
          applied = (port == 0) ? current.applied0 : current.applied1;
          if (applied < state.count(port)) begin
            item = state.op_at(port, applied);
            if (!item.observed) keep = 1;
            else if (apply(current, item, next)) begin
              bit known = 0;
              foreach (seen[i]) if (same_candidate(seen[i], next)) known = 1;
              if (!known) begin
                seen.push_back(next);
                work.push_back(next);
              end
            end
          end
        end
        if (current.applied0 == state.count(0) && current.applied1 == state.count(1)) keep = 1;
        if (keep) add_unique(kept, current);
      end
      state.states = kept;

      // Drop requests that every candidate has placed
      if (kept.size() == 0) return;
      low0 = kept[0].applied0;
      low1 = kept[0].applied1;
      foreach (kept[i]) begin
        if (kept[i].applied0 < low0) low0 = kept[i].applied0;
        if (kept[i].applied1 < low1) low1 = kept[i].applied1;
      end
      repeat (low0) void'(state.ops0.pop_front());
      repeat (low1) void'(state.ops1.pop_front());
      foreach (state.states[i]) begin
        state.states[i].applied0 -= low0;
        state.states[i].applied1 -= low1;
      end
    endfunction

    function string describe(request item);
      return $sformatf("port %0d tag 0x%03h %s addr 0x%010h opa 0x%016h opb 0x%016h accepted at cycle %0d",
                       item.port, item.tag, op_name(item.op), item.addr, item.opa, item.opb, item.accepted);
    endfunction

    function void respond(int port, logic [11:0] tag, logic [63:0] data, logic [1:0] status,
                          longint cycle);
      request     item;
      word_state  state;
      candidate_t previous[$];
      int         index;

      if (!outstanding(port, tag)) begin
        fail($sformatf("port %0d response with tag 0x%03h that has no outstanding request (cycle %0d)",
                       port, tag, cycle));
        return;
      end
      item = (port == 0) ? pending0[tag] : pending1[tag];
      if (port == 0) pending0.delete(tag);
      else pending1.delete(tag);
      responded_count[port]++;

      item.observed  = 1;
      item.data      = data;
      item.status    = status;
      item.responded = cycle;
      state          = word(item.addr[39:3]);

      // Same port, same word: responses in acceptance order
      index = -1;
      for (int i = 0; i < state.count(port); i++) begin
        if (state.op_at(port, i) == item) begin
          index = i;
          break;
        end
      end
      for (int i = 0; i < index; i++) begin
        if (!state.op_at(port, i).observed) begin
          fail($sformatf("response out of order at cycle %0d: %s answered ahead of older %s",
                         cycle, describe(item), describe(state.op_at(port, i))));
          break;
        end
      end

      previous = state.states;
      advance(state);
      if (state.states.size() == 0) begin
        string expected = "";
        foreach (previous[i]) begin
          candidate_t next;
          int         applied = (port == 0) ? previous[i].applied0 : previous[i].applied1;
          if (applied == index) begin
            logic [63:0] new_value;
            logic [1:0]  expect_status;
            execute(item.op, previous[i].value, item.opa, item.opb, new_value, expect_status);
            expected = {expected, $sformatf(" [data 0x%016h status %0d word error %0d]",
                                            previous[i].value, expect_status, previous[i].error)};
          end
        end
        fail($sformatf("mismatch at cycle %0d: %s returned data 0x%016h status %0d, expected one of%s",
                       cycle, describe(item), data, status, expected));
        resynchronize(state, item, previous);
      end
    endfunction

    // After a mismatch, take the response as the truth to limit follow-on reports
    function void resynchronize(word_state state, request item, candidate_t previous[$]);
      candidate_t forced;
      logic [63:0] new_value;
      logic [1:0]  status;
      forced = previous[0];
      if (item.status != ST_DATA_ERR) forced.value = item.data;
      execute(item.op, forced.value, item.opa, item.opb, new_value, status);
      if (item.status == ST_OK) forced.value = new_value;
      state.ops0.delete();
      state.ops1.delete();
      forced.applied0 = 0;
      forced.applied1 = 0;
      state.states.delete();
      state.states.push_back(forced);
      foreach (pending0[t]) if (pending0[t].addr[39:3] == state.word) state.add(pending0[t]);
      foreach (pending1[t]) if (pending1[t].addr[39:3] == state.word) state.add(pending1[t]);
    endfunction

    // ------------------------------------------------------------------------
    // Line events from the host
    // ------------------------------------------------------------------------

    function bit word_quiet(logic [36:0] word_addr);
      return !words.exists(word_addr) || words[word_addr].quiet();
    endfunction

    function bit line_quiet(logic [33:0] line);
      for (int w = 0; w < 8; w++) if (!word_quiet({line, w[2:0]})) return 0;
      return 1;
    endfunction

    // A fill was granted and its data delivered. A mask equal to a data
    // column reads as that data bit corrected, in every word of the line.
    function void fill(logic [33:0] line, bit poison);
      word_error_t state;
      int          data_bit;
      state    = WORD_CLEAN;
      data_bit = -1;
      if (poison) begin
        state = WORD_DOUBLE;
      end else if (inject_armed && $countones(inject_mask) == 1) begin
        state = WORD_SINGLE;
      end else if (inject_armed && data_bit_of(inject_mask) >= 0) begin
        state    = WORD_SINGLE;
        data_bit = data_bit_of(inject_mask);
      end else if (inject_armed && $countones(inject_mask) != 0) begin
        state = WORD_DOUBLE;
      end
      inject_armed = 0;
      for (int w = 0; w < 8; w++) begin
        word({line, w[2:0]}).set_error(state);
        if (data_bit >= 0) word({line, w[2:0]}).flip(data_bit);
      end
    endfunction

    // GO-I, GO-Err or goerr data: every request waiting on the line fails
    function void refuse(logic [33:0] line);
      foreach (pending0[t]) if (line_of(pending0[t].addr) == line) pending0[t].go_error = 1;
      foreach (pending1[t]) if (line_of(pending1[t].addr) == line) pending1[t].go_error = 1;
    endfunction

    function bit line_uncorrectable(logic [33:0] line);
      for (int w = 0; w < 8; w++) begin
        logic [36:0] word_addr = {line, w[2:0]};
        if (words.exists(word_addr)) begin
          foreach (words[word_addr].states[i]) begin
            if (words[word_addr].states[i].error == WORD_DOUBLE) return 1;
          end
        end else if (line_poisoned(line)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Line written back to the host: words that no request is working on
    // must equal the model
    function void writeback(logic [33:0] line, logic [511:0] data, bit poison, string source);
      if (line_quiet(line) && poison != line_uncorrectable(line)) begin
        fail($sformatf("%s of line 0x%09h has poison %0d, expected %0d", source, line, poison,
                       line_uncorrectable(line)));
      end
      for (int w = 0; w < 8; w++) begin
        logic [36:0] word_addr = {line, w[2:0]};
        logic [63:0] value = data[64*w +: 64];
        if (poison) continue;
        if (words.exists(word_addr) && words[word_addr].quiet()) begin
          if (!words[word_addr].settle(value)) begin
            fail($sformatf("%s of line 0x%09h word %0d is 0x%016h, expected 0x%016h", source, line, w,
                           value, words[word_addr].states[0].value));
          end
        end else if (!words.exists(word_addr) && memory_word(word_addr) != value) begin
          fail($sformatf("%s of line 0x%09h word %0d is 0x%016h, expected 0x%016h (untouched)", source,
                         line, w, value, memory_word(word_addr)));
        end
      end
      write_line(line, data, poison);
    endfunction

    // The host dropped a DirtyEvict of a Modified line: its data is lost
    function void revert_line(logic [33:0] line);
      for (int w = 0; w < 8; w++) begin
        logic [36:0] word_addr = {line, w[2:0]};
        if (words.exists(word_addr)) begin
          words[word_addr].set_value(memory_word(word_addr),
                                     line_poisoned(line) ? WORD_DOUBLE : WORD_CLEAN);
        end
      end
    endfunction

    // Core reset: requests in flight and every owned line are lost
    function void reset_core();
      accepted_count[0] -= pending0.num();
      accepted_count[1] -= pending1.num();
      pending0.delete();
      pending1.delete();
      words.delete();
      inject_armed = 0;
      ecc_correct  = 1;
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function logic [63:0] word_value(logic [36:0] word_addr);
      if (!words.exists(word_addr)) return memory_word(word_addr);
      return words[word_addr].states[0].value;
    endfunction

    function void compare_memory();
      foreach (words[word_addr]) begin
        logic [63:0] stored;
        if (!words[word_addr].quiet()) begin
          fail($sformatf("word 0x%010h still has unresolved requests", {word_addr, 3'b000}));
          continue;
        end
        if (words[word_addr].states[0].error == WORD_DOUBLE) continue;
        stored = memory_word(word_addr);
        if (!words[word_addr].settle(stored)) begin
          fail($sformatf("host memory at 0x%010h is 0x%016h, model has 0x%016h", {word_addr, 3'b000},
                         stored, words[word_addr].states[0].value));
        end
      end
    endfunction

    function void report_missing();
      foreach (pending0[t]) fail($sformatf("no response for %s", describe(pending0[t])));
      foreach (pending1[t]) fail($sformatf("no response for %s", describe(pending1[t])));
    endfunction

  endclass

  // The one model of the bench, shared by the drivers and the host
  reference_model model;

endpackage
