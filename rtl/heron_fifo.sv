// ============================================================================
// heron_fifo.sv
// Flop-based FIFO of any depth
// ============================================================================

module heron_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  localparam logic [POINTER_W-1:0] LAST_SLOT  = POINTER_W'(DEPTH - 1);
  localparam logic [COUNT_W-1:0]   FULL_COUNT = COUNT_W'(DEPTH);

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic                 push_accept;
  logic                 pop_accept;

  // ---------------------------------------------------------------- handshake
  // A push into a full FIFO is taken only when a pop frees a slot on the
  // same edge.
  assign empty       = (count == '0);
  assign full        = (count == FULL_COUNT);
  assign pop_accept  = pop & ~empty;
  assign push_accept = push & (~full | pop);

  // ---------------------------------------------------------------- storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        storage[slot] <= '0;
      end else if (push_accept && write_pointer == POINTER_W'(slot)) begin
        storage[slot] <= push_data;
      end
    end
  end

  assign head = storage[read_pointer];

  // ---------------------------------------------------------------- pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (pop_accept) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end

      if (push_accept) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end

      if (push_accept && !pop_accept) begin
        count <= count + 1'b1;
      end else if (pop_accept && !push_accept) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
