// ============================================================================
// heron_miss_queue.sv
// Two-entry miss queue of one slice
// ============================================================================

module heron_miss_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // miss from the slice
  input  logic        push,
  input  logic [39:6] push_addr,
  input  logic [1:0]  push_way,
  input  logic        push_victim,
  input  logic [39:6] push_victim_addr,

  // head, taken by the allocator
  output logic        head_valid,
  output logic [39:6] head_addr,
  output logic [1:0]  head_way,
  output logic        head_victim,
  output logic [39:6] head_victim_addr,
  output logic        head_snooped,
  output logic        head_snoop_match,
  input  logic        pop,

  // snoop outstanding at this slice
  input  logic        snoop_active,
  input  logic [39:6] snoop_addr,
  input  logic        snoop_done_hit
);

  localparam int ENTRY_W = 34 + 2 + 1 + 34;

  logic [1:0]              valid_q;
  logic [1:0]              snooped_q;
  logic [1:0][ENTRY_W-1:0] entry_q;
  logic [ENTRY_W-1:0]      first_q;
  logic [ENTRY_W-1:0]      second_q;
  logic [1:0]              match;
  logic [1:0]              snooped_now;
  logic [ENTRY_W-1:0]      push_entry;
  logic                    push_snooped;
  logic                    keep_valid;
  logic [ENTRY_W-1:0]      keep_entry;
  logic                    keep_snooped;
  logic                    keep_second;
  logic                    load_first;
  logic                    load_second;
  logic [1:0]              gclk;

  // ---------------------------------------------------------------- victim match
  // A victim whose line the outstanding snoop takes must answer its pull
  // with bogus data, even while it still waits here for a tracker entry.
  for (genvar k = 0; k < 2; k++) begin : g_match
    assign match[k]       = valid_q[k] & entry_q[k][34] & snoop_active & (entry_q[k][33:0] == snoop_addr);
    assign snooped_now[k] = snooped_q[k] | (match[k] & snoop_done_hit);
  end

  assign push_entry   = {push_addr, push_way, push_victim, push_victim_addr};
  assign push_snooped = push_victim & snoop_active & snoop_done_hit & (push_victim_addr == snoop_addr);

  // ---------------------------------------------------------------- head
  assign head_valid                                           = valid_q[0];
  assign {head_addr, head_way, head_victim, head_victim_addr} = entry_q[0];
  assign head_snooped                                         = snooped_now[0];
  assign head_snoop_match                                     = match[0];

  // ---------------------------------------------------------------- shift and push
  assign keep_valid   = pop ? valid_q[1] : valid_q[0];
  assign keep_entry   = pop ? entry_q[1] : entry_q[0];
  assign keep_snooped = pop ? snooped_now[1] : snooped_now[0];
  assign keep_second  = ~pop & valid_q[1];
  assign load_first   = pop | (push & ~valid_q[0]);
  assign load_second  = push & keep_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= 2'b00;
      snooped_q <= 2'b00;
    end else begin
      valid_q[0]   <= keep_valid | push;
      valid_q[1]   <= keep_second | (push & keep_valid);
      snooped_q[0] <= keep_valid ? keep_snooped : push_snooped;
      snooped_q[1] <= keep_second ? snooped_now[1] : push_snooped;
    end
  end

  heron_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk[0])
  );

  heron_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk[1])
  );

  // The entries have no reset, because valid_q qualifies every read.
  always_ff @(posedge gclk[0]) begin
    first_q <= keep_valid ? keep_entry : push_entry;
  end

  always_ff @(posedge gclk[1]) begin
    second_q <= push_entry;
  end

  assign entry_q[0] = first_q;
  assign entry_q[1] = second_q;

endmodule
