// ============================================================================
// heron_pxc.sv
// Coherent atomic proxy cache, top level
// ============================================================================

module heron_pxc
  import heron_pkg::*;
#(
  parameter int SCAN_CHAINS = 80
) (
  input  logic                    clk,
  input  logic                    clk_csr,
  input  logic                    rst_n,
  input  logic                    rst_csr_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // engine 0
  input  logic                    eng0_req_valid,
  output logic                    eng0_req_ready,
  input  logic [39:0]             eng0_req_addr,
  input  logic [3:0]              eng0_req_op,
  input  logic [63:0]             eng0_req_opa,
  input  logic [63:0]             eng0_req_opb,
  input  logic [11:0]             eng0_req_tag,
  output logic                    eng0_rsp_valid,
  input  logic                    eng0_rsp_ready,
  output logic [63:0]             eng0_rsp_data,
  output logic [11:0]             eng0_rsp_tag,
  output logic [1:0]              eng0_rsp_status,

  // engine 1
  input  logic                    eng1_req_valid,
  output logic                    eng1_req_ready,
  input  logic [39:0]             eng1_req_addr,
  input  logic [3:0]              eng1_req_op,
  input  logic [63:0]             eng1_req_opa,
  input  logic [63:0]             eng1_req_opb,
  input  logic [11:0]             eng1_req_tag,
  output logic                    eng1_rsp_valid,
  input  logic                    eng1_rsp_ready,
  output logic [63:0]             eng1_rsp_data,
  output logic [11:0]             eng1_rsp_tag,
  output logic [1:0]              eng1_rsp_status,

  // D2H request
  output logic                    d2h_req_valid,
  input  logic                    d2h_req_ready,
  output logic [4:0]              d2h_req_opcode,
  output logic [39:6]             d2h_req_addr,
  output logic [11:0]             d2h_req_cqid,
  output logic                    d2h_req_nt,

  // D2H response
  output logic                    d2h_rsp_valid,
  input  logic                    d2h_rsp_ready,
  output logic [4:0]              d2h_rsp_opcode,
  output logic [11:0]             d2h_rsp_uqid,

  // D2H data
  output logic                    d2h_data_valid,
  input  logic                    d2h_data_ready,
  output logic [11:0]             d2h_data_uqid,
  output logic [511:0]            d2h_data_data,
  output logic                    d2h_data_poison,
  output logic                    d2h_data_bogus,

  // H2D request
  input  logic                    h2d_req_valid,
  output logic                    h2d_req_ready,
  input  logic [2:0]              h2d_req_opcode,
  input  logic [39:6]             h2d_req_addr,
  input  logic [11:0]             h2d_req_uqid,

  // H2D response
  input  logic                    h2d_rsp_valid,
  output logic                    h2d_rsp_ready,
  input  logic [3:0]              h2d_rsp_opcode,
  input  logic [11:0]             h2d_rsp_rspdata,
  input  logic [1:0]              h2d_rsp_rsppre,
  input  logic [11:0]             h2d_rsp_cqid,

  // H2D data
  input  logic                    h2d_data_valid,
  output logic                    h2d_data_ready,
  input  logic [11:0]             h2d_data_cqid,
  input  logic [511:0]            h2d_data_data,
  input  logic                    h2d_data_poison,
  input  logic                    h2d_data_goerr,

  // register port
  input  logic                    csr_req,
  output logic                    csr_ack,
  input  logic                    csr_write,
  input  logic [11:0]             csr_addr,
  input  logic [31:0]             csr_wdata,
  output logic [31:0]             csr_rdata
);

endmodule
