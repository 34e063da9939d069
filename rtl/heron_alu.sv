// ============================================================================
// heron_alu.sv
// One-cycle 64-bit atomic ALU
// ============================================================================

module heron_alu
  import heron_pkg::*;
(
  input  logic [3:0]  op,
  input  logic [63:0] old_value,
  input  logic [63:0] opa,
  input  logic [63:0] opb,
  output logic [63:0] new_value,
  output logic        write,
  output logic        cas_fail,
  output logic        illegal
);

  // ---------------------------------------------------------------- decode
  logic is_fadd;
  logic is_and;
  logic is_or;
  logic is_xor;
  logic is_swap;
  logic is_cas;
  logic is_min;
  logic is_max;
  logic is_signed;
  logic compare;

  assign is_fadd   = (op == OP_FADD);
  assign is_and    = (op == OP_AND);
  assign is_or     = (op == OP_OR);
  assign is_xor    = (op == OP_XOR);
  assign is_swap   = (op == OP_SWAP);
  assign is_cas    = (op == OP_CAS);
  assign is_min    = (op == OP_SMIN) | (op == OP_UMIN);
  assign is_max    = (op == OP_SMAX) | (op == OP_UMAX);
  assign is_signed = (op == OP_SMIN) | (op == OP_SMAX);
  assign illegal   = (op > OP_UMAX);

  assign compare = is_min | is_max;

  // ---------------------------------------------------------------- adder operands
  // Min and max run the adder as old_value - opa and take the carry out as
  // "not less". The signed forms flip both sign bits first, which turns the
  // signed comparison into an unsigned one and keeps a mux off the carry.
  logic [63:0] augend;
  logic [63:0] addend;
  logic [63:0] half_sum;
  logic        carry_in;

  assign augend   = old_value ^ {is_signed, 63'd0};
  assign addend   = opa ^ {64{compare}} ^ {is_signed, 63'd0};
  assign carry_in = compare;
  assign half_sum = augend ^ addend;

  // ---------------------------------------------------------------- Kogge-Stone prefix
  // Row L holds the generate and transmit of the group of 2**L bits ending at
  // each position. Transmit is the OR of the operand bits, which gives the
  // same carries as the XOR and is one gate faster. The carry in is folded
  // into bit 0 of row 0. Rows are assigned as whole vectors because bit-wise
  // assigns into one array make event-driven simulators re-evaluate the tree
  // once per bit.
  logic [6:0][63:0] group_gen;
  logic [5:0][63:0] group_prop;

  assign group_gen[0]  = (augend & addend) | {63'd0, (augend[0] | addend[0]) & carry_in};
  assign group_prop[0] = augend | addend;

  for (genvar level = 1; level < 7; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    assign group_gen[level] = group_gen[level-1] | (group_prop[level-1] & (group_gen[level-1] << SPAN));

    // The top row reads no transmit, so it builds none.
    if (level < 6) begin : g_prop
      localparam logic [63:0] LOW_BITS = (64'd1 << SPAN) - 64'd1;

      assign group_prop[level] = group_prop[level-1] & ((group_prop[level-1] << SPAN) | LOW_BITS);
    end
  end

  // ---------------------------------------------------------------- carries and compare
  logic [63:0] carries;
  logic        less;

  assign carries = {group_gen[6][62:0], carry_in};
  assign less    = ~group_gen[6][63];

  // ---------------------------------------------------------------- equality
  logic equal;

  assign equal = ~|(old_value ^ opa);

  // ---------------------------------------------------------------- early results
  // Everything that does not wait for a carry is formed here, so that the
  // carries and the compare only drive the last two gates of each bit.
  logic [63:0] logic_value;
  logic [63:0] sum_keep;
  logic [63:0] sum_flip;
  logic [63:0] less_value;
  logic [63:0] more_value;

  assign logic_value = ({64{is_and}}  & (old_value & opa))
                     | ({64{is_or}}   & (old_value | opa))
                     | ({64{is_xor}}  & (old_value ^ opa))
                     | ({64{is_swap}} & opa)
                     | ({64{illegal}} & old_value);

  assign sum_keep   = {64{is_fadd}} &  half_sum;
  assign sum_flip   = {64{is_fadd}} & ~half_sum;
  assign less_value = ({64{is_max}} & opa) | ({64{is_min}} & old_value);
  assign more_value = ({64{is_min}} & opa) | ({64{is_max}} & old_value);

  // ---------------------------------------------------------------- late results
  logic [63:0] sum_value;
  logic [63:0] compare_value;
  logic [63:0] cas_value;

  assign sum_value     = (carries & sum_flip) | (~carries & sum_keep);
  assign compare_value = less ? less_value : more_value;
  assign cas_value     = ({64{is_cas &  equal}} & opb)
                       | ({64{is_cas & ~equal}} & old_value);

  assign new_value = logic_value | sum_value | compare_value | cas_value;

  // ---------------------------------------------------------------- write and status
  assign cas_fail = is_cas & ~equal;
  assign write    = ~illegal & ~cas_fail;

endmodule
