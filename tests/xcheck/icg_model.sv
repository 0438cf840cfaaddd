// ============================================================================
// icg_model.sv          Behavioural models of the kit's clock gates
// ============================================================================

// The PDK's Verilog cell models cover the RVT flavour only, so the RTL
// simulation takes these models of the clock gates in their place. The
// enable is latched while CLK is low and ANDed with CLK, so an unknown enable
// gives an unknown gated clock, as in the cell. Every ICG of the R, L and SL
// flavours has a model, so that each bind of the bench's gate watchers finds
// its cell.

`define SCCA_ICG_MODEL(name) \
  module name ( \
    output logic GCLK, \
    input  logic ENA, \
    input  logic SE, \
    input  logic CLK \
  ); \
    logic enable; \
    always_latch begin \
      if (!CLK) begin \
        enable <= ENA | SE; \
      end \
    end \
    assign GCLK = CLK & enable; \
  endmodule

// RVT
`SCCA_ICG_MODEL(ICGx1_ASAP7_75t_R)
`SCCA_ICG_MODEL(ICGx2_ASAP7_75t_R)
`SCCA_ICG_MODEL(ICGx2p67DC_ASAP7_75t_R)
`SCCA_ICG_MODEL(ICGx3_ASAP7_75t_R)
`SCCA_ICG_MODEL(ICGx4_ASAP7_75t_R)
`SCCA_ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`SCCA_ICG_MODEL(ICGx5_ASAP7_75t_R)
`SCCA_ICG_MODEL(ICGx5p33DC_ASAP7_75t_R)
`SCCA_ICG_MODEL(ICGx6p67DC_ASAP7_75t_R)
`SCCA_ICG_MODEL(ICGx8DC_ASAP7_75t_R)

// LVT
`SCCA_ICG_MODEL(ICGx1_ASAP7_75t_L)
`SCCA_ICG_MODEL(ICGx2_ASAP7_75t_L)
`SCCA_ICG_MODEL(ICGx2p67DC_ASAP7_75t_L)
`SCCA_ICG_MODEL(ICGx3_ASAP7_75t_L)
`SCCA_ICG_MODEL(ICGx4_ASAP7_75t_L)
`SCCA_ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`SCCA_ICG_MODEL(ICGx5_ASAP7_75t_L)
`SCCA_ICG_MODEL(ICGx5p33DC_ASAP7_75t_L)
`SCCA_ICG_MODEL(ICGx6p67DC_ASAP7_75t_L)
`SCCA_ICG_MODEL(ICGx8DC_ASAP7_75t_L)

// SLVT
`SCCA_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`SCCA_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`SCCA_ICG_MODEL(ICGx2p67DC_ASAP7_75t_SL)
`SCCA_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`SCCA_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`SCCA_ICG_MODEL(ICGx4DC_ASAP7_75t_SL)
`SCCA_ICG_MODEL(ICGx5_ASAP7_75t_SL)
`SCCA_ICG_MODEL(ICGx5p33DC_ASAP7_75t_SL)
`SCCA_ICG_MODEL(ICGx6p67DC_ASAP7_75t_SL)
`SCCA_ICG_MODEL(ICGx8DC_ASAP7_75t_SL)

`undef SCCA_ICG_MODEL
