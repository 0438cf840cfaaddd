// ============================================================================
// scca_order_counts.sv          Record and decision order counts of a run
// ============================================================================

// Bound into the decision unit, so the counts depend on the RTL and the
// stimulus alone, not on the scoreboard that checks them. A window record
// waits from the edge after its report until the edge at which it is loaded
// into the flag port. The counts, printed at the end of the run:
//   a  U-SIG records loaded while a window record of either radio waits
//   b  cycles in which window records of both radios wait, and the number of
//      separate stretches of such cycles
//   c  U-SIG decisions no more than 3 cycles before or after a window report
//      of either radio, each U-SIG counted once
//   d  longest run of consecutive cycles with flag_valid high and flag_ready
//      low
// Cycles in core reset are not counted.
module scca_order_counts (
  input logic       clk,
  input logic       rst,
  input logic [1:0] report,
  input logic [1:0] window_wait,
  input logic       cu_valid,
  input logic       usig_due,
  input logic       port_free,
  input logic       flag_valid,
  input logic       flag_ready
);

  localparam int NEAR  = 3;
  localparam int NEVER = -1000;

  int cycle;
  int last_report;
  int recent_usigs[$];
  int usig_loads_waiting;
  int both_cycles;
  int both_stretches;
  int near_usigs;
  int stall;
  int longest_stall;
  bit both_before;

  initial begin
    cycle = 0;
    last_report = NEVER;
    usig_loads_waiting = 0;
    both_cycles = 0;
    both_stretches = 0;
    near_usigs = 0;
    stall = 0;
    longest_stall = 0;
    both_before = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (rst !== 1'b0) begin
      stall = 0;
      both_before = 0;
      recent_usigs.delete();
      last_report = NEVER;
    end else begin

      // a
      if (port_free && usig_due && window_wait != 2'b00) usig_loads_waiting++;

      // b
      if (window_wait == 2'b11) begin
        both_cycles++;
        if (!both_before) both_stretches++;
      end
      both_before = (window_wait == 2'b11);

      // c: a U-SIG waits here until a report within NEAR cycles counts it
      if (report != 2'b00) last_report = cycle;
      while (recent_usigs.size() > 0 && recent_usigs[0] < cycle - NEAR) void'(recent_usigs.pop_front());
      if (cu_valid) recent_usigs.push_back(cycle);
      if (last_report >= cycle - NEAR) begin
        near_usigs += recent_usigs.size();
        recent_usigs.delete();
      end

      // d
      if (flag_valid && !flag_ready) begin
        stall++;
        if (stall > longest_stall) longest_stall = stall;
      end else begin
        stall = 0;
      end
    end
  end

  final begin
    $display("order counts: a %0d b %0d in %0d c %0d d %0d", usig_loads_waiting, both_cycles, both_stretches,
             near_usigs, longest_stall);
  end

endmodule

bind scca_decision scca_order_counts u_order_counts (
  .clk         (clk),
  .rst         (rst),
  .report      (report),
  .window_wait (window_wait),
  .cu_valid    (cu_valid),
  .usig_due    (usig_due),
  .port_free   (port_free),
  .flag_valid  (flag_valid),
  .flag_ready  (flag_ready)
);
