// ============================================================================
// heron_csr.sv
// Register port, clock crossing, registers and counters
// ============================================================================

module heron_csr
  import heron_pkg::*;
(
  // register port on clk_csr
  input  logic        clk_csr,
  input  logic        csr_rst_n,
  input  logic        csr_core_rst_n,
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // status
  input  logic        init_done,
  input  logic [4:0]  entries_in_use,
  input  logic [5:0]  rows_in_use,
  input  logic        protocol_error,

  // counter events of one cycle
  input  logic [2:0]  count_hits,
  input  logic        count_misses,
  input  logic        count_snoops,
  input  logic        count_evicts,
  input  logic [2:0]  count_ecc_corr,
  input  logic [3:0]  count_ecc_uncorr,
  input  logic [1:0]  count_go_errors,

  // control
  output logic [1:0]  port_enable,
  output logic        ecc_correct,
  output logic [7:0]  inject_mask,
  output logic        inject_arm,
  input  logic        inject_used
);

  // ================================================================ clk_csr side
  // The payload is held in these registers from the start of an access
  // until its acknowledge returns, so the core samples it only while it
  // is stable.
  logic        request_q;
  logic        ack_q;
  logic        payload_write_q;
  logic [11:0] payload_addr_q;
  logic [31:0] payload_wdata_q;
  logic        ack_seen;
  logic        ack_sync_rst_n;
  logic        start;
  logic        finish;
  logic        payload_gclk;
  logic        rdata_gclk;
  logic        core_ack_q;
  logic [31:0] core_rdata_q;

  // A core reset can undo an access that the core carried out before its
  // acknowledge reached clk_csr. That acknowledge is cleared, and finish is
  // held off from the fall of rst_n until the core, which still sees the
  // request, has carried the access out again after the reset.
  assign ack_sync_rst_n = csr_rst_n & csr_core_rst_n;
  assign start          = csr_req & ~ack_q & ~request_q & ~ack_seen;
  assign finish         = request_q & ack_seen & csr_core_rst_n;

  heron_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk_csr),
    .rst_n (ack_sync_rst_n),
    .d     (core_ack_q),
    .q     (ack_seen)
  );

  always_ff @(posedge clk_csr) begin
    if (!csr_rst_n) begin
      request_q <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end

      if (finish) begin
        ack_q <= 1'b1;
      end else if (ack_q && !csr_req && !ack_seen) begin
        ack_q <= 1'b0;
      end
    end
  end

  heron_clock_gate u_payload_gate (
    .clk         (clk_csr),
    .enable      (start | ~csr_rst_n),
    .test_enable (scan_en),
    .gclk        (payload_gclk)
  );

  always_ff @(posedge payload_gclk) begin
    if (!csr_rst_n) begin
      payload_write_q <= 1'b0;
      payload_addr_q  <= '0;
      payload_wdata_q <= '0;
    end else begin
      payload_write_q <= csr_write;
      payload_addr_q  <= csr_addr;
      payload_wdata_q <= csr_wdata;
    end
  end

  heron_clock_gate u_rdata_gate (
    .clk         (clk_csr),
    .enable      (finish | ~csr_rst_n),
    .test_enable (scan_en),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (!csr_rst_n) begin
      csr_rdata <= '0;
    end else begin
      csr_rdata <= core_rdata_q;
    end
  end

  assign csr_ack = ack_q & csr_rst_n;

  // ================================================================ clk side
  logic request_seen;
  logic access;
  logic write;
  logic core_rdata_gclk;

  heron_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_seen)
  );

  // One access for each rising request: the acknowledge is raised on the
  // same edge and held until the request falls.
  assign access = request_seen & ~core_ack_q;
  assign write  = access & payload_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack_q <= 1'b0;
    end else begin
      core_ack_q <= request_seen;
    end
  end

  // ---------------------------------------------------------------- control registers
  logic [2:0] control_q;
  logic [7:0] inject_mask_q;
  logic       inject_arm_q;
  logic       protocol_error_q;
  logic       clear;

  assign clear = write & (payload_addr_q == REG_CNT_CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q        <= 3'b111;
      inject_mask_q    <= 8'h00;
      inject_arm_q     <= 1'b0;
      protocol_error_q <= 1'b0;
    end else begin
      if (write && payload_addr_q == REG_CONTROL) begin
        control_q <= payload_wdata_q[2:0];
      end

      if (write && payload_addr_q == REG_ERR_INJECT) begin
        inject_mask_q <= payload_wdata_q[7:0];
        inject_arm_q  <= payload_wdata_q[8];
      end else if (inject_used) begin
        inject_arm_q <= 1'b0;
      end

      if (protocol_error) begin
        protocol_error_q <= 1'b1;
      end else if (write && payload_addr_q == REG_STATUS && payload_wdata_q[1]) begin
        protocol_error_q <= 1'b0;
      end
    end
  end

  assign port_enable = control_q[1:0];
  assign ecc_correct = control_q[2];
  assign inject_mask = inject_mask_q;
  assign inject_arm  = inject_arm_q;

  // ---------------------------------------------------------------- counters
  localparam int COUNTERS = 7;

  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][31:0] counter_q;

  assign increment[0] = 4'(count_hits);
  assign increment[1] = 4'(count_misses);
  assign increment[2] = 4'(count_snoops);
  assign increment[3] = 4'(count_evicts);
  assign increment[4] = 4'(count_ecc_corr);
  assign increment[5] = count_ecc_uncorr;
  assign increment[6] = 4'(count_go_errors);

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic counter_gclk;

    heron_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      ((increment[c] != 4'd0) | clear | ~rst_n),
      .test_enable (scan_en),
      .gclk        (counter_gclk)
    );

    always_ff @(posedge counter_gclk) begin
      if (!rst_n) begin
        counter_q[c] <= '0;
      end else if (clear) begin
        counter_q[c] <= '0;
      end else begin
        counter_q[c] <= counter_q[c] + 32'(increment[c]);
      end
    end
  end

  // ---------------------------------------------------------------- read data
  logic [31:0] read_value;

  always_comb begin
    case (payload_addr_q)
      REG_ID:         read_value = HERON_ID;
      REG_STATUS:     read_value = {10'd0, rows_in_use, 3'd0, entries_in_use, 6'd0, protocol_error_q, init_done};
      REG_CONTROL:    read_value = {29'd0, control_q};
      REG_ERR_INJECT: read_value = {23'd0, inject_arm_q, inject_mask_q};
      REG_HITS:       read_value = counter_q[0];
      REG_MISSES:     read_value = counter_q[1];
      REG_SNOOPS:     read_value = counter_q[2];
      REG_EVICTS:     read_value = counter_q[3];
      REG_ECC_CORR:   read_value = counter_q[4];
      REG_ECC_UNCORR: read_value = counter_q[5];
      REG_GO_ERRORS:  read_value = counter_q[6];
      default:        read_value = 32'd0;
    endcase
  end

  heron_clock_gate u_core_rdata_gate (
    .clk         (clk),
    .enable      (access | ~rst_n),
    .test_enable (scan_en),
    .gclk        (core_rdata_gclk)
  );

  always_ff @(posedge core_rdata_gclk) begin
    if (!rst_n) begin
      core_rdata_q <= '0;
    end else begin
      core_rdata_q <= read_value;
    end
  end

endmodule
