// ============================================================================
// heron_slice_exec.sv
// Launched ops from S3 to S8: ECC, ALU, row merge
// ============================================================================

module heron_slice_exec
  import heron_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_ecc_correct,

  // launch from S2
  input  logic         s2_valid,
  input  logic         launch,
  input  logic         launch_hit,
  input  logic [181:0] s2_request,
  input  logic [1:0]   s2_way,
  input  logic         s2_read,
  input  logic [1:0]   s2_bypass_word,
  input  logic [1:0]   s2_bypass_row,

  // data SRAMs
  output logic         read_valid,
  output logic [2:0]   read_word,
  output logic [7:0]   read_row,
  output logic         write_valid,
  output logic [2:0]   write_word,
  output logic [7:0]   write_row,
  output logic [63:0]  write_data,
  output logic [63:0]  write_check,
  input  logic [511:0] word_data,
  input  logic [63:0]  check_data,

  // stage view for S2, index 0 is S3
  output logic [4:0]   hazard_hit,
  output logic [135:0] hazard_line,
  output logic [11:0]  hazard_word,
  output logic [5:0]   busy_hit,
  output logic [47:0]  busy_row,
  output logic         set_free_valid,
  output logic [5:0]   set_free_set,

  // response at S7
  output logic         response_valid,
  output logic         response_port,
  output logic [63:0]  response_data,
  output logic [11:0]  response_tag,
  output logic [1:0]   response_status,

  output logic         stat_ecc_corr,
  output logic         stat_ecc_uncorr,
  output logic         busy
);

  // ---------------------------------------------------------------- stage valids
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s6_valid;
  logic s7_valid;
  logic s8_valid;
  logic s3_hit;
  logic s4_hit;
  logic s5_hit;
  logic s6_hit;
  logic s7_hit;
  logic s8_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s3_hit   <= 1'b0;
      s4_hit   <= 1'b0;
      s5_hit   <= 1'b0;
      s6_hit   <= 1'b0;
      s7_hit   <= 1'b0;
      s8_hit   <= 1'b0;
    end else begin
      s3_valid <= launch;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s3_hit   <= launch & launch_hit;
      s4_hit   <= s3_valid & s3_hit;
      s5_hit   <= s4_valid & s4_hit;
      s6_hit   <= s5_valid & s5_hit;
      s7_hit   <= s6_valid & s6_hit;
      s8_hit   <= s7_valid & s7_hit;
    end
  end

  assign busy = s3_valid | s4_valid | s5_valid | s6_valid | s7_valid | s8_valid;

  // ---------------------------------------------------------------- stage clock gates
  logic s3_clk;
  logic s4_clk;
  logic s5_clk;
  logic s6_clk;
  logic s7_clk;
  logic s8_clk;
  logic last_clk;

  heron_clock_gate u_s3_gate   (.clk(clk), .enable(s2_valid | !rst_n), .test_enable(scan_en), .gclk(s3_clk));
  heron_clock_gate u_s4_gate   (.clk(clk), .enable(s3_valid | !rst_n), .test_enable(scan_en), .gclk(s4_clk));
  heron_clock_gate u_s5_gate   (.clk(clk), .enable(s4_valid | !rst_n), .test_enable(scan_en), .gclk(s5_clk));
  heron_clock_gate u_s6_gate   (.clk(clk), .enable(s5_valid | !rst_n), .test_enable(scan_en), .gclk(s6_clk));
  heron_clock_gate u_s7_gate   (.clk(clk), .enable(s6_valid | !rst_n), .test_enable(scan_en), .gclk(s7_clk));
  heron_clock_gate u_s8_gate   (.clk(clk), .enable(s7_valid | !rst_n), .test_enable(scan_en), .gclk(s8_clk));
  heron_clock_gate u_last_gate (.clk(clk), .enable(s8_valid | !rst_n), .test_enable(scan_en), .gclk(last_clk));

  // ---------------------------------------------------------------- S3 match register
  logic        s3_port;
  logic [3:0]  s3_op;
  logic [33:0] s3_line;
  logic [2:0]  s3_word;
  logic [63:0] s3_opa;
  logic [63:0] s3_opb;
  logic [11:0] s3_tag;
  logic [1:0]  s3_way;
  logic        s3_read;
  logic [1:0]  s3_bypass_word;
  logic [1:0]  s3_bypass_row;

  always_ff @(posedge s3_clk) begin
    if (!rst_n) begin
      s3_port        <= 1'b0;
      s3_op          <= '0;
      s3_line        <= '0;
      s3_word        <= '0;
      s3_opa         <= '0;
      s3_opb         <= '0;
      s3_tag         <= '0;
      s3_way         <= '0;
      s3_read        <= 1'b0;
      s3_bypass_word <= '0;
      s3_bypass_row  <= '0;
    end else begin
      s3_port        <= s2_request[181];
      s3_op          <= s2_request[180:177];
      s3_line        <= s2_request[176:143];
      s3_word        <= s2_request[142:140];
      s3_opa         <= s2_request[139:76];
      s3_opb         <= s2_request[75:12];
      s3_tag         <= s2_request[11:0];
      s3_way         <= s2_way;
      s3_read        <= s2_read;
      s3_bypass_word <= s2_bypass_word;
      s3_bypass_row  <= s2_bypass_row;
    end
  end

  assign read_valid = s3_valid & s3_hit & s3_read;
  assign read_word  = s3_word;
  assign read_row   = {s3_way, s3_line[7:2]};

  // ---------------------------------------------------------------- S4 data SRAM read
  logic        s4_port;
  logic [3:0]  s4_op;
  logic [33:0] s4_line;
  logic [2:0]  s4_word;
  logic [63:0] s4_opa;
  logic [63:0] s4_opb;
  logic [11:0] s4_tag;
  logic [1:0]  s4_way;
  logic        s4_read;
  logic [1:0]  s4_bypass_word;
  logic [1:0]  s4_bypass_row;

  always_ff @(posedge s4_clk) begin
    if (!rst_n) begin
      s4_port        <= 1'b0;
      s4_op          <= '0;
      s4_line        <= '0;
      s4_word        <= '0;
      s4_opa         <= '0;
      s4_opb         <= '0;
      s4_tag         <= '0;
      s4_way         <= '0;
      s4_read        <= 1'b0;
      s4_bypass_word <= '0;
      s4_bypass_row  <= '0;
    end else begin
      s4_port        <= s3_port;
      s4_op          <= s3_op;
      s4_line        <= s3_line;
      s4_word        <= s3_word;
      s4_opa         <= s3_opa;
      s4_opb         <= s3_opb;
      s4_tag         <= s3_tag;
      s4_way         <= s3_way;
      s4_read        <= s3_read;
      s4_bypass_word <= s3_bypass_word;
      s4_bypass_row  <= s3_bypass_row;
    end
  end

  // word and check byte select
  logic [63:0] s4_data;
  logic [7:0]  s4_check;

  assign s4_data  = word_data[64*s4_word +: 64];
  assign s4_check = check_data[8*s4_word +: 8];

  // ---------------------------------------------------------------- S5 syndrome
  logic        s5_port;
  logic [3:0]  s5_op;
  logic [33:0] s5_line;
  logic [2:0]  s5_word;
  logic [63:0] s5_opa;
  logic [63:0] s5_opb;
  logic [11:0] s5_tag;
  logic [1:0]  s5_way;
  logic        s5_read;
  logic [1:0]  s5_bypass_word;
  logic [1:0]  s5_bypass_row;
  logic [63:0] s5_data;
  logic [7:0]  s5_check;
  logic [63:0] s5_row;

  always_ff @(posedge s5_clk) begin
    if (!rst_n) begin
      s5_port        <= 1'b0;
      s5_op          <= '0;
      s5_line        <= '0;
      s5_word        <= '0;
      s5_opa         <= '0;
      s5_opb         <= '0;
      s5_tag         <= '0;
      s5_way         <= '0;
      s5_read        <= 1'b0;
      s5_bypass_word <= '0;
      s5_bypass_row  <= '0;
      s5_data        <= '0;
      s5_check       <= '0;
      s5_row         <= '0;
    end else begin
      s5_port        <= s4_port;
      s5_op          <= s4_op;
      s5_line        <= s4_line;
      s5_word        <= s4_word;
      s5_opa         <= s4_opa;
      s5_opb         <= s4_opb;
      s5_tag         <= s4_tag;
      s5_way         <= s4_way;
      s5_read        <= s4_read;
      s5_bypass_word <= s4_bypass_word;
      s5_bypass_row  <= s4_bypass_row;
      s5_data        <= s4_data;
      s5_check       <= s4_check;
      s5_row         <= check_data;
    end
  end

  logic [63:0] s5_corrected;
  logic        s5_single;
  logic        s5_double;
  logic        s5_unusable;
  logic        s5_error;

  heron_ecc_dec u_decode (
    .data         (s5_data),
    .check        (s5_check),
    .corrected    (s5_corrected),
    .single_error (s5_single),
    .double_error (s5_double)
  );

  // Only a word read from its SRAM is judged here. A bypassed word brings
  // its own flag in S6, and an op with no line is a data error already.
  assign s5_unusable = s5_double | (s5_single & ~cfg_ecc_correct);
  assign s5_error    = ~s5_hit | (s5_read & s5_unusable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_ecc_corr   <= 1'b0;
      stat_ecc_uncorr <= 1'b0;
    end else begin
      stat_ecc_corr   <= s5_valid & s5_hit & s5_read & s5_single & cfg_ecc_correct;
      stat_ecc_uncorr <= s5_valid & s5_hit & s5_read & s5_unusable;
    end
  end

  // ---------------------------------------------------------------- S6 ALU
  logic        s6_port;
  logic [3:0]  s6_op;
  logic [33:0] s6_line;
  logic [2:0]  s6_word;
  logic [63:0] s6_opa;
  logic [63:0] s6_opb;
  logic [11:0] s6_tag;
  logic [1:0]  s6_way;
  logic [1:0]  s6_bypass_word;
  logic [1:0]  s6_bypass_row;
  logic [63:0] s6_data;
  logic        s6_error;
  logic [63:0] s6_row;

  always_ff @(posedge s6_clk) begin
    if (!rst_n) begin
      s6_port        <= 1'b0;
      s6_op          <= '0;
      s6_line        <= '0;
      s6_word        <= '0;
      s6_opa         <= '0;
      s6_opb         <= '0;
      s6_tag         <= '0;
      s6_way         <= '0;
      s6_bypass_word <= '0;
      s6_bypass_row  <= '0;
      s6_data        <= '0;
      s6_error       <= 1'b0;
      s6_row         <= '0;
    end else begin
      s6_port        <= s5_port;
      s6_op          <= s5_op;
      s6_line        <= s5_line;
      s6_word        <= s5_word;
      s6_opa         <= s5_opa;
      s6_opb         <= s5_opb;
      s6_tag         <= s5_tag;
      s6_way         <= s5_way;
      s6_bypass_word <= s5_bypass_word;
      s6_bypass_row  <= s5_bypass_row;
      s6_data        <= s5_corrected;
      s6_error       <= s5_error;
      s6_row         <= s5_row;
    end
  end

  // same-word bypass, one and two ops ahead
  logic [63:0] s7_new;
  logic        s7_error;
  logic [63:0] s8_new;
  logic        s8_error;
  logic [63:0] s6_old;
  logic        s6_old_error;

  always_comb begin
    if (s6_bypass_word[0]) begin
      s6_old       = s7_new;
      s6_old_error = s7_error;
    end else if (s6_bypass_word[1]) begin
      s6_old       = s8_new;
      s6_old_error = s8_error;
    end else begin
      s6_old       = s6_data;
      s6_old_error = s6_error;
    end
  end

  logic [63:0] alu_new;
  logic        alu_write;
  logic        alu_cas_fail;
  logic        alu_illegal;

  heron_alu u_alu (
    .op        (s6_op),
    .old_value (s6_old),
    .opa       (s6_opa),
    .opb       (s6_opb),
    .new_value (alu_new),
    .write     (alu_write),
    .cas_fail  (alu_cas_fail),
    .illegal   (alu_illegal)
  );

  logic [1:0] s6_status;

  always_comb begin
    if (s6_old_error) begin
      s6_status = ST_DATA_ERR;
    end else if (alu_illegal) begin
      s6_status = ST_ILLEGAL;
    end else if (alu_cas_fail) begin
      s6_status = ST_CAS_FAIL;
    end else begin
      s6_status = ST_OK;
    end
  end

  // ---------------------------------------------------------------- S7 result and old word
  logic        s7_port;
  logic [11:0] s7_tag;
  logic [5:0]  s7_set;
  logic [2:0]  s7_word;
  logic [1:0]  s7_way;
  logic [1:0]  s7_bypass_row;
  logic [63:0] s7_old;
  logic        s7_write;
  logic [1:0]  s7_status;
  logic [63:0] s7_row;

  always_ff @(posedge s7_clk) begin
    if (!rst_n) begin
      s7_port       <= 1'b0;
      s7_tag        <= '0;
      s7_set        <= '0;
      s7_word       <= '0;
      s7_way        <= '0;
      s7_bypass_row <= '0;
      s7_new        <= '0;
      s7_old        <= '0;
      s7_error      <= 1'b0;
      s7_write      <= 1'b0;
      s7_status     <= '0;
      s7_row        <= '0;
    end else begin
      s7_port       <= s6_port;
      s7_tag        <= s6_tag;
      s7_set        <= s6_line[7:2];
      s7_word       <= s6_word;
      s7_way        <= s6_way;
      s7_bypass_row <= s6_bypass_row;
      s7_new        <= alu_new;
      s7_old        <= s6_old;
      s7_error      <= s6_old_error;
      s7_write      <= s6_hit & alu_write & ~s6_old_error;
      s7_status     <= s6_status;
      s7_row        <= s6_row;
    end
  end

  // check byte and row merge
  logic [7:0]  s7_check;
  logic [63:0] s8_row;
  logic [63:0] last_row;
  logic [63:0] s7_base;
  logic [63:0] s7_merged;

  heron_ecc_enc u_encode (
    .data  (s7_new),
    .check (s7_check)
  );

  always_comb begin
    if (s7_bypass_row[0]) begin
      s7_base = s8_row;
    end else if (s7_bypass_row[1]) begin
      s7_base = last_row;
    end else begin
      s7_base = s7_row;
    end
  end

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_merge
    assign s7_merged[8*byte_index +: 8] = (s7_write && s7_word == 3'(byte_index)) ? s7_check : s7_base[8*byte_index +: 8];
  end

  assign response_valid  = s7_valid;
  assign response_port   = s7_port;
  assign response_data   = s7_error ? 64'd0 : s7_old;
  assign response_tag    = s7_tag;
  assign response_status = s7_status;

  // ---------------------------------------------------------------- S8 write register
  logic [5:0] s8_set;
  logic [2:0] s8_word;
  logic [1:0] s8_way;
  logic       s8_write;

  always_ff @(posedge s8_clk) begin
    if (!rst_n) begin
      s8_set   <= '0;
      s8_word  <= '0;
      s8_way   <= '0;
      s8_new   <= '0;
      s8_error <= 1'b0;
      s8_write <= 1'b0;
      s8_row   <= '0;
    end else begin
      s8_set   <= s7_set;
      s8_word  <= s7_word;
      s8_way   <= s7_way;
      s8_new   <= s7_new;
      s8_error <= s7_error;
      s8_write <= s7_write;
      s8_row   <= s7_merged;
    end
  end

  assign write_valid = s8_valid & s8_write;
  assign write_word  = s8_word;
  assign write_row   = {s8_way, s8_set};
  assign write_data  = s8_new;
  assign write_check = s8_row;

  // last written row
  always_ff @(posedge last_clk) begin
    if (!rst_n) begin
      last_row <= '0;
    end else begin
      last_row <= s8_row;
    end
  end

  // ---------------------------------------------------------------- stage view
  assign hazard_hit  = {s7_valid & s7_hit, s6_valid & s6_hit, s5_valid & s5_hit, s4_valid & s4_hit, s3_valid & s3_hit};
  assign hazard_line = {s6_line, s5_line, s4_line, s3_line};
  assign hazard_word = {s6_word, s5_word, s4_word, s3_word};
  assign busy_hit    = {s8_valid & s8_hit, hazard_hit};
  assign busy_row    = {s8_way, s8_set, s7_way, s7_set, s6_way, s6_line[7:2],
                        s5_way, s5_line[7:2], s4_way, s4_line[7:2], s3_way, s3_line[7:2]};

  // The last op of a set leaving S8 frees its way for victim choice.
  logic [29:0] stage_set;
  logic [4:0]  same_set;

  assign stage_set = {s7_set, s6_line[7:2], s5_line[7:2], s4_line[7:2], s3_line[7:2]};

  for (genvar stage = 0; stage < 5; stage++) begin : g_same_set
    assign same_set[stage] = hazard_hit[stage] & (stage_set[6*stage +: 6] == s8_set);
  end

  assign set_free_valid = s8_valid & s8_hit & ~|same_set;
  assign set_free_set   = s8_set;

endmodule
