// ============================================================================
// heron_slice.sv
// Cache slice partition: tags, data, ALU, pending queue
// ============================================================================

module heron_slice
  import heron_pkg::*;
#(
  parameter int PENDING_DEPTH = 8,
  parameter int SCAN_CHAINS   = 14
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  input  logic                    wake,

  // request from the crossbar
  input  logic                    req_valid,
  input  logic                    req_port,
  input  logic [3:0]              req_op,
  input  logic [39:3]             req_addr,
  input  logic [63:0]             req_opa,
  input  logic [63:0]             req_opb,
  input  logic [11:0]             req_tag,
  output logic                    req_credit,

  // response to the merge
  output logic                    rsp_valid,
  output logic                    rsp_port,
  output logic [63:0]             rsp_data,
  output logic [11:0]             rsp_tag,
  output logic [1:0]              rsp_status,
  input  logic                    rsp_credit,

  // fill bus
  input  logic                    fill_valid,
  input  logic [1:0]              fill_slice,
  input  logic [3:0]              fill_id,
  input  logic [39:6]             fill_addr,
  input  logic [1:0]              fill_way,
  input  logic                    fill_error,
  input  logic [511:0]            fill_data,
  input  logic [63:0]             fill_check,
  output logic                    fill_done,
  output logic [3:0]              fill_done_id,

  // ownership and eviction requests
  output logic                    miss_valid,
  output logic [39:6]             miss_addr,
  output logic [1:0]              miss_way,
  output logic                    miss_victim,
  output logic [39:6]             miss_victim_addr,
  input  logic                    miss_credit,

  // pull or drop of a victim
  input  logic                    own_valid,
  input  logic [1:0]              own_kind,
  input  logic [39:6]             own_addr,
  input  logic [1:0]              own_way,
  input  logic [5:0]              own_id,

  // line out
  output logic                    wb_valid,
  output logic [1:0]              wb_kind,
  output logic [5:0]              wb_id,
  output logic [39:6]             wb_addr,
  output logic [511:0]            wb_data,
  output logic [63:0]             wb_check,
  input  logic                    wb_ack,

  // snoop
  input  logic                    snp_valid,
  input  logic [39:6]             snp_addr,
  input  logic [2:0]              snp_id,
  output logic                    snp_done,
  output logic [2:0]              snp_done_id,
  output logic                    snp_done_hit,

  // control and status
  input  logic                    cfg_ecc_correct,
  output logic                    stat_init_done,
  output logic                    stat_hit,
  output logic                    stat_miss,
  output logic                    stat_evict,
  output logic                    stat_ecc_corr,
  output logic                    stat_ecc_uncorr
);

endmodule
