// ============================================================================
// scca_sram_clock_gate.sv          Clock gate of one SRAM
// ============================================================================

module scca_sram_clock_gate (
  input  logic clk,
  input  logic en,
  output logic gclk
);

  // The gate drives one SRAM clock pin of 25 fF. Its drive keeps the pin's
  // slew within 60 ps at SS, and the layout may resize it among the gates
  // that do. The enable is already low in scan shift, so the test enable is
  // tied low.
  ICGx6p67DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (1'b0),
    .GCLK (gclk)
  );

endmodule
