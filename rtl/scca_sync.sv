// ============================================================================
// scca_sync.sv          Two-flop synchronizer
// ============================================================================

module scca_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The first stage feeds only the second, so no logic reads a value that
  // may still be metastable.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
