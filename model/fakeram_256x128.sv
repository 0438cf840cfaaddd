// ============================================================================
// fakeram_256x128.sv     Behavioral model of the 256x128 SRAM macro
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  logic         address_known;

  // Both comparisons fail only on an unknown address bit, so a two-state
  // simulator always takes the address as known.
  assign address_known = (^addr_in === 1'b0) || (^addr_in === 1'b1);

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------

  // Read data is valid only in the cycle after an enabled read. A write
  // replaces the word and leaves the read data unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && address_known) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && address_known) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      // Unknown control: any word that the access may have written is lost.
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        if (address_known) begin
          mem[addr_in] <= 'x;
        end else begin
          for (int i = 0; i < 256; i++) begin
            mem[i] <= 'x;
          end
        end
      end
    end
  end

endmodule
