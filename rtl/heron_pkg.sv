// ============================================================================
// heron_pkg.sv
// Shared encodings and sizes of Heron-PXC
// ============================================================================

package heron_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int ADDR_W      = 40;
  localparam int LINE_W      = 34;   // addr[39:6]
  localparam int WORD_W      = 64;
  localparam int CHECK_W     = 8;
  localparam int TAG_W       = 26;   // addr[39:14]
  localparam int SET_W       = 6;    // addr[13:8]
  localparam int WAY_W       = 2;
  localparam int ENG_TAG_W   = 12;
  localparam int QID_W       = 12;
  localparam int LINE_BITS   = 512;
  localparam int LINE_CHECKS = 64;

  // pending-queue depth of a slice, 6 to 10 allowed
  localparam int SLICE_PENDING_DEPTH = 6;

  // scan chains of at most 400 flops, from the synthesized flop counts
  // (7,160 a slice, 11,294 at the top) with room for the last RTL changes
  localparam int SLICE_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS   = 36;

  // ---------------------------------------------------------------- engine opcodes
  localparam logic [3:0] OP_FADD = 4'd0;
  localparam logic [3:0] OP_AND  = 4'd1;
  localparam logic [3:0] OP_OR   = 4'd2;
  localparam logic [3:0] OP_XOR  = 4'd3;
  localparam logic [3:0] OP_SWAP = 4'd4;
  localparam logic [3:0] OP_CAS  = 4'd5;
  localparam logic [3:0] OP_SMIN = 4'd6;
  localparam logic [3:0] OP_SMAX = 4'd7;
  localparam logic [3:0] OP_UMIN = 4'd8;
  localparam logic [3:0] OP_UMAX = 4'd9;

  // ---------------------------------------------------------------- engine status
  localparam logic [1:0] ST_OK       = 2'd0;
  localparam logic [1:0] ST_CAS_FAIL = 2'd1;
  localparam logic [1:0] ST_DATA_ERR = 2'd2;
  localparam logic [1:0] ST_ILLEGAL  = 2'd3;

  // ---------------------------------------------------------------- D2H request opcodes
  localparam logic [4:0] D2H_RDOWN      = 5'h02;
  localparam logic [4:0] D2H_DIRTYEVICT = 5'h0A;

  // ---------------------------------------------------------------- D2H response opcodes
  localparam logic [4:0] D2H_RSPIHITI = 5'h04;
  localparam logic [4:0] D2H_RSPIFWDM = 5'h0F;

  // ---------------------------------------------------------------- H2D request opcodes
  localparam logic [2:0] H2D_SNPDATA = 3'd1;
  localparam logic [2:0] H2D_SNPINV  = 3'd2;
  localparam logic [2:0] H2D_SNPCUR  = 3'd3;

  // ---------------------------------------------------------------- H2D response opcodes
  localparam logic [3:0] H2D_GO                = 4'h4;
  localparam logic [3:0] H2D_GO_WRITEPULL      = 4'h5;
  localparam logic [3:0] H2D_GO_WRITEPULL_DROP = 4'h8;

  // GO state in rspdata[3:0]
  localparam logic [3:0] GO_STATE_I   = 4'h3;
  localparam logic [3:0] GO_STATE_E   = 4'h2;
  localparam logic [3:0] GO_STATE_M   = 4'h6;
  localparam logic [3:0] GO_STATE_ERR = 4'h4;

  // ---------------------------------------------------------------- CQID map
  localparam int TRACKER_ENTRIES = 16;   // CQID 0..15, RdOwn
  localparam int EVICT_ROW_FIRST = 16;   // CQID 16..55, DirtyEvict
  localparam int EVICT_ROW_LAST  = 55;
  localparam int SNOOP_ROW_FIRST = 56;   // rows 56..63, snoop data
  localparam int SNOOP_ROW_LAST  = 63;

  // ---------------------------------------------------------------- tag state
  localparam logic [1:0] TAG_INVALID  = 2'd0;
  localparam logic [1:0] TAG_MODIFIED = 2'd1;
  localparam logic [1:0] TAG_EVICTING = 2'd2;

  // ---------------------------------------------------------------- slice interface kinds
  localparam logic [1:0] OWN_PULL = 2'd0;   // read the victim and send it on wb_
  localparam logic [1:0] OWN_DROP = 2'd1;   // free the victim without a read

  localparam logic [1:0] WB_PULL  = 2'd0;
  localparam logic [1:0] WB_SNOOP = 2'd1;

  // ---------------------------------------------------------------- register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_CONTROL    = 12'h008;
  localparam logic [11:0] REG_ERR_INJECT = 12'h00C;
  localparam logic [11:0] REG_CNT_CLEAR  = 12'h010;
  localparam logic [11:0] REG_HITS       = 12'h020;
  localparam logic [11:0] REG_MISSES     = 12'h024;
  localparam logic [11:0] REG_SNOOPS     = 12'h028;
  localparam logic [11:0] REG_EVICTS     = 12'h02C;
  localparam logic [11:0] REG_ECC_CORR   = 12'h030;
  localparam logic [11:0] REG_ECC_UNCORR = 12'h034;
  localparam logic [11:0] REG_GO_ERRORS  = 12'h038;

  localparam logic [31:0] HERON_ID = 32'h4850_5843;

endpackage
