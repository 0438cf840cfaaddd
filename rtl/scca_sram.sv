// ============================================================================
// scca_sram.sv           SRAM bank with gated clock and scan block
// ============================================================================

module scca_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Scan shift must not write the array.
  logic enable;
  logic sram_clk;

  assign enable = ce & ~scan_en;

  // The clock reaches the array only in its access cycles.
  scca_sram_clock_gate u_gate (
    .clk  (clk),
    .en   (enable),
    .gclk (sram_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (sram_clk),
    .ce_in   (enable)
  );

endmodule
