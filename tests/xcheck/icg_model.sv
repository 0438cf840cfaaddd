// ============================================================================
// icg_model.sv          Behavioural models of the LVT clock gates
// ============================================================================

// The PDK's Verilog cell models cover the RVT flavour only, so the RTL
// simulation takes these models of the lane and SRAM gates in their place. The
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

module ICGx6p67DC_ASAP7_75t_L (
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
