// ============================================================================
// heron_line_buffer.sv
// Fill and writeback line buffer, 64 rows
// ============================================================================

module heron_line_buffer (
  input  logic         clk,

  // fill data from H2D, never refused
  input  logic         fill_write,
  input  logic [5:0]   fill_write_row,
  input  logic [511:0] fill_write_data,

  // writeback line that D2H data cannot take
  input  logic         wb_write_request,
  output logic         wb_write_grant,
  input  logic [5:0]   wb_write_row,
  input  logic [511:0] wb_write_data,

  // fill row towards the fill bus
  input  logic         fill_read_request,
  output logic         fill_read_grant,
  input  logic [5:0]   fill_read_row,

  // writeback row towards D2H data
  input  logic         wb_read_request,
  output logic         wb_read_grant,
  input  logic [5:0]   wb_read_row,

  output logic [511:0] rdata
);

  logic         enable;
  logic         write;
  logic [5:0]   row;
  logic [511:0] wdata;

  // ---------------------------------------------------------------- access order
  // Writes go first so that a line a cycle keeps moving in each direction.
  // Reads take the cycles that are left.
  assign wb_write_grant  = wb_write_request & ~fill_write;
  assign fill_read_grant = fill_read_request & ~fill_write & ~wb_write_request;
  assign wb_read_grant   = wb_read_request & ~fill_write & ~wb_write_request & ~fill_read_request;

  assign enable = fill_write | wb_write_request | fill_read_request | wb_read_request;
  assign write  = fill_write | wb_write_request;
  assign wdata  = fill_write ? fill_write_data : wb_write_data;

  always_comb begin
    if (fill_write) begin
      row = fill_write_row;
    end else if (wb_write_request) begin
      row = wb_write_row;
    end else if (fill_read_request) begin
      row = fill_read_row;
    end else begin
      row = wb_read_row;
    end
  end

  // ---------------------------------------------------------------- SRAMs
  // Each half stands under the byte lanes of its own 32 bytes.
  mem_line u_low (
    .clk    (clk),
    .enable (enable),
    .write  (write),
    .addr   (row),
    .wdata  (wdata[255:0]),
    .rdata  (rdata[255:0])
  );

  mem_line u_high (
    .clk    (clk),
    .enable (enable),
    .write  (write),
    .addr   (row),
    .wdata  (wdata[511:256]),
    .rdata  (rdata[511:256])
  );

endmodule
