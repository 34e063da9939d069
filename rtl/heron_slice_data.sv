// ============================================================================
// heron_slice_data.sv
// Eight word SRAMs and the check-byte SRAM
// ============================================================================

module heron_slice_data (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         work,

  // S3 read
  input  logic         read_valid,
  input  logic [2:0]   read_word,
  input  logic [7:0]   read_row,

  // S8 write
  input  logic         write_valid,
  input  logic [2:0]   write_word,
  input  logic [7:0]   write_row,
  input  logic [63:0]  write_data,
  input  logic [63:0]  write_check,

  // fill, victim read and snoop read slots
  input  logic         slot_write,
  input  logic         slot_read,
  input  logic [7:0]   slot_row,
  input  logic [511:0] slot_data,
  input  logic [63:0]  slot_check,

  output logic [511:0] word_data,
  output logic [63:0]  check_data
);

  logic       slot;
  logic [8:0] read_request;
  logic [8:0] write_request;
  logic [8:0] enable;

  assign slot = slot_write | slot_read;

  // ---------------------------------------------------------------- word SRAMs
  for (genvar word = 0; word < 8; word++) begin : g_word
    assign read_request[word]  = read_valid & (read_word == 3'(word));
    assign write_request[word] = write_valid & (write_word == 3'(word));
    assign enable[word]        = rst_n & (read_request[word] | write_request[word] | slot);

    mem_data u_word (
      .clk    (clk),
      .enable (enable[word]),
      .write  (write_request[word] | slot_write),
      .addr   (slot ? slot_row : (write_request[word] ? write_row : read_row)),
      .wdata  (slot_write ? slot_data[64*word +: 64] : write_data),
      .rdata  (word_data[64*word +: 64])
    );
  end

  // ---------------------------------------------------------------- check-byte SRAM
  assign read_request[8]  = read_valid;
  assign write_request[8] = write_valid;
  assign enable[8]        = rst_n & (read_valid | write_valid | slot);

  mem_data u_check (
    .clk    (clk),
    .enable (enable[8]),
    .write  (write_valid | slot_write),
    .addr   (slot ? slot_row : (write_valid ? write_row : read_row)),
    .wdata  (slot_write ? slot_check : write_check),
    .rdata  (check_data)
  );

  // ---------------------------------------------------------------- enable checks
  logic [3:0] enable_count;

  always_comb begin
    enable_count = '0;
    for (int i = 0; i < 9; i++) begin
      enable_count = enable_count + 4'(enable[i]);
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
      assert (slot || enable_count <= 4'd2)
        else $error("more than two data SRAMs enabled outside a slot");
      assert (work || enable == '0)
        else $error("data SRAM enabled while the slice is idle");
      assert ((read_request & write_request) == '0)
        else $error("read and write of one data SRAM at one edge");
      assert (!(slot && (read_valid || write_valid)))
        else $error("slot collides with an op access");
      assert (!(slot_read && slot_write))
        else $error("slot both reads and writes");
    end
  end

endmodule
