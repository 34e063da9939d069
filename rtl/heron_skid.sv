// ============================================================================
// heron_skid.sv
// Two-entry pipeline register with registered ready
// ============================================================================

module heron_skid #(
  parameter int WIDTH      = 8,
  parameter bit LATE_VALID = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             advance;
  logic             in_fire;
  logic             main_open;
  logic             skid_gclk;

  // ---------------------------------------------------------------- handshake
  assign in_ready  = ~skid_valid_q;
  assign in_fire   = in_valid & ~skid_valid_q;
  assign advance   = ~main_valid_q | out_ready;
  assign main_open = skid_valid_q | in_fire;

  assign out_valid = main_valid_q;
  assign out_data  = main_data_q;

  // ---------------------------------------------------------------- valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (advance) begin
        main_valid_q <= skid_valid_q | in_fire;
        skid_valid_q <= 1'b0;
      end else if (in_fire) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- data registers
  // The gates open on the early terms alone. out_ready arrives late from the
  // port, so it selects the main register's data and never reaches a gate's
  // enable, which is timed against an earlier clock than the registers.
  // With LATE_VALID, in_valid comes late from a port too: the main register
  // then runs on the free clock and loads whenever it advances, and the skid
  // register's gate opens whenever it is empty; in_valid reaches only the
  // valid flags.
  if (LATE_VALID) begin : g_late_valid
    heron_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (~skid_valid_q | ~rst_n),
      .test_enable (scan_en),
      .gclk        (skid_gclk)
    );

    // The main register loads on every edge that it advances, also when
    // nothing enters and main_valid_q falls, so in_valid selects none of
    // its data either.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_data_q <= '0;
      end else if (advance) begin
        main_data_q <= skid_valid_q ? skid_data_q : in_data;
      end
    end

    // The skid register follows in_data on every edge while it is empty,
    // and its gate closes with the edge that sets skid_valid_q, so it holds
    // the data of that edge's in_fire. Its value is read only while
    // skid_valid_q is set, so in_valid reaches none of its inputs.
    always_ff @(posedge skid_gclk) begin
      if (!rst_n) begin
        skid_data_q <= '0;
      end else begin
        skid_data_q <= in_data;
      end
    end
  end else begin : g_early_valid
    logic main_gclk;

    heron_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_open | ~rst_n),
      .test_enable (scan_en),
      .gclk        (main_gclk)
    );

    heron_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (in_fire | ~rst_n),
      .test_enable (scan_en),
      .gclk        (skid_gclk)
    );

    always_ff @(posedge main_gclk) begin
      if (!rst_n) begin
        main_data_q <= '0;
      end else if (advance) begin
        main_data_q <= skid_valid_q ? skid_data_q : in_data;
      end
    end

    always_ff @(posedge skid_gclk) begin
      if (!rst_n) begin
        skid_data_q <= '0;
      end else begin
        skid_data_q <= in_data;
      end
    end
  end

endmodule
