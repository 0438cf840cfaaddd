// ============================================================================
// icg_model.sv          Behavioural model of the LVT clock gate
// ============================================================================

// The PDK's Verilog cell models cover the RVT flavour only, so the RTL
// simulation takes this model of ICGx2_ASAP7_75t_L in their place. The
// enable is latched while CLK is low and ANDed with CLK, so an unknown
// enable gives an unknown gated clock, as in the cell.

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
