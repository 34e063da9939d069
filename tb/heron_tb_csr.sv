// ============================================================================
// heron_tb_csr.sv
// Register port driver on clk_csr
// ============================================================================

module heron_tb_csr
  import heron_ref_model::*;
(
  input  logic         clk_csr,
  input  logic         rst_csr_n,
  output logic         csr_req,
  input  logic         csr_ack,
  output logic         csr_write,
  output logic [11:0]  csr_addr,
  output logic [31:0]  csr_wdata,
  input  logic [31:0]  csr_rdata
);

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    bit          check;
    logic [31:0] expected;
    logic [31:0] mask;
  } access_t;

  access_t     requests[$];
  int          issued;
  int          finished;
  logic [31:0] last_rdata;
  bit          last_completed;
  longint      accesses;

  initial begin
    csr_req   = 0;
    csr_write = 0;
    csr_addr  = '0;
    csr_wdata = '0;
    issued    = 0;
    finished  = 0;
    accesses  = 0;
  end

  // Queue one access and return its number. A check compares the read data
  // under the mask, and a cut access (completed 0) is reported.
  function automatic int request(bit write, logic [11:0] addr, logic [31:0] wdata, bit check = 0,
                                 logic [31:0] expected = '0, logic [31:0] mask = 32'hFFFF_FFFF);
    access_t item;
    item.write    = write;
    item.addr     = addr;
    item.wdata    = wdata;
    item.check    = check;
    item.expected = expected;
    item.mask     = mask;
    requests.push_back(item);
    issued++;
    return issued;
  endfunction

  // One four-phase access. completed is 0 when rst_csr_n cut it.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit completed);
    int waited;
    completed = 0;
    rdata     = '0;

    @(negedge clk_csr);
    if (!rst_csr_n) return;
    csr_req   <= 1;
    csr_write <= write;
    csr_addr  <= addr;
    csr_wdata <= wdata;

    // Wait for the acknowledge
    waited = 0;
    do begin
      @(posedge clk_csr);
      waited++;
      if (!rst_csr_n) begin
        @(negedge clk_csr);
        csr_req <= 0;
        return;
      end
      if (waited > 400) begin
        bench_error($sformatf("csr: no acknowledge for %s of 0x%03h", write ? "write" : "read", addr));
        csr_req <= 0;
        return;
      end
    end while (!csr_ack);
    rdata = csr_rdata;

    @(negedge clk_csr);
    csr_req <= 0;

    // Wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge clk_csr);
      waited++;
      if (!rst_csr_n) break;
      if (waited > 400) begin
        bench_error($sformatf("csr: acknowledge of 0x%03h stays high", addr));
        break;
      end
    end while (csr_ack);
    completed = 1;
    accesses++;
  endtask

  // Server
  initial begin
    access_t     item;
    logic [31:0] rdata;
    bit          completed;
    forever begin
      wait (requests.size() != 0);
      item = requests.pop_front();
      access(item.write, item.addr, item.wdata, rdata, completed);
      if (item.check && !completed) begin
        bench_error($sformatf("csr: %s of 0x%03h did not complete", item.write ? "write" : "read", item.addr));
      end
      if (item.check && !item.write && completed && (rdata & item.mask) !== (item.expected & item.mask)) begin
        bench_error($sformatf("csr: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", item.addr,
                              rdata, item.expected, item.mask));
      end
      last_rdata     = rdata;
      last_completed = completed;
      finished++;
    end
  end

endmodule
