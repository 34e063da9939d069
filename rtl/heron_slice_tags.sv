// ============================================================================
// heron_slice_tags.sv
// Tag SRAMs, tag write register, compare and sweep
// ============================================================================

module heron_slice_tags
  import heron_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // lookups
  input  logic         s1_read,
  input  logic [5:0]   s1_set,
  input  logic         snoop_read,
  input  logic [5:0]   snoop_set,

  // tag write, performed at the edge after the load
  input  logic         write_load,
  input  logic [1:0]   write_way,
  input  logic [5:0]   write_set,
  input  logic [27:0]  write_data,
  output logic         write_pending,

  // S2 compare
  input  logic         s2_first,
  input  logic [5:0]   s2_set,
  input  logic [25:0]  s2_tag,
  output logic [3:0]   s2_match,
  output logic [7:0]   s2_state,
  output logic [103:0] s2_tags,

  // snoop compare, in the cycle after snoop_read
  input  logic [25:0]  snoop_tag,
  output logic [3:0]   snoop_match,
  output logic [7:0]   snoop_state,

  // reset sweep
  output logic         sweep_active,
  output logic         init_done
);

  // ---------------------------------------------------------------- tag write register
  // The address and data are taken at every edge and used only while
  // write_pending is set, so they do not wait for the victim decision.
  logic [1:0]  pending_way;
  logic [5:0]  pending_set;
  logic [27:0] pending_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      pending_way   <= '0;
      pending_set   <= '0;
      pending_data  <= '0;
    end else begin
      write_pending <= write_load;
      pending_way   <= write_way;
      pending_set   <= write_set;
      pending_data  <= write_data;
    end
  end

  // ---------------------------------------------------------------- reset sweep
  logic [5:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_set    <= '0;
      init_done    <= 1'b0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 6'd1;
      if (sweep_set == 6'd63) begin
        sweep_active <= 1'b0;
        init_done    <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- SRAMs
  logic [27:0] read_data [4];
  logic [27:0] held      [4];

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic       way_write;
    logic       enable;
    logic       write;
    logic [5:0] addr;

    assign way_write = write_pending & (pending_way == 2'(way));
    assign enable    = rst_n & (sweep_active | way_write | s1_read | snoop_read);
    assign write     = sweep_active | way_write;

    always_comb begin
      if (sweep_active) begin
        addr = sweep_set;
      end else if (way_write) begin
        addr = pending_set;
      end else if (snoop_read) begin
        addr = snoop_set;
      end else begin
        addr = s1_set;
      end
    end

    mem_tag u_tag (
      .clk    (clk),
      .enable (enable),
      .write  (write),
      .addr   (addr),
      .wdata  (sweep_active ? 28'd0 : pending_data),
      .rdata  (read_data[way])
    );

    // S2 view
    // The pending write is forwarded, and the copy is kept for an op that
    // waits in S2, because the next lookup overwrites the SRAM output.
    logic        s2_forward;
    logic [27:0] s2_entry;

    assign s2_forward = write_pending & (pending_way == 2'(way)) & (pending_set == s2_set);
    assign s2_entry   = s2_forward ? pending_data : (s2_first ? read_data[way] : held[way]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[way] <= '0;
      end else begin
        held[way] <= s2_entry;
      end
    end

    // Each source is compared on its own and the match bit is selected,
    // which keeps the source mux off the path from the SRAM output.
    logic read_match;
    logic held_match;
    logic pending_match;
    logic s2_tag_match;

    assign read_match    = (read_data[way][25:0] == s2_tag);
    assign held_match    = (held[way][25:0] == s2_tag);
    assign pending_match = (pending_data[25:0] == s2_tag);
    assign s2_tag_match  = s2_forward ? pending_match : (s2_first ? read_match : held_match);

    assign s2_match[way]           = s2_tag_match & (s2_entry[27:26] != TAG_INVALID);
    assign s2_state[2*way +: 2]    = s2_entry[27:26];
    assign s2_tags[26*way +: 26]   = s2_entry[25:0];

    // snoop view
    logic        snoop_forward;
    logic [27:0] snoop_entry;

    assign snoop_forward = write_pending & (pending_way == 2'(way)) & (pending_set == snoop_set);
    assign snoop_entry   = snoop_forward ? pending_data : read_data[way];

    assign snoop_match[way]        = (snoop_entry[25:0] == snoop_tag) & (snoop_entry[27:26] != TAG_INVALID);
    assign snoop_state[2*way +: 2] = snoop_entry[27:26];
  end

  // ---------------------------------------------------------------- port checks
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
      assert (!(s1_read && snoop_read))
        else $error("tag lookup of S1 and of a snoop at one edge");
      assert (!((s1_read || snoop_read) && (write_pending || sweep_active)))
        else $error("tag lookup and tag write at one edge");
    end
  end

endmodule
