// ============================================================================
// scca_gate_watch.sv          Clock gate enable watcher for the bench
// ============================================================================

// The watcher is bound into every ICGx2 cell. The cells keep their RTL
// instance names in the flat netlists, so the same binding serves the RTL and
// every netlist, and the bench itself needs no path into the design.
module scca_gate_watch (
  input logic clk,
  input logic enable
);

  import scca_tb_pkg::*;

  int gate;

  initial begin
    gate = gate_of_path($sformatf("%m"));
    if (gate >= 0) gate_watchers[gate]++;
    else gate_strays++;
  end

  // The cell latches its enable while clk is low
  always @(negedge clk) begin
    if (gate >= 0) gate_enable[gate] = enable;
  end

endmodule

bind ICGx2_ASAP7_75t_L scca_gate_watch u_watch (.clk(CLK), .enable(ENA));
