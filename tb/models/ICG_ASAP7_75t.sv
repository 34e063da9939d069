// ============================================================================
// ICG_ASAP7_75t.sv
// Simulation models of the ASAP7 integrated clock gates
// ============================================================================

// The kit's Liberty gives the clock gates no function, so every size and
// threshold flavor that synthesis or repair can pick shares this one.
`define HERON_ICG_MODEL(NAME) \
  module NAME ( \
    input  logic CLK, \
    input  logic ENA, \
    input  logic SE, \
    output logic GCLK \
  ); \
    logic enable_latch; \
    always_latch begin \
      if (!CLK) begin \
        enable_latch = ENA | SE; \
      end \
    end \
    assign GCLK = CLK & enable_latch; \
  endmodule

`HERON_ICG_MODEL(ICGx1_ASAP7_75t_R)
`HERON_ICG_MODEL(ICGx2_ASAP7_75t_R)
`HERON_ICG_MODEL(ICGx2p67DC_ASAP7_75t_R)
`HERON_ICG_MODEL(ICGx3_ASAP7_75t_R)
`HERON_ICG_MODEL(ICGx4_ASAP7_75t_R)
`HERON_ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`HERON_ICG_MODEL(ICGx5_ASAP7_75t_R)
`HERON_ICG_MODEL(ICGx5p33DC_ASAP7_75t_R)
`HERON_ICG_MODEL(ICGx6p67DC_ASAP7_75t_R)
`HERON_ICG_MODEL(ICGx8DC_ASAP7_75t_R)

`HERON_ICG_MODEL(ICGx1_ASAP7_75t_L)
`HERON_ICG_MODEL(ICGx2_ASAP7_75t_L)
`HERON_ICG_MODEL(ICGx2p67DC_ASAP7_75t_L)
`HERON_ICG_MODEL(ICGx3_ASAP7_75t_L)
`HERON_ICG_MODEL(ICGx4_ASAP7_75t_L)
`HERON_ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`HERON_ICG_MODEL(ICGx5_ASAP7_75t_L)
`HERON_ICG_MODEL(ICGx5p33DC_ASAP7_75t_L)
`HERON_ICG_MODEL(ICGx6p67DC_ASAP7_75t_L)
`HERON_ICG_MODEL(ICGx8DC_ASAP7_75t_L)

`HERON_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`HERON_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`HERON_ICG_MODEL(ICGx2p67DC_ASAP7_75t_SL)
`HERON_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`HERON_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`HERON_ICG_MODEL(ICGx4DC_ASAP7_75t_SL)
`HERON_ICG_MODEL(ICGx5_ASAP7_75t_SL)
`HERON_ICG_MODEL(ICGx5p33DC_ASAP7_75t_SL)
`HERON_ICG_MODEL(ICGx6p67DC_ASAP7_75t_SL)
`HERON_ICG_MODEL(ICGx8DC_ASAP7_75t_SL)

`undef HERON_ICG_MODEL
